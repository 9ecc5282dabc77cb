# PATHS
set design h2c_engine
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$project_dir/build/synth"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$project_dir/build/pnr"}]
set func_sdc $project_dir/constraints/h2c_func.sdc

set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]

set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach master $macro_masters { lappend slow_libs $lib_dir/$master.lib }

# The port driver is the only RVT cell; the smallest drives are left out for pin access
set dont_use_cells {
  *_ASAP7_75t_R DFFHQx4_* DFFASRHQN* DFFL* DHL* DFF*_SL SDF*_SL ICG*_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# FLOORPLAN
set target_utilization 0.66
set aspect_ratio 1.4             ;# width over height
set core_margin 2.16             ;# eight rows between die and core edges
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
# Macro corners go on a grid that keeps rows, sites and the M4 and M5 tracks of the pins aligned
set macro_grid_x 0.432
set macro_grid_y 2.160

set macro_halo 1.08              ;# rows cut around every macro
set pin_channel 8.64             ;# between the pin edges of two facing macros
set hold_band 1.62               ;# soft blockage along each pin edge, kept for hold buffers
set macro_gap_y 4.32             ;# between the two register-file rows, and between stacked macros
set end_inset 5.4                ;# core edge to the microcode and constant blocks

set addsub_region {86.4 21.6}   ;# width and height of each add/subtract unit's region

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_span 120.0         ;# south pins lie within this width about the centre

set scan_flop_of {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ROUTING
set signal_layers M2-M7           ;# M1 holds the cell pins and rails
set clock_layers M4-M7

# PLACEMENT
set place_density 0.72
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L

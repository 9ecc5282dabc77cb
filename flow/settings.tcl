# PATHS
set design h2c_engine
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$project_dir/build/synth"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$project_dir/build/pnr"}]
set func_sdc $project_dir/constraints/h2c_func.sdc
set shift_sdc $project_dir/constraints/h2c_shift.sdc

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

# The FF and TT views have the same file names but for the corner. The memories have one view, used at every corner.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# The port driver is the only RVT cell; the smallest drives are left out for pin access
set dont_use_cells {
  *_ASAP7_75t_R DFFHQx4_* DFFASRHQN* DFFL* DHL* DFF*_SL SDF*_SL ICG*_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# FLOORPLAN
set target_utilization 0.66
set aspect_ratio 1.4             ;# width over height
# Outline fixed at RTL freeze (commit 6964a21), from that netlist at the target utilization: core 260.226 x 186.03 um
set frozen_sites 4819
set frozen_rows 689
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


set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_span 120.0         ;# south pins lie within this width about the centre
# Pin rows, as start and pitch in um: the streams' 131 pins a side, and on the south 103 pins west of the clocks and 16 east
set west_pin_start 3.0
set west_pin_pitch 0.48
set east_pin_start 4.8
set east_pin_pitch 0.768
set south_pin_pitch 0.384
set south_west_start 74.0
set south_east_start 180.0

set scan_flop_of {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ROUTING
set signal_layers M2-M7           ;# M1 holds the cell pins and rails
set clock_layers M4-M7

# PLACEMENT
# The cells of the synthesized netlist fill about 56% of the core outside the macros; the target leaves room for the
# repair and hold buffers and spreads the logic evenly instead of packing it against free space (run congestion-2)
set place_density 0.62
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L
set spare_cells 0                ;# islands of spare cells after global placement (flow/spares.tcl)

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew 75                ;# ps at the register clock pins, at SS, on estimated wires
set clock_skew 50                ;# ps, the tree's own with a reserve for routing
set trunk_layers M5-M6
set trunk_min_span 40.0          ;# um; a free clock net this long that drives no register is trunk
set macro_clock_lead 60          ;# ps ahead of the flops that launch a memory's inputs
set macro_clock_skew 20          ;# ps among the memory clock pins
set macro_head_buffer BUFx4_ASAP7_75t_L
set macro_delay_step 25          ;# ps, about one head buffer at SS
# The inputs that each memory clock pin samples
set macro_clock_inputs {
  rclk {ren_in raddr_in*}
  wclk {wen_in waddr_in* wdata_in* wmask_in*}
  clk {ce_in we_in addr_in* wd_in*}
}

# REPAIR
set hold_margin 10               ;# ps, on estimated and global-route wires
set eco_hold_margin 8            ;# ps, on extracted wires: 5 kept at sign-off, 3 for the repair's own wires
set eco_setup_margin 15          ;# ps of setup that hold repair leaves in hand
set hold_patch_below 6           ;# ps; the ends that hold repair leaves under this are patched
set hold_patch_cell BUFx2_ASAP7_75t_L
set hold_patch_setup 30          ;# ps, the patch buffer's delay at SS with room for its wires

# ROUTE AND FILL
set route_adjustment 0.25        ;# share of each layer held back from global routing
set regfile_pin_strip 0.1        ;# um of M5 closed along the register-file pin edge
# Each threshold flavour has its own fill, which must match the implant of the cells beside it
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# LEVEL SETTINGS
# A level laid out from a copy of this flow keeps its own settings beside it, read last
if {[file exists $flow_dir/level_settings.tcl]} { source $flow_dir/level_settings.tcl }

lassign $argv out_dir lanes threads
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF). LVT comes first so that flops and clock buffers are LVT.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# The RVT buffer is only the port driver of the constraints
read_liberty -dont_use {*_ASAP7_75t_R} $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Macros last, since their Liberty is in ns and pF
read_liberty [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_128x64.lib]

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]

# CELL CHOICE
# Flops only of kinds with a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3 after the floorplan).
# No latches, no negative-edge or set/reset flops, and no scan cells before the swap.
# The smallest drive strengths (xp, x1p) are left out for pin access, as the platform does.
set_dont_use {
  DFFHQx4_* DFFASRHQN* DFFL* SDF* DHL* DLL*
  DFFHQN*_SL ICG*_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep the names and polarity of the RTL, and equal or constant ones stay, so that the equivalence and RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top h2c_engine -include $root/rtl -parameter LANES=$lanes [glob $root/rtl/*.v]
read_sdc -read_dir /opt/signoff $root/constraints/h2c_func.sdc

# Instantiated clock gates stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/h2c_engine.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

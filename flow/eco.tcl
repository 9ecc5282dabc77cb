set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/4_route.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/report.tcl

# The routed stage's extraction, read back so that this session keeps the router's patches
read_spef $pnr_dir/4_route.spef

# VIOLATIONS
proc worst_slack {delay} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes {slow fast shift_slow shift_fast} -format slack_only }
  set worst 1e9
  foreach {- group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set setup [worst_slack max]
set hold [worst_slack min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "ECO before: worst setup %.1f ps, worst hold %.1f ps, %d slew, load or fanout violations" $setup $hold $limits]

# REPAIR
# Only a layout that misses something is changed, and only the cells and nets that the repair touches are routed again
if {$setup < 0 || $hold < 0 || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  if {$limits > 0} { repair_design }
  if {$setup < 0} { repair_timing -setup -setup_margin 0 }
  if {$hold < 0} { repair_timing -hold -hold_margin $eco_hold_margin }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $pnr_dir/5_eco_drc.rpt -verbose 1
  check_placement
}

write_db $pnr_dir/5_final.odb
write_def $pnr_dir/6_final.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_final.spef
read_spef $pnr_dir/5_final.spef
report_stage 6_final

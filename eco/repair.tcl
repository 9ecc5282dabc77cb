set corners {slow fast}
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $pnr_dir/5_patch.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/report.tcl

# PARASITICS
# From the extraction step, on the DEF of the patch
read_parasitics $pnr_dir/5_patch.spef
report_stage 5_patch

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc worst_slack {delay} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes {slow fast shift_slow shift_fast} -format slack_only }
  set worst 1e9
  foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set setup [worst_slack max]
set hold [worst_slack min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "ECO repair before: worst setup %.1f ps, worst hold %.1f ps, %d slew, load or fanout violations" $setup $hold $limits]

# REPAIR
# Only the cells of the change may be resized. The repair adds buffers on the paths that miss, which are those
# through the change, since the signed-off layout keeps more than the margins everywhere else.
set changed {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match u_loader.since_kept* [$inst getName]] || \
      [$inst getName] eq $eco_kept_name} {
    lappend changed $inst
  }
}
report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 20 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin -format end -digits 1

if {$setup < 0 || $hold < $eco_hold_margin || $limits > 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

  # Fill is taken out about each end that misses, so that the repair finds free sites near it
  set ends {}
  foreach path [concat \
      [find_timing_paths -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 1000 \
         -endpoint_path_count 1 -slack_max $eco_hold_margin] \
      [find_timing_paths -path_delay max -scenes {slow shift_slow} -group_path_count 1000 -endpoint_path_count 1 \
         -slack_max 0]] {
    set box [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] getBBox]
    lappend ends [list [expr {[$box xMin] - $eco_window / 2 * $dbu}] [expr {[$box yMin] - $eco_window / 2 * $dbu}] \
                       [expr {[$box xMax] + $eco_window / 2 * $dbu}] [expr {[$box yMax] + $eco_window / 2 * $dbu}]]
  }
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach near $ends {
      if {[$box xMin] > [lindex $near 0] && [$box xMax] < [lindex $near 2] && [$box yMin] > [lindex $near 1] && [$box yMax] < [lindex $near 3]} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }

  global_route -start_incremental
  if {$limits > 0 || $setup < 0} {
    set_dont_touch [get_cells *]
    foreach inst $changed { unset_dont_touch [get_cells [$inst getName]] }
    if {$limits > 0} { repair_design }
    if {$setup < 0} { repair_timing -setup -setup_margin 0 }
    unset_dont_touch [get_cells *]
  }

  # Hold is mended at the pins that miss, a buffer at a time, so that no path outside the change is touched. A pin
  # whose setup can't pay for another buffer is left, and the report after extraction shows it.
  set mended 0
  foreach path [find_timing_paths -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    for {set count 0} {$count < $eco_hold_buffers} {incr count} {
      set slack [get_property [lindex [find_timing_paths -path_delay min -scenes {slow fast shift_slow shift_fast} -to $pin] 0] slack]
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes {slow shift_slow} -to $pin] 0] slack]
      if {$slack >= $eco_hold_margin || $setup < $eco_setup_margin + $hold_patch_setup} break
      insert_buffer -buffer_cell $hold_patch_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
      incr mended
    }
    puts [format "ECO hold: %s at %.1f ps after %d buffers, setup %.1f ps" [get_full_name $pin] $slack $count $setup]
  }

  # The repair's buffers are made legal with every other cell held where it is
  set added [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  puts "ECO repair: [llength $added] cells added, $fill_removed fill cells taken out about [llength $ends] ends"

  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $pnr_dir/5_eco_drc.rpt -verbose 1
  check_placement
}

write_db $pnr_dir/5_final.odb
write_def $pnr_dir/6_final.def

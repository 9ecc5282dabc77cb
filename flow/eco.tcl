set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/4_route.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/report.tcl

# PARASITICS
# From the extraction step, which reads the routed DEF as sign-off does
read_parasitics $pnr_dir/4_route.spef
report_stage 4_route

# VIOLATIONS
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
puts [format "ECO before: worst setup %.1f ps, worst hold %.1f ps, %d slew, load or fanout violations" $setup $hold $limits]

# HOLD PATCH
# The repair buffers a hold miss at the register's D pin, and leaves it where that would take the setup margin of a
# long path into the same pin. Such an end gets a buffer on the input of its last gate by which the short path
# enters, if every path through that input keeps the setup margin and the buffer's delay in hand.
proc patch_hold {} {
  upvar #0 hold_patch_below hold_margin eco_setup_margin setup_margin hold_patch_cell cell hold_patch_setup cost
  set patched {}
  foreach path [find_timing_paths -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    set input [lindex $pins end-2]
    if {[llength $pins] < 4 || [get_full_name $input] in $patched} continue
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $input -scenes slow] 0] slack]
    if {$setup < $setup_margin + $cost} {
      puts [format "HOLD PATCH left [get_full_name [lindex $pins end]]: %.1f ps of setup through [get_full_name $input]" $setup]
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [list $input] -buffer_name hold_patch -net_name hold_patch
    lappend patched [get_full_name $input]
  }
  puts "HOLD PATCH [llength $patched] gate inputs buffered: $patched"
}

# TEST-ENABLE BRANCHES
# A buffer that the tree put ahead of the gates' test enables on a scan-enable branch is made at least this size
# where its net spans more than this many um (x plus y of its pins): the flow's timer read 155 ps on a BUFx2 with 16
# loads over 151 um, where OpenROAD's timer and sign-off read 365 ps against the 320 ps limit (full-13)
set enable_strong_master BUFx6f_ASAP7_75t_L
set enable_strong_span 100.0
set enable_resized {}
if {[info exists clock_gate_enable_buffer] && $clock_gate_enable_buffer ne ""} {
  set strong_width [[[ord::get_db] findMaster $enable_strong_master] getWidth]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_gate_enable* [$inst getName]]} continue
    if {[[$inst getMaster] getWidth] >= $strong_width} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$span > $enable_strong_span} { lappend enable_resized $inst }
  }
}
puts "ECO test-enable buffers over $enable_strong_span um: [llength $enable_resized]"

# REPAIR
# Only a layout that misses something, or keeps less hold slack than the margin, is changed, and only the cells and
# nets that the repair touches are routed again
set clock_taps_changed 0
if {[info exists clock_tree_design] && $clock_tree_design} { source $flow_dir/clock_taps.tcl }
if {$clock_taps_changed || [llength $enable_resized] || $setup < 0 || $hold < $eco_hold_margin || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  if {$clock_taps_changed} { apply_tap_changes }
  foreach inst $enable_resized {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $enable_strong_master]
    $inst setDoNotTouch $kept
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO [$inst getName] resized to $enable_strong_master"
  }
  if {$limits > 0} { repair_design }
  if {$setup < 0} { repair_timing -setup -setup_margin 0 }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    patch_hold
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $pnr_dir/5_eco_drc.rpt -verbose 1
  check_placement
}

write_db $pnr_dir/5_final.odb
write_def $pnr_dir/6_final.def

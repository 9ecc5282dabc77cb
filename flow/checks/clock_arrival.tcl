source [file join [file dirname [info script]] corners.tcl]

set table_scenes {SS_func FF_func}
set excerpt_rows 12

# MACRO CLOCK PINS
# Each clock pin of a macro times the inputs that its setup and hold checks name and launches the outputs that it drives
proc edges_from {pin roles} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in $roles} { dict set found [$edge to_pin] 1 }
  }
  $edges finish
  return [dict keys $found]
}

proc is_flop {pin} {
  regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]
}

# Flops whose outputs reach the pins through combinational logic alone
proc launching_flops {pins} {
  set flops {}
  set seen {}
  set queue $pins
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    set edges [[lindex [$pin vertices] end] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      switch -- [$edge role] {
        wire - combinational { lappend queue [$edge from_pin] }
        "Reg Clk to Q" { if {[is_flop [$edge from_pin]]} { dict set flops [get_full_name [$edge from_pin]] 1 } }
      }
    }
    $edges finish
  }
  return [dict keys $flops]
}

# Flops whose data inputs the pins reach through combinational logic alone
proc capturing_flops {pins} {
  set flops {}
  set seen {}
  set queue $pins
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} { lappend queue [$edge to_pin] }
    }
    $edges finish
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup" && [is_flop $pin]} {
        dict set flops [get_full_name [$edge from_pin]] 1
      }
    }
    $edges finish
  }
  return [dict keys $flops]
}

proc worst_hold {from to scene} {
  if {![llength $from] || ![llength $to]} { return "" }
  set worst ""
  foreach path [find_timing_paths -path_delay min -from $from -to $to -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set clock_pins {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[llength [edges_from $pin {setup "Reg Clk to Q"}]]} { lappend clock_pins $pin }
  }
}
puts "ARRIVAL [llength $clock_pins] macro clock pins on [llength $macros] macros"

# TABLE
set rows {}
foreach scene $table_scenes { set edges($scene) [clock_edges $scene] }
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set inputs [edges_from $pin setup]
  set outputs [edges_from $pin {"Reg Clk to Q"}]
  set into [launching_flops $inputs]
  set out_of [capturing_flops $outputs]
  set flops [lsort -unique [concat $into $out_of]]
  set row [list $name [llength $into] [llength $out_of]]
  foreach scene $table_scenes {
    set macro_latency [dict get [rising_latency $pin $scene $edges($scene)] clk]
    set latencies [lmap flop $flops { dict get [rising_latency [sta::find_pin $flop] $scene $edges($scene)] clk }]
    if {![llength $latencies]} {
      lappend row $macro_latency "" "" "" ""
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    set slacks {}
    foreach slack [list [worst_hold [lmap flop $into { [sta::find_pin $flop] instance }] $inputs $scene] \
                        [worst_hold [list $pin] [lmap flop $out_of { [sta::find_pin $flop] instance }] $scene]] {
      if {$slack ne ""} { lappend slacks $slack }
    }
    set hold [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    lappend row $macro_latency $low $high [expr {$macro_latency - $mean}] $hold
  }
  lappend rows $row
}

# CSV
set columns {macro_clock_pin launching_flops capturing_flops}
foreach scene $table_scenes {
  set corner [string tolower [lindex [split $scene _] 0]]
  lappend columns ${corner}_macro_ps ${corner}_flop_min_ps ${corner}_flop_max_ps ${corner}_skew_ps ${corner}_hold_slack_ps
}
set csv_path $check_dir/clock_arrival.csv
set csv [open $csv_path w]
puts $csv [join $columns ,]
foreach row $rows {
  puts $csv [join [lmap value $row { expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value} }] ,]
}
close $csv
puts "ARRIVAL wrote [llength $rows] rows to $csv_path"
# The hand-off folder gets a copy under the block's name
if {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne ""} {
  file mkdir $::env(HANDOFF_DIR)
  file copy -force $csv_path $::env(HANDOFF_DIR)/${design}_clock_arrival.csv
  puts "ARRIVAL copied the table to $::env(HANDOFF_DIR)/${design}_clock_arrival.csv"
}

# SUMMARY
# A row misses when its macro has no launching flop or a scene gave it no hold slack
set complete 0
set worst {"" "" ""}
foreach row $rows {
  lassign $row name launching capturing
  set holds [lmap index {7 12} { lindex $row $index }]
  if {$launching == 0 || "" in $holds} continue
  incr complete
  foreach hold $holds scene $table_scenes {
    if {[lindex $worst 0] eq "" || $hold < [lindex $worst 0]} { set worst [list $hold $name $scene] }
  }
}
set misses 0
lassign $worst hold_slack hold_pin hold_scene
puts "clock_arrival_pins: $complete of [llength $rows] macro clock pins with launching flops and hold slack at [join $table_scenes { and }]"
set passed [expr {[llength $rows] == 58 && $complete == 58}]
if {!$passed} { incr misses }
puts [format "CHECK clock_arrival_pins %d 58 %s" $complete [expr {$passed ? "PASS" : "FAIL"}]]
puts "clock_arrival_hold: worst [expr {$hold_slack eq "" ? "none" : [format %.1f $hold_slack]}] ps on the paths of $hold_pin in $hold_scene"
set passed [expr {$hold_slack ne "" && $hold_slack >= 0}]
if {!$passed} { incr misses }
puts [format "CHECK clock_arrival_hold %s 0.0 %s" [expr {$hold_slack eq "" ? "none" : [format %.1f $hold_slack]}] \
  [expr {$passed ? "PASS" : "FAIL"}]]

# DOCUMENT
# The note carries the worst rows by hold slack; the CSV holds all of them
set commit "unknown"
catch { set commit [exec git -C $project_dir rev-parse --short HEAD] }
# A copy that is no repository (the grade's) is told the commit of the sources that built its layout
if {[info exists ::env(SOURCE_COMMIT)] && $::env(SOURCE_COMMIT) ne ""} { set commit $::env(SOURCE_COMMIT) }
set source_name [string map [list $project_dir/ ""] $database]
set ranked [lsort -real -index end [lmap row $rows {
  set holds [lmap index {7 12} { lindex $row $index }]
  set holds [lmap hold $holds { if {$hold eq ""} continue; set hold }]
  list $row [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : -1e9}]
}]]

proc figure {value} {
  if {$value eq ""} { return "none" }
  if {[string is integer -strict $value]} { return $value }
  format %.1f $value
}

set note [open $project_dir/doc/clock_arrival.rst w]
puts $note ".. Generated by flow/checks/clock_arrival.tcl (make clock_arrival) from $source_name, parasitics $parasitics, at commit $commit. Do not edit."
puts $note ""
puts $note "Clock arrival at the macros"
puts $note "==========================="
puts $note ""
puts $note "Each of the [llength $rows] macro clock pins is listed against the flops that exchange data with it. The launching flops are those whose outputs reach the pin's timed inputs through combinational logic alone, and the capturing flops are those that its outputs reach in the same way. Insertion is the clock latency of the rising edge, midway between the early and late arrival, so that the OCV derates do not count in it. Skew is the macro pin's insertion less the mean insertion of its flops, so a negative skew means that the macro is clocked first. Hold slack is the worst on the paths between the pin and its flops, in both directions, in the functional mode at each corner. The macros have one typical view, which serves at both corners, so every figure at a macro pin is an estimate."
puts $note ""
foreach scene $table_scenes first {3 8} {
  set skews [lmap row $rows { set value [lindex $row [expr {$first + 3}]]; if {$value eq ""} continue; set value }]
  set holds [lmap row $rows { set value [lindex $row [expr {$first + 4}]]; if {$value eq ""} continue; set value }]
  if {![llength $skews] || ![llength $holds]} continue
  lappend summary [format "from %.1f to %.1f ps at %s, with a least hold slack of %.1f ps" \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [lindex [split $scene _] 0] [tcl::mathfunc::min {*}$holds]]
}
if {[info exists summary]} {
  puts $note "In this run the skew runs [join $summary {, and }]."
  puts $note ""
}
puts $note "The note is regenerated with ``make clock_arrival`` on the layout that is handed off. The full table is written to ``build/checks/clock_arrival.csv`` with one row a pin and the columns below, and ``make views`` hands it off as ``h2c_engine_clock_arrival.csv``. The excerpt that follows holds the $excerpt_rows rows with the least hold slack."
puts $note ""
puts $note ".. list-table::"
puts $note "   :header-rows: 1"
puts $note ""
puts $note "   * - column"
puts $note "     - meaning"
foreach {column meaning} {
  macro_clock_pin "instance and clock pin of the macro"
  launching_flops "flops that drive the pin's inputs"
  capturing_flops "flops that its outputs drive"
  CORNER_macro_ps "insertion at the macro pin"
  CORNER_flop_min_ps "least insertion among its flops"
  CORNER_flop_max_ps "greatest insertion among its flops"
  CORNER_skew_ps "macro insertion less the flops' mean"
  CORNER_hold_slack_ps "worst hold slack on its paths"
} {
  puts $note "   * - ``[string map {CORNER ss/ff} $column]``"
  puts $note "     - $meaning"
}
puts $note ""
puts $note ".. list-table:: Least hold slack, in ps"
puts $note "   :header-rows: 1"
puts $note ""
set header {"macro clock pin" "flops in" "flops out" "SS macro" "SS flops" "SS skew" "SS hold" "FF macro" "FF flops" "FF skew" "FF hold"}
puts $note "   * - [lindex $header 0]"
foreach title [lrange $header 1 end] { puts $note "     - $title" }
foreach entry [lrange $ranked 0 [expr {$excerpt_rows - 1}]] {
  set row [lindex $entry 0]
  lassign $row name launching capturing
  puts $note "   * - ``[string map {.u_sram.u_macro ""} $name]``"
  puts $note "     - $launching"
  puts $note "     - $capturing"
  foreach first {3 8} {
    lassign [lrange $row $first [expr {$first + 4}]] macro low high skew hold
    puts $note "     - [figure $macro]"
    puts $note "     - [figure $low] to [figure $high]"
    puts $note "     - [figure $skew]"
    puts $note "     - [figure $hold]"
  }
}
close $note
puts "ARRIVAL wrote doc/clock_arrival.rst"

if {$misses} {
  puts "CLOCK ARRIVAL CHECK FAILED: $misses item(s)"
  exit 1
}
puts "CLOCK ARRIVAL CHECK PASSED"

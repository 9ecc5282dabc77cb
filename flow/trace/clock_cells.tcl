# Cells of the clock trees of a layout: every buffer, inverter and clock gate from a clock port down to the
# registers and memories, counted with their area by kind (the designed tree's trunk, taps, delay buffers, mids,
# leaves and pad buffers, the clock gates and their copies, and the builder's buffers), and the wire of the nets
# between them. Inputs: TRACE_DB; prints CLOCK CELLS lines.
source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

if {![info exists ::env(TRACE_DB)] || $::env(TRACE_DB) eq ""} { error "set TRACE_DB" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc kind_of {name master} {
  foreach {pattern kind} {
    clk_trunk_delay* delay clk_tap_delay* delay clk_delay_* delay clk_trunk_* trunk clk_tap_* tap clk_mid_* mid
    clk_leaf_* leaf clk_pad_* pad macro_clock_* "memory branch"
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  if {[string match ICG* $master]} { return "clock gate" }
  return "builder buffer"
}

set counts {}
set areas {}
set wire 0.0
set nets 0
set seen {}
foreach port {clk reg_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    incr nets
    set w [$net getWire]
    if {$w ne "NULL"} { set wire [expr {$wire + [$w getLength] / double($dbu)}] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set kind [kind_of [$inst getName] $master]
      dict incr counts $kind
      set box [$inst getBBox]
      dict set areas $kind [expr {[expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}] \
        + double([$box dx]) * [$box dy] / $dbu / $dbu}]
      lappend queue [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    }
  }
}
if {![dict size $counts]} { error "no clock cells found" }
set total 0
set total_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "CLOCK CELLS %-15s %6d cells %8.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  incr total [dict get $counts $kind]
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "CLOCK CELLS %-15s %6d cells %8.1f um2, %d nets with %.0f um of routed wire" all $total $total_area $nets $wire]

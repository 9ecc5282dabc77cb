# LEAD FLOOR OF THE DESIGNED TREE
# Sourced by cts.tcl after the memory clock branch is built, where clock_tree_design is set. The memory clock pins
# arrive as early as their branch allows, so the flops' mean arrival at SS is held at least macro_clock_lead above
# their mean: while it is not, a delay buffer goes into the run from the root to the centre, just ahead of the
# centre buffer, where every flop of clk shares it. Prints the lead at SS beside the least hold at FF of the memory
# inputs (design review: the macro lead).

proc ct_flop_mean {} {
  upvar #0 clock_tile_pins tile_pins
  set arrivals {}
  dict for {path pins} $tile_pins {
    for {set i 0} {$i < [llength $pins]} {incr i 4} { lappend arrivals [clock_arrival [lindex $pins $i]] }
  }
  ct_mean $arrivals
}

# Data pins of the memories that their clock pins sample
set ct_memory_inputs {}
foreach iterm $macro_clock_pins {
  set inst_name [[$iterm getInst] getName]
  foreach pattern [dict get $macro_clock_inputs [[$iterm getMTerm] getName]] {
    foreach pin [get_pins -quiet "$inst_name/$pattern"] { lappend ct_memory_inputs $pin }
  }
}
if {![llength $ct_memory_inputs]} { error "no memory input pins found" }
proc ct_memory_hold {} {
  upvar #0 ct_memory_inputs pins
  set ends [find_timing_paths -path_delay min -scene fast -to $pins -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} { error "no hold path reaches the memory inputs at FF" }
  get_property [lindex $ends 0] slack
}

set run_delays 0
set centre_inst [$block findInst clk_trunk_centre]
while 1 {
  set flops [ct_flop_mean]
  set memories [branch_arrival $macro_clock_pins]
  puts [format "LEAD flops' mean %.1f ps, memory clock pins' mean %.1f ps at SS: lead %.1f ps (floor %.1f), %d delay buffers in the run" \
    $flops $memories [expr {$flops - $memories}] $macro_clock_lead $run_delays]
  if {$flops - $memories >= $macro_clock_lead - $macro_delay_step / 2.0} break
  if {$run_delays >= 8} { error "the lead floor needs more than 8 delay buffers in the run" }
  incr run_delays
  set delay [insert_buffer -buffer_cell $macro_head_buffer -load_pins [list [iterm_pin [$centre_inst findITerm A]]] \
    -location [ct_centre $centre_inst] -buffer_name clk_trunk_delay -net_name clk_trunk_run]
  set_dont_touch $delay
  detailed_placement
  estimate_parasitics -placement
}
puts [format "LEAD at SS %.1f ps over the memory clock pins; least memory-input hold at FF %.1f ps (goal at least +5 before repair)" \
  [expr {$flops - $memories}] [ct_memory_hold]]

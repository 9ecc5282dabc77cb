set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/2_place.odb
set_mode func
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at about 51 ohm/um, nearly three times the M5 and M6 that they will take
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Arrival of the rising clock edge at a pin at SS, midway between early and late, in ps
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The database keeps names escaped, so this finds the timer's pin of an instance terminal
proc iterm_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Clock pins of the flops that launch the inputs sampled by a memory clock pin
proc launching_flops {iterm} {
  upvar #0 macro_clock_inputs macro_clock_inputs
  set inst_name [[$iterm getInst] getName]
  set found {}
  foreach pattern [dict get $macro_clock_inputs [[$iterm getMTerm] getName]] {
    foreach pin [get_fanin -to [get_pins -quiet "$inst_name/$pattern"] -startpoints_only] {
      if {[get_name $pin] eq "CLK"} { lappend found $pin }
    }
  }
  return $found
}

# MACRO CLOCK PINS
# Every memory clock pin comes off the net before the tree is built, so that the builder does not balance
# the memories against the flops
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[dict exists $macro_clock_inputs [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "CTS [llength $macro_clock_pins] memory clock pins taken off the tree"

# TREE
set trunk_range [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width "$trunk_range *2" -spacing "$trunk_range *2"
if {[info exists clock_tree_design] && $clock_tree_design} {
  # A designed trunk to one tap a tile, with the builder's local trees below the taps (flow/clock_tree.tcl)
  source $flow_dir/clock_tree.tcl
} else {
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew -apply_ndr none -clone_clock_gates
# The builder aims its slew at the registers only; a long net above them, such as the register-port clock's
# run from the south centre to its registers at the west end, gets buffers here
repair_clock_nets
}
estimate_parasitics -placement

# TRUNK
# The long free nets above the leaves take the doubled rule on M5 and M6
set trunk_nets {}
foreach port {clk reg_clk} {
  set queue [list [$block findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {!$drives_register && $span >= $trunk_min_span} { lappend trunk_nets $net }
  }
}
if {[info exists clock_tree_design] && $clock_tree_design} {
  foreach name $clock_trunk_net_names {
    set net [$block findNet $name]
    if {[lsearch -exact $trunk_nets $net] < 0} { lappend trunk_nets $net }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net $trunk_nets { $net getName }]
puts "CTS [llength $trunk_nets] trunk nets on $trunk_layers with the doubled rule"

# MACRO CLOCKS
# The memory clock pins hang on a branch of their own, tapped from the clock port beside the root buffer so that
# the flops' tree keeps its loads, and built balanced by the tree builder. Buffers at the head of the branch then
# delay it until the pins arrive about the lead ahead of the flops that launch their inputs.
set launch {}
foreach iterm $macro_clock_pins {
  foreach pin [launching_flops $iterm] { dict set launch [get_full_name $pin] $pin }
}
set arrivals [lmap pin [dict values $launch] { clock_arrival $pin }]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]

set clock_net [$block findNet clk]
set root_buffer [[lindex [$clock_net getITerms] 0] getInst]
set branch [odb::dbNet_create $block macro_clock_branch]
set head [odb::dbInst_create $block [[ord::get_db] findMaster $macro_head_buffer] macro_clock_head]
[$head findITerm A] connect $clock_net
[$head findITerm Y] connect $branch
$head setLocation {*}[$root_buffer getLocation]
$head setPlacementStatus PLACED
foreach iterm $macro_clock_pins { $iterm connect $branch }
detailed_placement
clock_tree_synthesis -clk_nets [$branch getName] -buf_list $clock_buffers \
  -max_slew $clock_slew -max_skew $macro_clock_skew -apply_ndr none
estimate_parasitics -placement

proc branch_arrival {iterms} {
  set arrivals [lmap iterm $iterms { clock_arrival [iterm_pin $iterm] }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set delays 0
while {[branch_arrival $macro_clock_pins] < $target - $macro_delay_step / 2} {
  incr delays
  set delay [insert_buffer -buffer_cell $macro_head_buffer -net [$branch getName] \
    -location [lmap value [$head getLocation] { expr {double($value) / $dbu} }] \
    -buffer_name macro_clock_delay -net_name macro_clock_branch]
  set branch [[[$block findInst [get_full_name $delay]] findITerm Y] getNet]
}
detailed_placement
estimate_parasitics -placement
if {[info exists clock_tree_design] && $clock_tree_design} {
  # LEAD FLOOR
  # The memory clock pins cannot come earlier, so the flops' mean stays at least the lead above them: where the
  # designed tree is faster, the run from the root to the centre takes the difference as delay, which every flop
  # shares
  source $flow_dir/clock_lead.tcl
}
set_dont_touch [concat [list $head] [lmap inst [$block getInsts] {
  if {[string match macro_clock_delay* [$inst getName]]} { set inst } else continue
}]]

# LEADS
set leads {}
foreach iterm $macro_clock_pins {
  set own [lmap pin [launching_flops $iterm] { clock_arrival $pin }]
  set arrival [clock_arrival [iterm_pin $iterm]]
  set lead [expr {[tcl::mathop::+ {*}$own] / [llength $own] - $arrival}]
  lappend leads $lead
  puts [format "MACRO %s arrival %.1f ps, lead %.1f ps over %d launching flops" \
    [get_full_name [iterm_pin $iterm]] $arrival $lead [llength $own]]
}
puts [format "CTS memory clock pins %d, %d delay buffers, lead %.1f to %.1f ps" [llength $macro_clock_pins] \
  $delays [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now. The shift mode joins here,
# so that repair sees its hold paths between the two clocks too.
source $flow_dir/modes.tcl
estimate_parasitics -placement

# REPAIR
# A level may give the repair options of its own (repair_design_options): the flow's timer reads too little slew on
# long nets (tools/README.rst), so its repair alone can leave them over the limit
if {[info exists repair_design_options]} {
  repair_design {*}$repair_design_options
} else {
repair_design
}
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def

# REPORTS
source $flow_dir/report.tcl
report_stage 3_cts

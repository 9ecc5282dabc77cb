set corners {slow fast}
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $eco_base_dir/5_final.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/report.tcl
read_parasitics $eco_base_dir/5_final.spef
report_stage 5_base

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}
# The net that a port's buffer drives or reads
proc port_buffer_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isOutputSignal] != [$iterm isOutputSignal] && [$other getSigType] eq "SIGNAL"} {
        return [$other getNet]
      }
    }
  }
  error "ECO: no buffer on port $port"
}

# The routed layout keeps its global routes, so that only the nets changed below are routed again
global_route -start_incremental

# TAPS
# Existing nets that the patch reads, found from register and port names
set taps [dict create]
dict set taps in_valid [port_buffer_net in_valid]
dict set taps in_last [port_buffer_net in_last]
dict set taps in_ready [port_buffer_net in_ready]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set taps "beat_n\[$bit\]" [pin_net [find_inst "u_loader.beat\[$bit\]\$_DFFE_PP_"] QN]
}
for {set bit 0} {$bit < 20} {incr bit} {
  dict set taps "since_start_n\[$bit\]" [pin_net [find_inst "u_loader.since_start\[$bit\]\$_DFF_P_"] QN]
  dict set taps "start_spacing_n\[$bit\]" [pin_net [find_inst "u_reg_port.u_registers.start_spacing\[$bit\]\$_DFFE_PP_"] QN]
}
set open_flop [find_inst "u_loader.spacing_open\$_DFF_P_"]

# The core reset leaves its synchronizer through the gate that selects the port reset in test mode. Its tree of
# buffers and inverter pairs is searched for the branch of true polarity nearest the loader.
set reset_root {}
foreach iterm [[pin_net [find_inst "u_core_reset.u_sync.stage2\$_DFF_P_"] QN] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![string match INV* [$master getName]] && ![string match BUF* [$master getName]]} {
    lappend reset_root [$iterm getInst]
  }
}
if {[llength $reset_root] != 1} { error "ECO: [llength $reset_root] gates after the core reset synchronizer" }
set reset_nets [list [list [pin_net [lindex $reset_root 0] Y] 0]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend reset_nets [list [pin_net $inst Y] $inverted] }
    if {[string match INV* [[$inst getMaster] getName]]} { lappend reset_nets [list [pin_net $inst Y] [expr {!$inverted}]] }
  }
}
set reset_nets [lmap entry $reset_nets { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]

# SITE
# The new cells go beside the loader's counters and the START_SPACING register
set anchors {}
foreach pattern {u_loader.since_start* u_loader.beat* u_loader.spacing_open* u_reg_port.u_registers.start_spacing*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend anchors [centre $inst] }
  }
}
set site [list [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 0 }]] / [llength $anchors]}] \
               [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 1 }]] / [llength $anchors]}]]
puts [format "ECO site at (%.2f, %.2f) um from %d registers" {*}$site [llength $anchors]]

set best_reset ""
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gap [distance [centre [$iterm getInst]] $site]
    if {$best_reset eq "" || $gap < [lindex $best_reset 1]} { set best_reset [list $net $gap] }
  }
}
dict set taps rst [lindex $best_reset 0]
puts [format "ECO reset tap %s, driver %.1f um from the site, of %d reset nets" \
  [[lindex $best_reset 0] getName] [lindex $best_reset 1] [llength $reset_nets]]

# NEW REGISTERS
set flop_master [[ord::get_db] findMaster $eco_flop_cell]
set new_flops {}
set flop_of [dict create]
for {set bit 0} {$bit < 20} {incr bit} {
  dict set flop_of "since_kept_d\[$bit\]" [string map [list BIT $bit] $eco_since_kept_name]
}
dict set flop_of kept_d $eco_kept_name
dict for {output name} $flop_of {
  set flop [odb::dbInst_create $block $flop_master $name]
  lappend new_flops $flop
  set tap "[string map {_d _n} [regsub {\[.*} $output {}]][lindex [regexp -inline {\[.*\]} $output] 0]"
  set net [odb::dbNet_create $block "eco_spacing_net_[string map {[ _ ] {}} $tap]"]
  [$flop findITerm QN] connect $net
  dict set taps $tap $net
}

# PATCH LOGIC
# Cells and connections as the patch netlist gives them; its ports map to the taps and to new nets
set text [read [set channel [open $eco_patch_netlist]]]
close $channel
regsub -all {/\*.*?\*/} $text {} text
if {[regexp {\massign\M} $text]} { error "ECO: the patch netlist has an assign" }
set new_cells {}
set patch_nets [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement - master_name name body]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no cell $master_name" }
  set inst [odb::dbInst_create $block $master "eco_spacing_[string trim $name _]"]
  lappend new_cells $inst
  foreach {- pin net_name} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    if {[dict exists $taps $net_name]} {
      set net [dict get $taps $net_name]
    } elseif {[dict exists $patch_nets $net_name]} {
      set net [dict get $patch_nets $net_name]
    } else {
      set net [odb::dbNet_create $block "eco_spacing_net_[string map {[ _ ] {}} [string trim $net_name _]]"]
      dict set patch_nets $net_name $net
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $master_name has no pin $pin" }
    $iterm connect $net
  }
}
dict for {output name} $flop_of {
  if {![dict exists $patch_nets $output]} { error "ECO: the patch netlist drives no $output" }
  [[find_inst $name] findITerm D] connect [dict get $patch_nets $output]
}
if {![dict exists $patch_nets spacing_open_d]} { error "ECO: the patch netlist drives no spacing_open_d" }
foreach net [concat [dict values $taps] [dict values $patch_nets]] {
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
  if {$drivers != 1} { error "ECO: net [$net getName] has $drivers drivers" }
}
puts "ECO patch: [llength $new_cells] cells, [dict size $patch_nets] nets, [llength $new_flops] flops"

# The spacing flop takes the patch's compare. The old compare then drives nothing, and its cells go, back to the
# gates that still drive something else.
set dead [list [[pin_net $open_flop D] getName]]
[$open_flop findITerm D] disconnect
[$open_flop findITerm D] connect [dict get $patch_nets spacing_open_d]
set removed {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] || $driver eq "" || [$driver findITerm CLK] ne "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead [[$iterm getNet] getName] }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO removed [llength $removed] cells of the old compare: $removed"

# PLACEMENT
# Fill is taken out near the site, every other cell is held where it is, and the placer puts the new cells into the
# free sites nearest the site
set window [list [expr {[lindex $site 0] - $eco_window / 2}] [expr {[lindex $site 1] - $eco_window / 2}] \
                 [expr {[lindex $site 0] + $eco_window / 2}] [expr {[lindex $site 1] + $eco_window / 2}]]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
  lassign [centre $inst] x y
  if {$x > [lindex $window 0] && $x < [lindex $window 2] && $y > [lindex $window 1] && $y < [lindex $window 3]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set x [expr {round([lindex $site 0] * $dbu)}]
set y [expr {round([lindex $site 1] * $dbu)}]
foreach inst [concat $new_flops $new_cells] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set worst 0.0
foreach inst [concat $new_flops $new_cells] {
  set worst [expr {max($worst, [distance [centre $inst] $site])}]
}
puts [format "ECO placement: %d fill cells taken out, new cells at most %.1f um from the site" $fill_removed $worst]

# CLOCK
# Each new flop joins the nearest leaf of the core clock that has room, among the leaves that clock the loader's
# registers, so that its paths to them see the tree's skew among those leaves
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
  set loader 0
  foreach iterm [$net getITerms] {
    if {[string match u_loader.* [[$iterm getInst] getName]] && [lsearch -exact $new_flops [$iterm getInst]] < 0} { set loader 1 }
  }
  if {!$loader} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend leaves [list $net [centre [$iterm getInst]] [expr {[llength [$net getITerms]] - 1}]] }
  }
}
set leaf_load [dict create]
foreach flop $new_flops {
  set where [centre $flop]
  set choice ""
  foreach leaf [lsort -real -index 1 [lmap leaf $leaves { list $leaf [distance [lindex $leaf 1] $where] }]] {
    lassign [lindex $leaf 0] net - sinks
    set added [expr {[dict exists $leaf_load [$net getName]] ? [dict get $leaf_load [$net getName]] : 0}]
    if {$sinks + $added < $eco_leaf_sinks} { set choice $net; break }
  }
  if {$choice eq ""} { error "ECO: no clock leaf with room" }
  [$flop findITerm CLK] connect $choice
  dict incr leaf_load [$choice getName]
}
dict for {name added} $leaf_load {
  puts "ECO clock: $added new flops on $name, now [expr {[llength [[$block findNet $name] getITerms]] - 1}] sinks"
}

# SCAN
# Each chain is traced from its scan output back to its scan input. The new flops go in groups into the chains that
# pass nearest, each group between two flops of the core clock, gated or not, that the chain joins directly.
set chain_links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "ECO: chain $chain has an undriven link" }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      set net [pin_net $inst SI]
    } elseif {[$inst findITerm D] ne "NULL"} {
      set net [pin_net $inst D]
    } else {
      set net [pin_net $inst A]
    }
  }
  set best ""
  foreach later [lrange $flops 0 end-1] earlier [lrange $flops 1 end] {
    if {[pin_net $later SI] ne [pin_net $earlier QN]} continue
    if {[string match *reg_clk* [[pin_net $later CLK] getName]] || [string match *reg_clk* [[pin_net $earlier CLK] getName]]} continue
    set gap [distance [centre $later] $site]
    if {$best eq "" || $gap < [lindex $best 2]} { set best [list $earlier $later $gap $chain [llength $flops]] }
  }
  if {$best ne ""} { lappend chain_links $best }
}
set chain_links [lrange [lsort -real -index 2 $chain_links] 0 [expr {$eco_scan_groups - 1}]]
set waiting $new_flops
set links_left [llength $chain_links]
foreach link $chain_links {
  lassign $link earlier later gap chain length
  set group_size [expr {([llength $waiting] + $links_left - 1) / $links_left}]
  incr links_left -1
  set net [pin_net $earlier QN]
  set from [centre $earlier]
  set group {}
  while {[llength $group] < $group_size && [llength $waiting]} {
    set nearest [lindex [lsort -real -index 1 [lmap flop $waiting { list $flop [distance [centre $flop] $from] }]] 0 0]
    set waiting [lsearch -all -inline -not -exact $waiting $nearest]
    lappend group $nearest
    [$nearest findITerm SI] connect $net
    [$nearest findITerm SE] connect [pin_net $earlier SE]
    set net [pin_net $nearest QN]
    set from [centre $nearest]
  }
  [$later findITerm SI] disconnect
  [$later findITerm SI] connect $net
  puts [format "ECO scan: chain %d takes %d flops between %s and %s, %.1f um from the site, now %d long" \
    $chain [llength $group] [$earlier getName] [$later getName] $gap [expr {$length + [llength $group]}]]
}
if {[llength $waiting]} { error "ECO: [llength $waiting] new flops on no chain" }

# ROUTE
# Fill goes back into the free sites, then only the new and changed nets are routed
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $pnr_dir/5_patch_drc.rpt -verbose 1
check_placement

write_db $pnr_dir/5_patch.odb
write_def $pnr_dir/5_patch.def

# Scan flops are cut into chains of equal length in an order that follows the placement: core flops by clock gate,
# the gates taken in a serpentine over horizontal bands and the flops of one gate in the same serpentine, so that
# consecutive flops mostly share a leaf of the clock tree. The register-port flops sit between two lockup latches.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $scan_chains}]

proc serpentine_key {x y} {
  upvar #0 band_height band_height core core
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  set along [expr {$band % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  expr {$band * 1e9 + $along}
}

proc inst_key {inst} {
  set box [$inst getBBox]
  serpentine_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that a clock net comes from, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# UNITS
# A synchronizer's two stages stay together, first stage ahead, so that no chain ends on a first stage
set units {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*\.)stage2(.*)$} $name -> head tail]} {
    set first [$block findInst ${head}stage1$tail]
    if {$first ne "NULL"} { dict set second_stage [$first getName] $inst; continue }
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $second_stage $name]} {
    lappend units [list $inst [dict get $second_stage $name]]
  } elseif {[lsearch -exact [dict values $second_stage] $inst] < 0} {
    lappend units [list $inst]
  }
}

# ORDER
# Units are grouped by the net on their clock pin, which is the clock gate's output or a clock port
set groups {}
foreach unit $units {
  set clock_net [[[lindex $unit 0] findITerm CLK] getNet]
  dict lappend groups [$clock_net getName] $unit
}

set port_units {}
set core_groups {}
dict for {clock_name members} $groups {
  set root [clock_root [$block findNet $clock_name]]
  set ordered [lsort -real -index 0 [lmap unit $members { list [inst_key [lindex $unit 0]] $unit }]]
  set ordered [lmap entry $ordered { lindex $entry 1 }]
  if {$root eq "reg_clk"} {
    set port_units [concat $port_units $ordered]
    continue
  }
  if {$root ne "clk"} { error "scan flops on $clock_name are clocked from neither clk nor reg_clk" }
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $ordered {
    set box [[lindex $unit 0] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set count [llength $ordered]
  lappend core_groups [list [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $ordered]
}

# The register-port flops go after the first clock gate's flops, so that every chain starts and ends on a core flop
set sequence {}
foreach group [lsort -real -index 0 $core_groups] {
  foreach unit [lindex $group 1] { lappend sequence [list clk $unit] }
  if {[llength $port_units]} {
    foreach unit $port_units { lappend sequence [list reg_clk $unit] }
    set port_units {}
  }
}
set port_count [llength [lsearch -all -index 0 $sequence reg_clk]]

# CHAINS
set flop_count 0
foreach entry $sequence { incr flop_count [llength [lindex $entry 1]] }

set scan_enable [$block findNet scan_en]
set lockup_master [[ord::get_db] findMaster $lockup_latch]

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The tie cell that held scan_out low in the RTL gives way to a buffer from the chain's last flop
proc end_chain {block chain net last} {
  set output_net [scan_port_net $block "scan_out\[$chain\]"]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

set chain 0
set chain_flops 0
set previous_net [scan_port_net $block "scan_in\[0\]"]
set previous_clock ""
set lengths {}
foreach entry $sequence {
  lassign $entry clock_port unit
  # A new chain starts once this one holds its share, between units only
  set stitched [expr {[tcl::mathop::+ {*}$lengths 0] + $chain_flops}]
  set between_core_flops [expr {$clock_port eq "clk" && $previous_clock eq "clk"}]
  if {$between_core_flops && $stitched >= round(($chain + 1) * double($flop_count) / $scan_chains) && $chain < $scan_chains - 1} {
    lappend lengths $chain_flops
    end_chain $block $chain $previous_net [lindex $previous_unit end]
    incr chain
    set chain_flops 0
    set previous_net [scan_port_net $block "scan_in\[$chain\]"]
  }

  set first [lindex $unit 0]

  # Where the chain changes clock, a lockup latch on the launching flop's clock holds its bit for half a cycle
  if {$previous_clock ne "" && $previous_clock ne $clock_port && $chain_flops > 0} {
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$previous_clock]
    # The net is named apart from the latch, since a netlist reader refuses a cell and a wire of one name
    set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${previous_clock}_q]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[[lindex $previous_unit end] findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    $latch setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $latch setPlacementStatus PLACED
    set previous_net $latch_net
  }

  foreach flop $unit {
    set data_in [$flop findITerm SI]
    $data_in disconnect
    $data_in connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous_net
    }
    incr chain_flops
  }
  set previous_unit $unit
  set previous_clock $clock_port
}

lappend lengths $chain_flops
end_chain $block $chain $previous_net [lindex $previous_unit end]

puts "SCAN [expr {$chain + 1}] chains of $flop_count flops ($port_count register-port units behind lockup latches), lengths $lengths"

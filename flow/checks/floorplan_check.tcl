source [file join [file dirname [info script]] .. load.tcl]

# A stage of the layout folder, 2_place unless CHECK_STAGE names another, or any database by FLOORPLAN_CHECK_DB
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
set database $pnr_dir/$stage.odb
if {[info exists ::env(FLOORPLAN_CHECK_DB)] && $::env(FLOORPLAN_CHECK_DB) ne ""} { set database $::env(FLOORPLAN_CHECK_DB) }
if {![file exists $database]} { error "no database $database" }
read_db $database
puts "floorplan check on $database"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {item passed text} {
  upvar #0 misses misses
  if {!$passed} { incr misses }
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc microns {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# UTILIZATION
# Cells of the synthesized netlist, every flop now a scan flop, the spare cells and the macros over the core area
set netlist [open $synth_dir/$design.v]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> name]} { dict set synthesized $name 1 }
}
close $netlist

set cell_area 0.0
set spare_area 0.0
set spare_count 0
set macro_area 0.0
set placed_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[dict exists $scan_flop_of [$master getName]]} { incr plain_flops }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } elseif {[dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]

# A level with a ceiling of its own gives it in percent through UTILIZATION_MAX
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? [string trim $::env(UTILIZATION_MAX)] : ""}]
if {$utilization_max eq ""} {
  set utilization_fits [expr {abs($utilization - 100.0 * $target_utilization) <= 0.5}]
  set utilization_limit [format "target %.0f %%" [expr {100.0 * $target_utilization}]]
} elseif {[string is double -strict $utilization_max]} {
  set utilization_fits [expr {$utilization <= $utilization_max}]
  set utilization_limit [format "at most %g %%" $utilization_max]
} else {
  error "UTILIZATION_MAX is not a number: $utilization_max"
}
result utilization [expr {$utilization_fits && $plain_flops == 0}] \
  [format "%.2f %% of the core from the netlist's cells as scan flops, %d spare cells of %.1f um2 and the macros (%s), %d plain flops left; %.2f %% with taps and buffers" \
    $utilization $spare_count $spare_area $utilization_limit $plain_flops $placed_utilization]

set aspect [expr {[microns [$core dx]] / [microns [$core dy]]}]
result aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "core %.2f x %.2f um, %.3f wide to 1 (target %.2f)" \
  [microns [$core dx]] [microns [$core dy]] $aspect $aspect_ratio]

# MACROS
set wrong_orientation {}
set off_grid {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong_orientation "[$inst getName] [$inst getOrient]" }
  lassign [$inst getLocation] x y
  set grid_x [expr {round($macro_grid_x * $dbu)}]
  set grid_y [expr {round($macro_grid_y * $dbu)}]
  if {$x % $grid_x || $y % $grid_y || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend off_grid [$inst getName] }
}
result macro_count [expr {[llength $macros] == 34}] "[llength $macros] macros"
result macro_orientation [expr {![llength $wrong_orientation]}] \
  [expr {[llength $wrong_orientation] ? "not R0 or MY: [lrange $wrong_orientation 0 3]" : "all R0 or MY"}]
result macro_grid [expr {![llength $off_grid]}] \
  [expr {[llength $off_grid] ? "off the macro grid or not fixed: [lrange $off_grid 0 3]" : "all fixed on the macro grid ($macro_grid_x x $macro_grid_y um)"}]

# Data flow: copy A above copy B, the halves of a limb facing across one channel, microcode west, constants east
set arrangement {}
set regfile_box [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {gen_copy\[(\d)\]\.gen_limb\[(\d)\]\.gen_half\[(\d)\]} $name -> copy limb half]} {
    dict set regfile_box $copy $limb $half [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set band_west 1e12
set band_east -1e12
dict for {copy limbs} $regfile_box {
  dict for {limb halves} $limbs {
    lassign [dict get $halves 0] west_low_x west_low_y west_high_x west_high_y west_orient
    lassign [dict get $halves 1] east_low_x east_low_y east_high_x east_high_y east_orient
    set channel [microns [expr {$east_low_x - $west_high_x}]]
    if {$west_orient ne "MY" || $east_orient ne "R0" || abs($channel - $pin_channel) > $macro_grid_x} {
      lappend arrangement "limb $limb of copy $copy: $west_orient, $east_orient, channel $channel um"
    }
    if {$copy == 0 && [dict exists $regfile_box 1 $limb 0]} {
      if {$west_low_y < [lindex [dict get $regfile_box 1 $limb 0] 3]} { lappend arrangement "copy A limb $limb is not above copy B" }
    }
    set band_west [expr {min($band_west, $west_low_x)}]
    set band_east [expr {max($band_east, $east_high_x)}]
  }
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64" && [$box xMax] > $band_west} { lappend arrangement "[$inst getName] is not west of the register file" }
  if {$master eq "fakeram7_128x64" && [$box xMin] < $band_east} { lappend arrangement "[$inst getName] is not east of the register file" }
}
result macro_arrangement [expr {[dict size $regfile_box] == 2 && ![llength $arrangement]}] \
  [expr {[llength $arrangement] ? [join [lrange $arrangement 0 3] "; "] : "register file across the middle, microcode west, constants east, halves facing"}]

# KEEP-OUTS
# No row within the halo of a macro, and a soft blockage along each pin edge for hold buffers
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruding {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      lappend intruding [$inst getName]
      break
    }
  }
}
result macro_halo [expr {![llength $intruding]}] \
  [expr {[llength $intruding] ? "rows inside the $macro_halo um halo of [lrange $intruding 0 3]" : "no row within $macro_halo um of a macro"}]

set unguarded {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    set near [expr {min(abs([$area xMin] - $pin_edge), abs([$area xMax] - $pin_edge))}]
    if {$near <= $halo + 1 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
        [$area dx] >= round($hold_band * $dbu) - 1} {
      set guarded 1
      break
    }
  }
  if {!$guarded} { lappend unguarded [$inst getName] }
}
result hold_bands [expr {![llength $unguarded]}] \
  [expr {[llength $unguarded] ? "no soft blockage on the pin edge of [lrange $unguarded 0 3]" : "a $hold_band um soft blockage along every macro pin edge"}]

# PIN SIDES
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set span [expr {$south_pin_span / 2.0 * $dbu}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[string match in_* $name]} {
    set side [expr {[$box xMin] == [$die xMin] ? "" : "west"}]
  } elseif {[string match out_* $name]} {
    set side [expr {[$box xMax] == [$die xMax] ? "" : "east"}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [expr {[$box yMin] == [$die yMin] && abs($centre - $die_middle) <= $span ? "" : "south centre"}]
  }
  if {$side ne ""} { lappend misplaced "$name not $side" }
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] "; "] : "input stream west, output stream east, the rest south within $south_pin_span um of the centre"}]

# PIN ORDER
# Every bus in ascending bit order along its edge: upward on the west and east edges, eastward on the south
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict lappend buses $bus [list $bit $bterm] }
}
set disorders {}
dict for {bus bits} $buses {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit bterm
    set box [$bterm getBBox]
    set along [expr {[$box yMin] == [$die yMin] ? [$box xMin] : [$box yMin]}]
    if {$previous ne "" && $along <= $previous} { lappend disorders "$bus\[$bit\] not beyond bit [expr {$bit - 1}]"; break }
    set previous $along
  }
}
result pin_order [expr {![llength $disorders]}] \
  [expr {[llength $disorders] ? [join [lrange $disorders 0 3] "; "] : "[dict size $buses] buses in ascending bit order along their edges"}]

# ROUTING LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
set layer_order [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { set layer }]
set allowed [expr {[lsearch $layer_order $lowest] >= 0 && [lsearch $layer_order $highest] >= 0 &&
                   [lsearch $layer_order $highest] <= [lsearch $layer_order M7]}]
set block_lowest [$block getMinRoutingLayer]
set block_highest [$block getMaxRoutingLayer]
set stored "[[$tech findRoutingLayer $block_lowest] getName]-[[$tech findRoutingLayer $block_highest] getName]"

# Routed wires are read through the decoder, and a via counts at its upper layer
set decoder [odb::dbWireDecoder]
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  for {set code [$decoder next]} {$code != $::odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
    if {$code in $path_codes} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > 7} { incr high_wires; break }
  }
}
result routing_layers [expr {$allowed && $stored eq $signal_layers && !$high_wires}] \
  "signal layers $signal_layers in the settings, $stored in the database, $high_wires signal nets above M7"

# SCAN CHAINS
# Each chain is traced back from its scan_out port through the scan inputs to its scan_in port
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# The repairs after placement may resize a lockup latch or change its threshold, so a latch is known by its family
set latch_family [regsub {x.*$} $lockup_latch ""]
set chain_faults {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last_flop ""
  set clock ""
  set latches 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
    set iterm [driver_of $net]
    if {$iterm eq ""} { lappend chain_faults "chain $chain has an undriven link"; break }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $visited [$inst getName]]} { lappend chain_faults "chain $chain meets [$inst getName] twice"; break }
      dict set visited [$inst getName] $chain
      if {$last_flop eq ""} { set last_flop [$inst getName] }
      set flop_clock [[[$inst findITerm CLK] getNet] getName]
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regsub {x.*$} $master ""] eq $latch_family} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} { lappend chain_faults "chain $chain breaks at [$inst getName]" }
  }
  if {$net eq "NULL" && $length == 0} { lappend chain_faults "chain $chain is missing" }
  if {[regexp {\.stage1[\[$]} $last_flop]} { lappend chain_faults "chain $chain ends on the synchronizer stage $last_flop" }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[dict size $visited] != $scan_flops} { lappend chain_faults "[expr {$scan_flops - [dict size $visited]}] scan flops on no chain" }
if {$longest - $shortest > 2} { lappend chain_faults "lengths from $shortest to $longest" }
result scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$scan_chains chains of $shortest to $longest flops hold all $scan_flops scan flops"}]

# SPARE CELLS
# Islands named spare_<island>_<cell>: their cell mix, tie-offs, scan and clock pins, and the distance along x plus y
# from a standard cell to the nearest island in the open area, the control area and each channel
if {![info exists spare_cells] || !$spare_cells} {
  puts [format "%-5s %-22s %s" N/A spare_islands "not applicable, this level has no spare cells (spare_cells 0)"]
} else {
  source $flow_dir/spare_areas.tcl

  # Cell mix
  set island_mix [dict create]
  foreach {suffix master_name count} $spare_island_cells {
    for {set index 1} {$index <= $count} {incr index} {
      dict set island_mix [expr {$count > 1 ? "${suffix}_$index" : $suffix}] $master_name
    }
  }
  set island_cells [dict create]
  set mix_faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_(chan\d+_\d+|ctrl\d+|open\d+)_(.+)$} $name -> island cell]} {
      dict set island_cells $island $cell $inst
    } else {
      lappend mix_faults "$name is of no island"
    }
  }
  set island_counts [dict create chan 0 ctrl 0 open 0]
  set centres [dict create]
  dict for {island cells} $island_cells {
    dict incr island_counts [regsub {\d.*} $island ""]
    set missing [lmap cell [dict keys $island_mix] { if {[dict exists $cells $cell]} continue; set cell }]
    set extra [lmap cell [dict keys $cells] { if {[dict exists $island_mix $cell]} continue; set cell }]
    set wrong [lmap cell [dict keys $cells] {
      if {![dict exists $island_mix $cell] || [[[dict get $cells $cell] getMaster] getName] eq [dict get $island_mix $cell]} continue
      set cell
    }]
    if {[llength $missing]} { lappend mix_faults "$island lacks [join $missing]" }
    if {[llength $extra]} { lappend mix_faults "$island has extra [join $extra]" }
    if {[llength $wrong]} { lappend mix_faults "$island has other masters for [join $wrong]" }

    # The centre is that of the fixed cells, since the later placement steps move the spare flops like any other
    set fixed [lmap inst [dict values $cells] { if {[string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach inst [expr {[llength $fixed] ? $fixed : [dict values $cells]}] {
      lassign [spare_box_of [$inst getBBox]] u0 v0 u1 v1
      set x0 [expr {min($x0, $u0)}]; set y0 [expr {min($y0, $v0)}]
      set x1 [expr {max($x1, $u1)}]; set y1 [expr {max($y1, $v1)}]
    }
    dict set centres $island [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set island_total [dict size $island_cells]

  set drift 0.0
  set drifted ""
  dict for {island cells} $island_cells {
    lassign [dict get $centres $island] x y
    dict for {cell inst} $cells {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [spare_inst_centre $inst] u v
      if {abs($u - $x) + abs($v - $y) > $drift} {
        set drift [expr {abs($u - $x) + abs($v - $y)}]
        set drifted [$inst getName]
      }
    }
  }
  result spare_islands [expr {$island_total > 0 && ![llength $mix_faults]}] [format "%d islands (%d channel, %d control, %d open) of %d cells each, %d spare cells, flops up to %.2f um from their island (%s)%s" \
    $island_total [dict get $island_counts chan] [dict get $island_counts ctrl] [dict get $island_counts open] \
    [dict size $island_mix] $spare_count $drift $drifted [expr {[llength $mix_faults] ? ", [llength $mix_faults] faults: [join [lrange $mix_faults 0 3] {; }]" : ""}]]

  # Tie-offs
  set tie_faults {}
  dict for {island cells} $island_cells {
    set low_name spare_${island}_low
    set low_net [$block findNet $low_name]
    set drivers {}
    if {$low_net ne "NULL"} {
      foreach iterm [$low_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
      }
    }
    if {$drivers ne [list spare_${island}_tie_low]} {
      lappend tie_faults "$low_name driven by [expr {[llength $drivers] ? [join $drivers] : {nothing}}]"
    } elseif {![$low_net isDoNotTouch]} {
      lappend tie_faults "$low_name not dont_touch"
    }
    dict for {cell inst} $cells {
      set is_flop [string match SDFH* [[$inst getMaster] getName]]
      if {!$is_flop && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend tie_faults "[$inst getName] is [$inst getPlacementStatus]"
      }
      if {!$is_flop && ![$inst isDoNotTouch]} { lappend tie_faults "[$inst getName] not dont_touch" }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {$is_flop && [$mterm getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $low_name} { lappend tie_faults "[$inst getName]/[$mterm getName] not on $low_name" }
      }
    }
  }
  result spare_ties [expr {$island_total > 0 && ![llength $tie_faults]}] \
    [expr {[llength $tie_faults] ? [join [lrange $tie_faults 0 3] "; "] : "gates, ties and tie-low nets fixed and dont_touch, every gate input and flop D on its island's tie-low cell"}]

  # Scan and clock pins
  # The nets that each port reaches through buffers and clock gates. The scan enable passes through more buffers
  # after the repairs than a trace back from the pin would follow, so the nets are collected forward from the ports.
  proc port_nets {port} {
    upvar #0 block block
    set bterm [$block findBTerm $port]
    set reached [dict create]
    set inverted [dict create]
    set queue [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [list [list [$bterm getNet] 0]]}]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net parity
      set seen [expr {$parity ? "inverted" : "reached"}]
      if {[dict exists [set $seen] [$net getName]]} continue
      dict set $seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set next $parity
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          set output [$inst findITerm Y]
        } elseif {[string match INV* $master] && $pin eq "A"} {
          # The repair also buffers with inverter pairs, so a net counts where it lies behind an even number
          set output [$inst findITerm Y]
          set next [expr {!$parity}]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          set output [$inst findITerm GCLK]
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
      }
    }
    return $reached
  }
  set port_reach [dict create]
  foreach port {scan_en clk reg_clk} { dict set port_reach $port [port_nets $port] }

  proc port_of {iterm} {
    upvar #0 port_reach port_reach
    set net [$iterm getNet]
    if {$net eq "NULL"} { return open }
    dict for {port nets} $port_reach {
      if {[dict exists $nets [$net getName]]} { return $port }
    }
    return [$net getName]
  }

  set scan_faults {}
  set clock_faults {}
  set flop_clocks [dict create clk 0 reg_clk 0]
  set port_islands {}
  dict for {island cells} $island_cells {
    set island_clocks {}
    dict for {cell inst} $cells {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set enable [port_of [$inst findITerm SE]]
      set scan_in [port_of [$inst findITerm SI]]
      set clock [port_of [$inst findITerm CLK]]
      if {$enable ne "scan_en"} { lappend scan_faults "[$inst getName]/SE on $enable" }
      if {$scan_in in {open scan_en}} { lappend scan_faults "[$inst getName]/SI $scan_in, not stitched" }
      if {$clock in {clk reg_clk}} { dict incr flop_clocks $clock } else { lappend clock_faults "[$inst getName]/CLK on $clock" }
      lappend island_clocks $clock
    }
    if {[llength [lsort -unique $island_clocks]] > 1} { lappend clock_faults "$island on [join [lsort -unique $island_clocks]]" }
    if {"reg_clk" in $island_clocks} { lappend port_islands $island }
  }
  result spare_scan [expr {$island_total > 0 && ![llength $scan_faults]}] \
    [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 3] "; "] : "every spare flop on scan_en and stitched"}]
  if {![llength $port_islands]} { lappend clock_faults "no island on reg_clk" }
  result spare_clocks [expr {![llength $clock_faults]}] [format "%d spare flops on clk, %d on reg_clk (%s)%s" \
    [dict get $flop_clocks clk] [dict get $flop_clocks reg_clk] [expr {[llength $port_islands] ? [join $port_islands] : "no island"}] \
    [expr {[llength $clock_faults] ? ": [join [lrange $clock_faults 0 3] {; }]" : ""}]]

  # Distance to the nearest island
  # Islands are kept in square buckets. The candidates of a bucket are the islands no farther from the bucket than
  # the far corner of the bucket is from the best island, which holds the nearest island of every point in it.
  set bucket $spare_control_pitch
  set candidates [dict create]
  proc island_candidates {x y} {
    upvar #0 centres centres bucket bucket candidates candidates
    set column [expr {int(floor($x / $bucket))}]
    set row [expr {int(floor($y / $bucket))}]
    if {[dict exists $candidates $column,$row]} { return [dict get $candidates $column,$row] }
    set x0 [expr {$column * $bucket}]
    set y0 [expr {$row * $bucket}]
    set x1 [expr {$x0 + $bucket}]
    set y1 [expr {$y0 + $bucket}]
    set bound 1e12
    set reach {}
    dict for {island centre} $centres {
      lassign $centre u v
      set near [expr {max(0, $x0 - $u, $u - $x1) + max(0, $y0 - $v, $v - $y1)}]
      set bound [expr {min($bound, max(abs($u - $x0), abs($u - $x1)) + max(abs($v - $y0), abs($v - $y1)))}]
      lappend reach [list $near $island $u $v]
    }
    set found {}
    foreach entry $reach {
      if {[lindex $entry 0] <= $bound} { lappend found {*}[lrange $entry 1 3] }
    }
    dict set candidates $column,$row $found
    return $found
  }

  # A control bin is the square of the control pitch centred on a control island
  set channels [spare_channels $block]
  set control_bins {}
  set half [expr {$spare_control_pitch / 2}]
  dict for {island centre} $centres {
    if {![string match ctrl* $island]} continue
    lassign $centre x y
    lappend control_bins [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }

  # The open area's cells lie within the pitch of an island, but for those in the pin strips and in the gaps between
  # stacked macros, where no island fits and the gap islands stand beside them; they may be an island's width farther
  set limits [dict create open [expr {$spare_open_pitch + $spare_island_width}] control $spare_control_pitch]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    dict set limits chan$index [expr {$spare_channel_pitch / 2 + ($x1 - $x0) / 2}]
    incr index
  }

  set worst [dict create]
  set measured [dict create]
  set beyond [dict create]
  if {$island_total} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
          [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      lassign [spare_inst_centre $inst] x y
      set area open
      set index 0
      foreach channel $channels {
        if {[spare_inside $channel $x $y]} { set area chan$index; break }
        incr index
      }
      if {$area eq "open"} {
        foreach bin $control_bins {
          if {[spare_inside $bin $x $y]} { set area control; break }
        }
      }
      set best 1e12
      foreach {island u v} [island_candidates $x $y] {
        set distance [expr {abs($x - $u) + abs($y - $v)}]
        if {$distance < $best} { set best $distance; set nearest $island }
      }
      dict incr measured $area
      if {$best > [dict get $limits $area] + 1e-6} { dict incr beyond $area }
      if {![dict exists $worst $area] || $best > [lindex [dict get $worst $area] 0]} {
        dict set worst $area [list $best [string map {\\ ""} [$inst getName]] $x $y $nearest]
      }
    }
  }

  proc distance_result {item area what} {
    upvar #0 worst worst measured measured beyond beyond limits limits
    if {![dict exists $worst $area]} {
      result $item 0 "$what: no cells measured"
      return
    }
    lassign [dict get $worst $area] distance cell x y island
    set over [expr {[dict exists $beyond $area] ? [dict get $beyond $area] : 0}]
    result $item [expr {!$over}] [format "%s: %d cells, farthest %s at (%.2f, %.2f) um is %.2f um from %s, %d beyond %.2f um" \
      $what [dict get $measured $area] $cell $x $y $distance $island $over [dict get $limits $area]]
  }
  distance_result spare_open open "open area"
  distance_result spare_control control "control area, [llength $control_bins] bins"
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    distance_result spare_chan$index chan$index [format "channel x %.2f-%.2f y %.2f-%.2f" $x0 $x1 $y0 $y1]
    incr index
  }
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses item(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

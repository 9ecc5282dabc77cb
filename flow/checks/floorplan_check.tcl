source [file join [file dirname [info script]] .. load.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
read_db $pnr_dir/$stage.odb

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
# Cells of the synthesized netlist, every flop now a scan flop, and the macros over the core area
set netlist [open $synth_dir/$design.v]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> name]} { dict set synthesized $name 1 }
}
close $netlist

set cell_area 0.0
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
  if {[dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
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
  [format "%.2f %% of the core from the netlist's cells as scan flops and the macros (%s), %d plain flops left; %.2f %% with taps and buffers" \
    $utilization $utilization_limit $plain_flops $placed_utilization]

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
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires; break }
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
    } elseif {$master eq $lockup_latch} {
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

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses item(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

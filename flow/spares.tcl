# Spare cells for metal-only fixes, in islands over the globally placed block. Every spare cell is fixed and kept
# from repair, the flops once stitched. The spare flops are scan flops on scan_en, stitched and clocked like every
# other flop.
source $flow_dir/spare_areas.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [spare_box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# KEEP-OUTS
# Macros with their halos and the hold bands beside their pin edges (east for a mirrored macro, west otherwise),
# and the strips where the port buffers go
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [spare_box_of [$inst getBBox]] x0 y0 x1 y1
  set west [expr {$macro_halo + ([$inst getOrient] eq "MY" ? 0 : $hold_band)}]
  set east [expr {$macro_halo + ([$inst getOrient] eq "MY" ? $hold_band : 0)}]
  lappend keepouts [list [expr {$x0 - $west}] [expr {$y0 - $macro_halo}] [expr {$x1 + $east}] [expr {$y1 + $macro_halo}]]
}
set strips [spare_pin_strips $block $spare_pin_strip]
set channels [spare_channels $block]
set control_bins [spare_control_bins $block $spare_control_units $spare_control_pitch $spare_control_cells]
set port_clock_box [spare_port_clock_box $block reg_clk]

proc island_box {x y} {
  upvar #0 spare_island_width width spare_island_height height
  list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]
}

proc island_fits {x y} {
  upvar #0 keepouts keepouts strips strips core core islands islands
  set box [island_box $x $y]
  lassign $box x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { return 0 }
  foreach blocked [concat $keepouts $strips] {
    if {[spare_overlaps $box $blocked]} { return 0 }
  }
  foreach island $islands {
    lassign $island name area other_x other_y
    if {[spare_overlaps $box [island_box $other_x $other_y]]} { return 0 }
  }
  return 1
}

# Grid points spread evenly over a box at no more than the pitch
proc grid_points {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
  return $points
}

# ISLAND SITES
# Channels first, since their places are fixed by the macros, then the control units at the finer pitch, then the
# open area, whose points inside a channel or a control box are left out
set islands {}
set channel_index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set count [expr {int(ceil(($y1 - $y0) / $spare_channel_pitch))}]
  set step [expr {($y1 - $y0) / $count}]
  set middle [expr {($x0 + $x1) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lappend islands [list chan${channel_index}_$index channel $middle [expr {$y0 + ($index + 0.5) * $step}]]
  }
  incr channel_index
}

set control_index 0
foreach bin $control_bins {
  lassign [lindex [grid_points $bin $spare_control_pitch] 0] x y
  if {![island_fits $x $y]} continue
  lappend islands [list ctrl$control_index control $x $y]
  incr control_index
}

set open_index 0
foreach point [grid_points $core $spare_open_pitch] {
  lassign $point x y
  set covered 0
  foreach box [concat $channels $control_bins] {
    if {[spare_inside $box $x $y]} { set covered 1 }
  }
  if {$covered || ![island_fits $x $y]} continue
  lappend islands [list open$open_index open $x $y]
  incr open_index
}

# GAPS
# Cells that the grids leave farther than the open pitch from every island, such as those in the strips between the
# end macros and the core edge or between stacked macros, get islands of their own. Each goes to the nearest place
# within half a pitch of the first such cell that it fits, named as an open island, and the cells that it then
# covers leave the list.
set gap_reach $spare_open_pitch
proc island_distance {island x y} {
  expr {abs([lindex $island 2] - $x) + abs([lindex $island 3] - $y)}
}

set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [spare_inst_centre $inst] x y
  set covered 0
  foreach island $islands {
    if {[island_distance $island $x $y] <= $gap_reach} { set covered 1; break }
  }
  if {!$covered} { lappend far [list $x $y] }
}
set far_cells [llength $far]

set offsets {}
set step [expr {20 * $site_width}]
set reach [expr {int($spare_open_pitch / 2 / $step)}]
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set gap_index 0
set uncovered {}
while {[llength $far]} {
  lassign [lindex $far 0] x y
  set placed 0
  foreach offset $offsets {
    set island_x [expr {$x + [lindex $offset 1]}]
    set island_y [expr {$y + [lindex $offset 2]}]
    if {[island_fits $island_x $island_y]} {
      set island [list open$open_index open $island_x $island_y]
      incr open_index
      lappend islands $island
      incr gap_index
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend uncovered [format "(%.1f, %.1f)" $x $y]
    set far [lrange $far 1 end]
    continue
  }
  set far [lmap cell $far {
    if {[island_distance $island {*}$cell] <= $gap_reach} continue
    set cell
  }]
}
puts [format "SPARE %d cells beyond %.1f um of the grids' islands, %d gap islands, %d cells left beyond it %s" \
  $far_cells $gap_reach $gap_index [llength $uncovered] [lrange $uncovered 0 9]]

# ROWS
# Row segments by their lower edge, with the fixed cells already in them, in sites
set site_dbu [expr {round($site_width * $dbu)}]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
  upvar #0 occupied occupied
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    lassign $span u0 u1
    if {$x0 < $u1 && $u0 < $x1} { return 0 }
  }
  return 1
}

# Places a cell in the row nearest the island's centre that has room within the island's width
proc place_in_island {inst x y} {
  upvar #0 row_segments row_segments occupied occupied dbu dbu site_dbu site_dbu \
    spare_island_width width row_height row_height
  set cell_width [[$inst getMaster] getWidth]
  set left [expr {round(($x - $width / 2) * $dbu)}]
  set right [expr {round(($x + $width / 2) * $dbu)}]
  set rows [lsort -real -index 0 [lmap row_y [dict keys $row_segments] {
    list [expr {abs(double($row_y) / $dbu + $row_height / 2 - $y)}] $row_y
  }]]
  foreach entry [lrange $rows 0 15] {
    set row_y [lindex $entry 1]
    foreach segment [dict get $row_segments $row_y] {
      lassign $segment row row_x0 row_x1
      set start [expr {max($left, $row_x0)}]
      set start [expr {$row_x0 + int(ceil(double($start - $row_x0) / $site_dbu)) * $site_dbu}]
      for {set cell_x $start} {$cell_x + $cell_width <= min($right, $row_x1)} {incr cell_x $site_dbu} {
        if {![free_at $row_y $cell_x [expr {$cell_x + $cell_width}]]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $row_y
        dict lappend occupied $row_y [list $cell_x [expr {$cell_x + $cell_width}]]
        return 1
      }
    }
  }
  return 0
}

# CELLS
# Every gate input and the flops' data inputs go to the island's tie-low cell. The flops take scan_en on both scan
# pins, as the swap leaves every scan flop, until the stitching gives them their scan input.
set scan_enable [$block findNet scan_en]
set cell_list {}
foreach {suffix master_name count} $spare_island_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no spare cell master $master_name" }
  for {set index 1} {$index <= $count} {incr index} {
    lappend cell_list [list [expr {$count > 1 ? "${suffix}_$index" : $suffix}] $master]
  }
}
set cell_list [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cell_list]

set fixed {}
set low_nets {}
set counts {}
foreach island $islands {
  lassign $island name area x y
  set clock_port [expr {[spare_inside $port_clock_box $x $y] ? "reg_clk" : "clk"}]
  set clock_net [$block findNet $clock_port]
  set low_net [odb::dbNet_create $block spare_${name}_low]
  lappend low_nets $low_net
  foreach cell $cell_list {
    lassign $cell suffix master
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    if {![place_in_island $inst $x $y]} { error "island $name at ($x, $y) has no room for [$master getName]" }
    set is_flop [string match SDFH* [$master getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* [$master getName]]} { $iterm connect $low_net }
        continue
      }
      if {$is_flop && $pin in {SE SI}} {
        $iterm connect $scan_enable
      } elseif {$is_flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low_net
      }
    }
    $inst setPlacementStatus FIRM
    if {$is_flop} {
      dict incr counts $clock_port
    } else {
      lappend fixed $inst
    }
  }
  dict incr counts $area
}

set_dont_touch [lmap inst $fixed { get_cells [$inst getName] }]
set_dont_touch [lmap net $low_nets { get_nets [$net getName] }]

# REPORT
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "SPARE %d islands (%d in %d channels, %d control, %d open), %d cells, %.1f um2, flops on clk %d, on reg_clk %d" \
  [llength $islands] [dict get $counts channel] [llength $channels] [dict get $counts control] [dict get $counts open] \
  [expr {[llength $islands] * [llength $cell_list]}] $spare_area [dict get $counts clk] \
  [expr {[dict exists $counts reg_clk] ? [dict get $counts reg_clk] : 0}]]

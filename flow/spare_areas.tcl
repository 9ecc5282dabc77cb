# Areas that the spare islands cover, found by query of the placed block. The island script and the floorplan
# check share them. Boxes are lists {x0 y0 x1 y1} in um.

proc spare_um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

proc spare_box_of {bbox} {
  list [spare_um [$bbox xMin]] [spare_um [$bbox yMin]] [spare_um [$bbox xMax]] [spare_um [$bbox yMax]]
}

proc spare_inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc spare_overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}

# CHANNELS
# A channel lies between the pin edges of two facing macros: the west one mirrored (pins east), the east one not
# (pins west). Facing pairs with the same edges are one channel, however many macros are stacked along it.
proc spare_channels {block} {
  upvar #0 pin_channel pin_channel macro_grid_x macro_grid_x
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set spans {}
  foreach west $macros {
    if {[$west getOrient] ne "MY"} continue
    lassign [spare_box_of [$west getBBox]] wx0 wy0 wx1 wy1
    foreach east $macros {
      if {[$east getOrient] ne "R0"} continue
      lassign [spare_box_of [$east getBBox]] ex0 ey0 ex1 ey1
      set gap [expr {$ex0 - $wx1}]
      if {$gap <= 0 || $gap > $pin_channel + $macro_grid_x + 0.01} continue
      set low [expr {max($wy0, $ey0)}]
      set high [expr {min($wy1, $ey1)}]
      if {$high <= $low} continue
      set key [format "%.3f %.3f" $wx1 $ex0]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set spans $key [list $low $high]
    }
  }
  set channels {}
  foreach key [lsort -real -index 0 [dict keys $spans]] {
    lassign $key x0 x1
    lassign [dict get $spans $key] y0 y1
    lappend channels [list $x0 $y0 $x1 $y1]
  }
  return $channels
}

# CONTROL UNITS
# The control area is made of the bins, one island pitch square, that hold at least a given count of the control
# units' cells. Those units are small and placed among the datapath, so a share of a bin would find none.
proc spare_inst_centre {inst} {
  lassign [spare_box_of [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc spare_control_bins {block units pitch least} {
  lassign [spare_box_of [$block getCoreArea]] x0 y0 x1 y1
  set control {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [spare_inst_centre $inst] x y
    set bin [list [expr {int(($x - $x0) / $pitch)}] [expr {int(($y - $y0) / $pitch)}]]
    set name [$inst getName]
    foreach unit $units {
      if {[string first "$unit." $name] == 0} { dict incr control $bin }
    }
  }
  set bins {}
  dict for {bin count} $control {
    if {$count < $least} continue
    lassign $bin column row
    set bx0 [expr {$x0 + $column * $pitch}]
    set by0 [expr {$y0 + $row * $pitch}]
    lappend bins [list $bx0 $by0 [expr {min($x1, $bx0 + $pitch)}] [expr {min($y1, $by0 + $pitch)}]]
  }
  return [lsort -real -index 1 [lsort -real -index 0 $bins]]
}

# The register-port clock's flops, found by the clock port behind their clock pin
proc spare_clock_port {block net} {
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

proc spare_port_clock_box {block port} {
  set points {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[spare_clock_port $block [$clock getNet]] eq $port} { lappend points [spare_inst_centre $inst] }
  }
  if {![llength $points]} { error "no flops on $port" }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

# PIN STRIPS
# Along each die edge that holds signal pins, a strip as deep as the port buffers need, over the pins' span
proc spare_pin_strips {block depth} {
  set core [spare_box_of [$block getCoreArea]]
  set die [spare_box_of [$block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bbox [$bterm getBBox]
    lassign [spare_box_of $bbox] x0 y0 x1 y1
    if {$x0 <= $dx0 + 0.01} {
      set edge west; set along [expr {($y0 + $y1) / 2}]
    } elseif {$x1 >= $dx1 - 0.01} {
      set edge east; set along [expr {($y0 + $y1) / 2}]
    } elseif {$y0 <= $dy0 + 0.01} {
      set edge south; set along [expr {($x0 + $x1) / 2}]
    } else {
      set edge north; set along [expr {($x0 + $x1) / 2}]
    }
    if {[dict exists $spans $edge]} {
      lassign [dict get $spans $edge] low high
      dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
      dict set spans $edge [list $along $along]
    }
  }
  lassign $core cx0 cy0 cx1 cy1
  set strips {}
  dict for {edge span} $spans {
    lassign $span low high
    set low [expr {$low - $depth}]
    set high [expr {$high + $depth}]
    switch $edge {
      west { lappend strips [list $dx0 $low [expr {$cx0 + $depth}] $high] }
      east { lappend strips [list [expr {$cx1 - $depth}] $low $dx1 $high] }
      south { lappend strips [list $low $dy0 $high [expr {$cy0 + $depth}]] }
      north { lappend strips [list $low [expr {$cy1 - $depth}] $high $dy1] }
    }
  }
  return $strips
}

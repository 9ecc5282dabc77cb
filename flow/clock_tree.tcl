# THE DESIGNED FLOP TREE
# Sourced by cts.tcl in place of the tree builder's own topology where clock_tree_design is set (the 1.4 GHz grade
# from release 2.2). It splits the flops of clk into tiles of about equal counts, builds a balanced H-tree on M5 and
# M6 from the root to one tap a tile, copies each clock gate so that every copy serves a small cluster of flops of one
# tile, lets the tree builder build each tile's local tree over that tile's sinks alone, and trims each tile's
# mid-range arrival at SS to one target by the size of its tap driver. The floorplan (core, rows, macros, channels
# and the gap between the register file's macro rows) is found by query; no coordinate is typed in.
#
# Settings (level_settings.tcl): clock_tree_order, clock_trunk_masters, clock_tap_masters, clock_tap_master,
# clock_gate_flops, clock_gate_span, clock_gate_masters, clock_local_diameter, clock_local_distance,
# clock_local_skew.
# Leaves for cts.tcl: clock_trunk_net_names (nets that take the doubled rule on M5 and M6), clock_trunk_run (the net
# from the root to the centre buffer), clock_tap_insts (dict of tile path to tap driver), clock_tile_pins.

source $flow_dir/spare_areas.tcl

proc ct_um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc ct_dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
proc ct_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}
proc ct_centre {inst} {
  set box [$inst getBBox]
  list [ct_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ct_mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }
proc ct_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# FLOORPLAN BY QUERY
lassign [spare_box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set ct_macro_boxes {}
set ct_regfile_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [spare_box_of [$inst getBBox]] x0 y0 x1 y1
  lappend ct_macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  if {[string match fakeregfile* [[$inst getMaster] getName]]} { dict lappend ct_regfile_rows $y0 $y1 }
}
# The register file's two macro rows and the gap between them
if {[dict size $ct_regfile_rows] != 2} { error "expected two register-file macro rows, found [dict size $ct_regfile_rows]" }
lassign [lsort -real [dict keys $ct_regfile_rows]] lower_y0 upper_y0
set gap_y0 [tcl::mathfunc::max {*}[dict get $ct_regfile_rows $lower_y0]]
set gap_y1 $upper_y0
set band_y0 $lower_y0
set band_y1 [tcl::mathfunc::max {*}[dict get $ct_regfile_rows $upper_y0]]
set gap_mid [expr {($gap_y0 + $gap_y1) / 2.0}]
set ct_channels [spare_channels $block]
puts [format "TREE core %.2f %.2f %.2f %.2f um, band %.2f to %.2f um, gap between its macro rows %.2f to %.2f um, %d channels" \
  $core_x0 $core_y0 $core_x1 $core_y1 $band_y0 $band_y1 $gap_y0 $gap_y1 [llength $ct_channels]]

# A place is free for a cell if a row holds it, with a margin for the cell's width, and no macro with its halo covers
# it. Rows are kept by their index from the core's bottom.
set ct_rows {}
foreach row [$block getRows] {
  lassign [spare_box_of [$row getBBox]] x0 y0 x1 y1
  dict lappend ct_rows [expr {int(floor(($y0 - $core_y0) / $row_height + 0.5))}] [list $x0 $x1]
}
proc ct_free {x y} {
  upvar #0 ct_macro_boxes boxes ct_rows rows core_y0 core_y0 row_height row_height
  set index [expr {int(floor(($y - $core_y0) / $row_height))}]
  if {![dict exists $rows $index]} { return 0 }
  set inside 0
  foreach span [dict get $rows $index] {
    if {$x > [lindex $span 0] + 1.0 && $x < [lindex $span 1] - 1.0} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}
# The nearest free place along x plus y, searched on a grid of a site's width and a row's height
proc ct_nearest_free {x y} {
  upvar #0 site_width step_x row_height step_y
  if {[ct_free $x $y]} { return [list $x $y 0.0] }
  for {set reach 1} {$reach < 4000} {incr reach} {
    set best {}
    for {set i -$reach} {$i <= $reach} {incr i} {
      foreach j [lsort -unique [list [expr {$reach - abs($i)}] [expr {abs($i) - $reach}]]] {
        set px [expr {$x + $i * $step_x * 4}]
        set py [expr {$y + $j * $step_y}]
        if {[ct_free $px $py]} {
          set moved [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $moved < [lindex $best 2]} { set best [list $px $py $moved] }
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  error [format "no free place near (%.2f, %.2f)" $x $y]
}

# SINKS OF CLK
# The macro clock pins are already off the net. What remains are the flops and the clock gates.
set clock_net [$block findNet clk]
set ct_gates {}
set ct_direct {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { error "clk reaches [$inst getName] at a pin other than CLK" }
    lappend ct_gates $inst
  } else {
    lappend ct_direct $iterm
  }
}
set ct_gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $ct_gates]
# Every register clock pin with its place and the gate that it hangs on (empty for clk itself)
set ct_flops {}
set ct_gate_flops {}
foreach iterm $ct_direct {
  lappend ct_flops [concat [ct_centre [$iterm getInst]] [list $iterm ""]]
}
foreach gate $ct_gates {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { error "clock gate behind [$gate getName]" }
    set flop [concat [ct_centre [$iterm getInst]] [list $iterm $gate]]
    lappend ct_flops $flop
    dict lappend ct_gate_flops [$gate getName] $flop
  }
}
puts [format "TREE clk: %d flops, %d on clk itself, %d behind %d clock gates" [llength $ct_flops] [llength $ct_direct] \
  [expr {[llength $ct_flops] - [llength $ct_direct]}] [llength $ct_gates]]

# TILES
# Binary splits in the order of clock_tree_order. A split across the register-file band in y lies in the gap between
# its two macro rows, so that each channel's flops stay with the half beside them; any other split lies at the median
# of its part's flops at first, and through the H-tree's node once that is known, moved out of a channel that it
# would cut to the channel's nearer edge.
proc ct_split_line {axis part box path} {
  upvar #0 gap_y0 gap_y0 gap_y1 gap_y1 band_y0 band_y0 band_y1 band_y1 gap_mid gap_mid ct_channels channels \
    ct_place place
  lassign $box x0 y0 x1 y1
  if {$axis eq "y" && $y0 < $gap_y0 && $y1 > $gap_y1} { return [list $gap_mid "gap"] }
  set index [expr {$axis eq "x" ? 0 : 1}]
  if {[info exists place] && [dict exists $place $path]} {
    set line [lindex [dict get $place $path] $index]
    set how "through the H-tree's node"
  } else {
    set line [ct_median [lmap flop $part { lindex $flop $index }]]
    set how "median"
  }
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$axis eq "x" && $line > $cx0 && $line < $cx1 && $cy0 < $y1 && $cy1 > $y0} {
      set line [expr {$line - $cx0 < $cx1 - $line ? $cx0 : $cx1}]
      append how ", moved to a channel's edge"
    }
    if {$axis eq "y" && $line > $cy0 && $line < $cy1 && $cx0 < $x1 && $cx1 > $x0} {
      set line [expr {$line - $cy0 < $cy1 - $line ? $cy0 : $cy1}]
      append how ", moved to a channel's end"
    }
  }
  list $line $how
}
set ct_tiles {}
proc ct_tile {part depth path box} {
  upvar #0 clock_tree_order order ct_tiles tiles
  if {$depth == [llength $order]} {
    dict set tiles $path [dict create box $box flops $part]
    return
  }
  set axis [lindex $order $depth]
  lassign [ct_split_line $axis $part $box $path] line how
  set index [expr {$axis eq "x" ? 0 : 1}]
  set low {}
  set high {}
  foreach flop $part {
    if {[lindex $flop $index] < $line} { lappend low $flop } else { lappend high $flop }
  }
  if {![llength $low] || ![llength $high]} { error "split $path$axis leaves a tile without flops" }
  puts [format "TREE split %-5s %s = %7.2f um (%s): %d and %d flops" "$path." $axis $line $how [llength $low] [llength $high]]
  set box_low $box
  set box_high $box
  lset box_low [expr {2 + $index}] $line
  lset box_high $index $line
  ct_tile $low [expr {$depth + 1}] ${path}0 $box_low
  ct_tile $high [expr {$depth + 1}] ${path}1 $box_high
}
ct_tile $ct_flops 0 "" [list $core_x0 $core_y0 $core_x1 $core_y1]

# H-TREE
# Each tile's wish for its tap is the mean place of its flops. Going up, a node lies midway between its children and
# a level's arm is the mean half-distance of its pairs along the level's axis; going down from the centre, every
# node lies one arm from its parent, so that every root-to-tap path has the same arms.
set levels [llength $clock_tree_order]
set ct_node {}
dict for {path tile} $ct_tiles {
  set part [dict get $tile flops]
  dict set ct_node $path [list [ct_mean [lmap f $part { lindex $f 0 }]] [ct_mean [lmap f $part { lindex $f 1 }]]]
}
set ct_arm {}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
  set index [expr {[lindex $clock_tree_order $level] eq "x" ? 0 : 1}]
  set halves {}
  foreach path [lsort [dict keys $ct_node]] {
    if {[string length $path] != $level + 1 || [string index $path end] ne "0"} continue
    set parent [string range $path 0 end-1]
    lassign [dict get $ct_node ${parent}0] ax ay
    lassign [dict get $ct_node ${parent}1] bx by
    dict set ct_node $parent [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
    lappend halves [expr {abs([lindex [list $bx $by] $index] - [lindex [list $ax $ay] $index]) / 2.0}]
  }
  dict set ct_arm $level [ct_mean $halves]
}
# The centre is the core's middle across, and the gap between the register file's macro rows up and down
set ct_place [dict create "" [list [expr {($core_x0 + $core_x1) / 2.0}] $gap_mid]]
for {set level 0} {$level < $levels} {incr level} {
  set index [expr {[lindex $clock_tree_order $level] eq "x" ? 0 : 1}]
  foreach path [lsort [dict keys $ct_place]] {
    if {[string length $path] != $level} continue
    foreach side {0 1} sign {-1 1} {
      set point [dict get $ct_place $path]
      lset point $index [expr {[lindex $point $index] + $sign * [dict get $ct_arm $level]}]
      dict set ct_place $path$side $point
    }
  }
}

# The tiles are cut again through the H-tree's nodes, so that each tap stands at its tile's middle; the counts move
# little, since the nodes lie between the medians' tiles
set ct_tiles {}
ct_tile $ct_flops 0 "" [list $core_x0 $core_y0 $core_x1 $core_y1]

# Cells of the trunk: the root at the clk pin, the centre buffer, one buffer at each branch point and a tap driver at
# each tap. Each stands at the nearest free place to its point; the centre may lie in a channel of the gap.
set clock_port [$block findBTerm clk]
lassign [spare_box_of [$clock_port getBBox]] px0 py0 px1 py1
set root_point [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]]
set ct_cells {}
proc ct_buffer {name master point} {
  upvar #0 block block ct_cells cells
  lassign [ct_nearest_free {*}$point] x y moved
  set inst [odb::dbInst_create $block [ct_master $master] $name]
  set width [ct_um [[$inst getMaster] getWidth]]
  set height [ct_um [[$inst getMaster] getHeight]]
  $inst setLocation [ct_dbu [expr {$x - $width / 2.0}]] [ct_dbu [expr {$y - $height / 2.0}]]
  $inst setPlacementStatus PLACED
  dict set cells $name [list $inst $point $moved]
  return $inst
}
proc ct_net {name} {
  upvar #0 block block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name cannot be made: the name is taken" }
  $net setSigType CLOCK
  return $net
}
set root [ct_buffer clk_trunk_root [lindex $clock_trunk_masters 0] $root_point]
[$root findITerm A] connect $clock_net
set clock_trunk_run [ct_net clk_trunk_run]
[$root findITerm Y] connect $clock_trunk_run
set centre [ct_buffer clk_trunk_centre [lindex $clock_trunk_masters 1] [dict get $ct_place ""]]
[$centre findITerm A] connect $clock_trunk_run
set clock_trunk_net_names [list [$clock_trunk_run getName]]
# A node at a depth listed in clock_trunk_unbuffered gets no buffer: its parent's net runs on to its children, so
# that one buffer drives four points of an H
set ct_driver [dict create "" $centre]
set ct_parent {}
set clock_tap_insts {}
proc ct_loads {path} {
  upvar #0 clock_trunk_unbuffered unbuffered levels levels
  set loads {}
  foreach side {0 1} {
    if {[string length $path$side] in $unbuffered && [string length $path$side] < $levels} {
      foreach more {0 1} { lappend loads $path$side$more }
    } else {
      lappend loads $path$side
    }
  }
  return $loads
}
set queue [list ""]
while {[llength $queue]} {
  set queue [lassign $queue path]
  set parent [dict get $ct_driver $path]
  # Paths are strings of 0 and 1, which expr would read as numbers, so no expr picks the name
  set suffix c
  if {$path ne ""} { set suffix $path }
  set net [ct_net clk_trunk_net_$suffix]
  lappend clock_trunk_net_names [$net getName]
  [$parent findITerm Y] connect $net
  foreach load [ct_loads $path] {
    if {[string length $load] == $levels} {
      set inst [ct_buffer clk_tap_$load $clock_tap_master [dict get $ct_place $load]]
      dict set clock_tap_insts $load $inst
    } else {
      set inst [ct_buffer clk_trunk_$load [lindex $clock_trunk_masters [expr {[string length $load] + 1}]] \
        [dict get $ct_place $load]]
      lappend queue $load
    }
    [$inst findITerm A] connect $net
    dict set ct_driver $load $inst
    dict set ct_parent $load $path
  }
}
# The trunk's nets take the doubled rule on M5 and M6 now, so that every estimate below sees the wires as routed
foreach name $clock_trunk_net_names {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $trunk_layers $clock_trunk_net_names
set ct_tap_nets {}
dict for {path tap} $clock_tap_insts {
  set net [ct_net clk_tap_net_$path]
  [$tap findITerm Y] connect $net
  dict set ct_tap_nets $path $net
}
# The tap nets span their tiles, so they may take the doubled rule on the trunk's layers too
if {[info exists clock_tap_nets_ndr] && $clock_tap_nets_ndr} {
  foreach net [dict values $ct_tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend clock_trunk_net_names [$net getName]
  }
  set_net_routing -layers $trunk_layers [lmap net [dict values $ct_tap_nets] { $net getName }]
}

# A register's clock pin moves to another net; the spare flops are dont_touch, which is lifted for the move alone
proc ct_move_clock {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} { $inst setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  if {$kept} { $inst setDoNotTouch 1 }
}

# CLOCK GATES
# A gate's flops are grouped by tile, and each tile's group is split in two along its longer side until a group holds
# at most clock_gate_flops flops over at most clock_gate_span um (x plus y of its box). Every group gets a copy of the
# gate at the mean place of its flops, sized by its count; the first group of each gate keeps the gate itself.
proc ct_groups {part} {
  upvar #0 clock_gate_flops most clock_gate_span span
  set xs [lmap f $part { lindex $f 0 }]
  set ys [lmap f $part { lindex $f 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $part] <= $most && $dx + $dy <= $span} { return [list $part] }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $index $part]
  set half [expr {[llength $sorted] / 2}]
  concat [ct_groups [lrange $sorted 0 [expr {$half - 1}]]] [ct_groups [lrange $sorted $half end]]
}
# Where clock_gate_groups is "chain", a gate's flops in a tile are cut into runs along the scan chains instead: in chain
# order, a run ends when it holds clock_gate_flops flops or the next flop would take its span over the limit, so that
# consecutive flops of a chain mostly share a gate copy and their shift paths see little skew
proc ct_chain_positions {} {
  upvar #0 block block scan_chains chains
  set positions {}
  set count 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no scan_in\[$chain\]" }
    set net [$bterm getNet]
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100000} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          dict set positions [$inst getName] [incr count]
          set next [[$inst findITerm QN] getNet]
        } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Q] getNet]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $next eq "NULL"} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  if {!$count} { error "no scan chain found from scan_in" }
  return $positions
}
proc ct_chain_groups {part} {
  upvar #0 clock_gate_flops most clock_gate_span span ct_positions positions
  set keyed [lmap flop $part {
    set name [[[lindex $flop 2] getInst] getName]
    list [expr {[dict exists $positions $name] ? [dict get $positions $name] : 0}] $flop
  }]
  set groups {}
  set run {}
  foreach item [lsort -integer -index 0 $keyed] {
    set flop [lindex $item 1]
    set trial [concat $run [list $flop]]
    set xs [lmap f $trial { lindex $f 0 }]
    set ys [lmap f $trial { lindex $f 1 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $run] && ([llength $run] >= $most || $extent > $span)} {
      lappend groups $run
      set run [list $flop]
    } else {
      set run $trial
    }
  }
  if {[llength $run]} { lappend groups $run }
  return $groups
}
# A group of fewer than clock_gate_least flops joins the nearest other group of the same gate and tile, since a gate
# that drives one or two flops is some 20 ps faster than one that drives twenty, more than sizing can take back
proc ct_merge_small {groups} {
  upvar #0 clock_gate_least least clock_gate_span span
  set kept {}
  set merged 1
  while {$merged && [llength $groups] > 1} {
    set merged 0
    set sizes [lmap group $groups { llength $group }]
    set small [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    if {[lindex $sizes $small] >= $least} break
    set centres [lmap group $groups {
      list [ct_mean [lmap f $group { lindex $f 0 }]] [ct_mean [lmap f $group { lindex $f 1 }]]
    }]
    lassign [lindex $centres $small] sx sy
    set best ""
    set index 0
    foreach c $centres {
      if {$index != $small} {
        set d [expr {abs([lindex $c 0] - $sx) + abs([lindex $c 1] - $sy)}]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $index $d] }
      }
      incr index
    }
    # Only where the joined group keeps its span within the limit: a small group far from the rest keeps its own
    # gate, which the gate level's delay buffers take back instead
    set into [lindex $best 0]
    set joined [concat [lindex $groups $into] [lindex $groups $small]]
    set xs [lmap f $joined { lindex $f 0 }]
    set ys [lmap f $joined { lindex $f 1 }]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys] > $span} {
      lappend kept [lindex $groups $small]
      set groups [lreplace $groups $small $small]
      set merged 1
      continue
    }
    lset groups $into [concat [lindex $groups $into] [lindex $groups $small]]
    set groups [lreplace $groups $small $small]
    set merged 1
  }
  concat $groups $kept
}
# The scan-enable net of the group's flop nearest a place, or NULL
proc ct_nearest_enable {group x y} {
  set best {}
  foreach flop $group {
    set pin [[[lindex $flop 2] getInst] findITerm SE]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set d [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
  }
  if {$best eq ""} { return NULL }
  lindex $best 0
}
proc ct_gate_master {count} {
  upvar #0 clock_gate_masters masters
  foreach {most master} $masters {
    if {$count <= $most} { return $master }
  }
  return [lindex $masters end]
}
set ct_tile_of {}
dict for {path tile} $ct_tiles {
  foreach flop [dict get $tile flops] { dict set ct_tile_of [lindex $flop 2] $path }
}
if {[info exists clock_gate_groups] && $clock_gate_groups eq "chain"} { set ct_positions [ct_chain_positions] }
set copies 0
set ct_gate_count 0
set ct_sink_count {}
set ct_tile_gates {}
dict for {path tile} $ct_tiles { dict set ct_sink_count $path 0 }
foreach gate $ct_gates {
  set by_tile {}
  foreach flop [dict get $ct_gate_flops [$gate getName]] {
    dict lappend by_tile [dict get $ct_tile_of [lindex $flop 2]] $flop
  }
  set first 1
  foreach path [lsort [dict keys $by_tile]] {
    if {[info exists clock_gate_groups] && $clock_gate_groups eq "chain"} {
      set groups [ct_chain_groups [dict get $by_tile $path]]
    } else {
      set groups [ct_groups [dict get $by_tile $path]]
    }
    foreach group [ct_merge_small $groups] {
      set x [ct_mean [lmap f $group { lindex $f 0 }]]
      set y [ct_mean [lmap f $group { lindex $f 1 }]]
      set master [ct_master [ct_gate_master [llength $group]]]
      if {$first} {
        set copy $gate
        $copy swapMaster $master
        set gated [[$copy findITerm GCLK] getNet]
        [$copy findITerm CLK] disconnect
        # The gate itself moves to its group too, so it takes its group's scan-enable branch as a copy does
        set se [ct_nearest_enable $group $x $y]
        if {$se ne "NULL"} {
          [$copy findITerm SE] disconnect
          [$copy findITerm SE] connect $se
        }
        set first 0
      } else {
        incr copies
        set copy [odb::dbInst_create $block $master "tile_gate_${copies}_[string map {. _ [ _ ] _ \\ {}} [$gate getName]]"]
        set net [[$gate findITerm ENA] getNet]
        if {$net ne "NULL"} { [$copy findITerm ENA] connect $net }
        # The test enable comes from the scan-enable branch of the copy's own nearest flop, whose SE pin carries
        # scan_en in its true sense; the gate's own branch would be strung across the die to every copy, as the
        # scattered spare flops' once were (run grade-5), past the slew limit (run grade-6). The gate itself, moved
        # to its first group, does the same (run grade-7).
        set se [ct_nearest_enable $group $x $y]
        if {$se eq "NULL"} { set se [[$gate findITerm SE] getNet] }
        if {$se ne "NULL"} { [$copy findITerm SE] connect $se }
        set gated [ct_net "[$copy getName]_gclk"]
        [$copy findITerm GCLK] connect $gated
      }
      [$copy findITerm CLK] connect [dict get $ct_tap_nets $path]
      lassign [ct_nearest_free $x $y] fx fy
      $copy setLocation [ct_dbu $fx] [ct_dbu $fy]
      $copy setPlacementStatus PLACED
      foreach flop $group {
        set iterm [lindex $flop 2]
        if {[$iterm getNet] ne $gated} { ct_move_clock $iterm $gated }
      }
      incr ct_gate_count
      dict incr ct_sink_count $path
      dict lappend ct_tile_gates $path $copy
    }
  }
}
# Flops on clk itself go to their tile's tap
set ct_tile_direct {}
foreach flop $ct_flops {
  if {[lindex $flop 3] ne ""} continue
  set iterm [lindex $flop 2]
  set path [dict get $ct_tile_of $iterm]
  ct_move_clock $iterm [dict get $ct_tap_nets $path]
  dict incr ct_sink_count $path
  dict lappend ct_tile_direct $path $flop
}
if {[llength [$clock_net getITerms]] != 1} { error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks beside the root" }
puts [format "TREE clock gates: %d gates, %d copies made, %d in all, each over at most %d flops and %.1f um" \
  [llength $ct_gates] $copies $ct_gate_count $clock_gate_flops $clock_gate_span]

detailed_placement
foreach name [dict keys $ct_cells] {
  [lindex [dict get $ct_cells $name] 0] setPlacementStatus FIRM
}

# TRUNK PRINTOUT
# Arms as x plus y between cell centres, which is how the router joins a two-point net
proc ct_distance {a b} {
  lassign [ct_centre $a] ax ay
  lassign [ct_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach name [lsort [dict keys $ct_cells]] {
  lassign [dict get $ct_cells $name] inst point moved
  lassign [ct_centre $inst] x y
  puts [format "TRUNK %-18s %-20s at (%7.2f, %7.2f) um, point (%7.2f, %7.2f), moved %5.2f um" $name \
    [[$inst getMaster] getName] $x $y {*}$point [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
}
puts [format "TRUNK run from the root to the centre: %.1f um" [ct_distance $root $centre]]
# Arms from each buffer to its loads, by the depth of the loads; the planned arm adds the levels that it spans
set ct_arm_depths {}
dict for {load path} $ct_parent { dict lappend ct_arm_depths [string length $load] $load }
foreach depth [lsort -integer [dict keys $ct_arm_depths]] {
  set lengths {}
  set planned 0.0
  set from [string length [dict get $ct_parent [lindex [dict get $ct_arm_depths $depth] 0]]]
  for {set level $from} {$level < $depth} {incr level} { set planned [expr {$planned + [dict get $ct_arm $level]}] }
  foreach load [dict get $ct_arm_depths $depth] {
    lappend lengths [ct_distance [dict get $ct_driver [dict get $ct_parent $load]] [dict get $ct_driver $load]]
  }
  set low [tcl::mathfunc::min {*}$lengths]
  set high [tcl::mathfunc::max {*}$lengths]
  puts [format "TRUNK arms to depth %d (%s split): %d arms, planned %.2f um, placed %.2f to %.2f um, spread %.1f%%" $depth \
    [join [lrange $clock_tree_order $from [expr {$depth - 1}]] ""] [llength $lengths] $planned \
    $low $high [expr {100.0 * ($high - $low) / $high}]]
}
dict for {path tile} $ct_tiles {
  lassign [dict get $tile box] x0 y0 x1 y1
  set tap [dict get $clock_tap_insts $path]
  lassign [ct_centre $tap] tx ty
  set part [dict get $tile flops]
  set mx [ct_mean [lmap f $part { lindex $f 0 }]]
  set my [ct_mean [lmap f $part { lindex $f 1 }]]
  puts [format "TILE %s box (%.1f, %.1f) to (%.1f, %.1f) um, %d flops, %d sinks, flops' mean (%.1f, %.1f), tap at (%.1f, %.1f)" \
    $path $x0 $y0 $x1 $y1 [llength [dict get $tile flops]] [dict get $ct_sink_count $path] $mx $my $tx $ty]
}

# TEST ENABLES OF THE GATES
# The gates' test-enable pins that a scan-enable branch took on go behind one buffer of their own on that branch,
# placed among them, where clock_gate_enable_buffer names a cell: the branches run up to 220 um, and with the gates'
# pins on them some ended over the slew limit, which the flow's timer does not see on such nets (runs grade-6 to
# grade-10)
if {[info exists clock_gate_enable_buffer] && $clock_gate_enable_buffer ne ""} {
  set ct_enable_loads {}
  foreach gate [concat {*}[dict values $ct_tile_gates]] {
    set pin [$gate findITerm SE]
    if {[$pin getNet] eq "NULL"} continue
    dict lappend ct_enable_loads [[$pin getNet] getName] $pin
  }
  set ct_enable_buffers 0
  dict for {name pins} $ct_enable_loads {
    set xs [lmap pin $pins { lindex [ct_centre [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [ct_centre [$pin getInst]] 1 }]
    insert_buffer -buffer_cell $clock_gate_enable_buffer -load_pins [lmap pin $pins { iterm_pin $pin }] \
      -location [list [ct_mean $xs] [ct_mean $ys]] -buffer_name clk_gate_enable -net_name clk_gate_enable_net
    incr ct_enable_buffers
  }
  detailed_placement
  puts "TREE gate test enables: $ct_enable_buffers buffers for the gates' pins on [dict size $ct_enable_loads] scan-enable branches"
}

# LOCAL TREES
if {$clock_local_tree eq "builder"} {
  # The builder builds each tap's tree over that tile's sinks, and the register port's tree, in one call; the trunk
  # and the gates' own nets stay as they are
  set ct_build_nets [concat [lmap net [dict values $ct_tap_nets] { $net getName }] reg_clk]
  set ct_local_options [list -sink_clustering_max_diameter $clock_local_diameter]
  if {$clock_local_distance ne ""} { lappend ct_local_options -distance_between_buffers $clock_local_distance }
  if {$clock_local_cluster ne ""} { lappend ct_local_options -sink_clustering_size $clock_local_cluster }
  clock_tree_synthesis -clk_nets $ct_build_nets -buf_list $clock_buffers -max_slew $clock_slew \
    -max_skew $clock_local_skew -apply_ndr none -no_gate_clones {*}$ct_local_options
} elseif {$clock_local_tree eq "designed"} {
  # Every flop hangs three cells below its tap: a gate level (its clock gate copy, or for flops on clk itself a pad
  # buffer that stands in for a gate), a leaf level and a mid level, each cell at the mean place of its loads, so
  # that every path of a tile has the same cells and short nets. Groups are made as the gates' are: split along the
  # longer side until a group is small enough in count and span.
  proc ct_cluster {items most span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $most && $dx + $dy <= $span} { return [list $items] }
    set index [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [ct_cluster [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
      [ct_cluster [lrange $sorted $half end] $most $span]
  }
  proc ct_size {masters count} {
    foreach {most master} $masters { if {$count <= $most} { return $master } }
    return [lindex $masters end]
  }
  # A driver at the mean place of a group of loads, each load given as {x y iterm}
  proc ct_drive {name masters group} {
    upvar #0 block block
    set x [ct_mean [lmap item $group { lindex $item 0 }]]
    set y [ct_mean [lmap item $group { lindex $item 1 }]]
    lassign [ct_nearest_free $x $y] fx fy
    set inst [odb::dbInst_create $block [ct_master [ct_size $masters [llength $group]]] $name]
    $inst setLocation [ct_dbu $fx] [ct_dbu $fy]
    $inst setPlacementStatus PLACED
    set net [ct_net ${name}_net]
    [$inst findITerm Y] connect $net
    foreach item $group { ct_move_clock [lindex $item 2] $net }
    return [list $fx $fy [$inst findITerm A]]
  }
  set ct_counts {pads 0 leaves 0 mids 0}
  set ct_tile_pads {}
  dict for {path tap} $clock_tap_insts {
    set gates [lmap gate [dict get $ct_tile_gates $path] { concat [ct_centre $gate] [list [$gate findITerm CLK]] }]
    if {[dict exists $ct_tile_direct $path]} {
      set n 0
      foreach group [ct_cluster [dict get $ct_tile_direct $path] $clock_pad_flops $clock_pad_span] {
        set pad [ct_drive clk_pad_${path}_[incr n] $clock_pad_masters [lmap f $group { lrange $f 0 2 }]]
        lappend gates $pad
        dict lappend ct_tile_pads $path [[lindex $pad 2] getInst]
        dict incr ct_counts pads
      }
    }
    set leaves {}
    set n 0
    foreach group [ct_cluster $gates $clock_leaf_cells $clock_leaf_span] {
      lappend leaves [ct_drive clk_leaf_${path}_[incr n] $clock_leaf_masters $group]
      dict incr ct_counts leaves
    }
    set n 0
    foreach group [ct_cluster $leaves $clock_mid_cells $clock_mid_span] {
      set mid [ct_drive clk_mid_${path}_[incr n] $clock_mid_masters $group]
      ct_move_clock [lindex $mid 2] [dict get $ct_tap_nets $path]
      dict incr ct_counts mids
    }
  }
  puts [format "TREE local trees: %d pad buffers, %d leaf buffers, %d mid buffers" \
    [dict get $ct_counts pads] [dict get $ct_counts leaves] [dict get $ct_counts mids]]
  detailed_placement
  # The register port's few flops keep the builder's own tree
  clock_tree_synthesis -clk_nets reg_clk -buf_list $clock_buffers -max_slew $clock_slew -max_skew $clock_local_skew \
    -apply_ndr none -no_gate_clones
} else {
  error "clock_local_tree is builder or designed, not $clock_local_tree"
}
estimate_parasitics -placement

# Flop clock pins of each tile, found again behind the local trees, with the count of cells from the tap's output to
# each (clock_tile_depths)
proc ct_tile_pins {net path} {
  upvar #0 clock_tile_depths depths
  set pins {}
  set queue [list [list $net 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
      } else {
        lappend pins [iterm_pin $iterm]
        dict lappend depths $path $depth
      }
    }
  }
  return $pins
}
set clock_tile_pins {}
set clock_tile_depths {}
dict for {path net} $ct_tap_nets { dict set clock_tile_pins $path [ct_tile_pins $net $path] }
proc ct_tile_range {path {stride 1}} {
  upvar #0 clock_tile_pins tile_pins
  set pins [dict get $tile_pins $path]
  set arrivals {}
  for {set i 0} {$i < [llength $pins]} {incr i $stride} { lappend arrivals [clock_arrival [lindex $pins $i]] }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
proc ct_report_tiles {label} {
  upvar #0 clock_tap_insts taps
  set mids {}
  set lows {}
  set highs {}
  dict for {path tap} $taps {
    lassign [ct_tile_range $path] low high
    lappend mids [expr {($low + $high) / 2.0}]
    lappend lows $low
    lappend highs $high
    upvar #0 clock_tile_depths depths
    set depth [dict get $depths $path]
    puts [format "TILE %s %s: %-20s %6.1f to %6.1f ps, range %5.1f, mid %6.1f, %d to %d cells below the tap" $label $path \
      [[$tap getMaster] getName] $low $high [expr {$high - $low}] [expr {($low + $high) / 2.0}] \
      [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth]]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  puts [format "TILES %s: mids %.1f to %.1f ps, flops %.1f to %.1f ps, skew %.1f ps at SS" $label \
    [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $low $high [expr {$high - $low}]]
  set ::ct_last_skew [expr {$high - $low}]
  return $mids
}

# Longest net below a tap, from its driver to its farthest sink along x plus y
set longest {0 ""}
dict for {path net} $ct_tap_nets {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set far [ct_distance $driver $inst]
      if {$far > [lindex $longest 0]} { set longest [list $far "[$net getName] ([$driver getName] to [$inst getName])"] }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
      if {[string match ICG* $master]} { lappend queue [[$inst findITerm GCLK] getNet] }
    }
  }
}
puts [format "TREE longest net below a tap: %.1f um, %s" {*}$longest]

proc ct_output_iterm {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}
# The slowest edge among the loads of a cell's output net, which a long net makes slower than the driver's own
proc ct_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[ct_output_iterm $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set edge [get_property [iterm_pin $iterm] slew_max]
    if {$edge > $worst} { set worst $edge }
  }
  return $worst
}

# TRIM
# Each tile's mid-range, (earliest + latest) / 2 of its flops at SS, is brought to one target, the latest of the
# tiles' earliest reachable mids, so that every tile can reach it: a tile takes the tap driver size whose mid lies
# nearest the target, and a delay buffer ahead of its tap driver for each step that the slowest size still leaves it
# early. Sizes are judged on every eighth flop of the tile. (A target from the tiles' means came out lower, and left
# late tails that the levels below could not take back: skew 38.8 against 29.7 ps.) The levels below then bring each
# cell's flops to the same target.
set mids [ct_report_tiles before]
proc ct_size_mids {path tap} {
  upvar #0 clock_tap_masters masters clock_slew slew
  set found {}
  foreach master $masters {
    $tap swapMaster [ct_master $master]
    # A size whose edge at its loads exceeds the slew aim is not offered
    if {[ct_load_slew $tap] > $slew && $master ne [lindex $masters end]} continue
    lassign [ct_tile_range $path 8] low high
    lappend found $master [expr {($low + $high) / 2.0}]
  }
  return $found
}
set ct_options {}
dict for {path tap} $clock_tap_insts { dict set ct_options $path [ct_size_mids $path $tap] }
set target [tcl::mathfunc::max {*}[lmap {path found} $ct_options {
  tcl::mathfunc::min {*}[lmap {master mid} $found { set mid }]
}]]
puts [format "TRIM target %.1f ps" $target]
set ct_delays 0
dict for {path tap} $clock_tap_insts {
  set found [dict get $ct_options $path]
  set added 0
  while {[tcl::mathfunc::max {*}[lmap {master mid} $found { set mid }]] < $target - $clock_tap_delay_step / 2.0 \
         && $added < $clock_tap_delays} {
    insert_buffer -buffer_cell $clock_tap_delay_master -load_pins [list [iterm_pin [$tap findITerm A]]] \
      -location [ct_centre $tap] -buffer_name clk_tap_delay_$path -net_name clk_tap_delay_net_$path
    incr added
    incr ct_delays
    estimate_parasitics -placement
    set found [ct_size_mids $path $tap]
  }
  set best {}
  foreach {master mid} $found {
    if {$best eq "" || abs($mid - $target) < [lindex $best 1]} { set best [list $master [expr {abs($mid - $target)}]] }
  }
  $tap swapMaster [ct_master [lindex $best 0]]
}
# A tap driver that grew in place can overlap its neighbour, and the placer moves no fixed cell, so the trunk's cells
# are legalized with the delay buffers and fixed again
foreach name [dict keys $ct_cells] { [lindex [dict get $ct_cells $name] 0] setPlacementStatus PLACED }
detailed_placement
foreach name [dict keys $ct_cells] { [lindex [dict get $ct_cells $name] 0] setPlacementStatus FIRM }
estimate_parasitics -placement
puts "TRIM $ct_delays delay buffers ahead of tap drivers"
ct_report_tiles taps

# Then, level by level down the local trees, each cell takes the size, among those whose output edge stays within
# the slew aim, whose flops' mid lies nearest the target; a mid buffer also takes delay buffers ahead of it while its
# slowest size leaves it a step early. A cell's flops' mid is followed through the arrival at its output, plus the
# way from there to its flops' mid as measured at its first size (on every stride-th flop).
proc ct_cell_flops {inst} {
  set pins {}
  set queue [list [[ct_output_iterm $inst] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} { lappend queue [[ct_output_iterm $load] getNet] } else { lappend pins [iterm_pin $iterm] }
    }
  }
  return $pins
}
# A cell's flops' arrival as the trims judge it: the mean for a mid or leaf buffer, whose many flops have a tail that
# the levels below take back, and the mid-range for a gate-level cell
proc ct_cell_arrival {cell stride measure} {
  set pins [ct_cell_flops $cell]
  set arrivals {}
  for {set i 0} {$i < [llength $pins]} {incr i $stride} { lappend arrivals [clock_arrival [lindex $pins $i]] }
  if {$measure eq "mean"} { return [ct_mean $arrivals] }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}
proc ct_clock_input {cell} {
  $cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
}
# A level is trimmed in a few timing updates rather than one a cell: every cell of the level is set to each size in
# turn and its own delay (output arrival less input arrival) is read for that size; each cell then takes the size
# whose predicted mid lies nearest the target, within the slew aim.
proc ct_trim_level {label cells masters stride measure} {
  upvar #0 target target clock_slew slew
  set inputs {}
  set offsets {}
  set firsts {}
  foreach cell $cells {
    set output [iterm_pin [ct_output_iterm $cell]]
    dict set offsets $cell [expr {[ct_cell_arrival $cell $stride $measure] - [clock_arrival $output]}]
    dict set firsts $cell [[$cell getMaster] getName]
  }
  set delays {}
  foreach master $masters {
    foreach cell $cells { $cell swapMaster [ct_master $master] }
    foreach cell $cells {
      set output [iterm_pin [ct_output_iterm $cell]]
      set input [iterm_pin [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
      set in [clock_arrival $input]
      dict set inputs $cell $master $in
      dict set delays $cell $master [list [expr {[clock_arrival $output] - $in}] [ct_load_slew $cell]]
    }
  }
  set resized 0
  foreach cell $cells {
    set best {}
    foreach master $masters {
      lassign [dict get $delays $cell $master] delay edge
      if {$edge > $slew} continue
      set mid [expr {[dict get $inputs $cell [dict get $firsts $cell]] + $delay + [dict get $offsets $cell]}]
      if {$best eq "" || abs($mid - $target) < [lindex $best 1]} { set best [list $master [expr {abs($mid - $target)}]] }
    }
    if {$best eq ""} { set best [list [dict get $firsts $cell] 0] }
    $cell swapMaster [ct_master [lindex $best 0]]
    if {[lindex $best 0] ne [dict get $firsts $cell]} { incr resized }
  }
  puts "TRIM $label: $resized of [llength $cells] cells resized ([clock format [clock seconds] -format %T])"
}
# Delay buffers ahead of the cells whose flops' mid lies a step or more early
proc ct_delay_early {label cells stride measure} {
  upvar #0 target target clock_tap_delay_master delay_master clock_tap_delay_step step
  set added 0
  foreach cell $cells {
    if {[ct_cell_arrival $cell $stride $measure] < $target - $step / 2.0} {
      # Named after the cell with its hierarchy's dots and brackets made plain: an escaped name comes back from
      # sign-off's extraction in a form that its timer cannot read
      set plain [string map {. _ [ _ ] _ \\ {}} [$cell getName]]
      insert_buffer -buffer_cell $delay_master -load_pins [list [iterm_pin [ct_clock_input $cell]]] \
        -location [ct_centre $cell] -buffer_name clk_delay_$plain -net_name clk_delay_net_$plain
      incr added
    }
  }
  puts "TRIM $label: $added delay buffers"
  return $added
}
set ct_levels {mid {} leaf {} pad {} gate {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_mid_* $name]} { dict lappend ct_levels mid $inst }
  if {[string match clk_leaf_* $name]} { dict lappend ct_levels leaf $inst }
  if {[string match clk_pad_* $name]} { dict lappend ct_levels pad $inst }
}
dict for {path gates} $ct_tile_gates { dict lappend ct_levels gate {*}$gates }
# The levels are trimmed clock_trim_passes times over, since each pass predicts a size's effect from one update
proc ct_local_cells {} {
  upvar #0 ct_levels levels clock_tap_insts taps
  concat [dict values $taps] [dict get $levels mid] [dict get $levels leaf] [dict get $levels gate] [dict get $levels pad]
}
proc ct_tiles_skew {mids} {
  upvar #0 ct_last_skew skew
  return $skew
}
set best_pass ""
for {set pass 1} {$pass <= $clock_trim_passes} {incr pass} {
  if {[ct_delay_early mids [dict get $ct_levels mid] 8 mean]} { estimate_parasitics -placement }
  ct_trim_level mids [dict get $ct_levels mid] $clock_mid_trim_masters 8 mean
  estimate_parasitics -placement
  ct_report_tiles "mids pass $pass"
  if {[ct_delay_early leaves [dict get $ct_levels leaf] 4 mean]} { estimate_parasitics -placement }
  ct_trim_level leaves [dict get $ct_levels leaf] $clock_leaf_trim_masters 4 mean
  if {[ct_delay_early gates [concat [dict get $ct_levels gate] [dict get $ct_levels pad]] 1 mid]} {
    estimate_parasitics -placement
  }
  ct_trim_level gates [dict get $ct_levels gate] $clock_gate_trim_masters 1 mid
  ct_trim_level pads [dict get $ct_levels pad] $clock_pad_trim_masters 1 mid
  detailed_placement
  estimate_parasitics -placement
  set skew [ct_tiles_skew [ct_report_tiles "pass $pass"]]
  if {$best_pass eq "" || $skew < [lindex $best_pass 1]} {
    set best_pass [list $pass $skew [lmap cell [ct_local_cells] { list $cell [[$cell getMaster] getName] }]]
  }
}
# The pass with the least skew is kept: its sizes are put back (delay buffers that later passes added stay)
if {[lindex $best_pass 0] != $clock_trim_passes} {
  foreach item [lindex $best_pass 2] { [lindex $item 0] swapMaster [ct_master [lindex $item 1]] }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "TRIM pass %d kept, skew %.1f ps at SS" [lindex $best_pass 0] [lindex $best_pass 1]]
ct_report_tiles after
set_dont_touch [dict keys $ct_cells]
set_dont_touch $clock_trunk_net_names

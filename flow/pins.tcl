# PIN ORDER
# Each bus leaves the block in ascending bit order: along the west and east edges from south to north, and along the
# south edge from west to east. A group is a port name or a bus name, whose bits are found by query. The pins of a
# row are laid at a fixed pitch from its start, each on a track of its layer.

proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "$bus\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} { lappend bits [list $bit $name] }
  }
  if {![llength $bits]} { error "no port or bus named $bus" }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc place_pin_row {block edge start pitch groups} {
  upvar #0 pin_layer_horizontal horizontal pin_layer_vertical vertical die_width die_width
  set layer [expr {$edge in {west east} ? $horizontal : $vertical}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [$block getDefUnits]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set position $start
  foreach group $groups {
    set names [expr {[$block findBTerm $group] ne "NULL" ? [list $group] : [bus_bits $block $group]}]
    foreach name $names {
      set snapped [expr {$origin + round(($position - $origin) / $track_pitch) * $track_pitch}]
      set location [dict get [dict create west [list 0 $snapped] east [list $die_width $snapped] south [list $snapped 0]] $edge]
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
  }
}

# Input stream west and output stream east, controls first, low in the core where the loader and unloader sit
place_pin_row $block west $west_pin_start $west_pin_pitch {in_valid in_last in_ready in_data}
place_pin_row $block east $east_pin_start $east_pin_pitch {out_valid out_last out_ready out_data}

# South edge: the register port west of the clocks, then resets, test controls and scan outputs; the clocks at the
# centre, where the tree starts; the scan inputs east of the clocks
place_pin_row $block south $south_west_start $south_pin_pitch {
  reg_wdata reg_addr reg_we reg_req reg_rdata reg_ack reg_rst_n rst_n test_mode scan_en scan_out
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $die_middle 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer $pin_layer_vertical -location [list [expr {$die_middle + 4.32}] 0] -force_to_die_boundary
place_pin_row $block south $south_east_start $south_pin_pitch {scan_in}

# Every signal port must lie in one of the rows above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} { error "port [$bterm getName] is in no pin row" }
  }
}

# The repair buffers scan_en for the spare flops as loads of their own, one or two every 20 um, and strings them on
# weak buffers across the block, whose slew the sign-off timer reads 40 ps over the pin limit at SS where the
# flow's timer reads it well inside. Each spare flop's scan enable therefore goes to the branch of the nearest other
# scan flop, and the buffers left without loads go.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bucket_size [expr {round(10.0 * $dbu)}]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FUNCTIONAL SCAN FLOPS
set buckets {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  lassign [centre_of $inst] x y
  dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] [list $x $y [[$inst findITerm SE] getNet]]
}

# NEAREST BRANCH
unset_dont_touch [lmap inst $spare_flops { get_cells [$inst getName] }]
set moved 0
set farthest 0
foreach inst $spare_flops {
  lassign [centre_of $inst] x y
  set column [expr {$x / $bucket_size}]
  set row [expr {$y / $bucket_size}]
  set best ""
  for {set ring 0} {$best eq "" && $ring < 20} {incr ring} {
    set best_distance 1e18
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {![dict exists $buckets $i,$j]} continue
        foreach entry [dict get $buckets $i,$j] {
          lassign $entry u v net
          set distance [expr {abs($u - $x) + abs($v - $y)}]
          if {$distance < $best_distance} { set best_distance $distance; set best $net }
        }
      }
    }
  }
  if {$best eq ""} { error "no scan flop near [$inst getName]" }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $best} {
    $enable disconnect
    $enable connect $best
    incr moved
  }
  set farthest [expr {max($farthest, $best_distance)}]
}
set_dont_touch [lmap inst $spare_flops { get_cells [$inst getName] }]

# BUFFERS WITHOUT LOADS
# Only on the scan-enable tree, and again until none is left, since removing one can leave its driver without loads
set removed 0
set again 1
while {$again} {
  set again 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  set tree {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set driven [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$driven getMaster] getName]]} {
        lappend tree $driven
        set output [[$driven findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  foreach buffer $tree {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set again 1
  }
}
puts [format "SPARE scan enable of %d spare flops moved to the nearest scan flop's branch (at most %.1f um away), %d buffers removed" \
  $moved [expr {double($farthest) / $dbu}] $removed]

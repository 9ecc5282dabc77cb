source [file join [file dirname [info script]] .. load.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LIMITS
set hold_share_limit 7.0          ;# percent of standard-cell area, strictly under
set slvt_share_limit 25.0         ;# percent of standard cells, at most
set utilization_tolerance 0.5     ;# points about the starting utilization

# A level with a ceiling of its own gives it in percent, and its starting utilization passes at or under it
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? [string trim $::env(UTILIZATION_MAX)] : ""}]
if {$utilization_max ne "" && ![string is double -strict $utilization_max]} {
  error "UTILIZATION_MAX is not a number: $utilization_max"
}

proc area_of {master} {
  upvar #0 dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# CELLS
# Hold repair names each buffer it inserts holdN, and delay cells (HB) serve only hold
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_count 0
set spare_count 0
set spare_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master]} {
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt_count }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# STARTING UTILIZATION
# The outline stays as sized from the synthesized netlist, every flop counted as its scan twin, with the spare cells
set netlist_path $synth_dir/$design.v
if {![file exists $netlist_path]} { error "no synthesized netlist $netlist_path" }
set netlist [open $netlist_path]
set netlist_area 0.0
set netlist_cells 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\S+\s+\(} $line -> name]} continue
  if {[dict exists $scan_flop_of $name]} { set name [dict get $scan_flop_of $name] }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "the synthesized netlist uses $name, which no LEF holds" }
  if {[physical_only $master]} continue
  set netlist_area [expr {$netlist_area + [area_of $master]}]
  incr netlist_cells
}
close $netlist

# RESULTS
set misses 0
proc result {name figure limit passed detail} {
  upvar #0 misses misses
  if {!$passed} { incr misses }
  puts "$name: $detail"
  puts [format "CHECK %s %.2f %.2f %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set listing [join [lmap {master count} $hold_masters { string cat $count " " $master }] ", "]
result hold_buffers $hold_share $hold_share_limit [expr {$cell_count > 0 && $hold_share < $hold_share_limit}] \
  [format "%d hold buffers, %.1f of %.1f um2 of standard cells (%s)" $hold_count $hold_area $cell_area \
    [expr {$hold_count ? $listing : "none"}]]

set slvt_share [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 100.0}]
result slvt_cells $slvt_share $slvt_share_limit [expr {$cell_count > 0 && $slvt_share <= $slvt_share_limit}] \
  "$slvt_count SLVT of $cell_count standard cells, taps and fillers left out"

set starting [expr {100.0 * ($netlist_area + $spare_area + $macro_area) / $core_area}]
set final [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
if {$utilization_max eq ""} {
  set utilization_limit $target
  set utilization_fits [expr {abs($starting - $target) <= $utilization_tolerance}]
} else {
  set utilization_limit $utilization_max
  set utilization_fits [expr {$starting <= $utilization_max}]
}
result utilization $starting $utilization_limit [expr {$netlist_cells > 0 && $utilization_fits}] \
  [format "%.2f %% from the %d synthesized cells as scan flops, %d spare cells of %.1f um2 and the macros on a core of %.1f um2; %.2f %% now, with taps and every added cell but fillers and decaps" \
    $starting $netlist_cells $spare_count $spare_area $core_area $final]

if {$misses} {
  puts "CELL CHECK FAILED: $misses item(s)"
  exit 1
}
puts "CELL CHECK PASSED"

# The worst timing paths of a routed layout with where they start and end, written as a CSV so that a tile split of
# the clock tree can be judged by how many of them cross it (flow/trace/paths.py). One corner and one mode are loaded,
# as sign-off does.
# Inputs: TRACE_DB, TRACE_SPEF, TRACE_CORNER (slow or fast), TRACE_MODE (func or shift), TRACE_CHECK (max or min),
# TRACE_PATHS (how many); outputs: TRACE_CSV, and TRACE_SINKS (every flop's place) if set.
source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

foreach var {TRACE_DB TRACE_SPEF TRACE_CORNER TRACE_MODE TRACE_CHECK TRACE_PATHS TRACE_CSV} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "set $var" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set $::env(TRACE_CORNER)_libs] { read_liberty $lib }
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc [set $::env(TRACE_MODE)_sdc]
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

# Centre of the instance that holds a pin, or the place of a port, in um
proc pin_place {pin} {
  upvar #0 block block dbu dbu
  set object [lindex [sta::sta_to_db_pin $pin] 0]
  if {$object eq "" || $object eq "NULL"} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { error "no place for [get_full_name $pin]" }
    set box [$bterm getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set paths [find_timing_paths -path_delay $::env(TRACE_CHECK) -sort_by_slack -group_path_count $::env(TRACE_PATHS) \
  -endpoint_path_count 1]
set csv [open $::env(TRACE_CSV) w]
puts $csv "slack_ps,start,start_x_um,start_y_um,end,end_x_um,end_y_um"
set written 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_place $start] sx sy
  lassign [pin_place $end] ex ey
  puts $csv [format "%.2f,%s,%.2f,%.2f,%s,%.2f,%.2f" [get_property $path slack] \
    [get_full_name $start] $sx $sy [get_full_name $end] $ex $ey]
  incr written
}
close $csv
if {$written == 0} { error "no paths found" }
if {[info exists ::env(TRACE_SINKS)] && $::env(TRACE_SINKS) ne ""} {
  set sinks [open $::env(TRACE_SINKS) w]
  puts $sinks "flop,x_um,y_um"
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $sinks [format "%s,%.2f,%.2f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr flops
  }
  close $sinks
  if {$flops == 0} { error "no flops found" }
  puts "TRACE $flops flops written to $::env(TRACE_SINKS)"
}
puts "TRACE $written paths ($::env(TRACE_MODE), $::env(TRACE_CORNER), $::env(TRACE_CHECK)) written to $::env(TRACE_CSV)"

source [file join [file dirname [info script]] .. settings.tcl]

set_thread_count $thread_count
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$project_dir/build/checks"}]
file mkdir $check_dir

# LIBRARIES BY CORNER
# The settings list the SS views. The TT and FF views differ only in the corner's name, and the macros have one view.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set corners {SS TT FF}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/ $master .lib }]
foreach corner $corners {
  set corner_libs($corner) {}
  foreach lib $slow_libs {
    if {$lib in $macro_libs} continue
    set view [string map [list _SS_ _${corner}_] $lib]
    if {![file exists $view]} { error "no $corner view of [file tail $lib]" }
    read_liberty $view
    lappend corner_libs($corner) $view
  }
}
foreach lib $macro_libs { read_liberty $lib }

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]

# MODES AND SCENES
# Port delays stay on the ideal clock edge, because no port path is measured by these checks
set mode_sdc [dict create func $project_dir/constraints/h2c_func.sdc shift $project_dir/constraints/h2c_shift.sdc]
dict for {mode sdc} $mode_sdc { set_mode $mode }
set scenes {}
foreach corner $corners {
  dict for {mode sdc} $mode_sdc {
    define_scene ${corner}_$mode -mode $mode -liberty [concat $corner_libs($corner) $macro_libs]
    lappend scenes ${corner}_$mode
  }
}
dict for {mode sdc} $mode_sdc {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A SPEF from the environment wins. A routed database is extracted, and a placed one is estimated from the placement.
set wired_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired_nets }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach scene $scenes { read_spef -corner $scene $::env(CHECK_SPEF) }
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$wired_nets > 0} {
  set spef $check_dir/[file rootname [file tail $database]].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene $scenes { read_spef -corner $scene $spef }
  set parasitics "extracted from $wired_nets routed nets"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "TIMING [file tail $database], scenes $scenes, parasitics $parasitics"

# Source edge times of the clocks of the scene's mode, as {clock {rise fall}}
proc clock_edges {scene} {
  set_scene $scene
  set edges {}
  foreach clock [all_clocks] { dict set edges [get_name $clock] [lmap time [lrange [$clock waveform] 0 1] { sta::time_sta_ui $time }] }
  return $edges
}

# The latency of a rising edge at a clock pin, midway between early and late, as {clock picoseconds} for each clock
proc rising_latency {pin scene edges} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {match clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $report] {
    if {![dict exists $edges $clock]} continue
    set source [lindex [dict get $edges $clock] [expr {$edge eq "^" ? 0 : 1}]]
    dict set found $clock [expr {($early + $late) / 2.0 - $source}]
  }
  return $found
}

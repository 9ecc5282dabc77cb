set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set database [expr {[info exists ::env(ROUTE_CHECK_DB)] ? $::env(ROUTE_CHECK_DB) : "$pnr_dir/4_route.odb"}]
read_db $database
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl

# Rows of the pending list whose key has no colon belong to this check: route_drc, route_unrouted,
# route_setup_slow, route_hold_fast and so on
set pending {}
set list_file $project_dir/signoff/pending
if {[file exists $list_file]} {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(route_[a-z_]+)\s} $line -> key]} { lappend pending $key }
  }
  close $handle
}

set misses 0
proc judge {item figure passed} {
  upvar #0 pending pending misses misses
  if {$passed} {
    set verdict PASS
  } elseif {"route_$item" in $pending} {
    set verdict PENDING
  } else {
    set verdict FAIL
    incr misses
  }
  puts "ROUTE $item $figure $verdict"
}

# ROUTER VIOLATIONS
# The checker writes one entry a violation, and an empty file when there is none
set report $pnr_dir/route_check_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
if {![file exists $report]} { error "the router's checker wrote no report" }
set handle [open $report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
judge drc $violations [expr {$violations == 0}]

# UNROUTED NETS
# A signal net with two pins or more and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
judge unrouted $unrouted [expr {$unrouted == 0}]

# SLACK
# The stage's own extraction where it wrote one, else a fresh one, which this session never writes back
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_parasitics $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
foreach scene {slow fast} {
  foreach {side delay} {setup max hold min} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1 }
    set worst ""
    foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $text] {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side slack reported at $scene" }
    judge ${side}_$scene $worst [expr {$worst >= 0}]
  }
}

puts "ROUTE CHECK $database: $misses unlisted misses"
if {$misses} { exit 1 }

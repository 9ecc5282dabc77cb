# One corner and one mode a session, as sign-off times them: the SDC refers the port budgets to the register nearest
# the mean clock arrival over the corners loaded, so a session with SS and FF together moves the port paths
set corners $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/5_final.odb
read_spef $pnr_dir/5_final.spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]

set report $pnr_dir/6_final_${mode}_$corners.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report

set figures {}
foreach {side delay} {setup max hold min} {
  with_output_to_variable text { report_checks -path_delay $delay -format slack_only -digits 1 }
  set worst ""
  foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no $side slack reported for $mode at $corners" }
  lappend figures $side $worst
}
puts "CORNER $mode $corners [join $figures { }]"

# Slack, clock and cell figures of a stage, into its reports and one summary line of the log
proc report_stage {stage} {
  upvar #0 pnr_dir pnr_dir
  set block [ord::get_db_block]

  # TIMING
  set figures {}
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1 }
      set worst ""
      foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      dict set figures $scene $side $worst
    }
  }
  set report $pnr_dir/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $report
  report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/${stage}_drv.rpt

  # CLOCKS
  set clocks $pnr_dir/${stage}_clock.rpt
  report_clock_latency -scenes slow > $clocks
  report_clock_latency -scenes fast >> $clocks
  report_clock_skew -scenes slow >> $clocks
  report_clock_skew -scenes fast >> $clocks

  # CELLS
  set cells 0
  set area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  set clock_cells 0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match macro_clock_buffer* [$inst getName]]} { incr clock_cells }
  }

  set line "STAGE $stage"
  dict for {scene sides} $figures {
    append line " $scene setup [dict get $sides setup] hold [dict get $sides hold] |"
  }
  puts $line
  puts [format "STAGE %s cells %d (%.1f um2), clock cells %d, hold cells %d (%.2f %% of cell area), SLVT %d (%.1f %%)" \
    $stage $cells $area $clock_cells $hold_cells [expr {100.0 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]
  puts "STAGE $stage clock [cts::measure -no_derate -by_clock]"
  report_tns -digits 1
  report_design_area
}

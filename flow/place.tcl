source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/1_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
if {$spare_cells} { source $flow_dir/spares.tcl }

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
if {$spare_cells} { set_dont_touch [get_cells spare_*_flop_*] }

# The lockup latches exist from now on, so the constraints are read again to bound them
read_sdc $func_sdc

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which the later repairs keep
buffer_ports
set_opt_config -keep_port_buffers 1

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
if {$spare_cells} { source $flow_dir/spare_enable.tcl }

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def

# REPORTS
set report $pnr_dir/2_place_timing.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/2_place_drv.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# Threshold mix of the standard cells, against the SLVT limit of a quarter of the cells
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
puts [format "PLACE %d cells, %d SLVT (%.1f %%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

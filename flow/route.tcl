set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/3_cts.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/report.tcl

# MEMORY PIN STRIPS
# A via straight up from a register-file pin needs an M4 patch, which the router lays inward over the memory's
# own supply pins, a few hundredths of a micron away. M5 is closed over the pin edge, so that every such pin is
# entered on M4 from outside the memory.
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {double([$box xMax]) / $dbu}]
    create_obstruction -region [list [expr {$edge - $regfile_pin_strip}] $low $edge $high] -layer M5
  } else {
    set edge [expr {double([$box xMin]) / $dbu}]
    create_obstruction -region [list $edge $low [expr {$edge + $regfile_pin_strip}] $high] -layer M5
  }
}

# GLOBAL ROUTE
# Every layer gives up the same share to the detailed router, as the platform does
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $pnr_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_stage 4_global

# Timing is repaired again on the routes, which lengthen some paths and shorten others
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
check_antennas -report_file $pnr_dir/4_antenna.rpt

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their M1 and leaves every row filled
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/4_route_drc.rpt -verbose 1
check_placement

write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/5_final.odb
source $flow_dir/modes.tcl
source $flow_dir/report.tcl
read_parasitics $pnr_dir/5_final.spef
report_stage 6_final

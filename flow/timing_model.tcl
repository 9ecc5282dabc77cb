# One corner a session, since with several loaded a model takes the slow corner's clock-to-output
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/5_final.odb
read_spef $pnr_dir/5_final.spef
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$project_dir/build/handoff"}]
file mkdir $handoff_dir

# The model is written from the functional constraints without their driving cells, which would otherwise add
# the port driver's delay to every arc and hide hold at the next level
set source [open $func_sdc]
set text [read $source]
close $source
set model_sdc $handoff_dir/${design}_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corners $handoff_dir/${design}_$corners.lib

set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "routed"}]
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
if {$view eq "routed"} {
  source $flow_dir/load.tcl
} else {
  source $flow_dir/settings.tcl
  set_thread_count $thread_count
}

set corner_label [dict get {slow ss typical tt fast ff} $corners]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$project_dir/build/handoff"}]
set model_dir [expr {[info exists ::env(MODEL_DIR)] && $::env(MODEL_DIR) ne "" ? $::env(MODEL_DIR) : $handoff_dir}]
set check_dir [expr {[info exists ::env(VIEW_CHECK_DIR)] ? $::env(VIEW_CHECK_DIR) : "$handoff_dir/model_check"}]
file mkdir $check_dir
set port_sdc $check_dir/ports_$corner_label.sdc
set wrapper $check_dir/${design}_top.v

if {$view eq "routed"} {
  read_db $pnr_dir/5_final.odb
  read_parasitics $pnr_dir/5_final.spef

  # CONSTRAINTS
  # The model's own constraints, read before the tree is marked built, so that the port delays count from the
  # clock edge at the port. The model cannot name the inner register that the block's budgets refer to.
  set model_sdc $handoff_dir/${design}_model.sdc
  if {![file exists $model_sdc]} { error "no $model_sdc: run make views first" }
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # The port constraints for the model's session, from the flat constraints without those on inner objects
  write_sdc $check_dir/flat_$corner_label.sdc
  set source [open $check_dir/flat_$corner_label.sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set target [open $port_sdc w]
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$|current_design)} $line]} continue
    if {[regexp {get_(cells|pins|nets|lib_cells)} $line]} continue
    puts $target $line
  }
  close $target

  # WRAPPER
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      set high [expr {[dict exists $ports $bus] ? max($bit, [lindex [dict get $ports $bus] 1]) : $bit}]
      dict set ports $bus [list $direction $high]
    } else {
      dict set ports $name [list $direction ""]
    }
  }
  set names [lsort [dict keys $ports]]
  set target [open $wrapper w]
  puts $target "module ${design}_top ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $ports $name] direction high
    puts $target "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
  }
  puts $target "  $design u_engine ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $target "endmodule"
  close $target
} else {
  set library $model_dir/${design}_$corner_label.lib
  if {![file exists $library]} { error "no timing model $library: run make views first" }
  foreach needed [list $wrapper $port_sdc] {
    if {![file exists $needed]} { error "no $needed: the routed session of this corner runs first" }
  }
  read_liberty $library
  read_verilog $wrapper
  link_design ${design}_top
  read_sdc $port_sdc
}

# SLACKS
# Stream and register-port data ports; the clocks and the asynchronous resets are left out
set checked [get_ports {in_* out_* reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack}]
set table $check_dir/${view}_$corner_label.csv
set target [open $table w]
puts $target "port,direction,setup_slack_ps,hold_slack_ps"
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $checked] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $target [join [list [get_full_name $port] [get_property $port direction] \
    [format %.2f $setup] [format %.2f $hold]] ,]
}
close $target
puts "MODEL CHECK wrote [llength $checked] ports to $table"

source [file join [file dirname [info script]] load.tcl]

# A stage's database, at SS, with the func constraints: on estimated wires before routing, on its parasitics after.
# From the tree on, the constraints are read again behind it, so that the clocks propagate.
set stage $::env(UNIT_STAGE)
read_db $pnr_dir/$stage.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
if {![string match 2_* $stage]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
}
if {[file exists $pnr_dir/$stage.spef]} {
  read_parasitics $pnr_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# UNITS
# Each register endpoint is counted under the unit named by its instance path; the lanes and adders by copy
proc unit_of {name} {
  if {[regexp {^(gen_lane\\?\[\d\\?\]|gen_addsub\\?\[\d\\?\]|u_[a-z_]+)} $name -> unit]} {
    set unit [string map {\\ {}} $unit]
    if {$unit eq "u_reg_file" || [string match gen_* $unit] || $unit in {u_sequencer u_loader u_unloader u_reg_port}} {
      return $unit
    }
  }
  return other
}

set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 \
                -sort_by_slack] {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set unit [unit_of $name]
  set slack [get_property $path slack]
  dict incr count $unit
  if {![dict exists $worst $unit]} { dict set worst $unit $path }
}

# RESULTS
puts "UNITS $stage: worst setup slack at SS and endpoints within 60 ps, by unit"
foreach unit [lsort [dict keys $worst]] {
  set path [dict get $worst $unit]
  puts [format "UNIT %-20s %7.1f ps  %6d ends  %s -> %s" $unit [get_property $path slack] [dict get $count $unit] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach unit [lsort [dict keys $worst]] {
  puts "PATH $unit"
  report_checks -path_delay max -through [get_property [dict get $worst $unit] endpoint] -fields {fanout} -digits 1
}

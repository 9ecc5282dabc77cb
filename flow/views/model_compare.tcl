# Arguments: check folder, tolerance in ps, corners
lassign $argv check_dir tolerance
set corners [lrange $argv 2 end]

proc read_table {path} {
  if {![file exists $path]} { error "no $path" }
  set source [open $path]
  gets $source
  set rows {}
  while {[gets $source line] >= 0} {
    lassign [split $line ,] port direction setup hold
    dict set rows $port [list $setup $hold]
  }
  close $source
  return $rows
}

set misses 0
set overall {0.0 "" ""}
foreach corner $corners {
  set routed [read_table $check_dir/routed_$corner.csv]
  set model [read_table $check_dir/model_$corner.csv]
  if {[lsort [dict keys $routed]] ne [lsort [dict keys $model]]} {
    puts "MODEL $corner: the model's ports differ from the routed block's"
    incr misses
    continue
  }
  set over 0
  foreach check {setup hold} index {0 1} {
    set worst {0.0 ""}
    set lowest ""
    dict for {port slacks} $routed {
      set expected [lindex $slacks $index]
      set found [lindex [dict get $model $port] $index]
      if {![string is double -strict $expected] || ![string is double -strict $found]} {
        puts "MODEL $corner $check $port: routed $expected, model $found"
        incr over
        continue
      }
      set difference [expr {abs($found - $expected)}]
      if {$difference > $tolerance} { incr over }
      if {$difference > [lindex $worst 0]} { set worst [list $difference $port] }
      if {$difference > [lindex $overall 0]} { set overall [list $difference $port "$corner $check"] }
      if {$lowest eq "" || $expected < [lindex $lowest 0]} { set lowest [list $expected $found $port] }
    }
    lassign $worst difference port
    puts [format "MODEL %s %-5s %d ports, worst difference %.2f ps%s, least routed slack %.2f ps (%s), model %.2f ps" \
      $corner $check [dict size $routed] $difference [expr {$port eq "" ? "" : " at $port"}] \
      [lindex $lowest 0] [lindex $lowest 2] [lindex $lowest 1]]
  }
  if {$over} {
    puts "MODEL $corner: $over port checks differ by more than $tolerance ps"
    incr misses
  }
}

lassign $overall difference port where
puts [format "CHECK model_ports %.2f %s %s" $difference $tolerance [expr {$misses ? "FAIL" : "PASS"}]]
if {$misses} {
  puts "MODEL CHECK FAILED: a timing model does not reproduce the routed block's port timing within $tolerance ps"
  exit 1
}
puts "MODEL CHECK PASSED: worst difference [format %.2f $difference] ps ($port, $where)"

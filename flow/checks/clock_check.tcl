source [file join [file dirname [info script]] corners.tcl]

# LIMITS
set insertion_limit 380.0
set skew_limit 60.0
# A level's own tighter goals, where it gives them
if {[info exists ::env(CLOCK_INSERTION_MAX)] && $::env(CLOCK_INSERTION_MAX) ne ""} {
  set insertion_limit $::env(CLOCK_INSERTION_MAX)
}
if {[info exists ::env(CLOCK_SKEW_MAX)] && $::env(CLOCK_SKEW_MAX) ne ""} { set skew_limit $::env(CLOCK_SKEW_MAX) }
set typical_pin_slew_limit 60.0

# The clock-path slew limit of each mode is the one that its SDC sets
set slew_limit {}
dict for {mode sdc} $mode_sdc {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> value]} {
    error "[file tail $sdc] sets no set_max_transition -clock_path"
  }
  dict set slew_limit $mode $value
}

# CLOCK TREE
# Every net from a clock port through buffers, inverters and clock gates, down to the flops, latches and macros
set clock_ports {}
set_mode func
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set nets [lmap port $clock_ports { [$block findBTerm $port] getNet }]
set tree_pins {}
set flop_pins {}
set macro_pins {}
set strange_pins {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    lappend tree_pins $iterm
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      lappend flop_pins $iterm
    } elseif {[regexp {^(DLL|DHL)} $cell]} {
      continue
    } elseif {[regexp {^ICG} $cell] && $pin eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend strange_pins "[$inst getName]/$pin"
    }
  }
}

set all_flops 0
foreach inst [$block getInsts] { if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr all_flops } }
puts [format "TREE %d nets, %d pins, %d of %d flops and %d macro clock pins reached, %d other pins" \
  [llength $nets] [llength $tree_pins] [llength $flop_pins] $all_flops [llength $macro_pins] [llength $strange_pins]]
foreach pin [lrange $strange_pins 0 4] { puts "  clock reaches $pin" }

set flop_pins [lmap iterm $flop_pins { sta::db_to_sta_pin $iterm }]
set macro_pins [lmap iterm $macro_pins { sta::db_to_sta_pin $iterm }]
set tree_pins [lmap iterm $tree_pins { sta::db_to_sta_pin $iterm }]

# INSERTION AND SKEW
# Latency is taken midway between the early and late arrival, so that the OCV derates do not count as insertion
set worst_insertion {-1 "" ""}
set worst_skew {-1 "" ""}
set unclocked {}
foreach scene $scenes {
  set edges [clock_edges $scene]
  set earliest {}
  set latest {}
  set missing 0
  foreach pin [concat $flop_pins $macro_pins] {
    set latencies [rising_latency $pin $scene $edges]
    if {![dict size $latencies]} {
      incr missing
      continue
    }
    dict for {clock latency} $latencies {
      if {$latency > [lindex $worst_insertion 0]} { set worst_insertion [list $latency [get_full_name $pin] $scene] }
    }
  }
  foreach pin $flop_pins {
    dict for {clock latency} [rising_latency $pin $scene $edges] {
      if {![dict exists $earliest $clock] || $latency < [lindex [dict get $earliest $clock] 0]} {
        dict set earliest $clock [list $latency [get_full_name $pin]]
      }
      if {![dict exists $latest $clock] || $latency > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $latency [get_full_name $pin]]
      }
    }
  }
  dict for {clock early} $earliest {
    lassign $early low low_pin
    lassign [dict get $latest $clock] high high_pin
    set skew [expr {$high - $low}]
    puts [format "SKEW %-9s %-8s flops from %6.1f to %6.1f ps, skew %5.1f ps" $scene $clock $low $high $skew]
    if {$skew > [lindex $worst_skew 0]} { set worst_skew [list $skew "$clock in $scene, $low_pin to $high_pin" $scene] }
  }
  dict set unclocked $scene $missing
}

# SLEW
# The vertex query reads one scene's slew directly; report_slews takes milliseconds a pin, which is too slow for the sinks
proc worst_slew {pin scene} {
  set vertex [lindex [$pin vertices] end]
  set scene_list [list [sta::find_scene $scene]]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $scene_list max 0 3]
    if {[string is double -strict $value] && $value > $worst} { set worst $value }
  }
  return $worst
}

set worst_slew {-1e9 0 "" ""}
set worst_typical {-1 "" ""}
foreach scene $scenes {
  set limit [dict get $slew_limit [lindex [split $scene _] 1]]
  foreach pin $tree_pins {
    set slew [worst_slew $pin $scene]
    if {$slew - $limit > [lindex $worst_slew 0] - [lindex $worst_slew 1]} {
      set worst_slew [list $slew $limit [get_full_name $pin] $scene]
    }
  }
  if {![string match TT_* $scene]} continue
  foreach pin [concat $flop_pins $macro_pins] {
    set slew [worst_slew $pin $scene]
    if {$slew > [lindex $worst_typical 0]} { set worst_typical [list $slew [get_full_name $pin] $scene] }
  }
}

# RESULTS
set misses 0
proc result {name figure limit passed detail} {
  upvar #0 misses misses
  if {!$passed} { incr misses }
  puts "$name: $detail"
  puts [format "CHECK %s %.1f %.1f %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

set missing_total [tcl::mathop::+ {*}[dict values $unclocked]]
set reached [expr {[llength $flop_pins] == $all_flops && $all_flops > 0 && [llength $macro_pins] == 58}]
lassign $worst_insertion insertion pin scene
result clock_insertion $insertion $insertion_limit \
  [expr {$reached && $missing_total == 0 && $insertion >= 0 && $insertion <= $insertion_limit}] \
  [format "worst %.1f ps at %s in %s; %d flop and %d macro clock pins in %d scenes, %d pin-scenes without a clock edge" \
    $insertion $pin $scene [llength $flop_pins] [llength $macro_pins] [llength $scenes] $missing_total]

lassign $worst_skew skew where scene
result clock_skew $skew $skew_limit [expr {$reached && $skew >= 0 && $skew <= $skew_limit}] "worst $where"

lassign $worst_slew slew limit pin scene
result clock_slew $slew $limit [expr {[llength $tree_pins] > 0 && $slew > 0 && $slew <= $limit}] \
  [format "worst %.1f ps against the SDC's %.1f ps at %s in %s, %d tree pins in %d scenes" \
    $slew $limit $pin $scene [llength $tree_pins] [llength $scenes]]

lassign $worst_typical slew pin scene
result clock_pin_slew_typical $slew $typical_pin_slew_limit \
  [expr {$slew > 0 && $slew <= $typical_pin_slew_limit}] [format "worst %.1f ps at %s in %s" $slew $pin $scene]

if {$misses} {
  puts "CLOCK CHECK FAILED: $misses item(s)"
  exit 1
}
puts "CLOCK CHECK PASSED"

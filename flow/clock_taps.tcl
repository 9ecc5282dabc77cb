# TAPS READ AGAIN ON THE EXTRACTED LAYOUT
# Sourced by eco.tcl where clock_tree_design is set, with the routed layout's parasitics read. Prints each tile's
# flop arrivals at SS (midway between early and late, as the own clock check takes them) and the skew among all flops
# of clk. If the skew is over clock_skew_goal, the tap drivers are resized one tile at a time, each time where the
# skew falls most, for as long as it falls. The sizes are tried and put back here; the
# change stage applies the chosen ones by apply_tap_changes once its incremental routing has begun, and routes the
# resized cells' nets again. Sets clock_taps_changed and clock_tap_changes (tile path to size).

proc tap_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc tap_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Flop clock pins below each tap driver
set tap_block [ord::get_db_block]
set tap_insts {}
foreach inst [$tap_block getInsts] {
  if {[regexp {^clk_tap_([01]+)$} [$inst getName] -> path]} { dict set tap_insts $path $inst }
}
if {![dict size $tap_insts]} { error "no tap drivers (clk_tap_*) found" }
set tap_pins {}
dict for {path tap} $tap_insts {
  set pins {}
  set queue [list [[$tap findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [tap_pin $iterm]
      }
    }
  }
  if {![llength $pins]} { error "tap $path drives no flop" }
  dict set tap_pins $path $pins
}

proc tap_range {path {stride 1}} {
  upvar #0 tap_pins tap_pins
  set pins [dict get $tap_pins $path]
  set arrivals {}
  for {set i 0} {$i < [llength $pins]} {incr i $stride} { lappend arrivals [tap_arrival [lindex $pins $i]] }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
proc tap_report {label} {
  upvar #0 tap_insts tap_insts
  set mids {}
  set lows {}
  set highs {}
  dict for {path tap} $tap_insts {
    lassign [tap_range $path] low high
    lappend lows $low
    lappend highs $high
    dict set mids $path [expr {($low + $high) / 2.0}]
    puts [format "TILE %s %s: %-20s %6.1f to %6.1f ps, range %5.1f, mid %6.1f" $label $path \
      [[$tap getMaster] getName] $low $high [expr {$high - $low}] [expr {($low + $high) / 2.0}]]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  puts [format "TILES %s: flops %.1f to %.1f ps, skew %.1f ps at SS" $label $low $high [expr {$high - $low}]]
  list [expr {$high - $low}] $mids
}

set clock_taps_changed 0
set clock_tap_changes {}
lassign [tap_report extracted] tap_skew tap_mids
if {$tap_skew > $clock_skew_goal} {
  # Each tile's range for each tap driver size, on every fourth flop; the sizes are tried and put back
  set table {}
  set chosen {}
  dict for {path tap} $tap_insts {
    $tap setDoNotTouch 0
    set first [[$tap getMaster] getName]
    dict set chosen $path $first
    foreach name $clock_tap_masters {
      $tap swapMaster [[ord::get_db] findMaster $name]
      dict set table $path $name [tap_range $path 4]
    }
    $tap swapMaster [[ord::get_db] findMaster $first]
    $tap setDoNotTouch 1
    if {![dict exists $table $path $first]} { dict set table $path $first [tap_range $path 4] }
  }
  # The skew of a choice of sizes, from the table
  proc tap_skew_of {table chosen} {
    set lows {}
    set highs {}
    dict for {path name} $chosen {
      lassign [dict get $table $path $name] low high
      lappend lows $low
      lappend highs $high
    }
    expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}
  }
  # One tile at a time takes the size that lowers the skew most, while any does
  set now [tap_skew_of $table $chosen]
  for {set step 0} {$step < 2 * [dict size $tap_insts]} {incr step} {
    set best {}
    dict for {path tap} $tap_insts {
      foreach name $clock_tap_masters {
        set trial [dict replace $chosen $path $name]
        set skew [tap_skew_of $table $trial]
        if {$skew < $now - 0.5 && ($best eq "" || $skew < [lindex $best 2])} { set best [list $path $name $skew] }
      }
    }
    if {$best eq ""} break
    lassign $best path name now
    dict set chosen $path $name
  }
  dict for {path tap} $tap_insts {
    set first [[$tap getMaster] getName]
    if {[dict get $chosen $path] ne $first} {
      incr clock_taps_changed
      dict set clock_tap_changes $path [dict get $chosen $path]
      puts "TAP $path $first -> [dict get $chosen $path]"
    }
  }
  puts [format "TAPS the sizes chosen foretell a skew of %.1f ps on every fourth flop" $now]
}
# Resizes the chosen tap drivers and drops the wires of their nets, so that the router joins them again
proc apply_tap_changes {} {
  upvar #0 clock_tap_changes changes tap_insts tap_insts
  dict for {path name} $changes {
    set tap [dict get $tap_insts $path]
    $tap setDoNotTouch 0
    $tap swapMaster [[ord::get_db] findMaster $name]
    $tap setDoNotTouch 1
    foreach pin {A Y} {
      set net [[$tap findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  if {[dict size $changes]} { tap_report resized }
}
puts "TAPS skew $tap_skew ps at SS against the goal of $clock_skew_goal ps; $clock_taps_changed tap drivers resized"

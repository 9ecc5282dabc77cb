# Clock arrival of every flop on clk at SS in the functional mode, with the tree cells that lead to it, written as a
# CSV for a skew trace (runs/skew-1.rst; summary by flow/trace/skew.py). One corner is loaded, as sign-off does.
# Inputs: TRACE_DB (routed database), TRACE_SPEF; outputs: TRACE_CSV (flops), TRACE_TREE_CSV (tree cells).
source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

foreach var {TRACE_DB TRACE_SPEF TRACE_CSV TRACE_TREE_CSV} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "set $var" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

# Tree cells from the clk port to each flop: their names, masters and the wire length of the net into the flop
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {[$wire getLength] / 1000.0}]
}
# Rising arrival midway between early and late, in ps, at a pin
proc rise_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  foreach {match clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $report] {
    if {$clock eq "clk" && $edge eq "^"} { return [expr {($early + $late) / 2.0}] }
  }
  return ""
}
# Worst rising slew at a pin, in ps
proc rise_slew {pin} {
  with_output_to_variable text [list report_slews $pin]
  if {[regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} { return $late }
  return ""
}
set tree [open $::env(TRACE_TREE_CSV) w]
puts $tree "cell,master,x_um,y_um,input_arrival_ps,input_slew_ps,output_arrival_ps,net_um,sinks"
set csv [open $::env(TRACE_CSV) w]
puts $csv "flop,x_um,y_um,arrival_ps,depth,leaf,leaf_master,leaf_fanout,leaf_net_um,gate,path"
set net [[$block findBTerm clk] getNet]
set queue [list [list $net {}]]
set flops 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net path
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell] && [[$iterm getMTerm] getName] in {A CLK}} {
      set out [[$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet]
      lassign [$inst getLocation] x y
      set name [$inst getName]
      puts $tree [format "%s,%s,%.2f,%.2f,%s,%s,%s,%.1f,%d" $name $cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [rise_arrival [sta::db_to_sta_pin $iterm]] [rise_slew [sta::db_to_sta_pin $iterm]] \
        [rise_arrival [sta::db_to_sta_pin [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]]] \
        [net_length $out] [expr {[llength [$out getITerms]] - 1}]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      lappend queue [list [[$inst findITerm Y] getNet] [concat $path [list "[$inst getName]:$cell"]]]
    } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [list [[$inst findITerm GCLK] getNet] [concat $path [list "[$inst getName]:$cell"]]]
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      set arrival [rise_arrival [sta::db_to_sta_pin $iterm]]
      lassign [$inst getLocation] x y
      set leaf [lindex $path end]
      lassign [split $leaf :] leaf_name leaf_master
      set gate [lindex [lsearch -inline -all $path *:ICG*] end]
      set fanout [llength [$net getITerms]]
      puts $csv [format "%s,%.2f,%.2f,%s,%d,%s,%s,%d,%.1f,%s,%s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        $arrival [llength $path] $leaf_name $leaf_master [expr {$fanout - 1}] [net_length $net] [lindex [split $gate :] 0] [join $path " "]]
      incr flops
    }
  }
}
close $csv
close $tree
puts "TRACE $flops flops written to $::env(TRACE_CSV)"

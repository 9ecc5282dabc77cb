source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# One corner unless the stage names several (slow, fast, typical) before sourcing this file
if {![info exists corners]} { set corners slow }
if {[llength $corners] == 1} {
  foreach lib [set ${corners}_libs] { read_liberty $lib }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

# Each scene of the session reads the file by name, so that none is left on estimated wires
proc read_parasitics {spef} {
  foreach scene [get_scenes *] { read_spef -corner [get_name $scene] $spef }
}

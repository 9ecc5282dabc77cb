source [file join [file dirname [info script]] .. load.tcl]

# A placed layout with the cells of one spare island removed, on which the floorplan check must fail. ISLAND names
# the island (a middle one of a register-file channel unless given) and ISLAND_REMOVED_DB the database written.
set island [expr {[info exists ::env(ISLAND)] ? $::env(ISLAND) : "chan3_1"}]
if {![info exists ::env(ISLAND_REMOVED_DB)]} { error "no output: set ISLAND_REMOVED_DB" }
read_db $pnr_dir/2_place.odb
set block [ord::get_db_block]

# The island's cells and tie-low net are dont_touch, which would refuse every change to them
foreach net [$block getNets] {
  if {[string match spare_${island}_* [$net getName]]} { $net setDoNotTouch 0 }
}

# The chain is closed over each removed flop, so that only the island is missing
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_${island}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  set scan_in [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
    set source [$scan_in getNet]
    set through [$scan_out getNet]
    foreach iterm [$through getITerms] {
      if {[$iterm getInst] ne $inst} { $iterm connect $source }
    }
    foreach bterm [$through getBTerms] { $bterm connect $source }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {!$removed} { error "no cells of island $island" }

foreach net [$block getNets] {
  if {[string match spare_${island}_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

write_db $::env(ISLAND_REMOVED_DB)
puts "ISLAND $island: $removed cells removed, written to $::env(ISLAND_REMOVED_DB)"

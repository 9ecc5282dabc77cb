source [file join [file dirname [info script]] .. load.tcl]

read_db $::env(CHECK_DB)

# Taps, fillers and decaps have no logic and no simulation model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(CHECK_NETLIST)
puts "NETLIST $::env(CHECK_NETLIST) from $::env(CHECK_DB), [llength $physical_only] physical-only masters left out"

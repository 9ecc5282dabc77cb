set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $pnr_dir/5_final.odb
source $flow_dir/modes.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$project_dir/build/handoff"}]
file mkdir $handoff_dir

# ABSTRACT
write_abstract_lef $handoff_dir/$design.lef

# NETLIST
# The scan-inserted netlist as routed, without fill, decap and tap cells, which carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $handoff_dir/$design.v

# CONSTRAINTS
# Written flat for each mode, with the port budgets already referred to this layout's registers
write_sdc -mode func $handoff_dir/${design}_func.sdc
write_sdc -mode shift $handoff_dir/${design}_shift.sdc

# PARASITICS
# The kit has one set of extraction rules, so one file serves SS, TT and FF
file copy -force $pnr_dir/5_final.spef $handoff_dir/$design.spef

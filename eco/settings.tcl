# START-SPACING ECO
set eco_base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "$project_dir/build/pnr"}]
set eco_patch_netlist $::env(ECO_PATCH_NETLIST)
set eco_flop_cell SDFHx1_ASAP7_75t_L
set eco_window 24.0              ;# um, the square about the site whose fill is taken out
set eco_leaf_sinks 32            ;# most sinks on a leaf after the change; the tree's leaves hold 9 on median, 62 at most
set eco_scan_groups 4            ;# chains that take the new flops
# The names that synthesis gives the new registers of the patched RTL, so that the equivalence checks pair them.
# The database keeps the brackets of a flattened name escaped, as in the rest of the netlist. Unescaped, they read
# as a bus index in the DEF, and sign-off's timing then lost the parasitics of the nets at these flops.
set eco_since_kept_name {u_loader.since_kept\[BIT\]$_DFF_P_}
set eco_kept_name {u_loader.kept$_SDFF_PP0_}
set eco_hold_buffers 8           ;# most buffers put before one pin that misses hold

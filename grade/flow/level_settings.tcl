# CLOCK TREE
# The builder reaches its aim at SS on the routed leaves, and 75 ps there is 58 ps at TT against the limit of 60.
# An aim of 65 ps at SS is about 50 ps at TT, which leaves room for the routed wires and the spare flops.
set clock_slew 65

# CELLS
# The clock gates of the DC family need about 30 ps more enable setup at SS than the plain ones of the same drive
# (74 against 44 ps at a sharp edge), which the enable paths from the ports cannot spare at 714 ps
lappend dont_use_cells ICG*DC_*

# SPARE CELLS
set spare_cells 1
set spare_open_pitch 20.0         ;# um over the open standard-cell area
set spare_control_pitch 10.0      ;# um over the control units
set spare_channel_pitch 20.0      ;# um at most between islands along a macro channel
set spare_island_width 3.24       ;# um, the channel's width between its hold bands
set spare_island_height 1.62      ;# um, six rows
set spare_pin_strip 6.0           ;# um from the die edge along the pins, kept for the port buffers
set spare_control_units {u_sequencer u_loader u_unloader u_reg_port}
set spare_control_cells 25        ;# of those units' cells in a bin of the control pitch, about a tenth of its cells
# Suffix, master and count of each island's cells, all LVT
set spare_island_cells {
  flop SDFHx1_ASAP7_75t_L 2
  clock_gate ICGx2_ASAP7_75t_L 1
  nand2 NAND2x2_ASAP7_75t_L 4
  nor2 NOR2x2_ASAP7_75t_L 4
  inv INVx2_ASAP7_75t_L 4
  buf BUFx4_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai22 OAI22x1_ASAP7_75t_L 2
  xor2 XOR2x2_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 1
  tie_high TIEHIx1_ASAP7_75t_L 1
  tie_low TIELOx1_ASAP7_75t_L 1
}

# CLOCK TREE BY DESIGN (release 2.2, flow/clock_tree.tcl)
# Splits from the centre: first across the band at the gap between the register file's macro rows, then twice across
# the lanes, then once more in y, for 16 tiles of about equal flop counts (doc/plan.rst, the grade's clock tree)
set clock_tree_design 1
set clock_tree_order {y x x y}
# The last two splits share one buffer, which drives the four taps of an H
set clock_trunk_unbuffered {3}
# Root, centre buffer, then the branch buffers of each depth below the centre, in SLVT: with LVT the trunk's five
# stages and their long wires took about 215 ps of the insertion
set clock_trunk_masters {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Tap drivers, and the sizes that the trim chooses among
set clock_tap_master BUFx16f_ASAP7_75t_SL
set clock_tap_masters {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Tap nets stay on the router's layers: with the trunk's doubled rule on M5 and M6 the skew among flops fell only from
# 49.1 to 43.0 ps, and setup at SS lost 14 ps on the add/subtract paths (runs grade-12 and grade-13)
set clock_tap_nets_ndr 0
# Each clock gate copy serves at most this many flops of one tile, over at most this span (x plus y of their box); a
# group under the least count joins the nearest group of its gate where the span allows
set clock_gate_flops 20
set clock_gate_span 24.0
set clock_gate_least 4
set clock_gate_masters {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 18 ICGx4_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L}
# Local trees below the taps: designed (a gate level of clock gates and pad buffers, a leaf level and a mid level,
# flow/clock_tree.tcl) or the builder's (run tree-1); counts, spans in um and sizes by count at each level
set clock_local_tree designed
set clock_pad_flops 24
set clock_pad_span 24.0
set clock_pad_masters {8 BUFx4_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L}
set clock_leaf_cells 8
set clock_leaf_span 24.0
set clock_leaf_masters {4 BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L}
set clock_mid_cells 6
set clock_mid_span 30.0
set clock_mid_masters {3 BUFx12f_ASAP7_75t_L 6 BUFx16f_ASAP7_75t_L}
# Trim: at most this many delay buffers ahead of a tap driver, each about a step in ps; the sizes that each level
# chooses among (a gate-level cell keeps to its kind, clock gate or pad buffer); passes over the levels, the best kept
set clock_tap_delays 4
set clock_tap_delay_step 12.0
set clock_tap_delay_master BUFx2_ASAP7_75t_SL
set clock_mid_trim_masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_leaf_trim_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_gate_trim_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_pad_trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trim_passes 3
# The builder's local trees, where asked for, and the register port's tree: sink cluster diameter and longest way
# between two tree cells in um, skew limit in ps
set clock_local_diameter 24.0
set clock_local_distance 40.0
set clock_local_cluster 24
set clock_local_skew 20
# The change stage reads the taps again on the extracted layout and resizes tap drivers if the skew among flops at
# SS is over this goal in ps
set clock_skew_goal 40.0

# REPAIR
# The repair after the tree cuts every net longer than 150 um, keeps 15% of each slew limit in hand, and buffers the
# nets of ports under case analysis too, which it otherwise leaves: scan_en is held low in the functional mode, so
# its branches, which the placement stage built up to 222 um long, kept the gates' test enables that the tree moved
# onto them, and the flow's timer read them under the 320 ps limit that OpenROAD's timer found them over (runs
# grade-8 and grade-9)
set repair_design_options {-max_wire_length 150 -slew_margin 15 -case_ports}
# The gates' test-enable pins on each scan-enable branch go behind one buffer of their own (run grade-11)
set clock_gate_enable_buffer BUFx2_ASAP7_75t_L

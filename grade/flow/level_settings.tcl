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

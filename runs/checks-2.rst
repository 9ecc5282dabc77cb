checks-2: the spare-island check, and seen to fail with an island removed
=========================================================================

The floorplan check (``make floorplan_check``, ``flow/checks/floorplan_check.tcl``) now counts the spare cells in the starting utilization and judges the islands of a level whose settings have ``spare_cells`` set: their count and cell mix against ``spare_island_cells``, the ties (every gate input and flop data input on its island's tie-low net, driven by its own tie-low cell, gates and ties fixed and ``dont_touch``), the spare flops' scan enable on ``scan_en`` and their scan input stitched, their clock on ``clk`` or ``reg_clk`` with at least one island on ``reg_clk``, and the largest distance along x plus y from a standard cell to the nearest island centre in the open area, the control area (the 10 um squares about the control islands) and each channel. The limits are 23.24 um in the open area (the pitch and an island's width, for the cells where no island fits), 10 um in the control area and half the channel pitch plus half the channel's width in a channel (14.17 to 14.46 um). The cell check counts the spare cells in the starting utilization too. With ``spare_cells`` at 0, as for releases 1.1 and 1.2, the check prints the island item as not applicable, and the utilization figures of both releases were unchanged against the scripts of commit 2631898 (66.02% and 66.04% for release 1.1's placed and final layouts, 66.03% and, by the cell check, 66.10% for release 1.2's).

On the grade's final layout (grade-4), ``make grade-island-check``:

::

    PASS  utilization            66.96 % of the core from the netlist's cells as scan flops, 3692 spare cells of 530.0 um2 and the macros (at most 70 %)
    PASS  scan_chains            16 chains of 2143 to 2144 flops hold all 34290 scan flops
    PASS  spare_islands          142 islands (33 channel, 21 control, 88 open) of 26 cells each, 3692 spare cells
    PASS  spare_ties             gates, ties and tie-low nets fixed and dont_touch, every gate input and flop D on its island's tie-low cell
    PASS  spare_scan             every spare flop on scan_en and stitched
    PASS  spare_clocks           282 spare flops on clk, 2 on reg_clk (ctrl4)
    PASS  spare_open             open area: 109030 cells, farthest rebuffer21712 at (50.11, 95.98) um is 22.01 um from chan0_2, 0 beyond 23.24 um
    PASS  spare_control          control area, 21 bins: 9651 cells, farthest u_loader.acc[60]$_DFF_P_ at (92.15, 52.25) um is 9.83 um from ctrl15, 0 beyond 10.00 um
    PASS  spare_chan3            channel x 114.20-123.12 y 60.48-130.80: 1074 cells, farthest rebuffer21368 at (115.48, 95.72) um is 11.83 um from chan3_2, 0 beyond 14.46 um
    FLOORPLAN CHECK PASSED

The other seven channels read 11.50 to 12.23 um. The placed layout gives the same islands, 21.92 um in the open area. The floorplan check's own utilization counts the netlist's cells found in the layout by name, and the cell check those of the netlist file, which gives 67.20%.

The bad input was made from the grade's placed layout by ``flow/checks/island_removed.tcl`` with ``ISLAND=chan3_1``, which deletes the island's 26 cells and closes the scan chain over its two flops. The check on it (``FLOORPLAN_CHECK_DB`` naming the written database) failed:

::

    FAIL  scan_chains            lengths from 2141 to 2144
    PASS  spare_islands          141 islands (32 channel, 21 control, 88 open) of 26 cells each, 3666 spare cells
    FAIL  spare_chan3            channel x 114.20-123.12 y 60.48-130.80: 1157 cells, farthest u_reg_file.gen_copy[1].gen_limb[2].gen_half[1].u_sram.u_macro_15098 at (121.85, 86.81) um is 20.74 um from chan3_2, 228 beyond 14.46 um
    FLOORPLAN CHECK FAILED: 2 item(s)

On the way, the check was made to read routed layouts, where it had stopped at the routing-layer item (it read wires through a call that the database does not offer), and to know a lockup latch that the repair had resized or moved to SLVT by its family. Run on release 1.2's final layout, which it had never reached, the scan-chain item then fails: the ECO's 21 flops joined the chains unevenly, which leaves them 2,124 to 2,130 flops long, more than the two apart that the item allows. The floorplan check is not among release 1.2's sign-off checks and judges placed layouts there, so this stays a note.

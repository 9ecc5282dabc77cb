grade-4: the grade laid out again with spare cells, first layout
================================================================

The grade's sources, constraints and limits are release 2.0's. Three settings of the grade changed, all in ``grade/flow/level_settings.tcl``: the spare-cell islands, the clock slew aim of 65 ps at SS (run slew-1) and no clock gates of the DC family. The flow ran from synthesis to GDS and views at 8 threads (``make grade-finish``, ``make grade-views-commit``), in about 16 minutes from the floorplan. The layout is the one that full-9 built again from a clean checkout of commit 6988400, where sign-off failed its max-slew item on 56 spare-flop scan-enable pins; grade-5 gives the fix.

Three runs came before it on the way, each judged at placement and on the routed layout:

- With the islands found by a percentile box of each control unit, 168 control islands came out (219 in all, 817 um2), since the units' cells spread among the datapath. The control area is now the 10 um bins that hold at least 25 of their cells. The first run also found only one channel, since the facing macro edges stand 8.64 um apart give or take the 0.432 um macro grid, and the spare flops' clock pins were left open, since the script skipped pins of the clock kind.
- With the flops left free to move, detailed placement carried some 21.6 um from their islands and the repair resized six of them to x2. Every spare cell is now fixed, and the flops are ``dont_touch`` once stitched.
- With islands also beside the cells that the grids left beyond 20 um (12 of them), the floorplan check still read 21.65 um in the open area, for cells in the 2.16 um gaps between stacked macros where no island fits. An attempt to reach such cells from 16.8 um put 108 extra islands at the corners of the 20 um grid (899 um2) and was dropped. The open area's limit is the pitch and an island's width, which the plan states.
- That layout closed at -3.9 ps at SS: the tree's copies of the unloader's buffer gate were ``ICGx4DC``, whose enable setup at SS is 89 ps on this edge against about 45 ps for ``ICGx4``, and their enable from ``out_ready`` (release 2.0's worst path, +11.1 ps there) could not spare it. The DC gates are now left out of the flow (``dont_use``). This run closed at +13.6 ps.

Placement of the final run:

::

    SPARE 2517 cells beyond 20.0 um of the grids' islands, 10 gap islands, 19 cells left beyond it
    SPARE 142 islands (33 in 8 channels, 21 control, 88 open), 3692 cells, 530.0 um2, flops on clk 282, on reg_clk 2
    SCAN 16 chains of 34290 flops (87 register-port units behind lockup latches), lengths 2143 2143 2143 2144 ...
    worst slack max 2.7
    PLACE 116850 cells, 17133 SLVT (14.7 %)

The stages, figures of the flow at SS and FF in ps, against release 2.0's (grade-1 and grade-2):

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0 setup SS
     - release 2.1 setup SS
     - release 2.1 hold SS / FF
   * - placed
     - +9.3
     - +2.7
     -
   * - after the tree and its repair
     - -59.9
     - -30.5
     - +22.0 / +8.0
   * - first global route
     - -86.2
     - -47.3
     - +15.0 / +0.9
   * - routed and extracted, before the change stage
     - +18.0
     - +13.6
     - +0.8 at FF (both corners in one session)
   * - final, one corner loaded at a time
     - +10.5
     - +13.6
     - +29.7 / +9.6

The tree (insertion 286.6 to 318.0 ps at SS on estimated wires, 31.5 ps of skew, largest slew at a register 66.7 ps against its aim of 65) has 820 cells against release 2.0's 920. Global routing ended 184 tracks over the adjusted capacity at its first pass and 181 after the repair on its routes (release 2.0: 231 and 165). Detailed routing and the change stage ended with 0 violations.

The own checks passed: insertion 324.1 ps, skew among flops 40.9 ps, clock-pin slew at TT 48.7 ps, clock-path slew 84.8 ps, hold buffers 3.17% of cell area, SLVT 14.72% of 131,669 cells (the own check's count), starting utilization 67.20%. The island check passed on the placed and final layouts (checks-2). Both equivalence proofs passed with the spare cells in the netlist.

grade-2: the grade's first routed layout, with the released flow at 714 ps
==========================================================================

The placed design of grade-1 went on through the released stages unchanged: the tree with its macro branch, repair after the tree, global routing with repair on the routes, detailed routing, extraction by the open extractor, the change stage with its 8 ps hold margin, the GDS and the hand-off views (``make grade-finish``, ``make grade-views``, 8 threads, 11 minutes from synthesis to GDS). Figures are the flow's, at SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - hold cells
     - SLVT
     - release 1.2, setup SS / hold FF / SLVT
   * - placement (ideal clocks)
     - +9.3
     -
     -
     -
     - 14.5%
     - +49.8 / - / 7.1%
   * - clock tree, after repair
     - -59.9
     - +14.6
     - +3.2
     - 1.93%
     - 11.7%
     - +1.4 / +9.8 / 7.4%
   * - first global route
     - -86.2
     - -7.4
     - -5.1
     - 1.93%
     - 11.7%
     - -9.8 / +4.9 / 7.4%
   * - routed, open extractor
     - +18.0
     - +13.8
     - +2.4
     - 2.67%
     - 15.2%
     - +26.7 / +1.4 / 3.2%
   * - change stage, open extractor
     - +17.7 (+10.5 one corner a session)
     - +26.7 (+29.4)
     - +8.3 (+8.3)
     - 3.35%
     - 14.9%
     - +26.7 / +8.4 / 3.2%

After the tree the add/subtract sum misses by 60 ps. Its worst path, from ``input_carry[28]`` to ``sum_value[303]`` of unit 0, launches at 292.7 ps and captures at 246.2 ps, so 46.5 ps of the miss is skew between two leaves of the tree (5,509 hold buffers were placed in the same repair). The repair on the global routes then took the layout from -86.2 to positive slack, sizing and swapping cells on the routes, and detailed routing with extraction left +18.0 ps: these steps gained 104 ps here, against 36 ps at 833 ps, where the repair on the routes had far less to mend. The change stage repaired hold at FF from +2.4 to +8.3 ps with 2,089 more hold buffers and kept setup; it patched no gate input.

With one corner and one mode a session, as sign-off times them, the final layout reads +10.5 ps of setup at SS (an ICG enable of the unloader's buffer gate, from ``out_ready`` with its 357 ps budget) and +8.3 ps of hold at FF. Both modes pass at both corners.

::

    CORNER func slow setup 10.5 hold 29.4
    CORNER func fast setup 135.1 hold 8.3
    CORNER shift slow setup 4700.2 hold 29.4
    CORNER shift fast setup 4810.1 hold 8.3

By unit on the final layout (``make grade-units STAGE=5_final``), the add/subtract units and the unloader's gate enable come nearest (17.7 to 18.5 ps), the loader's input path next (21.6 ps), and the lanes keep 33 ps.

The added SLVT moved hold repair by little. At 714 ps the final layout holds 9,686 hold buffers, 3.35% of the cell area, against 8,936 and 3.14% for release 1.2, although it has 14.9% SLVT cells against 3.2%: the repair chose SLVT on the long paths, which hold does not touch, and the short paths between the lanes' slot, staging and digit registers are the same as at 833 ps.

Global routing ended 231 tracks over the adjusted capacity at the first global route and 165 after the repair on its routes, against 216 for release 1.1, so the overflow has not grown. Detailed routing was clean after routing and after the change stage (0 violations). The design has 126,899 cells of 23,171 um2 (release 1.2: 122,908 and 22,954 um2) and 1.35 m of signal wire.

The clock tree reached the flops between 211.4 and 325.7 ps at SS on the routed wires, within the 380 ps limit, and the macro branch kept the memory clock pins 61 to 81 ps ahead of their flops at SS and 34 to 54 ps at FF, with a least hold slack of 13.2 ps at the macros (clock-arrival table of the views).

The route check (router violations, unrouted nets and slack) passed on the routed database, and the equivalence of the routed netlist with the RTL passed in both proofs:

::

    ROUTE drc 0 PASS
    ROUTE unrouted 0 PASS
    ROUTE setup_slow 18.0 PASS
    ROUTE hold_fast 2.4 PASS
    Verdict: EQUIVALENT (exit 0)

The early sign-off of ``h2c1400`` on the placed DEF ended in SIGNOFF PARTIAL with its five checks passed (lock, placement, exceptions, constrained, sdc; 608 excepted endpoints), and the floorplan check passed with 65.96% against the grade's ceiling of 70%.

No change of RTL, constraints beyond the period and budgets, or flow settings was needed. The whole sign-off of this layout is grade-3.

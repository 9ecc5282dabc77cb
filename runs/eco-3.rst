eco-3: whole sign-off of the ECO layout, with the figures recorded
==================================================================

``signoff run signoff/h2c-eco.toml --record --out build/signoff-eco-2`` ran in the working tree on the ECO layout made again with escaped flop names (commit 3a68d21), from 14:59 to 15:41 with all cores. It ended in SIGNOFF PASS, and ``--record`` wrote the variant's figures into ``runs/signoff.csv``, which the record check of later runs compares with. The committed views of ``eco/views`` equal the rebuilt ones. ``make eco-route-check`` (0 router violations, 0 unrouted nets, no slack below zero) and ``make eco-view-check`` (0.46 ps) passed on the same layout.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  bench        12 of 12 items passed, 151 s
    PASS  design       14 of 14 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 444 s
    PASS  crossings    7 of 7 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 533 s
    PASS  macros       15 of 15 items passed, 594 s
    PASS  frozen       6 of 6 items passed, 739 s
    PASS  electrical   13 of 13 items passed, 956 s
    PASS  parasitics   3 of 3 items passed, 960 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  corners      11 of 11 items passed, 984 s
    PASS  lvs          7 of 7 items passed, 1156 s
    PASS  gatesim      16 of 16 items passed, 1458 s
    PASS  rtl          6 of 6 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  equiv        6 of 6 items passed, 1684 s
    PASS  power        4 of 4 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 2135 s
    PASS  routing      6 of 6 items passed, 2367 s
    PASS  exceptions   3 of 3 items passed, 2516 s
    PASS  constrained  19 of 19 items passed, 2518 s
    PASS  clocks       16 of 16 items passed, 2518 s
    PASS  sdc          21 of 21 items passed, 2519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS h2c-eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (full-5)
     - ECO layout
   * - setup at SS, TT, FF
     - +26.9, +157.2, +204.9 ps
     - +26.9, +157.0, +203.5 ps
   * - hold at SS, TT, FF
     - +29.1, +19.1, +10.7 ps
     - +28.7, +16.9, +8.4 ps
   * - placed cells, cell area
     - 124,370, 23,006 um2
     - 124,484, 23,023 um2
   * - power at TT, IR drop
     - 287.1 mW, 0.55%
     - 287.1 mW, 0.55%
   * - wire
     - 1.383 m
     - 1.385 m
   * - skew among flops, clock-pin slew at TT (sign-off's figures)
     - 38.5 ps, 53.3 ps
     - 38.5 ps, 53.3 ps

Hold at FF and TT fall by about 2 ps at the ECO's scan link into ``u_loader.since_kept[5]``, which the repair's margin of 8 ps on the flow's parasitics left unbuffered. The own checks were not run here; full-6 ran them.

release-3: sign-off of release 1.2 with the release bars
========================================================

``signoff run signoff/h2c-eco.toml --release --out build/signoff-eco-release`` ran in the clean clone of full-6, on the ECO layout, views and patched synthesis that ``make eco-signoff`` had built there, from 16:57 to 17:43 with all cores. The release bars leave nothing open, and ``signoff/pending`` is empty. It ended in SIGNOFF PASS with the figures of full-6, and its record check found them within 2% of those that eco-3 wrote.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 112 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  bench        12 of 12 items passed, 164 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  macros       15 of 15 items passed, 624 s
    PASS  frozen       6 of 6 items passed, 725 s
    PASS  crossings    7 of 7 items passed, 780 s
    PASS  electrical   13 of 13 items passed, 1005 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  corners      11 of 11 items passed, 1037 s
    PASS  slack        36 of 36 items passed, 1039 s
    PASS  lvs          7 of 7 items passed, 1157 s
    PASS  rtl          6 of 6 items passed, 1615 s
    PASS  gatesim      16 of 16 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  equiv        6 of 6 items passed, 1882 s
    PASS  power        4 of 4 items passed, 2273 s
    PASS  routing      6 of 6 items passed, 2357 s
    PASS  ir           2 of 2 items passed, 2584 s
    PASS  exceptions   3 of 3 items passed, 2787 s
    PASS  constrained  19 of 19 items passed, 2789 s
    PASS  clocks       16 of 16 items passed, 2790 s
    PASS  sdc          21 of 21 items passed, 2790 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c-eco: 31 passed; not applicable: antenna, levels, faults

The frozen check held the pins, the pin order, the outline, the placement and the clock tree of release 1.1's layout, but for the 32 removed cells and the 21 new flops that the table lists, and gave 146 cells added, 32 removed, 0 resized, 0 moved and 283 nets routed again. The goal of hold at FF of at least +5 ps met +8.4 ps.

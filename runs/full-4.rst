full-4: make signoff from a clean checkout, SIGNOFF PASS
========================================================

A clean clone of commit 4f19f8c, beside the project's working tree so that the lock check has its reference, ran ``make test`` (passed, 7 minutes) and then ``make finish views`` at 8 threads, from an empty ``build/``: synthesis, floorplan, placement, clock tree, routing, the open extractor, the change stage, the GDS and the hand-off views, in 19 minutes. The layout's DEF is identical to those of route-2 and full-3, and the views equal the committed ones. The clone was then brought to commit 010e908, which changed only ``runs/`` (the exception figures recorded by rec-1), and ``make signoff`` rebuilt the views and ran the whole ``signoff run signoff/h2c.toml`` and the own checks, in 46 minutes. Sign-off ended in SIGNOFF PASS, and the own checks passed.

Lines of the report, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  bench        11 of 11 items passed, 134 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  crossings    7 of 7 items passed, 419 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  macros       15 of 15 items passed, 637 s
    PASS  electrical   13 of 13 items passed, 917 s
    PASS  parasitics   3 of 3 items passed, 917 s
    PASS  corners      11 of 11 items passed, 938 s
    PASS  slack        36 of 36 items passed, 938 s
    PASS  lvs          7 of 7 items passed, 1023 s
    PASS  equiv        6 of 6 items passed, 1125 s
    PASS  gatesim      14 of 14 items passed, 1342 s
    PASS  rtl          6 of 6 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  power        4 of 4 items passed, 1804 s
    PASS  routing      6 of 6 items passed, 1981 s
    PASS  ir           2 of 2 items passed, 2019 s
    PASS  exceptions   3 of 3 items passed, 2576 s
    PASS  clocks       16 of 16 items passed, 2578 s
    PASS  constrained  19 of 19 items passed, 2578 s
    PASS  sdc          21 of 21 items passed, 2579 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks on the same database::

    CHECK clock_insertion 333.3 380.0 PASS
    CHECK clock_skew 51.2 60.0 PASS
    CHECK clock_slew 95.8 100.0 PASS
    CHECK clock_pin_slew_typical 56.5 60.0 PASS
    CHECK hold_buffers 2.63 7.00 PASS
    CHECK slvt_cells 9.69 25.00 PASS
    CHECK utilization 66.06 66.00 PASS
    CHECK clock_arrival_pins 58 58 PASS
    CHECK clock_arrival_hold 16.3 0.0 PASS
    CHECK scan_chains 0 0 PASS
    CHECK scan_memory_enables 0 0 PASS
    CHECK xprop_rtl 0 0 PASS
    CHECK xprop_netlist 0 0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb

The figures equal those of full-3: setup +20.5 ps at SS (+135.1 at TT, +185.5 at FF), hold +5.9 ps at FF (+17.9 at SS, +16.1 at TT) in both modes, 102,488 synthesized and 125,576 placed cells, 23,004 um2 of cell area, 287.7 mW on the workload at TT, 0.55% (3.8 mV) of static drop, 1.584 m of wire, no DRC marker beyond the stock rules in 108 windows, coverage 100% of lines and 99.4% of branches, and 100% of all and 90% of control mutants caught. The die-area goal (at most 50,357 um2) was met at 50,356 um2.

Not judged by this run: antenna rules (the kit has none), frozen items and faults (none configured), and the 432 windows of the die that the DRC deck did not draw.

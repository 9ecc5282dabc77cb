full-6: release 1.2 from a clean checkout
=========================================

A fresh clone of commit ee9a631, with ``build/`` a link to an empty folder, ran ``make test`` and then ``make eco-signoff`` at 8 threads, from 15:35 to 16:57. Before the sign-off began, the clone took commit 9bd168c, which adds only records and the variant's recorded figures in ``runs/signoff.csv``. CI's dry run (ci-4) ran beside it from 15:42.

- ``make test`` passed (model tests, unit benches, the seven bench runs of release 1.1).
- ``make eco-signoff`` built release 1.1's layout from synthesis to the change stage, whose final DEF equals full-5's byte for byte, then the patch logic, the ECO stage, its repair, the finish, the hand-off views and the patched RTL's synthesis. The ECO layout's DEF equals that of eco-3 byte for byte, and the ECO stage's log gives the same figures as there (120 gates, 21 flops, 32 cells removed, 5 hold buffers).
- ``signoff run signoff/h2c-eco.toml`` ended in SIGNOFF PASS with 31 checks, the record among them.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  bench        12 of 12 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 519 s
    PASS  crossings    7 of 7 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  macros       15 of 15 items passed, 787 s
    PASS  frozen       6 of 6 items passed, 912 s
    PASS  electrical   13 of 13 items passed, 1228 s
    PASS  parasitics   3 of 3 items passed, 1232 s
    PASS  corners      11 of 11 items passed, 1255 s
    PASS  slack        36 of 36 items passed, 1260 s
    PASS  lvs          7 of 7 items passed, 1369 s
    PASS  gatesim      16 of 16 items passed, 1878 s
    PASS  rtl          6 of 6 items passed, 1895 s
    PASS  equiv        6 of 6 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  power        4 of 4 items passed, 2380 s
    PASS  ir           2 of 2 items passed, 2758 s
    PASS  routing      6 of 6 items passed, 2913 s
    PASS  exceptions   3 of 3 items passed, 3287 s
    PASS  constrained  19 of 19 items passed, 3288 s
    PASS  clocks       16 of 16 items passed, 3289 s
    PASS  sdc          21 of 21 items passed, 3289 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c-eco: 31 passed; not applicable: antenna, levels, faults

- The route check and both equivalence proofs (the patched synthesis against its RTL, the ECO layout against the patched synthesis) passed:

::

    ROUTE drc 0 PASS
    ROUTE unrouted 0 PASS
    ROUTE setup_slow 26.7 PASS
    ROUTE hold_fast 8.4 PASS
    Verdict: EQUIVALENT (exit 0)
    Verdict: EQUIVALENT (exit 0)

- The own checks failed one of five. Every CHECK line passed, but the clock-arrival check, which also writes its note into ``doc/``, stopped because the patched copy has no ``doc/`` folder:

::

    CHECK clock_insertion 314.4 380.0 PASS
    CHECK clock_skew 38.4 60.0 PASS
    CHECK clock_slew 74.1 100.0 PASS
    CHECK clock_pin_slew_typical 53.4 60.0 PASS
    CHECK hold_buffers 3.13 7.00 PASS
    CHECK slvt_cells 3.16 25.00 PASS
    CHECK utilization 66.10 66.00 PASS
    CHECK clock_arrival_pins 58 58 PASS
    CHECK clock_arrival_hold 23.0 0.0 PASS
    Error: clock_arrival.tcl, 189 couldn't open ".../eco/src/doc/clock_arrival.rst": no such file or directory
    CHECK scan_chains 0 0 PASS
    CHECK scan_memory_enables 0 0 PASS
    CHECK xprop_rtl 0 0 PASS
    CHECK xprop_netlist 0 0 PASS
    OWN CHECKS 1 of 5 failed

The scan shift simulation ran every chain of the ECO netlist: 16 chains, 34,006 flops, chains 1, 2, 3 and 5 of 2,129 to 2,130 flops, chains 2, 3, 5 and 7 inverting. Commit 27e94a3 gives the copy a ``doc/`` folder for the note. After release-3, the clone took it (with 63fb26a, which changes only comments and documents), and ``make eco-own-checks`` ran again on the same layout, in 79 seconds:

::

    CHECK clock_arrival_pins 58 58 PASS
    CHECK clock_arrival_hold 23.0 0.0 PASS
    OWN CHECKS 0 of 5 failed on /work/full-6/build/eco/pnr/5_final.odb

Every other CHECK line repeated the figures above.

Figures of the sign-off: setup +26.9 ps at SS (TT +157.0, FF +203.5), hold +8.4 ps at FF (SS +28.7, TT +16.9) in both modes, 146 cells added, 32 removed, 0 resized, 0 moved, 283 nets routed again, 124,484 placed cells, 23,023 um2 of cell area, 287.1 mW, IR drop 0.55%, 1.385 m of wire, 0 DRC markers beyond the stock rules and 0 router violations.

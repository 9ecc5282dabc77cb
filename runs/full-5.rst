full-5: the layout without unit regions, from a clean checkout
==============================================================

A clean clone of commit 027ed38 (the add/subtract regions dropped, placement at a density of 0.62; run congestion-2), beside the project's working tree so that the lock check has its reference, ran ``make finish`` at 8 threads from an empty ``build/``: synthesis, floorplan, placement, clock tree, routing, the open extractor, the change stage and the GDS, in 10 minutes, and then ``make views`` in 2 minutes. The RTL and the synthesized netlist are those of full-4 (102,488 cells).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - hold cells
     - overflow, tracks
   * - clock tree
     - +1.4
     - +18.2
     - +9.8
     - 1.82%
     - 
   * - first global route
     - -9.8
     - +5.4
     - +4.9
     - 1.82%
     - 254
   * - after the repair on the global routes
     - not reported
     - not reported
     - not reported
     - 2.44%
     - 216
   * - routed, open extractor
     - +26.7
     - +24.6
     - +1.4
     - 2.44%
     - 
   * - change stage, open extractor
     - +26.7
     - +29.0
     - +11.1 (one corner a session: +10.7)
     - 3.14%
     - 

Detailed routing ended with 0 violations after routing and after the change stage. The change stage added 2,083 hold buffers and patched no end. The released layout (full-4) had ended global routing 2,988 tracks over, with setup +15.0 ps and hold +9.6 ps at FF in the flow. SLVT cells fell from 9.7% to 3.2% of the cells.

The views differed from the committed ones, as the layout had changed: commit c22539d committed the new abstract, timing models and generated tables.

First sign-off: SIGNOFF FAIL on the record alone
------------------------------------------------

``make signoff`` in the clone, brought to commit c22539d, rebuilt the views and ran the whole ``signoff run signoff/h2c.toml`` and the own checks. Every check passed but the record, which holds the main figures to ``runs/signoff.csv``::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.3834e+06, recorded as 1.5577e+06 (within 3.12e+04)
    SIGNOFF FAIL h2c (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The signal wire is 11% shorter than the released layout's, so the recorded figures no longer describe the layout. ``signoff run signoff/h2c.toml --only size,placement,routing,power,slack --record`` (rec-3) renewed nine figures in ``runs/signoff.csv`` (wire 1.383 m, power 287.1 mW, setup +26.9 ps, hold +10.7 ps, cell area 23,006 um2), committed as df473e3.

Own checks on the same database::

    CHECK clock_insertion 314.4 380.0 PASS
    CHECK clock_skew 38.4 60.0 PASS
    CHECK clock_slew 74.1 100.0 PASS
    CHECK clock_pin_slew_typical 53.4 60.0 PASS
    CHECK hold_buffers 3.13 7.00 PASS
    CHECK slvt_cells 3.13 25.00 PASS
    CHECK utilization 66.06 66.00 PASS
    CHECK clock_arrival_pins 58 58 PASS
    CHECK clock_arrival_hold 23.0 0.0 PASS
    CHECK scan_chains 0 0 PASS
    CHECK scan_memory_enables 0 0 PASS
    CHECK xprop_rtl 0 0 PASS
    CHECK xprop_netlist 0 0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb

Figures of the sign-off, against full-4: setup +26.9 ps at SS (from +20.5; TT +157.2, FF +204.9), hold +10.7 ps at FF (from +5.9; SS +29.1, TT +19.1) in both modes, 124,370 placed cells (from 125,576), 23,006 um2 of cell area, 287.1 mW on the workload at TT (leakage 4.6 mW), 0.55% (3.8 mV) of static drop, 1.383 m of wire (from 1.584 m), no DRC marker beyond the stock rules in 108 windows, and the same bench, coverage and mutant figures (38.81 cycles a product, 100% and 99.4%, 100% and 90%). The die-area goal was met at 50,356 um2.

The flow's reports agree with sign-off: the one-corner report gives setup +26.7 ps at SS and hold +10.7 ps at FF, against sign-off's +26.9 and +10.7, and the two-corner final report gives hold +11.1 ps at FF, 0.4 ps above sign-off.

Second sign-off: SIGNOFF PASS
-----------------------------

The clone was brought to commit df473e3, which changed only ``runs/signoff.csv``, and ``make signoff`` ran again on the same layout: it rebuilt the views (equal to the committed ones) and ran the whole ``signoff run signoff/h2c.toml`` and the own checks, in 45 minutes. Sign-off ended in SIGNOFF PASS, and the own checks passed with the figures above. Lines of the report, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  bench        11 of 11 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  crossings    7 of 7 items passed, 356 s
    PASS  macros       15 of 15 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  electrical   13 of 13 items passed, 764 s
    PASS  parasitics   3 of 3 items passed, 774 s
    PASS  corners      11 of 11 items passed, 795 s
    PASS  slack        36 of 36 items passed, 796 s
    PASS  lvs          7 of 7 items passed, 812 s
    PASS  equiv        6 of 6 items passed, 1014 s
    PASS  rtl          6 of 6 items passed, 1122 s
    PASS  gatesim      14 of 14 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1298 s
    PASS  power        4 of 4 items passed, 1558 s
    PASS  routing      6 of 6 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  exceptions   3 of 3 items passed, 2212 s
    PASS  clocks       16 of 16 items passed, 2214 s
    PASS  constrained  19 of 19 items passed, 2214 s
    PASS  sdc          21 of 21 items passed, 2214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c: 30 passed; not applicable: frozen, antenna, levels, faults

The DRC deck ran on 108 of the die's 540 windows in each run, with the default draw; the others were not judged by these runs. Not judged either: antenna rules (the kit has none), frozen items and faults (none configured).

Test command and model check
----------------------------

In the same clone, ``make test`` passed (model tests, unit benches and the seven runs of the top-level bench, 0 failed), and ``make view_check`` held the new timing models to the routed block: the 345 stream and register-port ports agree within 0.46 ps (SS setup, ``out_data[49]``), 0.43 ps (SS hold), 0.34 ps (FF setup) and 0.27 ps (FF hold), against the limit of 2 ps.

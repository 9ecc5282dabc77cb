release-1: sign-off with the release bars
=========================================

``signoff run signoff/h2c.toml --release --out build/signoff-release`` ran in the clean clone of full-4 (commit 010e908), on the layout and views that ``make signoff`` had built there, from 04:46 to 05:37 with all cores. The release bars leave nothing open, and ``signoff/pending`` is empty. It ended in SIGNOFF PASS with the same figures as full-4.

The command does not record figures in a release run, so the record of the release layout's main figures was written by a run of its own (rec-2).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  bench        11 of 11 items passed, 127 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  crossings    7 of 7 items passed, 446 s
    PASS  macros       15 of 15 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 1113 s
    PASS  parasitics   3 of 3 items passed, 1132 s
    PASS  electrical   13 of 13 items passed, 1132 s
    PASS  slack        36 of 36 items passed, 1149 s
    PASS  corners      11 of 11 items passed, 1150 s
    PASS  equiv        6 of 6 items passed, 1319 s
    PASS  gatesim      14 of 14 items passed, 1512 s
    PASS  rtl          6 of 6 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  power        4 of 4 items passed, 2042 s
    PASS  routing      6 of 6 items passed, 2185 s
    PASS  ir           2 of 2 items passed, 2282 s
    PASS  exceptions   3 of 3 items passed, 2961 s
    PASS  clocks       16 of 16 items passed, 2963 s
    PASS  constrained  19 of 19 items passed, 2963 s
    PASS  sdc          21 of 21 items passed, 2963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_cycles_per_product=38.81 synth_cells=1.0249e+05 die_area_um2=50356 core_area_um2=48410 cell_area_um2=23004 wire_length_um=1.5835e+06 power_mw=287.69 period_ns=0.833 setup_slack_ns=0.020525 hold_slack_ns=0.005895 ...

Not judged by this run: antenna rules (the kit has none), frozen items and faults (none configured), and the windows of the die outside the DRC deck's draw (the same draw as full-4).

rec-2
-----

``signoff run signoff/h2c.toml --only size,placement,bench,slack --record`` on the same layout renewed eight figures of ``runs/signoff.csv`` (cell counts and areas, the bench figure, the period and both slacks: setup +20.5 ps, hold +5.9 ps). The power and wire figures in the file are those of full-2 (287.7 mW, 1.558 m), within 2% of the release's 287.7 mW and 1.584 m, as the record check of full-4 and release-1 found; the exception figures are rec-1's.

release-6: the release run of release 2.1 after one clean make signoff
======================================================================

``signoff run signoff/h2c1400.toml --release --out build/signoff-grade-release`` in full-11's clean clone (commit e9515d4), on the grade's layout that full-11's ``make signoff`` had built and signed off, from 12:16 to 13:26, right after that run ended with every level passed. It ended in SIGNOFF PASS with 31 checks and nothing open:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 119 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  structure    7 of 7 items passed, 174 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  bench        12 of 12 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  crossings    7 of 7 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 677 s
    PASS  macros       15 of 15 items passed, 921 s
    PASS  frozen       3 of 3 items passed, 987 s
    PASS  lvs          7 of 7 items passed, 1585 s
    PASS  electrical   13 of 13 items passed, 1602 s
    PASS  parasitics   3 of 3 items passed, 1607 s
    PASS  corners      11 of 11 items passed, 1628 s
    PASS  slack        36 of 36 items passed, 1640 s
    PASS  equiv        6 of 6 items passed, 2121 s
    PASS  gatesim      16 of 16 items passed, 2340 s
    PASS  rtl          6 of 6 items passed, 2355 s
    PASS  drc          3 of 3 items passed, 2453 s
    PASS  power        4 of 4 items passed, 2840 s
    PASS  ir           2 of 2 items passed, 3327 s
    PASS  routing      6 of 6 items passed, 3608 s
    PASS  exceptions   3 of 3 items passed, 4108 s
    PASS  clocks       16 of 16 items passed, 4110 s
    PASS  constrained  19 of 19 items passed, 4110 s
    PASS  sdc          21 of 21 items passed, 4110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c1400: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run, with no check left unrun. Its figures are those of full-11's sign-off of the grade: setup +6.5 ps at SS, +94.5 at TT, +136.6 at FF; hold +25.9, +17.7 and +10.8 ps; 332.8 mW at TT; IR drop 0.64%. The build folder held 26 GB at its end and the disk 70 GB.

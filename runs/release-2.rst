release-2: sign-off of release 1.1 with the release bars
========================================================

``signoff run signoff/h2c.toml --release --out build/signoff-release`` ran in the clean clone of full-5 (commit df473e3), on the layout and views that ``make signoff`` had built there, from 09:47 to 10:25 with all cores. The release bars leave nothing open, and ``signoff/pending`` is empty. It ended in SIGNOFF PASS with the figures of full-5, and its record check found them within 2% of those that rec-3 wrote.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  bench        11 of 11 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  crossings    7 of 7 items passed, 358 s
    PASS  macros       15 of 15 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  parasitics   3 of 3 items passed, 845 s
    PASS  electrical   13 of 13 items passed, 846 s
    PASS  corners      11 of 11 items passed, 854 s
    PASS  slack        36 of 36 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 869 s
    PASS  rtl          6 of 6 items passed, 1056 s
    PASS  equiv        6 of 6 items passed, 1064 s
    PASS  gatesim      14 of 14 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  power        4 of 4 items passed, 1420 s
    PASS  routing      6 of 6 items passed, 1487 s
    PASS  ir           2 of 2 items passed, 1618 s
    PASS  exceptions   3 of 3 items passed, 2260 s
    PASS  constrained  19 of 19 items passed, 2261 s
    PASS  sdc          21 of 21 items passed, 2262 s
    PASS  clocks       16 of 16 items passed, 2262 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_cycles_per_product=38.81 synth_cells=1.0249e+05 die_area_um2=50356 core_area_um2=48410 cell_area_um2=23006 wire_length_um=1.3834e+06 power_mw=287.08 period_ns=0.833 setup_slack_ns=0.026866 hold_slack_ns=0.010706 timed_endpoints=1.4644e+05 exceptions=14 excepted_endpoints=606 max_delays_ns=4.833

Not judged by this run: antenna rules (the kit has none), frozen items and faults (none configured), and the windows of the die outside the DRC deck's default draw.

In the same clone, the steps that CI runs after the flow also passed on this layout: the route check (0 unlisted misses; setup +26.7 ps at SS, hold +1.4 ps at FF before the change stage), early sign-off on the placed DEF (5 checks passed, nothing failed), the floorplan check (every item passed, 16 chains of 2,124 to 2,125 flops), and the equivalence of the routed netlist with the RTL (EQUIVALENT).

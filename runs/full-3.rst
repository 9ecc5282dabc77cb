full-3: make signoff from a clean checkout
==========================================

``make test`` and then ``make signoff`` ran on a clean clone of commit 059139b with an empty ``build/``, at 8 threads: synthesis, floorplan, placement, clock tree, routing, the open extractor, the change stage, the GDS, the hand-off views, the whole ``signoff run signoff/h2c.toml`` and the own checks, in 67 minutes from 02:05 (the test command 7, the flow to GDS 19, sign-off 43). The clone lay outside the project's working tree, so the lock check had nothing to compare there (it passed in the working tree, see lock-1 below). The layout's DEF is identical to that of route-2.

Every check passed but ``record``, which found one main figure moved by more than 2% from ``runs/signoff.csv``: the start spacing's register adds 38 endpoints under the register port's max-delay exceptions (606 against 568). That is the expected result of a change that moves a figure, so the figure was recorded (run rec-1) and the whole run repeated for the release (release-1).

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  bench        11 of 11 items passed, 133 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  crossings    7 of 7 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 529 s
    PASS  macros       15 of 15 items passed, 674 s
    PASS  parasitics   3 of 3 items passed, 945 s
    PASS  electrical   13 of 13 items passed, 945 s
    PASS  slack        36 of 36 items passed, 975 s
    PASS  corners      11 of 11 items passed, 975 s
    PASS  lvs          7 of 7 items passed, 1055 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1204 s
    PASS  gatesim      14 of 14 items passed, 1373 s
    PASS  rtl          6 of 6 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1569 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 207983 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 1754 s
    PASS  routing      6 of 6 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 1968 s
    PASS  exceptions   3 of 3 items passed, 2567 s
    PASS  constrained  19 of 19 items passed, 2569 s
    PASS  clocks       16 of 16 items passed, 2569 s
    PASS  sdc          21 of 21 items passed, 2570 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 606, recorded as 568 (within 0.02)
    SIGNOFF FAIL h2c (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - full-2 (ced8a54)
     - full-3
   * - setup slack, SS
     - +20.1 ps
     - +20.5 ps
   * - hold slack, FF
     - +0.1 ps
     - +5.9 ps (``in_data[115]`` into the loader buffer)
   * - hold slack, SS and TT
     - +16.5, +13.7 ps
     - +17.9, +16.1 ps
   * - synthesized cells
     - 102,124
     - 102,488
   * - cell area
     - 22,903 um2
     - 23,004 um2
   * - power at TT, workload
     - 287.7 mW
     - 287.7 mW
   * - IR drop
     - 0.55%
     - 0.55% (3.8 mV)
   * - wire
     - 1.558 m
     - 1.584 m
   * - DRC beyond stock rules, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants (all, control)
     - 100, 99.4, 100, 90%
     - 100, 99.4, 100, 90%

The own checks passed on the same database::

    CHECK clock_insertion 333.3 380.0 PASS
    CHECK clock_skew 51.2 60.0 PASS
    CHECK clock_slew 95.8 100.0 PASS
    CHECK clock_pin_slew_typical 56.5 60.0 PASS
    CHECK hold_buffers 2.63 7.00 PASS
    CHECK slvt_cells 9.69 25.00 PASS
    CHECK utilization 66.06 66.00 PASS
    CHECK clock_arrival_hold 16.3 0.0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb

Hold at FF against the flow: the change stage's final report, with SS and FF in one session, read +9.6 ps at FF, 3.7 ps better than sign-off. Its worst end differs from sign-off's, which is an input port. The SDC refers the port budgets to the register clock pin nearest the mean arrival over the corners loaded, so with SS and FF together the reference moves. Timed one corner and one mode a session, as sign-off times it, the same layout reads +6.0 ps at FF and +20.3 ps of setup at SS, within 0.2 ps of sign-off (``6_final_corners.log``, added to the flow after this run). Hold at SS reads +19.9 ps there against sign-off's +17.9 ps on the same end (``scan_in[2]`` into a slot register), a difference not traced. The 8 ps margin of the change stage left 5.9 ps at sign-off.

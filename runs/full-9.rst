full-9: make signoff from a clean checkout, stopped after the grade's failing sign-off
======================================================================================

A first start on a clean clone of commit dd9001d passed ``make test`` (11.6 minutes: model tests, unit benches and the bench of release 1.1, 62 model tests and every unit bench passing) and built the three layouts side by side under ``make -j3 signoff`` in 17 minutes, but ``make grade-signoff`` stopped at once: a fresh copy of the grade had no ``doc/`` folder, into which its views write their tables. Commit 6988400 makes the folder, and the run was started again on a new clean clone of that commit, with ``THREADS=8`` and ``make -j3 signoff``, from 03:23. The disk held 55 GB in use at the start.

The layouts took from 03:23 to 03:40, and the grade's sign-off began at 03:40. It failed one check:

::

    PASS  lock, rebuilt, size, placement, structure, grid, bench, design, crossings, coverage, mutants, macros, frozen
    FAIL  electrical   11 of 13 items passed, 1128 s
            fail slew/func/SS: 56 pins over; worst spare_open45_flop_2/SE 0.3701 ns (at most 0.32), spare_chan6_3_flop_2/SE 0.3695 ns (at most 0.32)
            fail slew/shift/SS: 56 pins over; worst spare_open45_flop_2/SE 0.3701 ns (at most 0.32), spare_chan6_3_flop_2/SE 0.3695 ns (at most 0.32)
    PASS  parasitics, corners, slack, lvs, equiv, rtl, gatesim, drc, power, ir, routing

The frozen table held pins, pin order and outline to release 1.2's layout, and every slack item passed. Its cause and fix are in grade-5. The run was stopped at 04:36, with the clocks, sdc, goals and record items of the grade not yet reported, and before the sign-offs of releases 1.2 and 1.1, so that a whole clean run of the fixed commit could start at once (full-10). This run decides nothing about releases 1.1 and 1.2.

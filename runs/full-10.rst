full-10: make signoff from a clean checkout of release 2.1, stopped in release 1.2's sign-off
=============================================================================================

``make -j3 signoff`` with ``THREADS=8`` on a clean clone of commit a229b56, started at 04:37 with 44 GB of the disk in use. ``make test`` was not run again: it passed in full-9's first start at dd9001d, and the later commits change no test, bench or RTL.

The three layouts were built side by side in 15.5 minutes (04:37 to 04:52). The grade's synthesis and final DEF equal those of grade-5 in the working tree byte for byte. Its sign-off then ran from 04:52 to 05:59:

::

    PASS  lock, rebuilt, size, structure, placement, grid, design, bench, crossings, coverage, mutants, macros, frozen
    PASS  lvs, electrical (13 of 13), parasitics, corners, slack (36 of 36), equiv, gatesim, rtl, drc, power, ir, routing, clocks, sdc, goals
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 606, recorded as 608 (within 0.02)
            fail wire_length_um: 1.4357e+06, recorded as 1.3547e+06 (within 2.71e+04)
    SIGNOFF FAIL h2c1400 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check of the layout passed, the frozen table holding pins, pin order and outline to release 1.2's final layout. The record check compares the main figures with those recorded for release 2.0: the spare cells and the moved scan enables add 6.0% of signal wire, and two fewer endpoints are excepted. The grade's own checks passed (0 of 5 failed), and so did its island check on the final layout, its route check and both equivalence proofs (GRADE CHECKS 0 of 4 failed).

Release 1.2's sign-off began at 06:00 and was stopped at 06:03, after its lock, rebuilt, placement and size checks had passed, since the two sign-offs left (about two hours) would not have left the grade a sign-off with its record renewed inside the session. Release 1.1's sign-off did not run. In the same clone, ``make release_checksums`` then passed (0 of 6 sums failed): both released netlists, final DEFs and GDS were rebuilt byte for byte. The build folder held 14 GB at the stop; a whole run, with the two remaining sign-off folders of about 4.6 GB each, needs about 25 GB, and its three sign-offs take about 67 minutes each.

Sign-off figures of the grade (release 2.1) against release 2.0 (grade-3):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, TT, FF
     - +11.1, +100.9, +146.9 ps
     - +6.5, +94.5, +136.6 ps
   * - hold at SS, TT, FF
     - +29.4, +18.3, +8.3 ps
     - +25.9, +17.7, +10.8 ps
   * - synthesized cells, placed cells (sign-off's counts)
     - 102,592, 126,899
     - 102,592, 132,030
   * - cell area (sign-off)
     - 23,240 um2
     - 23,647 um2
   * - starting utilization with the spare cells (own check)
     - 66.11%
     - 67.20%
   * - spare cells
     - none
     - 142 islands, 3,692 cells, 530.0 um2
   * - SLVT (own check)
     - 14.72%
     - 14.72%
   * - hold buffers (own check)
     - 3.34%
     - 3.39%
   * - insertion, worst flop or macro pin at SS (own check)
     - 314.5 ps
     - 342.1 ps
   * - skew among flops (own check)
     - 43.0 ps
     - 55.2 ps
   * - clock-pin slew at TT (own check; sign-off)
     - 57.7 ps; 57.6 ps
     - 47.2 ps; 47.2 ps
   * - power at TT: total, macros, other standard cells, clock tree
     - 332.6, 287.3, 29.8, 15.5 mW
     - 332.8, 287.3, 29.9, 15.5 mW
   * - static IR drop, worst rail
     - 0.64%
     - 0.64%
   * - signal wire
     - 1.355 m
     - 1.436 m
   * - global-route overflow after the repair on its routes
     - 165 tracks
     - 427 tracks
   * - DRC beyond stock rules, router violations
     - 0, 0
     - 0, 0

full-11: make signoff from a clean checkout, every level signed off
===================================================================

``make -j3 signoff`` with ``THREADS=8`` on a clean clone of commit e9515d4 (release 2.1's layout sources of a229b56 with the renewed record of 2dbe1ba and later records), started at 08:56 with the old build folders removed and 44 GB of the disk in use. ``make test`` was not part of this run; CI ran it on the same sources and passed.

::

    layouts side by side                 08:56:24 to 09:13:39   17.3 min
    === grade-signoff (09:13:39)         SIGNOFF PASS h2c1400: 31 passed; not applicable: antenna, levels, faults
                                         OWN CHECKS 0 of 5 failed; GRADE CHECKS 0 of 4 failed   61.5 min
    === eco-signoff (10:15:11)           SIGNOFF PASS h2c-eco: 31 passed; not applicable: antenna, levels, faults
                                         OWN CHECKS 0 of 5 failed; ECO CHECKS 0 of 3 failed     59.5 min
    === h2c-signoff (11:14:40)           SIGNOFF PASS h2c: 30 passed; not applicable: frozen, antenna, levels, faults
                                         OWN CHECKS 0 of 5 failed                               61.2 min
    === release_checksums (12:15:53)     RELEASE CHECKSUMS 0 of 6 failed in build
    === make signoff (12:16:32): every level passed

The whole run took 3 hours 20 minutes. The disk held 65 GB at its end, 21 GB more than at its start, with 22 GB in the build folder. One reading of the memory during the grade's sign-off showed 35 GB of 47 in use; the peak was not logged.

What each level ran
-------------------

- The grade (release 2.1, ``h2c1400``): sign-off with its frozen table (pins, pin order and outline held to release 1.2), the own checks (clock, cells, clock arrival, scan shift through every chain, X propagation), the island check on the final layout, the route check and both equivalence proofs (the synthesized netlist against the RTL, the final layout against the synthesized netlist). Its final DEF is byte-equal to grade-5's; its GDS differs from grade-5's only in the creation times of the library and its 213 structures.
- Release 1.2 (``h2c-eco``): sign-off, own checks, route check and both equivalence proofs.
- Release 1.1 (``h2c``): sign-off and own checks. The target ran no route check and no equivalence proof of its own, unlike the other two levels; commit 89d6a94 adds both to it, and they were run on this run's layout afterwards (below).
- The release checksums: release 1.1's and release 1.2's synthesized netlists, final DEFs and GDS rebuilt byte for byte.

Both released levels' sign-offs ran the changed bench of bench-sim-2 in full, with its coverage and mutant checks (release 1.2: bench 12 of 12, release 1.1: 11 of 11; lines 100%, mutants 100% at both).

Figures
-------

From each level's sign-off report (setup and hold in the functional mode, the shift mode's being no worse), in ps and mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``h2c``)
     - release 1.2 (``h2c-eco``)
     - release 2.1 (``h2c1400``)
   * - setup at SS, TT, FF
     - +26.9, +157.2, +204.9
     - +26.9, +157.0, +203.5
     - +6.5, +94.5, +136.6
   * - hold at SS, TT, FF
     - +29.1, +19.1, +10.7
     - +28.7, +16.9, +8.4
     - +25.9, +17.7, +10.8
   * - placed cells, cell area
     - 124,370, 23,006 um2
     - 124,484, 23,023 um2
     - 132,030, 23,647 um2
   * - power at TT: total, macros, other standard cells, clock tree
     - 287.1, 246.9, 26.0, 14.1
     - 287.1, 246.9, 26.1, 14.1
     - 332.8, 287.3, 29.9, 15.5
   * - static IR drop, worst rail
     - 0.55%
     - 0.55%
     - 0.64%

Own checks (release 1.1 / release 1.2 / release 2.1): insertion 314.4 / 314.4 / 342.1 ps, skew 38.4 / 38.4 / 55.2 ps, clock-path slew 74.1 / 74.1 / 88.3 ps, clock-pin slew at TT 53.4 / 53.4 / 47.2 ps, hold buffers 3.13 / 3.13 / 3.39%, SLVT 3.13 / 3.16 / 14.72%, starting utilization 66.06 / 66.10 / 67.20%. Route checks on the final layouts: release 1.2 setup +26.7 and hold +28.8 at SS, +205.1 and +8.4 at FF; release 2.1 +6.0 and +25.9 at SS, +116.8 and +11.1 at FF. The grade's island check passed with the figures of grade-5 (142 islands, 3,692 spare cells; farthest cell 21.92 um in the open area, 9.86 um over the control units, at most 11.93 um in a channel).

Release 1.1's route check and equivalence
-----------------------------------------

In the same clone, on this run's final layout of release 1.1, after the grade's release run (13:29 to 13:31):

::

    make route_check ROUTE_CHECK_DB=build/pnr/5_final.odb
    ROUTE drc 0 PASS
    ROUTE unrouted 0 PASS
    ROUTE setup_slow 26.7 PASS
    ROUTE hold_slow 29.0 PASS
    ROUTE setup_fast 205.1 PASS
    ROUTE hold_fast 11.1 PASS
    ROUTE CHECK build/pnr/5_final.odb: 0 unlisted misses

    make equiv EQUIV_DB=build/pnr/5_final.odb
    synthesized netlist against the RTL: EQUIVALENT
    final layout against the synthesized netlist: EQUIVALENT

So every level's sign-off, own checks, route check and equivalence passed on this run's layouts, but release 1.1's route check and equivalence ran outside ``make signoff``: the target with them (commit 89d6a94) has not yet run inside a whole ``make signoff``.

``make grade-view-check`` in the same clone then compared the grade's timing models with the routed block's port paths: ``MODEL CHECK PASSED: worst difference 0.50 ps (in_ready, ss setup)``, as on grade-5.

The grade's release run, ``signoff run signoff/h2c1400.toml --release`` on its layout in the same clone right after ``make signoff`` (12:16 to 13:26), ended in SIGNOFF PASS (release-6).

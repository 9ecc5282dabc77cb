grade-5: release 2.1 with the spare flops' scan enables on local branches
=========================================================================

Sign-off of grade-4's layout in full-9 failed one item, max slew at SS in both modes:

::

    FAIL  electrical   11 of 13 items passed, 1128 s
            fail slew/func/SS: 56 pins over; worst spare_open45_flop_2/SE 0.3701 ns (at most 0.32), spare_chan6_3_flop_2/SE 0.3695 ns (at most 0.32)

The spare flops are created on the root of ``scan_en`` and the placement stage's repair then builds its tree. It strung the spare flops' scan-enable pins, one or two at every island, on ``BUFx2`` buffers with nets up to 195 um long (``load_slew16122`` drives 19 loads over 36.5 fF). The place-and-route tool's timer read 66 ps at the input of the next buffer and 124 ps at the pins, so neither its repair nor its reports saw a miss, while OpenROAD's timer on the same DEF, SPEF and slow libraries read 359 and 370 ps, as sign-off did, with the same 56 pins.

After the placement repair, ``flow/spare_enable.tcl`` moves each spare flop's scan enable to the branch of the nearest other scan flop and removes the scan-enable buffers left without loads:

::

    SPARE scan enable of 284 spare flops moved to the nearest scan flop's branch (at most 5.6 um away), 24 buffers removed
    worst slack max 2.7

OpenROAD's timer on the final layout then read no max-slew miss at SS, and 267 ps at the worst spare scan-enable pin (``spare_chan3_2_flop_1/SE``). The island check's trace from ``scan_en`` had to cross the repair's inverter pairs, which some of those branches lie behind (commit 432d707).

The flow at SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
   * - placed
     - +2.7
     -
   * - after the tree and its repair
     - -16.0
     - +20.4 / +8.7
   * - first global route
     - -44.1
     - +15.3 / -1.8
   * - routed and extracted, before the change stage
     - +5.9
     - +3.2 at FF (both corners in one session)
   * - final, one corner loaded at a time
     - +6.3
     - +25.9 / +10.7

Global routing ended 466 tracks over the adjusted capacity at its first pass and 427 after the repair on its routes (grade-4: 184 and 181), all in tracks held back for the detailed router, which ended with 0 violations as did the change stage. The moved scan enables add wire in the rows. Congestion-3 later read the overflow against the islands: it lies away from them and their nets.

The own checks, the island check, the route check, both equivalence proofs and the model check passed:

::

    CHECK clock_insertion 342.1 380.0 PASS
    CHECK clock_skew 55.2 60.0 PASS
    CHECK clock_pin_slew_typical 47.2 60.0 PASS
    CHECK clock_slew 88.3 100.0 PASS
    CHECK hold_buffers 3.39 7.00 PASS
    CHECK slvt_cells 14.72 25.00 PASS
    CHECK utilization 67.20 70.00 PASS
    CHECK clock_arrival_hold 30.5 0.0 PASS
    PASS  spare_open             open area: 107216 cells, farthest _170822_ at (50.03, 95.98) um is 21.92 um from chan0_2, 0 beyond 23.24 um
    PASS  spare_control          control area, 21 bins: 10039 cells, farthest _140064_ at (32.18, 22.01) um is 9.86 um from ctrl7, 0 beyond 10.00 um
    ROUTE CHECK build/pnr/5_final.odb: 0 unlisted misses
    MODEL CHECK PASSED: worst difference 0.50 ps (in_ready, ss setup)

The tree reaches its flops later and less evenly than grade-4's: 286.9 to 342.1 ps at SS against 283.2 to 324.1 ps, so 55.2 ps of skew against a limit of 60 ps, with 788 tree cells against 820. Skew-1 later traced the late end to one tree branch whose buffer stands 80 um from its driver. The layout has 130,170 cells of 23,565 um2 (flow's count), 19,439 of them SLVT.

Its sign-off is that of full-10, which built it again from a clean checkout.

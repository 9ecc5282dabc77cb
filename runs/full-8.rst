full-8: release 2.0 from a clean checkout
=========================================

A fresh clone of commit 9fce92b, with ``build/`` a link to an empty folder, at 8 threads from 21:22, beside the CI dry run ci-7 until 21:57. After full-7 lost its sign-off to a full disk, the time left in the session held no whole ``make signoff`` of the three levels (three sign-offs of about 55 minutes each after about 45 minutes of layout), so this run took its parts one by one, the grade's sign-off as the release run: the test command, the release checksums (which build releases 1.1 and 1.2), the grade's layout and views, the grade's own checks, route check, equivalence and model check, then ``signoff run signoff/h2c1400.toml --release`` (release-4), and last release 1.2's ``make eco-signoff`` (release 1.2's sign-off, own checks, route check and equivalence). Release 1.1's sign-off was not run.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - verdict
   * - ``make test``
     - 21:29
     - passed
   * - ``make release_checksums``: release 1.1 built to GDS, release 1.2's ECO layout to GDS, both synthesized netlists
     - 21:50
     - 0 of 6 failed: both releases rebuild byte for byte, the GDS files with their write times zeroed
   * - ``make grade-views``: the grade's synthesis, layout to GDS and views
     - 22:04
     - built; the final DEF and the synthesized netlist equal those of grade-2 byte for byte, and the views equal the committed ones
   * - ``make grade-own-checks``
     - 22:05
     - 0 of 5 failed
   * - ``make grade-route-check``
     - 22:05
     - 0 unlisted misses
   * - ``make grade-equiv``
     - 22:07
     - both proofs EQUIVALENT
   * - ``make grade-view-check``
     - 22:07
     - 0.58 ps worst difference, within 2 ps
   * - ``signoff run signoff/h2c1400.toml --release``
     - 23:03
     - SIGNOFF PASS, 30 checks (release-4)
   * - ``make eco-signoff``: release 1.2's views, ``signoff run signoff/h2c-eco.toml``, own checks, route check, equivalence
     - 23:58
     - SIGNOFF PASS, 30 checks; own checks 0 of 5 failed; route check 0 unlisted misses; both proofs EQUIVALENT

::

    RELEASE build/synth/h2c_engine.v PASS
    RELEASE build/pnr/6_final.def PASS
    RELEASE build/pnr/6_final.gds PASS
    RELEASE build/eco/src/build/synth/h2c_engine.v PASS
    RELEASE build/eco/pnr/6_final.def PASS
    RELEASE build/eco/pnr/6_final.gds PASS
    RELEASE CHECKSUMS 0 of 6 failed in build

    ROUTE drc 0 PASS
    ROUTE unrouted 0 PASS
    ROUTE setup_slow 17.7 PASS
    ROUTE hold_slow 26.7 PASS
    ROUTE setup_fast 132.0 PASS
    ROUTE hold_fast 8.3 PASS

    CHECK clock_insertion 314.5 380.0 PASS
    CHECK clock_skew 43.0 60.0 PASS
    CHECK clock_slew 81.8 100.0 PASS
    CHECK clock_pin_slew_typical 57.7 60.0 PASS
    CHECK hold_buffers 3.34 7.00 PASS
    CHECK slvt_cells 14.72 25.00 PASS
    CHECK utilization 66.11 70.00 PASS
    CHECK clock_arrival_hold 13.2 0.0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb

Release 1.2's sign-off gave its figures of full-6 again (setup +26.9 ps at SS, hold +8.4 ps at FF, insertion 314.4 ps, skew 38.4 ps, utilization 66.10%):

::

    SIGNOFF PASS h2c-eco: 30 passed; not applicable: lock, antenna, levels, faults
    ROUTE hold_fast 8.4 PASS
    OWN CHECKS 0 of 5 failed on /var/cache/full-8/clone/build/eco/pnr/5_final.odb
    ECO CHECKS 0 of 3 failed

Since the grade's layout equals grade-2's byte for byte, every figure of grade-3 holds for it, and the release run repeated them (release-4). The own checks, route check and equivalence of ``make grade-signoff`` all ran here; its plain sign-off step was replaced by the release run, which applies every check of it and the release bars.

ci-9: CI of the two-level build, on the build of block-2 and grade-14
=====================================================================

``.ci/run`` of commit 8130d63 in the working copy that had built run block-2 and grade-14 (commit 0a521d7, whose layout sources equal 8130d63's), with an empty ``HOME``, at 8 threads, beside the first 20 minutes of full-13. Both layouts were up to date there, so make did not run the flow again, and the layout half of CI judged the layouts that a fresh clone builds at 8 threads. It was not a fresh clone. It passed in 38 minutes, 07:58 to 08:36.

::

    sign-off of sources, bench, coverage and mutants: SIGNOFF PARTIAL h2c, 5 passed
    grade: sign-off of sources, bench, coverage and mutants: SIGNOFF PARTIAL h2c1400, 5 passed
    1.2 GHz grade:
      ROUTE setup_slow 31.9 PASS   ROUTE hold_fast 3.5 PASS
      ROUTE CHECK build/pnr/4_route.odb: 0 unlisted misses
      PASS  scan_chains            16 chains of 2125 to 2126 flops hold all 34010 scan flops
      FLOORPLAN CHECK PASSED
      both equivalence proofs EQUIVALENT
    grade:
      ROUTE setup_slow 15.7 PASS   ROUTE hold_fast 5.4 PASS
      ROUTE CHECK build/pnr/4_route.odb: 0 unlisted misses
      PASS  spare_islands          143 islands (33 channel, 24 control, 86 open) of 26 cells each, 3718 spare cells
      FLOORPLAN CHECK PASSED
      both equivalence proofs EQUIVALENT
    ci exit 0

The hold at FF of the routed layouts (3.5 and 5.4 ps) is before the change stage, with both corners in one session. The flow time of CI on a fresh clone, with both layouts built side by side at 8 threads, was not measured here; dev2's build of the two took 23 minutes to views.

ci-10: CI from a fresh clone
============================

``.ci/run`` in a fresh clone of commit 7c545e4 with an empty ``HOME`` at 8 threads, alone on the machine. It built both layouts through detailed routing from nothing and passed in 24 minutes, 18:51 to 19:16.

::

    sign-off of sources, bench, coverage and mutants: SIGNOFF PARTIAL h2c, 4 passed
    grade: sign-off of sources, bench, coverage and mutants: SIGNOFF PARTIAL h2c1400, 4 passed
    1.2 GHz grade:
      ROUTE setup_slow 31.9 PASS   ROUTE hold_fast 3.5 PASS
      ROUTE CHECK build/pnr/4_route.odb: 0 unlisted misses
      early sign-off: placement, exceptions, constrained, sdc passed
      PASS  scan_chains            16 chains of 2125 to 2126 flops hold all 34010 scan flops
      FLOORPLAN CHECK PASSED
      both equivalence proofs EQUIVALENT
    grade:
      ROUTE setup_slow 15.7 PASS   ROUTE hold_fast 5.4 PASS
      ROUTE CHECK build/pnr/4_route.odb: 0 unlisted misses
      PASS  scan_chains            16 chains of 2143 to 2144 flops hold all 34296 scan flops
      FLOORPLAN CHECK PASSED
      both equivalence proofs EQUIVALENT
    === done (19:16:05)

The partial sign-offs count four passed groups each (design, bench, coverage, mutants) where ci-9 counted five with the lock, which is not applicable in a clone. Slack here is the routed stage's, before the change stage, as in ci-9.

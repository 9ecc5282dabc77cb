ci-7: CI of release 2.0 on a fresh clone with an empty HOME
===========================================================

``.ci/run`` of commit 9fce92b on a fresh clone, with ``build/`` a link to an empty folder, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` from the environment, at 4 threads, beside the clean-checkout run full-8. It passed in 2,125 s (35 minutes). CI itself runs at 8 threads, on a machine of its own.

::

    === releases 1.1 and 1.2: netlists and early sign-off, in the background (21:21:53)
    RELEASE build/synth/h2c_engine.v PASS
    RELEASE build/eco/src/build/synth/h2c_engine.v PASS
    RELEASE CHECKSUMS 0 of 2 failed in build
    SIGNOFF PARTIAL h2c (not signed off): 3 passed; not applicable: lock, placement; ...
    SIGNOFF PARTIAL h2c-eco (not signed off): 3 passed; not applicable: lock, placement; ...
    === test command (21:21:53)
    total 9370 ms, 0 failed
    SIGNOFF PARTIAL h2c (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL h2c-eco (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL h2c1400 (not signed off): 4 passed; not applicable: lock; ...
    === grade: router violations and slack against signoff/pending (21:33:55)
    ROUTE drc 0 PASS
    ROUTE unrouted 0 PASS
    ROUTE setup_slow 18.0 PASS
    ROUTE hold_fast 2.4 PASS
    SIGNOFF PARTIAL h2c1400 (not signed off): 4 passed; not applicable: lock; ...   (early, placed DEF)
    FLOORPLAN CHECK PASSED
    Verdict: EQUIVALENT (exit 0)   (synthesis against the RTL)
    Verdict: EQUIVALENT (exit 0)   (routed netlist against synthesis)
    === done (21:57:15)

The grade's flow reached detailed routing in 12 minutes at 4 threads and gave the same route-check figures as grade-2 at 8 threads (the DEFs were not compared). The lock check is not applicable in a clone that has no copy of the locked files beside it, as in CI.

Two earlier dry runs of this CI did not finish. ci-5, of commit 8e42c17 (before CI held the released netlists to their sums), was stopped once its grade layout job had passed, to run the newer CI. ci-6, of commit 71c20ae, failed when the disk filled during the patched RTL's bench build (``No space left on device``), the same fault that stopped full-7.

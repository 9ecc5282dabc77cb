ci-8: CI of release 2.1's landing on a fresh clone with an empty HOME
=====================================================================

``.ci/run`` of commit 0085366 on a fresh clone, with ``build/`` a link to an empty folder, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` from the environment, at 4 threads, on an otherwise idle machine after full-11. It passed in 2,263 s (38 minutes), 13:31 to 14:09. The later commits of the landing change only records and documents.

::

    RELEASE CHECKSUMS 0 of 2 failed in build
    === grade: router violations and slack against signoff/pending (13:50:45)
    ROUTE setup_slow 5.9 PASS
    ROUTE hold_slow 22.8 PASS
    ROUTE setup_fast 116.9 PASS
    ROUTE hold_fast 3.2 PASS
    ROUTE CHECK build/pnr/4_route.odb: 0 unlisted misses
    PASS  spare_islands          142 islands (33 channel, 21 control, 88 open) of 26 cells each, 3692 spare cells, ...
    FLOORPLAN CHECK PASSED
    grade: both equivalence proofs EQUIVALENT
    === done (14:09:13)

The grade's early sign-off ran on its placed layout with the spare cells (grade-5's flow), which ci-7 could not show. The hold at FF of +3.2 ps is that of the routed layout before the change stage, with both corners in one session; the final layout reads +10.8 ps in sign-off.

block-1: the 1.2 GHz grade laid out from RTL
============================================

The first layout of the 1.2 GHz grade (level ``h2c``, 833 ps) from the block's sources with the start-spacing change folded in and the two port mends (commit a40142a), by the released flow at 8 threads, beside grade-12. It took 8 minutes to GDS.

- Flow, one corner at a time: setup +31.0 ps at SS, hold +27.8 ps at SS and +6.1 ps at FF (release 1.2: +26.9 and +8.4 ps).
- Floorplan check on the placed layout passed: utilization 65.98% (target 66%), 16 chains of 2,125 to 2,126 flops.
- The abstract's 385 pins and its size (264.546 by 190.35 um) equal those of release 1.1's and release 1.2's abstracts.

The first sign-off on it was stopped by the machine: with grade-12's flow and two bench builds beside it, memory ran out and the kernel ended the sign-off (``Out of memory: Killed process ... (python3)``) after 13 minutes. Layout runs beside a sign-off were then started with the highest OOM score.

The second sign-off (``signoff run signoff/h2c.toml --record``) ended in SIGNOFF FAIL with 27 checks passed, among them bench, coverage, mutants, crossings, equiv, rtl, gatesim, drc, lvs, routing, slack and electrical. Power and IR drop could not run:

::

    ERROR power        0 of 1 items passed, 861 s
            error run: the bench does not build: no output; see .../signoff-full/activity/build.log
    SIGNOFF FAIL h2c (not signed off): 27 passed; failed: power, ir

The activity bench's build was ended by a ``pkill`` of the simulator's builds that was meant for a project bench beside it. It is no fault of the design. Sign-off figures: setup +31.4 ps at SS, hold +6.7 ps at FF, 23,001 um2 of cells, 1.393 m of wire. The RTL changed once more before the release (the unloader's beat select, commit 0a521d7), so this layout is not the release's (run block-2).

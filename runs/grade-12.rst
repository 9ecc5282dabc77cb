grade-12: the grade laid out again with the mended RTL
======================================================

The first layout of the grade from the block's sources with the start-spacing change folded in and the two port faults mended (commit a40142a), at 8 threads, beside the 1.2 GHz grade's layout.

First attempt: the tree stage stopped at its placement check.

::

  [WARNING DPL-0005] Overlap check failed (1).
   clk_tap_1010 (BUFx24_ASAP7_75t_SL) overlaps TAP_TAPCELL_ROW_512_7392 (TAPCELL_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The trunk's cells are fixed once placed. The trim then sized tap ``clk_tap_1010`` from ``BUFx16f`` to ``BUFx24`` in place, and the wider cell reached over the tap cell beside it, which the placer does not mend on a fixed cell. On grade-6 to grade-11 the trim's sizes happened to fit. Fix (commit 5ae8a13): after the trim, the trunk's cells are legalized with the delay buffers and fixed again.

Second attempt, with that fix: routed and finished, but the tree missed its goals and setup failed.

- Extracted skew among flops 49.1 ps at SS (goal 40), latest flop 355.7 ps (goal 342.1). Tile 0111 spans 311.0 to 355.5 ps, every other tile at most 24.3 ps. The tap stage found no size that helps (``TAPS ... 0 tap drivers resized``).
- The trace (``make grade-trace``) puts the latest flop below ``clk_tap_0111``, whose net is 295.7 um of wire to 20 mids. The far mid sees a 93.5 ps edge and arrives 24 ps after the tap's output, where the tree stage's estimate had it early enough that the trim put a delay buffer below it.
- Setup at SS -2.6 ps (flow's final report) on the output stream's ``out_ready`` into the unloader's clock-gate copies. The budget's reference flop lies in tile 0111's late tail, so the late tail moves the input delay late with it.
- Global route after its repair: 516 tracks over (grade-11: 185 to 237). Hold buffers went in at every stage (5,697 at the tree, 2,447 and 443 at global route, 3,029 in the change stage).

Cause and fix: the tap nets were estimated on M5 during the tree stage and routed on M2 to M6. They now take the trunk's doubled rule on M5 and M6 (``clock_tap_nets_ndr``, commit 0878f44), so that the wire is the one the trim estimated and its resistance is halved. Next run: grade-13.

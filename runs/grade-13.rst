grade-13: the tap nets on the trunk's layers
============================================

Grade-12's sources with the tap nets routed on M5 and M6 under the trunk's doubled rule (commit 0878f44), to bring the routed tap nets to the wire that the tree stage estimates.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - grade-12
     - grade-13
   * - tree stage, skew after the trim (estimated wires)
     - 29.0 ps
     - 36.4 ps
   * - extracted skew among flops, latest flop
     - 49.1 ps, 355.7 ps
     - 43.0 ps, 349.4 ps
   * - widest tile
     - 0111, 44.5 ps
     - 0001, 41.8 ps
   * - global-route overflow after the repair
     - 516 tracks
     - 533 tracks
   * - setup at SS after the change stage (flow)
     - -2.6 ps (``out_ready`` to the unloader's gate copies)
     - -18.2 ps on the same path; add/subtract ``sum_value`` -11.3 ps

The trace puts grade-13's latest flop below ``clk_tap_0001`` (255.8 um of tap net to 21 mids). Its mid sees a 62 ps edge, and the trim had put two delay buffers on the path, one above the leaf and one above the clock gate, where the tree stage's estimate had the path early. The doubled rule took 6 ps off the latest flop but made the tiles' spread at the tree stage wider and cost 14 ps of setup on the add/subtract paths. It was taken back (commit 0a521d7).

The unloader's gate-enable path failed in both layouts and with the tree builder's tree (run builder-1), so its cause is in the RTL. Commit 0a521d7 takes ``out_ready`` off the buffer's clock gates.

grade-14 and block-2: both grades with the unloader's beat select
=================================================================

Both layouts of commit 0a521d7 (the unloader loads its buffer whole and selects the slice by the beat count; the grade's tap nets back on the router's layers), side by side at 8 threads in a working copy of their own, to GDS and views in 23 minutes. Their views and tables were committed (commit f8a0ef5) before the clean run full-13, which built both layouts again byte for byte (the same SHA-256 of the 1.2 GHz grade's ``6_final.def`` and of the grade's ``4_route.def`` in both builds).

.. list-table::
   :header-rows: 1

   * - figure (flow, one corner at a time)
     - grade-12
     - grade-13
     - grade-14
     - block-2 (833 ps)
   * - setup at SS
     - -2.6 ps
     - -18.2 ps
     - +16.0 ps
     - +31.7 ps
   * - hold at FF
     - 
     - 
     - +9.8 ps
     - +8.2 ps
   * - extracted skew among flops at SS, latest flop
     - 49.1 ps, 355.7 ps
     - 43.0 ps, 349.4 ps
     - 37.2 ps, 333.8 ps
     - builder's tree
   * - global-route overflow after the repair
     - 516
     - 533
     - 302
     - 1,268

With ``out_ready`` off the buffer's clock gates, the grade's worst setup paths at SS are the register port's and the add/subtract units' again, and the tree met its goals of at most 40 ps of skew and 342.1 ps of insertion. The tree stage's tiles and trim were those of grade-12's settings. Why grade-12's tail in tile 0111 did not come back was not traced: the netlist and the placement changed with the RTL.

The 1.2 GHz grade's global route ends 1,268 tracks over after its repair (release 1.1: 216), all within the share held back for the detailed router, which ends with no violation. It was not looked into further.

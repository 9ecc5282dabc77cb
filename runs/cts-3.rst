cts-3: memories on a branch of their own
========================================

After cts-2 the flops' tree alone reached its registers between 268 and 312 ps at SS (nominal). Every way of hanging the memory clocks onto that tree slowed it, because a tap loads a tree net that also drives thousands of registers:

.. list-table::
   :header-rows: 1

   * - memory clock hookup
     - latest flop ps
     - memory lead ps
     - slew ps
   * - none (tree only)
     - 312.3
     - 
     - 86.0
   * - 19 channel buffers, each tapped on the free tree beside the tap net's nearest pin
     - 355.9
     - 33 to 85
     - 165.6
   * - the same, behind a small BUFx4 at each tap
     - 345.6
     - 20 to 77
     - 86.0
   * - the same, at most two taps a net
     - 342.8
     - 4 to 99
     - 86.0
   * - one branch from the clock port, built by the tree builder
     - 315.5
     - 47 to 64
     - 86.0

Taking the small tap buffers off again brought the latest flop back from 345.6 to 312.3 ps, which showed that the loads, not the repair, were the cause. Ten of the 19 taps had landed on ``clknet_leaf_1_clk``, a BUFx16f net of 82 fF whose next stage took 99 ps.

The memory clock pins now hang on one branch, fed by a BUFx4 beside the root buffer on the clock port's net, for which the tree builder builds a balanced subtree (``-clk_nets``, 42 buffers, skew 6 ps). Buffers at the head of the branch would delay it if it arrived early. With the trunk's doubled rule on M5 and M6 in place the flops reach their registers between 208 and 308 ps, and the memory pins lead their launching flops by 55 to 75 ps at SS, so no delay buffer was needed. After repair at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3
   * - WNS at SS
     - +22.2 ps
   * - TNS
     - 0
   * - worst hold (FF)
     - +9.7 ps
   * - hold buffers
     - 4,714 (1.61% of cell area)
   * - SLVT
     - 7.3% of cells

The lead is measured on estimated wires and with the macros' typical view, so it is an estimate.

synth-1: first synthesis and the lane count
===========================================

The whole RTL was synthesized at SS with LVT and SLVT cells, flops restricted to kinds that have a scan twin, registers kept, at LANES = 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area with macros um2
     - SLVT
   * - 1
     - 67,482
     - 20,699
     - 22,619
     - 8.2%
   * - 2
     - 102,158
     - 33,944
     - 29,174
     - 7.1%
   * - 3
     - 137,404
     - 47,189
     - 35,745
     - 5.9%

The estimate of 85,000 cells lies almost midway: LANES = 2 is 17,158 above it and LANES = 1 is 17,518 below. LANES = 2 is kept, which is both the nearer count and the only setting that can meet the throughput of 39 cycles a product. The cell area is about 17,500 um2, close to the plan's 19,000 um2 with scan flops. Two lanes alone are about 72,000 cells, mostly the slot registers and their operand multiplexers.

The synthesis tool's own layout estimate missed 833 ps by 10 ps, on the path from the unloader's full flag to ``out_valid``.

full-2: whole sign-off passes
=============================

The second whole sign-off ran on the layout of cts-4 (commit ced8a54), with the lockup latch nets renamed, the port buffers in place and the register port's crossings listed, in 71 minutes with four cores. It ended ``SIGNOFF PASS h2c: 28 passed`` and recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +20.1 ps (``gen_addsub[0]`` input register to its sum register)
   * - hold slack, func at FF
     - +0.1 ps (lane 1 staging register to a slot register)
   * - hold slack, func at SS
     - +16.5 ps (a scan input of lane 1)
   * - power at TT, workload
     - 287.7 mW
   * - cell area
     - 22,903 um2
   * - wire
     - 1,557,660 um
   * - DRC
     - no marker beyond the 14 rules that stock blocks break (202,431 markers there)

The own checks on the same database passed: insertion 331.1 ps, skew 44.6 ps, tree slew 93.4 ps at SS, clock-pin slew 55.4 ps at TT, hold buffers 2.27% of cell area, SLVT 9.3% of cells.

Hold at FF passed by 0.1 ps. The router's extraction had read +2.8 ps there, and the change stage repaired hold only where it was negative, so nothing kept a margin against sign-off's own extraction. The figures that rest on the memories' typical view and on their power estimates are estimates.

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

Lines of the report, as printed (notes shortened):

::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  bench        10 of 10 items passed, 594 s
    PASS  crossings    7 of 7 items passed, 657 s
    PASS  lvs          7 of 7 items passed, 669 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 1071 s
    PASS  equiv        6 of 6 items passed, 1159 s
    PASS  electrical   13 of 13 items passed, 1736 s
    PASS  slack        36 of 36 items passed, 1746 s
    PASS  power        4 of 4 items passed, 2388 s
    PASS  routing      6 of 6 items passed, 3033 s
    PASS  ir           2 of 2 items passed, 3162 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
    PASS  clocks       16 of 16 items passed, 3188 s
    PASS  sdc          21 of 21 items passed, 3188 s
    PASS  gatesim      12 of 12 items passed, 3405 s
    PASS  drc          3 of 3 items passed, 4005 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 202431 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cycles_per_product=38.81 ... setup_slack_ns=0.020068 hold_slack_ns=9.5e-05 ...
    SIGNOFF PASS h2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR drop was 0.55% (3.8 mV) with the block fed at its M9 pins. The DRC deck judged 108 of 540 windows, which is what one run of the command does, so the rest of the die was not checked by the deck in this run.

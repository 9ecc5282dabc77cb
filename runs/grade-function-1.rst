grade-function-1: the function runs of the 1.4 GHz grade at 714 ps
==================================================================

The grade runs release 1.2's RTL unchanged, so every latency in cycles should be release 1.2's, and only the clock period of the bench changes. The runs were the full-message run, the top-level bench in Verilator and in the four-state simulator, and the unit benches in the grade's copy ``build/grade/src``, which ``grade/grade.mk`` had made and which was current against the checkout at commit 720415d when the runs began (``make -q`` on it). Its RTL, testbench and tests are equal to those of the patched copy of release 1.2 in ``build/eco/src`` (compared file by file). The later commits b605f01 and c9c54c4 change only CI's script, the plan and ``tools/README.rst``, none of which the runs read. Every run was made with ``make -C build/grade/src --no-print-directory TARGET BENCH_PERIOD=+period_ns=0.714 THREADS=4``, and the four-state runs with ``SIM_RUN`` set on the command line to the simulator with four simulation and four build threads. The logs are in ``build/grade/build/h-tb/logs``, ``build/grade/build/unit`` and ``build/grade/build/h-io``.

Message interval
----------------

``make full-message`` (24 messages, four in flight, START_SPACING 260,000) took 8 minutes 39 seconds, of which the Verilator build took about six and a half and the run 124 s. It passed, and every point matched the reference model:

::

    START_SPACING 260000, 24 messages
    cycle 7276186: 24 points, full messages
    FIGURE message_interval 294276
    FIGURE steady_interval 272816
    points 7 to 11: 272645 cycles a message
    points 11 to 15: 273234 cycles a message
    points 15 to 19: 272569 cycles a message
    FIGURE total_cycles 7276186
    BENCH PASS

The steady interval is 272,816 cycles, release 1.2's figure to the cycle, and so are the first-eight-points figure and the three group means. At 714 ps that is 194.79 us a message, against 227.26 us at 833 ps, so the grade gains the ratio of the periods (1.167) and nothing else. START_SPACING does not need deriving again, because it is counted in cycles and the interval did not move.

The total is 22,911 cycles longer than release 1.2's 7,253,275. The register port runs on ``reg_clk``, whose 4 ns period the bench keeps, so every access and the microcode load take more ``clk`` cycles at 714 ps. The load ended in cycle 160,255 here, which is 137,361 cycles at 833 ps for the same time, or 22,894 fewer. The remaining 17 cycles fit the START_SPACING and run writes that follow the load. The load cycle of the run at 833 ps was in no kept log, so this split is worked out, not measured. The workload run shows the same effect directly (below).

Bench runs
----------

``make bench`` passed all eight runs in Verilator in 11.5 s, and ``make bench-sim`` passed all eight in the four-state simulator in 11.1 s:

::

    workload   +test=workload                 2937 ms  pass
    FIGURE cycles_per_product 38.81
    arith      +test=arith                    2237 ms  pass
    streams    +test=streams +seed=1           837 ms  pass
    regport    +test=regport +seed=2           680 ms  pass
    resets     +test=resets +seed=3            883 ms  pass
    boot       +test=boot                      455 ms  pass
    spacing    +test=spacing +seed=4          1577 ms  pass
    drops      +test=drops +seed=5            1919 ms  pass
    total 11525 ms, 0 failed

The workload's ``cycles_per_product`` is 38.81 at 714 ps, as at 833 ps. Its measuring window is 67,445 cycles in both (PERF_FIRST 91,380 to PERF_LAST 158,825 here, 79,517 to 146,962 at 833 ps), and the load ends in cycle 82,977 against 71,124, exactly the ratio of the periods:

::

    loaded 613 words and 10 constants from tests/cases/ucode/workload.ucode.hex at cycle 82977
    window: PERF_FIRST 91380, PERF_LAST 158825, PERF_COUNT 1739
    FIGURE cycles_per_product 38.81

Every bench run therefore lasts more cycles than at 833 ps, by the register-port traffic in it. The cycles a run, against bench-sim-1's figures at 833 ps:

.. list-table::
   :header-rows: 1

   * - run
     - four-state, 714 ps
     - Verilator, 714 ps
     - four-state, 833 ps
     - Verilator, 833 ps
   * - workload
     - 165,493
     - 165,493
     - 153,520
     - 153,520
   * - arith
     - 144,552
     - 144,552
     - 135,416
     - 135,416
   * - streams
     - 55,913
     - 56,294
     - 54,058
     - 54,053
   * - regport
     - 42,893
     - 42,910
     - 41,544
     - 41,553
   * - resets
     - 54,479
     - 54,479
     - 51,541
     - 51,541
   * - boot
     - 33,112
     - 33,112
     - 32,382
     - 32,382
   * - spacing
     - 92,535
     - 92,535
     - 91,992
     - 91,992
   * - drops
     - 118,568
     - 118,568
     - 118,067
     - 118,067

Both simulators print the same lines for six of the eight runs. As at 833 ps, ``streams`` and ``regport`` differ between them, but ``streams`` now differs by far more. It ends 381 cycles apart, and its sixth point comes in cycle 21,202 in the four-state simulator and 20,315 in Verilator, 887 cycles apart, against one cycle at 833 ps. ``regport`` ends 17 cycles apart (9 at 833 ps). The microcode load of ``streams`` ends in cycle 3,235 in both. The bench's one random generator is drawn by processes on both clocks, and ``streams`` draws output stalls of 100 to 2,100 cycles from it every cycle. So one cycle of difference at a ``clk`` edge that coincides with a ``reg_clk`` edge may be enough to shift every later stall. At 714 ps the edges coincide once every 2,000 ``clk`` cycles instead of every 4,000. This was not traced. The bench checks neither run against a fixed cycle count, and both pass in both simulators. The four-state logs begin with the known warning that ``rtl/clock_gate.v`` declares no time unit.

Unit benches
------------

``make unit`` passed in 3 minutes 36 seconds, with 37 lines of ``UNIT PASS`` and no ``ERROR``. These were mont_lane (421 products, 78.000 cycles a product), the sequencer (12 runs), reg_file (one, two and three lanes), mod_addsub (658 operations), the loader (3 seeds, 11 tests each), loader_spacing (37 of 37 cases), the unloader (4 runs of 6 tests) and reg_port (12 runs of 14 tests). The unit benches make their own clocks and take no period, so ``BENCH_PERIOD`` does not reach them. They ran as they would for release 1.2, on the grade's copy of its sources.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 833 ps
     - grade, 714 ps
   * - steady message interval, cycles
     - 272,816 (full-message-3)
     - 272,816
   * - steady message interval, us
     - 227.26
     - 194.79
   * - first eight points, cycles
     - 294,276 (full-message-2, on release 1.1's RTL, which full-message-3 matched to the cycle)
     - 294,276
   * - total cycles of the 24-message run
     - 7,253,275 (full-message-3)
     - 7,276,186, longer by the register port
   * - ``cycles_per_product``
     - 38.81 (full-6, bench-sim-1)
     - 38.81
   * - ``make bench``, Verilator
     - 8 of 8 passed (bench-sim-1)
     - 8 of 8 passed
   * - ``make bench-sim``, four-state
     - 8 of 8 passed (bench-sim-1)
     - 8 of 8 passed
   * - ``make unit``
     - ``unit-loader-spacing`` 37 of 37 (full-message-3), the whole set not recorded on the patched copy
     - 37 runs passed, loader_spacing 37 of 37 cases

Not run
-------

- The model tests (``make model-test``), so ``make test`` as a whole was not run on the copy.
- ``make full-message-reset``, ``make bench-random`` and ``make unit-sim`` at 714 ps.
- The sign-off groups of function (bench, coverage, mutants) for ``h2c1400``.
- Any run at 833 ps in the grade's copy. The 833 ps figures come from the records named in the table.
- Simulation of the grade's netlists. These runs judge the RTL only.

bench-sim-1: the top-level bench of release 1.2 in the four-state simulator
===========================================================================

``make bench-sim`` had not been run on the patched RTL of release 1.2. It ran in the patched copy in ``build/eco/src``, which run full-6 made and which came with a copy of its build folder. Its RTL, testbench and tests equal a copy made again at commit f79f0fc with both ECO patches applied (only the copy's Makefile differs, in include lines). Those sources are unchanged since ee9a631. The copy has eight bench runs, the seven of release 1.1 and ``test=drops``.

The command was ``make -C build/eco/src bench-sim THREADS=4``. The bench's recipe passes no thread count to the simulator, so ``SIM_RUN`` was also set on the command line, to the simulator's command of ``tools/tools.mk`` with four simulation and four build threads. The eight runs took 10 seconds in all (the workload run alone 1.6 s). Every run passed:

::

    workload   +test=workload               pass
    arith      +test=arith                  pass
    streams    +test=streams +seed=1        pass
    regport    +test=regport +seed=2        pass
    resets     +test=resets +seed=3         pass
    boot       +test=boot                   pass
    spacing    +test=spacing +seed=4        pass
    drops      +test=drops +seed=5          pass

The workload run gives the throughput of the two-state runs, and ``test=drops`` meets the new rule after every drop and after the core reset in mid-message:

::

    FIGURE cycles_per_product 38.81
    153520 cycles, 64 beats taken, 4 messages started, 4 points received
    BENCH PASS

    core reset in mid-message, run set from cycle 65308 to 65361 in cycle 65322: dropped 0-520 kept 521-2075 kept 50521-52075
    cycle 117965: 18 points, messages after the core reset
    118067 cycles, 370 beats taken, 18 messages started, 18 points received
    BENCH PASS

Each log begins with a warning that ``rtl/clock_gate.v`` declares no time unit while the bench does. The RTL holds no delay, so it changes nothing.

For comparison, ``make bench-sim`` ran on release 1.1's sources (seven runs, all passed), and ``make -C build/eco/src bench`` ran the patched copy in Verilator (eight runs, all passed, 294 s with the build). The release 1.1 column in Verilator is full-6's ``make test``. Cycles a run:

.. list-table::
   :header-rows: 1

   * - run
     - patched, four-state
     - patched, Verilator
     - release 1.1, four-state
     - release 1.1, Verilator (full-6)
   * - workload
     - 153,520
     - 153,520
     - 153,520
     - 153,520
   * - arith
     - 135,416
     - 135,416
     - 135,416
     - 135,416
   * - streams
     - 54,058
     - 54,053
     - 54,058
     - 54,053
   * - regport
     - 41,544
     - 41,553
     - 41,544
     - 41,553
   * - resets
     - 51,541
     - 51,541
     - 51,541
     - 51,541
   * - boot
     - 32,382
     - 32,382
     - 32,382
     - 32,382
   * - spacing
     - 91,992
     - 91,992
     - 91,992
     - 91,992
   * - drops
     - 118,067
     - 118,067
     - 
     - 

In each simulator the patched RTL runs the seven old runs cycle for cycle as release 1.1 does, and both simulators print the same lines for six of the eight runs. ``streams`` and ``regport`` end 5 and 9 cycles apart between the simulators, on both RTLs, so the difference does not come from the ECO. In ``streams`` the first point after the microcode load already comes one cycle apart (cycle 19,817 in Verilator, 19,816 here). The bench draws its stimulus from a generator of its own, which gives the same numbers in every simulator, and ``clk`` and ``reg_clk`` rise at exactly the same time once every 4,000 ``clk`` cycles in every run. The likely cause is that the two simulators order those coinciding edges differently at a crossing, but this was not traced. The bench checks neither run against a fixed cycle count, and both pass in both simulators.

Not run: ``make bench-random`` on the patched RTL, and the four-state unit benches other than ``unit-loader-spacing-sim``, which passed in full-message-3.

bench-sim-2: every bench run on the same cycle in both simulators
=================================================================

Both simulators passed every bench run before, but ended ``test=streams`` 381 cycles apart at 714 ps (5 at 833 ps) and ``test=regport`` 17 apart (9). The bench's processes on ``clk`` and on ``reg_clk`` drew from one generator, so where the two clocks had edges in one time step the order of the draws was the simulator's choice. The run process also changed state that the ``clk`` process read (gap share, queued beats, output mode, counts) right after a register access returned at a ``reg_clk`` edge, and waits that began in such a time step could catch either clock's edge.

The fix, in ``tb/h2c_tb.sv`` (commit 9d05e4b):

- Four generators, one for each process that draws (input stream, output stream, register-port host, the regport run's own choices), each seeded from the run's seed and its index. ``random128`` draws its four words in a loop, since the order of four draws in one concatenation is the simulator's.
- Waits are timed from the clocks' known edges: ``wait_clk(n)`` ends the bench's skew after the n-th ``clk`` edge and ``wait_reg_clk(n)`` on the n-th ``reg_clk`` edge.
- A register access, a port reset and the port part of power-on return the skew after the next ``clk`` edge, so every write that the run process makes after them lands away from both edges. ``access_end_cycle`` keeps the ``clk`` count at the end of an access for the runs that time windows from it.
- The cycle count moves just before the ``clk`` edge, and the acknowledge tracker on ``reg_clk`` computes the ``clk`` count from its edge time.

Release 1.2's patch to the bench still applied, with offsets, but the code it adds had the same races (the waits and cycle reads of ``test=drops``, the start cycle of ``full``), so its bench section was regenerated with the same fixes. Its other hunks are unchanged.

Each run was built and run in Verilator and in the four-state simulator, one thread each, at both periods. The table gives the last cycle of each run, Verilator then the four-state simulator:

.. list-table::
   :header-rows: 1

   * - run
     - 833 ps before
     - 833 ps after
     - 714 ps before
     - 714 ps after
   * - workload
     - 153,520 / 153,520
     - 153,521 both
     - 165,493 / 165,493
     - 165,494 both
   * - arith
     - 135,416 / 135,416
     - 135,417 both
     - 144,552 / 144,552
     - 144,553 both
   * - streams
     - 54,053 / 54,058
     - 54,006 both
     - 56,294 / 55,913
     - 54,519 both
   * - regport
     - 41,553 / 41,544
     - 41,588 both
     - 42,910 / 42,893
     - 42,911 both
   * - resets
     - 51,541 / 51,541
     - 51,581 both
     - 54,479 / 54,479
     - 54,496 both
   * - boot
     - 32,382 / 32,382
     - 32,426 both
     - 33,112 / 33,112
     - 33,113 both
   * - spacing
     - 91,992 / 91,992
     - 91,993 both
     - 92,535 / 92,535
     - 92,536 both
   * - full, 24 messages
     - 7,253,328 / 7,253,328
     - 7,253,329 both
     - 7,276,244 / 7,276,244
     - 7,276,245 both
   * - release 1.2: drops
     - 118,067 / 118,067
     - 118,068 both
     - 118,568 / 118,568
     - 118,569 both
   * - release 1.2: full with a core reset
     - 9,081,112 / 9,081,112
     - 9,081,113 both
     - 9,104,042 / 9,104,042
     - 9,104,043 both

After the fix the two simulators' logs are equal line for line (points, cycles, figures) for every run above. Release 1.2's other seven runs give the numbers of the main bench and match too. ``streams``, ``regport``, ``resets`` and ``spacing`` were also run with seeds 5 to 10 at both periods: all 48 pairs matched and passed. Every run ends in BENCH PASS and ``make unit`` passed.

The end cycles move by one because the program load now ends one cycle later. ``cycles_per_product`` stays 38.81, the steady interval 272,816 cycles (272,940 with the core reset) and the first start after a restart 482 cycles at 833 ps and 474 at 714 ps. ``total_cycles`` of release 1.2's ``full`` rises by one.

The sign-offs of releases 1.1 and 1.2 in ``make signoff`` run this bench (full-9). ``make unit`` was not run in release 1.2's copy, whose unit benches the patch did not change.

Integration notes
=================

Chamaeleon-H2C is delivered as one hardened ASAP7 block, ``h2c_engine``, with 34 SRAM macros inside. The signature accelerator places 16 copies beside its pairing units. These notes give what the chip needs to place, connect, time and start the block. The ports and registers are specified in the interface note.

Views
-----

``make views`` writes the hand-off views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``h2c_engine.gds``
   * - abstract with the pin order
     - ``h2c_engine.lef``
   * - timing models at SS, TT and FF
     - ``h2c_engine_SS.lib``, ``h2c_engine_TT.lib``, ``h2c_engine_FF.lib``
   * - scan-inserted netlist
     - ``h2c_engine.v``
   * - parasitics
     - ``h2c_engine_<corner>.spef``
   * - constraints by mode
     - ``h2c_func.sdc``, ``h2c_shift.sdc``
   * - clock-arrival table
     - ``clock_arrival.csv``

Each timing model is written in a session with only its own corner loaded, from constraints without the driving-cell lines, so that the fast model carries the fast clock-to-output. The SRAMs have only a typical timing view, and every figure that rests on them is an estimate.

Placement and pins
------------------

The input stream's pins are on the west edge and the output stream's on the east edge. The register port, scan, clock and reset pins are on the south edge near its centre. The expander should sit against the west edge, since the input budget assumes it is adjacent. Signals use M1 to M7, so the chip may route over the block on M8 and M9 only where its own power mesh allows. The block's supply is fed at its M9 straps, where the chip grid joins it. The block holds its own static drop to 2% a rail from those straps, so the chip grid's drop up to them adds to it and must be budgeted at the chip level.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - input stream
     - ``clk``, 833 ps
     - 375 ps (45%)
   * - output stream
     - ``clk``, 833 ps
     - 415 ps (50%), 10 fF load
   * - register port
     - ``reg_clk``, 4 ns
     - 1.8 ns (45%)

Budgets count from the mean clock arrival at the block's port registers, which sit on leaves near that mean. ``clk`` and ``reg_clk`` are asynchronous in functional mode. In shift mode both come from the tester's scan clock at 10 ns.

Start-up
--------

1. Assert ``rst_n`` for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks running. They may overlap in any order.
2. Write the microprogram (UCODE_LO then UCODE_HI for each word) and the constants through the register port.
3. Set CTRL.run. The block then accepts messages whenever a context is free.

The microprogram and constant images are produced by ``make ucode`` from the generators in ``model/ucode/``. The memories keep their contents through a core reset, so after a later reset only the run bit needs setting again.

A core reset abandons the point being sent without ``out_last``. The pairing unit must take as a point the 12 beats that end at ``out_last`` and drop any beats before them that no ``out_last`` closed.

Test
----

Scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``. In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks come from the scan clock. The chains use SDFH flops with inverting outputs, so the data inverts along a chain, and a lockup latch separates the ``reg_clk`` flops from the ``clk`` flops in chain 0. Shifting never writes a memory, since ``scan_en`` holds every memory enable off.

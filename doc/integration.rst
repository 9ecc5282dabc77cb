Integration notes
=================

Chamaeleon-H2C is delivered as one hardened ASAP7 block, ``h2c_engine``, with 34 SRAM macros inside. The signature accelerator places 16 copies beside its pairing units. These notes give what the chip needs to place, connect, time, clock, power and start the block. The ports and registers are specified in the interface note.

Every table below that is included from a ``handoff_*.rst`` file is written by ``make views`` from the routed layout, so it follows the layout when the layout is rebuilt. The memories have a single typical timing view, used at every corner, and no power model, so every figure that rests on an SRAM (its clock arrival, the hold slack at its pins and its share of the power) is an estimate.

Views
-----

``make views`` writes the hand-off views of the layout in ``PNR_DIR`` (``build/pnr``) into ``HANDOFF_DIR`` (``build/handoff``). It builds the layout first where it is out of date. For the views of a layout that must not be rebuilt, mark its GDS as old: ``make -o $PNR_DIR/6_final.gds views PNR_DIR=... HANDOFF_DIR=...``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, as signed off
     - ``h2c_engine.gds``
   * - abstract with the pin order
     - ``h2c_engine.lef``
   * - pin table (name, direction, edge, layer, offset)
     - ``h2c_engine_pins.csv``
   * - timing models at SS, TT and FF
     - ``h2c_engine_ss.lib``, ``h2c_engine_tt.lib``, ``h2c_engine_ff.lib``
   * - constraints the models were written from
     - ``h2c_engine_model.sdc``
   * - scan-inserted netlist
     - ``h2c_engine.v``
   * - scan description, by chain and in shift order
     - ``h2c_engine_scan.csv``, ``h2c_engine_scan_order.csv``
   * - parasitics
     - ``h2c_engine.spef``
   * - constraints by mode
     - ``h2c_engine_func.sdc``, ``h2c_engine_shift.sdc``
   * - clock-arrival table
     - ``h2c_engine_clock_arrival.csv``
   * - clock latency of the port registers
     - ``h2c_engine_port_clocks.csv``

Beside them it leaves the logs of its sessions (``views.log``, ``timing_model_slow.log``, ``timing_model_typical.log``, ``timing_model_fast.log``, ``port_clocks.log``) and the clock-arrival check's own files in ``checks/``. It also writes the included tables of these notes and the clock-arrival note. The abstract and the three timing models are committed in ``views/`` as generated views (``make views_commit`` copies them there), and sign-off compares the committed copies with a rebuild. The netlist, the parasitics and the GDS are not committed.

The netlist is the routed one without fill, decap and tap cells, which carry no logic. The kit has one set of extraction rules, so the one SPEF file serves SS, TT and FF. The constraints are written flat from the layout for each mode, with the port budgets referred to the register that the budgets name (see below).

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

The 1.2 GHz grade (level ``h2c``, release 1.3's candidate) is laid out from the RTL by the flow. Its views are written by ``make views`` into ``build/handoff``, and its abstract and timing models are committed in ``views/``. Against release 1.2, the chip sees:

- Nothing new at the pins. The abstract has the 385 pins and the size (264.546 by 190.35 um) of release 1.2's abstract in ``eco/views/``, with the same pin shapes and order, and the pin table is unchanged.
- New timing models, those of a new layout, which the model check holds to it.
- Scan chains stitched again by the flow, 16 chains of 2,125 to 2,126 flops (floorplan check on the placed layout).
- Two outcomes of the function, as the interface note gives them. A message whose program ends at DONE without a last OUT gives up its place in the output order once it heads it, so the points behind it leave in order. The core starts no register access from two ``clk`` cycles after ``reg_rst_n`` falls, so an access that a port reset abandons takes effect only if the core performed it before then.

Timing models
-------------

Each model is written in a session with only its own corner loaded, from the functional constraints without their driving cells, so that the fast model carries the fast clock-to-output and no port driver is counted into the arcs. The models contain the clock tree, so the chip adds no latency of its own for the block. Their setup and hold arcs already include the block's 5% OCV derate, while their clock-to-output arcs take the derate of the session that reads them, so the chip must time with the same derate. The writer leaves out exceptions with ``-through`` or ``-to``. The block has such exceptions on the register-port crossing inside it, and one from a pin, the bound of one ``clk`` period from ``reg_rst_n`` to the first stage of the core's request synchronizer. That path lies inside the block and its sign-off times it. None of these exceptions touches a stream or register-port data path.

``make view_check`` holds the models to the layout. It times the stream and register-port data ports (``in_*``, ``out_*`` and ``reg_*`` but the clock and reset) once through the routed netlist with its parasitics and once through each model in a small wrapper, at SS and FF, with the same port constraints in both. It fails when a setup or hold slack differs by more than 2 ps. The port delays count from the clock edge at the clock port in both sessions, since the model cannot name an inner register, so those slacks are not the block's budgets.

Placement and pins
------------------

The input stream's pins are on the west edge and the output stream's on the east edge. The register port, scan, clock and reset pins are on the south edge. The expander should sit against the west edge, since the input budget assumes it is adjacent. Offsets are taken at the centre of each pin, from the die's south-west corner, along x on the south edge and along y on the west and east edges.

.. include:: handoff_pins.rst

Signals use M1 to M7, so the chip may route over the block on M8 and M9 only where its own power mesh allows.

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

Budgets count from the mean clock arrival over the flops of the clock. The constraints name the flop whose arrival lies nearest that mean at every corner, and the flat SDC of each mode carries it as the reference pin of every port delay. ``clk`` and ``reg_clk`` are asynchronous in functional mode. In shift mode both come from the tester's scan clock at 10 ns.

The chip builds its own clock tree to the 16 ``clk`` and ``reg_clk`` ports. The table gives the latency from each clock port to the block's port registers (the flops that capture an input port or launch an output port through logic alone) and to all its flops, midway between the early and late arrival and with the constraints' driver on the port. The budgets count from the mean latency of all the flops, so a chip register that exchanges data with a port meets them when its own clock arrives about that long after the edge at the block's clock port. The spread is that of all the flops of the clock inside the block.

.. include:: handoff_clocks.rst

The macro clock pins are taken off the tree ahead of their flops on purpose. The clock-arrival note lists each macro clock pin against the flops that exchange data with it, with insertion, skew and hold slack at SS and FF.

Power
-----

The block is fed at its M9 straps, which run the full height of the core and are its supply pins. The chip grid joins them there. The M8 and M9 straps are the block's own power layers (rails on M1 and M2, straps on M5 to M7 below them), and the memories get M5 straps across their M4 supply pins.

.. include:: handoff_supply.rst

The current a strap in the table is the block's current shared evenly over the straps of its net. The sign-off's IR analysis writes a current for every segment (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``). Summed over the vias from each M9 strap down to M8 (``python3 flow/views/strap_currents.py`` on the two tables), those of run full-5 give 410 mA a net, 5.4 to 21.1 mA a VDD strap and 4.0 to 21.4 mA a VSS strap, the least at the west edge and the most across the middle of the die, where the lanes lie. The chip grid should be sized for the highest strap, not the mean. The power counts each register-file macro at 1.8 mW and each microcode or constant macro at 1.2 mW, the estimates of the specification, since the SRAMs have no power model. The block holds its own static drop to 2% a rail from its straps, so the drop of the chip grid up to them adds to it and must be budgeted at the chip level.

Start-up
--------

1. Assert ``rst_n`` for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks running. They may overlap in any order.
2. Write the microprogram (UCODE_LO then UCODE_HI for each word) and the constants through the register port.
3. Write START_SPACING (260,000 at two lanes). Without it the starts are not spaced and a message takes about 303,000 cycles in place of 273,000.
4. Set CTRL.run. The block then accepts messages whenever a context is free.

The microprogram and constant images are produced by ``make ucode`` from the generators in ``model/ucode/``. The memories keep their contents through a core reset, so after a later core reset START_SPACING, which the reset clears, is written again and then the run bit is set. While the core is in reset, ``in_ready`` and ``out_valid`` are low and no new register access is acknowledged. What becomes of an access that a register-port reset meets, alone or with a core reset, is given in the interface note's Resets section.

A core reset abandons the point being sent without ``out_last``. The pairing unit must take as a point the 12 beats that end at a beat with ``out_last``, and discard any beats before them that no ``out_last`` closed.

Test
----

Scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``. In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks come from the scan clock. The chains use SDFH flops with inverting outputs, so the data inverts at every flop, and the table says which chains invert from end to end. Lockup latches hold the last bit of a segment where the chain changes clock. Positions count the flops from the scan input, and the latch locations are in um from the die's south-west corner. ``h2c_engine_scan_order.csv`` lists every flop and latch of each chain in shift order, with its cell, clock and location. Shifting never writes a memory, since ``scan_en`` holds every memory enable off.

.. include:: handoff_scan.rst

The 1.4 GHz grade
-----------------

The grade (level ``h2c1400``) runs the same block at 714 ps on the 1.4 GHz fabric clock and takes the same slot. Its views are written by ``make grade-views`` from the grade's layout into ``build/grade/build/handoff``, with the same files as above, and its abstract and timing models are committed in ``grade/views/``. The tables below are the grade's own, written by the same views into its copy and kept in ``grade/doc/`` (``make grade-views-commit``), from the layout of release 2.2, the grade with its spare cells and a designed flop tree (run grade-15, whose layout run full-14 rebuilt byte for byte from a clean checkout; both gave SIGNOFF PASS at ``h2c1400``, and the release is not signed off while the model check misses, as the README states). For the chip it changes:

- Nothing at the pins. The outline, the pin shapes and the pin order are held to the 1.2 GHz grade's layout by sign-off's frozen check (0 changes), and the pin table is the 1.2 GHz grade's line for line.
- The clock of the streams: ``clk`` at 714 ps. The budgets outside the block are 321.3 ps for the input stream (45%), 357 ps for the output stream (50%, 10 fF load) and 1.8 ns for the register port (45% of ``reg_clk``, unchanged).
- The timing models. They are those of a new layout, and the model check holds them to it (``make grade-view-check``; the figure is in the README).
- The clock latency: the flops of ``clk``, the spare flops among them, are reached 296.9 to 333.9 ps after the clock port at SS (mean 314.6 ps), 235.2 to 265.8 ps at TT (mean 248.3 ps) and 201.2 to 229.4 ps at FF (mean 212.5 ps); the port flops at a mean of 313.1, 246.6 and 210.7 ps. Release 2.1 reached them at a mean of 308.9 ps at SS (286.9 to 342.1 ps), and its port flops at 310.3 ps. The chip's tree for the grade must be balanced to these figures. ``reg_clk`` is reached at a mean of 101.0 ps at SS, 75.3 at TT and 61.0 at FF.
- The clock tree's structure, which a later metal-only fix must leave as it is: one root buffer at the ``clk`` pin, a run north to a centre buffer in a channel between the register file's macro rows, then a balanced H-tree on M5 and M6 to 16 tap drivers, one a tile of the core; below each tap a mid, a leaf and a gate level (the design's clock gates, copied per tile and per group of at most 20 flops, and pad buffers for the flops on ``clk`` itself). The trunk's cells are named ``clk_trunk_*``, the taps ``clk_tap_*``, the local levels ``clk_mid_*``, ``clk_leaf_*`` and ``clk_pad_*``, the trim's delay buffers ``clk_*delay*`` and the gate copies ``tile_gate_*``. A spare flop that a fix uses keeps its clock pin where it is; its tile's tree already balances it.
- The power: 346.0 mW on the workload at TT (estimate), 287.3 mW of it in the macros, 30.5 mW in the other standard cells and 28.2 mW in the clock tree (full-14), so about 494 mA a supply net. The strap currents of release 2.0's IR tables, 6.8 to 24.5 mA a VDD strap and 4.4 to 24.7 mA a VSS strap (run grade-3), with the macros counted at 2.1 and 1.4 mW, were not summed again for this layout. The static drop inside the block is 0.64% at worst.
- The scan chains, which are stitched anew by location with the spare flops in them, 2,143 to 2,144 flops each.

The start-up sequence and START_SPACING (260,000) are those of the 1.2 GHz grade. A message still takes 272,816 cycles in steady state, which is 194.8 us at 1.4 GHz against 227.3 us at 1.2 GHz (run full-message-4). The register port's clock stays at 4 ns, so loading the microprogram takes the same time in nanoseconds and more ``clk`` cycles.

.. include:: ../grade/doc/handoff_clocks.rst

.. include:: ../grade/doc/handoff_supply.rst

.. include:: ../grade/doc/handoff_scan.rst

The grade's clock-arrival note is ``grade/doc/clock_arrival.rst``: its macro clock pins lead their flops by 87.4 to 106.7 ps at SS and 69.2 to 84.3 ps at FF, with a least hold slack of 41.7 ps at the macros at FF (release 2.1: 78 to 95 and 50 to 67 ps, 30.5 ps).

Spare cells
~~~~~~~~~~~

Release 2.1 of the grade holds islands of spare cells for a later metal-only fix. Its final layout is the base that such a fix is held to, and the hand-off netlist holds the spare cells.

.. list-table::
   :header-rows: 1

   * - area
     - pitch
     - islands
   * - register-file, microcode and constant channels (8), found from the facing macro pin edges
     - at least every 20 um along each
     - 33
   * - control units (sequencer, loader, unloader, register port), the 10 um bins holding at least 25 of their cells
     - 10 um
     - 21
   * - open standard-cell area, with islands beside the cells that the grid leaves farther than 20 um
     - 20 um
     - 88, 10 of them beside such cells

Each island holds these LVT cells, 3.73 um2 in a box 3.24 um wide and six rows high, named ``spare_<island>_<cell>``:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - count
   * - ``flop_1``, ``flop_2``
     - ``SDFHx1``
     - 2
   * - ``clock_gate``
     - ``ICGx2``
     - 1
   * - ``nand2_1`` to ``nand2_4``, ``nor2_1`` to ``nor2_4``
     - ``NAND2x2``, ``NOR2x2``
     - 4 each
   * - ``inv_1`` to ``inv_4``
     - ``INVx2``
     - 4
   * - ``buf_1``, ``buf_2``
     - ``BUFx4``
     - 2
   * - ``aoi22_1``, ``aoi22_2``, ``oai22_1``, ``oai22_2``
     - ``AOI22x1``, ``OAI22x1``
     - 2 each
   * - ``xor2_1``, ``xor2_2``
     - ``XOR2x2``
     - 2
   * - ``ao22``
     - ``AO22x1``
     - 1
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each

Every gate input and both flops' data inputs are on the island's tie-low net ``spare_<island>_low``; gate outputs and the tie-high output are open. Every spare cell is fixed and ``dont_touch``. The spare flops have their scan enable on ``scan_en`` and sit in the scan chains like every flop, and their clock pins are sinks of the tree, balanced with the rest: on ``reg_clk`` in the islands over the register port's ``reg_clk`` flops (2 spare flops), on ``clk`` elsewhere (282). A fix that uses a spare flop rewires its data input and output and leaves its scan pins and clock as they are.

A fix reaches an island over M2 and M3 at about 0.17 fF a micron, and an x1 gate at SS slows by about 5 ps a fF. A gate inserted at a distance d along x plus y costs about 1.7 ps a micron of d, both wire legs, besides its own delay of about 15 ps: about 50 ps at 20 um and about 30 ps at 10 um. The floorplan check on the final layout gives the largest distance from a standard cell to its nearest island: 21.9 um in the open area, 9.9 um in the control area and 11.5 to 11.9 um in the channels (grade-5). A metal-only fix can only go into a cone with that much setup slack at SS.


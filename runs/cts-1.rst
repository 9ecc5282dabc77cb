cts-1: first clock tree, memories tapped one pin at a time
==========================================================

The first clock-tree stage built the tree with the memory clock pins off the net, then gave each of the 58 pins a buffer of its own, fed from the free tree above the flops that launch the pin's inputs at the level that came nearest to 60 ps ahead of them. Setup and hold were then repaired at SS and FF in both modes. It failed three ways:

- Setup at SS: -99 ps into the enable of the loader's datapath gate (893 registers), and -21 ps into the unloader's buffer gate. The input stream's ``in_valid`` arrives 375 ps after the mean clock arrival, but the gate's clock pin was reached at 128 ps, about 200 ps before its registers, because the tree builder hangs a large gated subtree high up.
- Insertion: 397 ps at a lane flop (417 ps with the late derate), over the 380 ps limit. The taps loaded tree nets far from their drivers; ``clkbuf_2_0__f_clk``, a BUFx6f, reached 35 fF and 79 ps of slew.
- Slew: 118 ps at register-file clock pins driven by a BUFx4 with two 25 fF pins and a long wire.

::

   u_loader.u_datapath_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_L)  846.9  945.9  -99.0 (VIOLATED)
   u_unloader.u_buffer_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)        898.0  919.4  -21.3 (VIOLATED)

The taps also missed their aim widely, from 6 ps late to 66 ps early, since a buffer placed at the memory ends a long stub whose delay the tap level did not foretell. The gate enables led to cts-2, the taps to cts-3.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
   * - WNS at SS
     - -99.0 ps
   * - TNS
     - -120.3 ps
   * - worst hold (FF)
     - +10.0 ps
   * - latest flop, nominal at SS
     - 397 ps
   * - largest clock-pin slew at SS
     - 118.5 ps
   * - hold buffers
     - 3,584 (1.38% of cell area)

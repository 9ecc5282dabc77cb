cts-4: clock slew at TT and on the register-port clock
======================================================

The own clock check on the layout after full-1 passed insertion (336.9 ps at SS) and skew (48.6 ps) but failed two slew limits:

::

   clock_slew: worst 108.6 ps against the SDC's 100.0 ps at clkbuf_1_0__f_reg_clk/A in SS_func
   clock_pin_slew_typical: worst 64.9 ps at u_loader.acc[64]$_DFF_P_/CLK in TT_func

- The register-port clock enters at the south centre, but its registers sit at the west end beside the microcode. The tree builder put one BUFx24 at the pin and one BUFx12f among the registers, 159 um apart, with nothing between: the builder bounds slew only at the registers. ``repair_clock_nets`` after the tree now buffers such long nets; it found this one.
- The tree aimed at 85 ps at the registers on estimated wires, which came to about 95 ps at SS once extracted, and 65 ps at TT. It now aims at 75 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - aim 85 ps
     - aim 75 ps, long nets buffered
   * - worst tree slew at SS, any pin (limit 100)
     - 108.6 ps
     - 93.4 ps
   * - worst clock-pin slew at TT (limit 60)
     - 64.9 ps
     - 55.4 ps
   * - insertion at SS (limit 380)
     - 336.9 ps
     - 331.1 ps
   * - skew among flops at SS (limit 60)
     - 48.6 ps
     - 44.6 ps
   * - routed setup at SS
     - +20.7 ps
     - +12.8 ps
   * - routed hold at FF
     - +5.5 ps
     - +2.8 ps
   * - clock buffers
     - 878
     - 957
   * - hold buffers, share of cell area
     - 2.07%
     - 2.27%

Setup and hold are the router's extraction; sign-off extracts again. The own checks read the same SPEF.

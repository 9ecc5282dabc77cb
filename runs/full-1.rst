full-1: first whole sign-off
============================

The first whole sign-off ran on the layout of route-1 (commit 7923e12) in 56 minutes with four cores. Timing and the layout held, and the netlist checks could not run:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed     (204465 markers in 14 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
           final.v:635474: ERROR: Cannot add cell `\scan_lockup_0_clk' because a signal with the same name was already created
   FAIL  parasitics   2 of 130962 loaded nets have no or partial parasitics: scan_lockup_0_clk, scan_lockup_0_reg_clk
   FAIL  electrical   port_buffers: 98 ports meet logic with no buffer or pad between: in_data[0], ...

- The scan stitching named each lockup latch and its output net alike. The place-and-route tool accepts that, but the netlist reader of the sign-off checks refuses a cell and a wire of one name, and the net then carried no parasitics. The net now ends in ``_q``.
- Placement repaired the ports' nets but put no buffer at 98 ports, which the electrical check asks for. Placement now runs ``buffer_ports`` before its repair and keeps those buffers.
- ``record`` needs a first recorded run.

With the port buffers, routed setup at SS went from +30.8 to +20.7 ps and hold at FF from +5.3 to +5.5 ps, both on the router's extraction. The own checks on that layout then found the clock slews of cts-4.

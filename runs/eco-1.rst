eco-1: the start-spacing ECO on the signed-off layout
=====================================================

These runs built the ECO stage of release 1.2 on the database of release 1.1 (the change stage's ``5_final.odb`` and its SPEF, the layout of full-5), until the stage added the change with setup unchanged and hold above the change stage's margin. They ran in the working tree on top of c48fbae, with ``make eco-layout eco-finish`` at 8 threads. The stage reads the patch logic as the synthesis of ``eco/loader_spacing_patch.v`` alone, places it in the free sites about the loader's counters, clocks the new flops from the tree's leaves, stitches them into four scan chains and routes what it changed. A repair stage then mends hold on the extracted wires.

First version: next-state taps
------------------------------

The first patch followed the RTL's first form, in which the kept count takes over the message count in the cycle of the 16th beat. It tapped the next-state net of ``since_start`` and the old next state of ``spacing_open``, and decoded the 16th beat from ``in_valid``, ``in_last`` and ``in_ready`` into the select of 21 multiplexers. Synthesis of the patch alone claimed the clock with 1 ps to spare, but after the stage the flow read:

::

    STAGE 5_patch slow setup -197.2 hold -14.3 | fast setup 205.1 hold -18.7 | ...
    u_loader.since_kept[0]$_DFF_P_/D  1035.5  1232.7  -197.2 (VIOLATED)
    u_loader.spacing_open$_DFF_P_/D   1079.0  1232.4  -153.4 (VIOLATED)

The path ran from one new flop through a ripple incrementer of 15 gates, which synthesis had chosen for area, and the new flops sat on leaves whose latencies differed by 89 ps, since the nearest leaves to some of them were not the loader's. The design had a second fault that no run showed yet: the tapped next-state nets equal the RTL's terms only in reachable states (a 16th beat is never a first beat), and the sign-off equivalence compares next states register by register, without reachability.

The fix changed both the RTL and the patch. A flop (``kept``) now notes the 16th beat of a kept message, and the kept count takes over a cycle later, when no beat 0 can come. The patch reads only register outputs (``since_start``, ``since_kept``, ``kept``, ``START_SPACING``, ``beat``) and the core reset, chooses the count first and increments it once, and its compare replaces the old one, whose 32 cells the stage removes. Its constraints keep 350 ps of the period for wires and skew, so synthesis builds a fast incrementer (120 cells). New flops join only leaves that already clock the loader, with at most 32 sinks on a leaf (the tree's leaves hold 9 sinks on median and 62 at most). With that, setup stayed at +26.7 ps, as in release 1.1.

Hold repair
-----------

Three ends missed hold by the change stage's margin of 8 ps after extraction: the D pin of ``kept`` (-19.6 ps at FF, from ``in_valid`` with its zero minimum input delay), and two scan links into and out of the new flops (-3.2 and +4.9 ps). The place-and-route tool's hold repair first added nothing, since fill covered every free site. With fill taken out about the ends, it added 58 buffers at 47 ends all over the block and resized 11 existing hold buffers, on wires that it estimated anew. The repair stage now puts BUFx2 buffers before each failing pin itself, one at a time until the pin meets the margin: 3, 1 and 1 buffers.

Undriven patch pins
-------------------

The first complete layout failed sign-off's structure check with 20 undriven pins (``eco_spacing_101.B2`` and 19 more). The stage had named the new flops' output nets from a Tcl list, whose quoting turned ``since_kept_n[13]`` into another string, so the patch made nets of its own for them. The names are now taken as strings, and the stage stops unless every tapped and patch net has exactly one driver. A patch netlist with one port misspelled (``since_kept_x[13]``) stops it as it should:

::

    Error: spacing.tcl, 165 ECO: net eco_spacing_net_since_kept_x_13 has 0 drivers

Escaped names
-------------

The first whole sign-off of the ECO layout (eco-2) failed its parasitics and slack checks: 53 nets, all at the new flops (their clock leaves, scan links and outputs), had no or partial parasitics, and hold at FF read -4.7 ps at a scan link that the flow read at +11.1 ps.

::

    FAIL  parasitics   0 of 3 items passed
        fail FF: 53 of 131647 loaded nets have no or partial parasitics (unrouted or open?): _009866_, _033347_, ...
        fail hold/func/FF: -0.004691 ns (at least 0), u_loader.since_kept[6]$_DFF_P_/QN to gen_addsub[0].u_addsub.flag1_sel[0]$_DFF_P_/SI

The database keeps the brackets of a flattened register name escaped (``u_loader.since_start\[0\]$_DFF_P_``), and the stage had named the new flops without the escapes. The DEF then wrote the brackets as a bus index, and sign-off's timing could not match the parasitics of those flops' pins to its netlist. The flow's own timing reads the database and did not show it. The new flops now carry escaped names.

Result
------

.. image:: eco-1-loader.png
   :width: 600

The loader's corner of the core, 34 x 26 um about the site, before the ECO (left, the layout of full-5) and after it (right, the layout of these runs), drawn by ``eco/image.tcl`` without fill. Green are the registers that the patch reads (``since_start``, ``spacing_open``, START_SPACING), yellow the new flops, cyan the patch logic and magenta the repair's buffers. The black gaps on the left are the free sites, mostly in short runs between cells, so the placer spreads the 141 new cells over about 18 um.

The stage's log gives the site at (44.37, 13.83) um, 45 registers about it, and the reset tap on a buffer 9.2 um away. Fill was taken out in a 24 um square, the new cells lie within 8.9 um of the site, and ``check_placement`` and the router found nothing. Chains 1, 2, 3 and 5 pass nearest and take 6, 5, 5 and 5 flops, so they are now 2,129 to 2,130 flops long against 2,124 to 2,126, and chains 2, 3 and 5 now invert from end to end. The new flops sit on five leaves that clock the loader, which now hold 27 to 32 sinks. Sign-off's frozen check on this layout (``--only frozen,equiv,rtl,structure``) gave the figures below. Its equivalence with the resynthesized patched RTL and its RTL check passed; the frozen check failed only because two exception names (the patch cells and the repair's buffers) matched no change, and they were taken out of the table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (full-5 layout)
     - ECO layout
   * - setup at SS, flow
     - +26.7 ps
     - +26.7 ps
   * - hold at SS and FF, flow
     - +29.0, +11.1 ps
     - +28.8, +8.4 ps
   * - cells
     - 122,794
     - 122,908
   * - cells added, removed, resized, moved
     - 
     - 146 (21 flops, 120 patch cells, 5 hold buffers), 32, 0, 0
   * - nets routed again
     - 
     - 283
   * - router violations
     - 0
     - 0

The hold at FF falls from +11.1 to +8.4 ps, at the scan link from ``gen_addsub[0].u_addsub.flag0_sel[2]`` into ``u_loader.since_kept[5]``, which the stage made and which met the repair's margin of 8 ps without a buffer.

Not run here: the rest of sign-off, which eco-2 ran on this layout.

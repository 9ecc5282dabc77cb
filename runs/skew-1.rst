skew-1: the grade's clock skew traced
=====================================

Release 2.1's skew among the flops of ``clk`` is 55.2 ps at SS against the limit of 60 ps (grade-4, the layout before the spare flops' scan enables moved: 40.9 ps). ``make grade-trace`` (``flow/trace/skew.tcl``, then ``flow/trace/skew.py``) read the final layout of grade-5 with its extracted parasitics, SS alone loaded and the functional constraints, and wrote every flop's clock arrival (midway between early and late, as the own clock check takes it) with the tree cells on its path. Grade-4's database was no longer on the machine, so the two layouts were not compared cell by cell.

::

    FLOPS 34201, arrival 286.9 to 342.1 ps, skew 55.2 ps, 125 at 330.0 ps or later
    LEVEL 2: 3 branches; clkbuf_2_1__f_clk holds 105 of the 125 late flops, 8718 flops, mean 312.0 ps against 307.8 elsewhere
    LEVEL 4: 51 branches; clkbuf_4_14__f_clk holds 105 of the 125 late flops, 827 flops, mean 323.8 ps against 308.5 elsewhere
    LEVEL 5: 391 branches; clkbuf_leaf_252_clk holds 39 of the 125 late flops, 46 flops, mean 332.3 ps against 308.8 elsewhere
    SPARE FLOPS 282, arrival 298.5 to 335.8 ps

Cause
-----

The late end is one branch. ``clkbuf_leaf_7_clk`` (``BUFx24`` at (201.4, 50.2) um) drives twelve tree buffers over one net of 267 um. One of them, ``clkbuf_4_14__f_clk`` (``BUFx16f``), stands 80 um to the north at (199.4, 129.9) um, at the far end of that net: its input edge is the slowest of the tree (88.3 ps at SS, the figure that the own clock-slew check reports), it arrives 22.3 ps after its driver's output (9.4 to 15.4 ps for its driver's other sinks), and its stage takes 44.7 ps, against a median of 37.1 ps for the tree's twenty ``clkbuf_4_*`` buffers. It feeds 827 flops of lane 1's slots, which lie south of it again, down to y = 72 um; the last stages are clock-gate clones (``ICGx4``) whose output nets run 48 to 67 um to their flops. The latest flop:

::

    clkbuf_leaf_7_clk      BUFx24   (201.37,  50.22)  in 140.6  out 178.2  net 267.4 um, 12 sinks
    clkbuf_4_14__f_clk     BUFx16f  (199.42, 129.87)  in 200.5  slew 88.3  out 245.2  net 115.1 um, 12 sinks
    clkbuf_leaf_261_clk    BUFx6f   (198.99, 105.84)  in 255.3  out 294.5  net   7.9 um, 9 sinks
    clone_7_..._a_gate     ICGx4    (197.42, 105.84)  in 295.7  out 337.9  net  58.2 um, 3 sinks
    flop a_limb[38] of lane 1, slot 1, limb 3 at (199.91, 72.09) um: 342.1 ps

The early end is a flop of lane 0 in the west whose own ``ICGx1`` gate stands beside it (0.1 um of wire): 286.9 ps. Arrival rises with the length of the gate's or leaf buffer's net into the flop: mean 306.7 ps under 15 um, 311.7 ps from 45 to 60 um, and 105 of the 125 late flops hang on nets of 45 um or more.

The spare flops are not at either end (298.5 to 335.8 ps), and the spare cells add no tree level. What makes the branch late is where the tree builder clustered ``clkbuf_4_14__f_clk``: 80 um from its driver and 30 to 60 um from its own flops, a detour that the tree's balancing did not take back. The builder places its buffers from the flops' positions, which grade-5's placement changed.

Not done
--------

The skew stays within the limit with 4.8 ps to spare, so no change was made. The fixes that this trace points to, not tried: a driver for ``clkbuf_4_14__f_clk`` near it (or the buffer moved to the centre of its flops) by a scripted change on the tree, and clock-gate clones placed within about 30 um of their flops.

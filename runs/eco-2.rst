eco-2: first whole sign-off of the ECO layout
=============================================

``signoff run signoff/h2c-eco.toml --record --out build/signoff-eco-1`` ran in the working tree on the ECO layout of eco-1 (commit 93cfa6a), after the patched RTL's synthesis, from 14:29 with all cores. It was stopped after 29 minutes, once the failing checks had reported, because their cause was found and the layout had to be made again.

::

    PASS  frozen       6 of 6 items passed, 736 s
            note: placement: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 21 changes
    FAIL  parasitics   0 of 3 items passed, 881 s
            fail FF: 53 of 131647 loaded nets have no or partial parasitics (unrouted or open?): _009866_, _033347_, ...
    FAIL  slack        32 of 36 items passed, 904 s
            fail hold/func/FF: -0.004691 ns (at least 0), u_loader.since_kept[6]$_DFF_P_/QN to gen_addsub[0].u_addsub.flag1_sel[0]$_DFF_P_/SI; 1 of 73112 endpoints miss
    PASS  lvs          7 of 7 items passed, 1088 s
    PASS  gatesim      16 of 16 items passed, 1423 s
    PASS  rtl          6 of 6 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1658 s
    PASS  equiv        6 of 6 items passed, 1687 s

Every other check that had reported passed: lock, rebuilt, size, placement, structure, grid, design, bench, crossings, coverage, mutants, macros, electrical and corners. Power, IR drop, routing, clocks, goals and record had not reported when the run was stopped, and the figures that ``--record`` would have written were not written.

The 53 nets were those at the new flops, whose names the ECO stage had given without the escaped brackets of the netlist's other flattened names (see eco-1). Sign-off's timing read the hold path at FF with 0.79 fF on the flop's output net, against 4.06 fF in the flow, so the flop and its hold buffer were 14 ps faster. The gate-level run passed all eight bench runs on the ECO netlist, ``test=drops`` among them.

Fix: the new flops are named with escaped brackets (commit 3a68d21). The layout is otherwise the same cell for cell, and its views equal those committed.

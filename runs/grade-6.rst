grade-6: release 2.2's layout with plain delay-net names, sign-off stopped on one failure
=========================================================================================

Tree-1's layout built again from commit 04f20a4, which names the tree's delay buffers and nets after a clock gate with its dots and brackets made plain (full-12's grade sign-off could not read the escaped names back). Its cells, wires and timing came out as tree-1's: setup +21.9 ps at SS, hold +9.4 ps at FF, skew 36.5 ps and insertion 339.6 ps at SS. Own checks 0 of 5 failed, island check, route check, both equivalence proofs and the model check (0.74 ps) passed.

``signoff run signoff/h2c1400.toml`` (18:14 to 18:51, stopped after its IR item): every item passed but one, electrical, in both modes:

::

    FAIL  electrical   11 of 13 items passed, 745 s
            fail slew/func/SS: 14 pins over; worst tile_gate_1947_gen_lane_0__u_lane_gen_write_0__u_gate_u_icg/SE 0.335 ns (at most 0.32), tile_gate_1946_gen_lane_0__u_lane_gen_write_0__u_gate_u_icg/SE 0.3346 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; (the same pins)
    PASS  slack        36 of 36 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  gatesim      16 of 16 items passed, 1555 s
    PASS  power        4 of 4 items passed, 1807 s
    PASS  ir           2 of 2 items passed, 2025 s

The tree script gave each gate copy the test enable of its original gate, so the original's scan-enable branch ran to every copy of that gate across the die; the flow's timer does not see such slews on long nets (``tools/README.rst``), as with the spare flops' scan enables of grade-5. Commit 6687bf1 gives each copy the scan-enable branch of its own nearest flop instead; the layout built from it is grade-7. The sign-off was stopped once grade-7 was built, since two sign-offs do not fit in the machine's memory at once.

grade-7: gate copies on their flops' scan-enable branches, sign-off stopped on the gates themselves
===================================================================================================

The layout of commit 6687bf1, in which each gate copy takes its test enable from the scan-enable branch of its nearest flop (grade-6's failure). Own checks 0 of 5 failed (skew 33.3 ps and insertion 334.2 ps at SS, clock-path slew 75.3 ps, clock-pin slew 42.9 ps at TT, hold buffers 3.70%, SLVT 15.02%), island check, route check (setup +21.4 ps at SS, hold +8.3 ps at FF) and both equivalence proofs passed. The model check failed: the model's hold at SS on ``in_valid`` differs from the routed block's by 4.36 ps (-229.38 against -225.02 ps), against 2 ps. Global routing ended 185 tracks over after the repair on its routes.

``signoff run signoff/h2c1400.toml`` (18:52, stopped at 19:09 after its LVS item) failed electrical in both modes, now on the design's own gates:

::

    FAIL  electrical   7 of 13 items passed, 846 s
            fail slew/func/SS: 67 pins over; worst gen_lane[1].u_lane.gen_slot[0].u_slot.gen_limb[0].u_b_gate.u_icg/SE 0.4358 ns (at most 0.32), ...
            fail slew/func/TT: 7 pins over; ...
            fail slew/func/FF: 4 pins over; ...
            (the same in shift)
    PASS  slack        36 of 36 items passed, 867 s

The tree script moves each of the design's 370 gates to its first group, but left its test enable on the branch that the placement stage's repair had built to the gate's old place. With the copies no longer on that branch, the repair no longer saw an overloaded net, and the flow's timer does not see slew on a long one. Commit 6558dd5 (with 36d2e85) gives the gates their group's nearest branch too; the layout built from it is grade-8.

grade-10: the repair after the tree with scan_en's nets and a slew margin
=========================================================================

The layout of commit b8efddb, whose repair after the tree cuts nets over 150 um, keeps 15% of each slew limit in hand and buffers the nets of ports under case analysis (``repair_design_options``). The flow read setup +19.4 ps at SS and hold +8.7 ps at FF (one corner at a time), 33.5 ps of skew among flops at SS on the extracted layout, and 3.65% of the cell area in hold buffers. Views, tables and pictures were rebuilt from it (commit 1e2c039). Own checks 0 of 5 failed (skew 33.5 ps and insertion 335.0 ps at SS, clock-path slew 79.6 ps, clock-pin slew 45.0 ps at TT, hold buffers 3.64%, SLVT 15.13%, utilization 67.20%, least memory hold 38.3 ps), and the island check, the route check (setup +23.1 ps at SS, hold +8.8 ps at FF, 0 router violations), both equivalence proofs and the model check (0.67 ps) passed.

OpenROAD's timer with the slow libraries, the final DEF and its extraction still found four scan-enable pins over 320 ps, up to 322.7 ps at ``gen_lane[1].u_lane.gen_write[2].data_limb[2]$_DFF_P_/SE``, on the same two branches as before (``net850``, a ``BUFx4`` to 36 loads over 203 um, and ``net16588``): the repair did not cut them. Its option for ports under case analysis reaches the port's own net; the branches behind the scan-enable buffers are constant in the functional mode, which the repair works in, so it sees no slew on them.

A layout with the same repair run a second time with the shift mode current, where ``scan_en`` is live, was begun in a build folder of its own and stopped after its tree stage: that pass found one slew violation and inserted no buffer, so the flow's timer reads these branches under the limit in either mode. The change was not kept. What this points to, not tried: the tree script giving the moved gates' test enables buffers of their own, or splitting the scan-enable branches that it loads, by length rather than by the timer's slew.

Sign-off of this layout was started at 20:11; its outcome is given below.

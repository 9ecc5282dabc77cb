grade-10: the repair after the tree with scan_en's nets and a slew margin
=========================================================================

The layout of commit b8efddb, whose repair after the tree cuts nets over 150 um, keeps 15% of each slew limit in hand and buffers the nets of ports under case analysis (``repair_design_options``). The flow read setup +19.4 ps at SS and hold +8.7 ps at FF (one corner at a time), 33.5 ps of skew among flops at SS on the extracted layout, and 3.65% of the cell area in hold buffers. Views, tables and pictures were rebuilt from it (commit 1e2c039). Own checks 0 of 5 failed (skew 33.5 ps and insertion 335.0 ps at SS, clock-path slew 79.6 ps, clock-pin slew 45.0 ps at TT, hold buffers 3.64%, SLVT 15.13%, utilization 67.20%, least memory hold 38.3 ps), and the island check, the route check (setup +23.1 ps at SS, hold +8.8 ps at FF, 0 router violations), both equivalence proofs and the model check (0.67 ps) passed.

OpenROAD's timer with the slow libraries, the final DEF and its extraction still found four scan-enable pins over 320 ps, up to 322.7 ps at ``gen_lane[1].u_lane.gen_write[2].data_limb[2]$_DFF_P_/SE``, on the same two branches as before (``net850``, a ``BUFx4`` to 36 loads over 203 um, and ``net16588``): the repair did not cut them. Its option for ports under case analysis reaches the port's own net; the branches behind the scan-enable buffers are constant in the functional mode, which the repair works in, so it sees no slew on them.

A layout with the same repair run a second time with the shift mode current, where ``scan_en`` is live, was begun in a build folder of its own and stopped after its tree stage: that pass found one slew violation and inserted no buffer, so the flow's timer reads these branches under the limit in either mode. The change was not kept. What this points to, not tried: the tree script giving the moved gates' test enables buffers of their own, or splitting the scan-enable branches that it loads, by length rather than by the timer's slew.

``signoff run signoff/h2c1400.toml`` (20:11 to 21:00) ended in SIGNOFF FAIL, 29 items passed, with electrical and record failed:

::

    FAIL  electrical   11 of 13 items passed, 1152 s
            fail slew/func/SS: 13 pins over; worst gen_lane[0].u_lane.gen_write[5].data_limb[53]$_DFF_P_/SE 0.3272 ns (at most 0.32), ...
            fail slew/shift/SS: 13 pins over; (the same pins)
    PASS  slack        36 of 36 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  power        4 of 4 items passed, 2162 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
            fail cell_area_um2: 24504, recorded as 23240 (within 465)
            fail power_mw: 345.54, recorded as 332.59 (within 6.65)
            fail timed_endpoints: 1.5154e+05, recorded as 1.4716e+05 (within 2.94e+03)
            fail wire_length_um: 1.3926e+06, recorded as 1.4357e+06 (within 2.87e+04)
    SIGNOFF FAIL h2c1400 (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, levels, faults

Its figures: setup +18.6 ps and hold +8.7 ps (worst over corners and modes), 345.5 mW at TT against release 2.1's 332.8 mW, 24,504 um2 of cells, 1.393 m of wire. The record holds the run to the figures in ``runs/signoff.csv``, which are still an earlier release's; they are renewed once a release 2.2 layout passes every other item.

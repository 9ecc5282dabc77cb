grade-11: the gates' test enables behind buffers of their own
=============================================================

The layout of commit 1450f41: each scan-enable branch that the tree loads with gate test-enable pins drives them through one ``BUFx2`` placed among them (``clock_gate_enable_buffer``), 799 buffers. Built in a build folder of its own (``GRADE_DIR=/var/cache/g12/grade``) from the same sources; views, tables and pictures were rebuilt from it (source commit 1450f41).

- OpenROAD's timer with the slow libraries, the final DEF and its extraction (``report_check_types -max_slew``, as for grade-8 to grade-10) found no pin over its slew limit.
- Flow, one corner at a time: setup +19.3 ps at SS, hold +24.0 ps at SS and +6.6 ps at FF; 36.9 ps of skew among flops at SS on the extracted layout.
- Own checks 0 of 5 failed: insertion 337.5 ps, skew 36.9 ps, clock-path slew 79.7 ps, clock-pin slew 44.6 ps at TT, hold buffers 3.61%, SLVT 14.47%, utilization 67.20%, least memory hold 41.1 ps. Both equivalence proofs EQUIVALENT; model check 0.70 ps.

No sign-off was run on this layout in the session; it is release 2.2's candidate on main.

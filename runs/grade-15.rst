grade-15: the grade's change stage sizes long test-enable buffers
=================================================================

Grade-14's layout (the same as full-13's up to ``4_route``) through the change stage of commit e6519eb, in the working copy of grade-14, then ``make grade-signoff SIGNOFF_FLAGS=--record`` there at commit d1fe187. It is not a clean checkout.

- Change stage: ``ECO test-enable buffers over 100.0 um: 3``, each resized to ``BUFx6f_ASAP7_75t_L`` and its nets routed again.
- OpenROAD's timer with the slow libraries, the final DEF and its SPEF: 182 ps at the worst pin of full-13 (was 365 ps), and no pin over a slew, load or fanout limit.
- ``SIGNOFF PASS h2c1400: 30 passed; not applicable: antenna, levels, faults, record``. Setup +15.2 ps at SS, hold +9.8 ps at FF.
- Own checks 0 of 5 failed: insertion 333.9 ps, skew 36.9 ps, clock-path slew 74.3 ps, clock-pin slew at TT 43.0 ps, hold buffers 3.34%, SLVT 16.01%, utilization 67.10%. Island check, route check (setup +15.8, hold at FF +9.8 ps) and both equivalence proofs passed. ``GRADE CHECKS 0 of 4 failed``.
- The same change-stage code left the 1.2 GHz layout as it was (same ``6_final.def`` SHA-256 after the stage ran again).
- Model checks, on block-2's and grade-15's views: 5.93 and 4.41 ps on ``out_data``'s hold at SS, against 2.0 ps (listed in ``signoff/pending``).

full-13: make signoff from a clean checkout of the two-level build
==================================================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8130d63, 07:58 to 10:31 (2 hours 33 minutes). Both layouts were built side by side in 23 minutes and equal those of block-2 and grade-14 (same SHA-256 of the 1.2 GHz ``6_final.def`` and of the grade's ``4_route.def``).

::

    === grade-signoff (08:19:15)
    FAIL  electrical   11 of 13 items passed, 1262 s
            fail slew/func/SS: 12 pins over; worst gen_lane[1].u_lane.gen_slot[3].u_slot.sum[77]$_DFF_P_/SE 0.3656 ns (at most 0.32)
    SIGNOFF FAIL h2c1400 (not signed off): 28 passed; failed: electrical
    OWN CHECKS 0 of 5 failed      GRADE CHECKS 0 of 4 failed
    === h2c-signoff (09:32:33)
    SIGNOFF PASS h2c: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    OWN CHECKS 0 of 5 failed      H2C CHECKS 0 of 3 failed
    === make signoff (10:31:22): failed: grade-signoff

The lock check is not applicable in a clone with no lock copy beside it, and the record check wrote its figures (``--record``); ``runs/signoff.csv`` takes the 1.2 GHz rows from this run.

The 12 pins share one net, ``clk_gate_enable_net22356``: a ``BUFx2`` that the tree put ahead of gate test enables drives 16 scan-enable loads over 151 um. The flow's timer read 155 ps there, OpenROAD's timer 365 ps with the same DEF and SPEF, as sign-off did. Fix: the change stage makes such buffers a ``BUFx6f`` where the net spans over 100 um (commit e6519eb, run grade-15).

full-14: make signoff of both levels from a clean checkout
==========================================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit ed59a73, 16:38 to 18:29 (1 hour 50 minutes): 13 minutes of layout for both grades side by side, then the grade's views and sign-off from 16:51 and the 1.2 GHz grade's from 17:41. ``make signoff`` ended with status 0. The layouts equal those of full-13 at 1.2 GHz and grade-15 at 1.4 GHz (same SHA-256 of each ``6_final.def``), and the committed abstracts and timing models of both grades equal the rebuilt ones.

::

    === grade-signoff (16:51:08)
    SIGNOFF PASS h2c1400: 29 passed; not applicable: lock, antenna, levels, faults, record
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb
    GRADE CHECKS 0 of 4 failed
    === h2c-signoff (17:41:15)
    SIGNOFF PASS h2c: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb
    H2C CHECKS 0 of 3 failed
    === make signoff (18:28:51): every level passed

The lock check is not applicable in a clone with no lock copy beside it. The record check wrote 14 figures a level, equal to those in ``runs/signoff.csv`` (grade-15 and full-13). The grade's checks are its island check, route check and two equivalence proofs; the 1.2 GHz grade's its route check and two proofs.

Model check
-----------

``make view_check`` and ``make grade-view-check`` in the same clone after the run (8 s each) fail, as on block-2's and grade-15's layouts::

    1.2 GHz  MODEL ss hold  345 ports, worst difference 5.93 ps at out_data[60]
             CHECK model_ports 5.93 2.0 FAIL
    1.4 GHz  MODEL ss hold  345 ports, worst difference 4.41 ps at out_data[90]
             CHECK model_ports 4.41 2.0 FAIL

Setup at SS and both checks at FF differ by at most 1.09 ps. The miss stays in ``signoff/pending``, so the design is not signed off.

A probe on the 1.2 GHz layout, as built in grade-15's build folder, read ``out_data[60]``'s earliest fall at SS through the routed block with the port load set to 0, 5.6, 10, 15 and 22.9 fF: 435.30, 443.66, 448.93, 454.66 and 463.46 ps with the 0.95 early derate, 458.21, 467.01, 472.56, 478.59 and 487.85 ps without it. The model's early fall table holds 452.22, 461.01 and 481.83 ps at 0.17, 5.76 and 23.04 fF, 6.0 ps under the routed figures at each point. The flow's timer and OpenSTA both read the model's arrival as 443.00 ps (466.32 ps from the table, derated), so the gap lies in the written table, not in the reading. The model writer, run again on that layout in a probe session, wrote the same tables with the early and late derates at 1.0 as with the constraints' derates, and in that session, before writing, the earliest fall at ``out_data[60]`` with no port load arrives at 458.21 ps, against the table's 452.22 ps. The probe did not find where the writer's 6 ps arise.

Views after the run
-------------------

The views of both levels were written again in the clone with the supply note's fix (each level's own power row) and the clock-arrival note's new wording, with ``POWER_LEVEL`` set once to a level that the table does not hold, which stopped the views with ``runs/signoff.csv has no power_mw of level nosuch``. No layout stage ran again; the abstracts and models stayed equal to the committed ones. The supply and clock-arrival notes of both grades in ``doc/`` and ``grade/doc/`` come from these runs.

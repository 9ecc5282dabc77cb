grade-3: the whole sign-off of the grade's first layout
=======================================================

``signoff run signoff/h2c1400.toml --record`` on the layout of grade-2 (commit 720415d's sources, working tree, views committed), from 19:28 to 20:25 at patience 3. A first start without ``--record`` was stopped after ten minutes, since the level had no recorded figures yet and the whole run would have to be repeated for them. It ended in SIGNOFF PASS with 30 checks and wrote the level's 14 figures to ``runs/signoff.csv``, so the record check was not compared in this run.

::

    PASS  frozen       3 of 3 items passed, 708 s
    PASS  electrical   13 of 13 items passed, 1028 s
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  corners      11 of 11 items passed, 1060 s
    PASS  lvs          7 of 7 items passed, 1167 s
    PASS  equiv        6 of 6 items passed, 1367 s
    PASS  gatesim      16 of 16 items passed, 1784 s
    PASS  drc          3 of 3 items passed, 1903 s
    PASS  power        4 of 4 items passed, 2199 s
    PASS  ir           2 of 2 items passed, 2558 s
    PASS  clocks       16 of 16 items passed, 3407 s
    PASS  sdc          21 of 21 items passed, 3407 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS h2c1400: 30 passed; not applicable: antenna, levels, faults, record

The other checks (lock, rebuilt, size, placement, structure, design, grid, bench, coverage, crossings, mutants, macros, parasitics, rtl, routing, exceptions, constrained) passed too.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (full-6)
     - 1.4 GHz grade (grade-3)
   * - period
     - 833 ps
     - 714 ps
   * - setup at SS, TT, FF
     - +26.9, +157.0, +203.5 ps
     - +11.1, +100.9, +146.9 ps
   * - hold at SS, TT, FF
     - +28.7, +16.9, +8.4 ps
     - +29.4, +18.3, +8.3 ps
   * - worst setup path at SS
     - not in the record of full-6
     - ``out_ready`` to the enable of the unloader's buffer gate
   * - worst hold path at FF
     - an ECO scan link
     - ``input_carry[181]`` to ``sum_value`` in add/subtract unit 1
   * - synthesized cells
     - 102,587
     - 102,592
   * - cell area
     - 23,023 um2
     - 23,240 um2
   * - cells of the final layout, without taps and fill (flow's count)
     - 122,908
     - 126,899
   * - SLVT cells (own check)
     - 3.16%
     - 14.72%
   * - hold buffers, share of cell area (own check)
     - 3.13%
     - 3.34%
   * - clock insertion, worst pin at SS (own check)
     - 314.4 ps
     - 314.5 ps
   * - skew among flops (own check)
     - 38.4 ps
     - 43.0 ps
   * - global-route overflow after the repair on its routes
     - 216 tracks (release 1.1; the ECO ran no global route)
     - 165 tracks (grade-2)
   * - power on the workload at TT (estimate)
     - 287.1 mW
     - 332.6 mW
   * - static IR drop, worst rail (estimate)
     - 0.55%
     - 0.64% (4.46 mV on VSS)
   * - clock-pin slew at TT
     - 53.4 ps
     - 57.6 ps
   * - skew at port registers, worst
     - not in the record of full-6
     - 12.9 ps at SS against 35.7 ps
   * - signal wire
     - 1.385 m
     - 1.355 m
   * - mutants, all and control
     - 100%, 90%
     - 100%, 90% (survivors 94 and 109, as in release 1.2)
   * - lines and branches covered
     - 100%, 99.4%
     - 100%, 99.4%
   * - cycles a product
     - 38.81
     - 38.81
   * - DRC beyond a stock block's rules, router violations
     - 0, 0 (108 windows)
     - 0, 0 (108 windows)

The frozen table held the pins, the pin order and the outline to release 1.2's final layout with no change. Its other figures (20,698 cells added, 16,707 removed against release 1.2) only say that the grade is a new layout. The power figure rises with the clock, 287 x 833 / 714 = 335 mW, with the macros' 287 mW of it resting on the estimates of the specification. The IR drop counts each register-file macro at 2.1 mW and each microcode or constant macro at 1.4 mW.

The own checks passed on the same layout (``make grade-own-checks``, 59 s), with the grade's ceiling of 70% on the starting utilization, on the change stage's database and its extracted parasitics:

::

    CHECK clock_insertion 314.5 380.0 PASS
    CHECK clock_skew 43.0 60.0 PASS
    CHECK clock_slew 81.8 100.0 PASS
    CHECK clock_pin_slew_typical 57.7 60.0 PASS
    CHECK hold_buffers 3.34 7.00 PASS
    CHECK slvt_cells 14.72 25.00 PASS
    CHECK utilization 66.11 70.00 PASS
    CHECK clock_arrival_pins 58 58 PASS
    CHECK clock_arrival_hold 13.2 0.0 PASS
    CHECK scan_chains 0 0 PASS
    CHECK scan_memory_enables 0 0 PASS
    CHECK xprop_rtl 0 0 PASS
    CHECK xprop_netlist 0 0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb

A first run of the same target named no parasitics, so the checks extracted the routed nets themselves, with no via resistance and no process corner, unlike the flow's extraction, and read 321.1 ps of insertion, 45.2 ps of skew, 59.5 ps of clock-pin slew at typical and 17.6 ps of hold at the macros. Release 1.2's own checks take the extracted parasitics, and commit 128f650 gives them to the grade's too. Since then the own checks take a stage's own extraction by default wherever one lies beside its database.

The clock-pin slew at typical is the figure with least room: 57.7 ps against 60 ps, and 57.6 ps in sign-off. It is 4 ps above release 1.2's 53.4 ps. The grade's tree has 920 clock cells against 784 with the same slew target; the cause of the rise was not traced. The model check of the timing models against the routed block passed with a worst difference of 0.58 ps (``out_data[37]``, SS setup), and the strap currents from sign-off's IR tables come to 475 mA a net, 6.8 to 24.5 mA a VDD strap and 4.4 to 24.7 mA a VSS strap.

Not run on this layout: the release run, which runs on the clean checkout's layout (full-7).

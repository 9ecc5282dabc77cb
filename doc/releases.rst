Releases
========

This note keeps the history of releases 1.0 to 1.2 at 833 ps and 2.0 and 2.1 of the 1.4 GHz grade, as each was signed off, and of the candidates 1.3 and 2.2, which are not signed off. The README gives the current targets and results of both grades, those of releases 1.3 and 2.2. Runs are named as in ``runs/runs.rst``.

Releases 1.3 and 2.2
--------------------

Both grades are laid out from one RTL by the same flow, so the 1.2 GHz grade is no longer an ECO on release 1.1. What changed against releases 1.2 and 2.1:

- The start-spacing change of release 1.2 is part of the RTL and tests (it was a patch on a copy). The ECO's scripts, patches and sign-off configuration stay in ``eco/``, outside the build and CI, and run at commit 48ccd1d.
- Two faults at the ports are mended in the RTL: a message whose program ends at DONE without a last OUT gives up its place in the output order once it heads it (the placed bit), and the ``reg_rst_n`` pin masks the register-port request at the core's synchronizer, so an access that both resets abandon is not performed after them. ``test=point_order`` and ``test=both_resets`` fail on the RTL before the mends. The interface note states the outcomes, and review rows 45 and 46 the mends' review.
- The unloader loads its buffer whole and selects the beat's slice, so ``out_ready`` no longer reaches the buffer's clock gates. At 714 ps that path had failed setup by 2.6 to 27.6 ps (runs grade-12, grade-13, builder-1). The ports see the same values in every cycle.
- The grade's flop tree is designed from the floorplan (``flow/clock_tree.tcl``, the plan's section on it): 16 tiles below an H-shaped trunk, with designed local trees trimmed to one target. Its trunk's cells are legalized after the trim (run grade-12), and the change stage sizes long test-enable buffers by their net's span (grade-15).
- Pins, pin order, outline and the pin table are release 1.2's in both grades.

Releases 1.3 and 2.2 were judged together by ``make signoff`` from a clean checkout of commit ed59a73 (run full-14): SIGNOFF PASS at ``h2c`` with 28 checks and at ``h2c1400`` with 29, the grade's frozen table holding pins, pin order and outline to the 1.2 GHz layout, own checks, the grade's island check, route checks and all equivalence proofs passed. Its layouts are those of full-13 (1.2 GHz) and grade-15 (the grade, after the change stage's fix) byte for byte. The model check fails on both layouts (5.93 and 4.41 ps against 2 ps on ``out_data`` hold at SS) and stands in ``signoff/pending``, so neither release is signed off. The README gives both releases' figures. No ``--release`` run was made.

Targets and results of releases 1.1 and 1.2
-------------------------------------------

Figures are those of the sign-off of the release 1.2 layout, built from a clean checkout (run full-6), beside those of release 1.1 (run full-5), unless the row names another run. The release runs (release-3 and release-2) judged the same layouts.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
     - release 1.1
     - run
   * - setup at SS, 5% OCV, 25 ps uncertainty, both modes
     - 833 ps, no violation
     - +26.9 ps (TT +157.0, FF +203.5)
     - +26.9 ps (TT +157.2, FF +204.9)
     - full-6, full-5
   * - hold at SS, TT and FF, 8 ps uncertainty, both modes
     - no violation
     - +8.4 ps at FF, +28.7 ps at SS, +16.9 ps at TT
     - +10.7 ps at FF, +29.1 ps at SS, +19.1 ps at TT
     - full-6, full-5
   * - die area
     - at most 50,357 um2
     - 50,356 um2, the same outline (frozen check)
     - 50,356 um2 (264.55 x 190.35 um, frozen outline)
     - full-6, full-5
   * - starting utilization, flops as scan flops
     - 66%
     - 66.10% (from the patched RTL's synthesis)
     - 66.06%
     - own cell check, full-6 and full-5
   * - clock insertion, every flop and macro clock pin
     - at most 380 ps
     - 314.4 ps worst pin
     - 314.4 ps worst pin
     - own clock check, full-6 and full-5
   * - skew among flops
     - at most 60 ps
     - 38.4 ps
     - 38.4 ps
     - own clock check, full-6 and full-5
   * - clock-pin slew at typical
     - at most 60 ps
     - 53.4 ps
     - 53.4 ps
     - own clock check, full-6 and full-5
   * - clock-path slew at every corner (SDC limit)
     - 100 ps
     - 74.1 ps at SS
     - 74.1 ps at SS
     - own clock check, full-6 and full-5
   * - hold buffers
     - under 7% of cell area
     - 3.13%
     - 3.13%
     - own cell check, full-6 and full-5
   * - SLVT cells
     - at most 25%
     - 3.2%
     - 3.1%
     - own cell check, full-6 and full-5
   * - static IR drop a rail
     - at most 2%
     - 0.55% (3.8 mV)
     - 0.55% (3.8 mV)
     - full-6, full-5
   * - DRC beyond a stock block's rules, router violations
     - none
     - 0, 0 (108 windows)
     - 0, 0 (108 windows; two more draws of 108 in drc-3 and drc-4, also 0)
     - full-6; full-5, drc-3, drc-4
   * - throughput at two lanes
     - 39.0 cycles a product
     - 38.81
     - 38.81
     - bench run ``test=workload``, full-6 and full-5
   * - message interval at two lanes
     - about 270,000 cycles
     - 272,816, and 482 cycles to the first whole message after a core reset in mid-message, against 259,961 (full-message-3)
     - 272,816 (START_SPACING 260,000)
     - ``make full-message``, full-message-3 and full-message-2
   * - lines and branches covered
     - 90%
     - 100%, 99.4%
     - 100%, 99.4%
     - full-6, full-5
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 90%
     - 100%, 90%
     - full-6, full-5
   * - global-route overflow after the repair on its routes
     - none before detailed routing
     - 216 tracks, from release 1.1; the ECO routes 283 nets and ran no global route of the whole layout
     - 216 tracks, within the held-back share; 0 router violations
     - eco-1; full-5, congestion-2
   * - every bus in ascending bit order along its edge
     - 
     - 7 buses, unchanged (frozen pin order)
     - 7 buses
     - frozen check, full-6; floorplan check, full-5
   * - timing models against the routed block, port paths
     - within 2 ps
     - 0.46 ps (``make eco-view-check``)
     - 0.46 ps
     - eco-3; ``make view_check``, full-5

Other figures of full-6: 102,587 cells in the synthesis of the patched RTL (the equivalence reference), 124,484 placed cells, 23,023 um2 of cell area, 287.1 mW on the workload at TT (estimates, as below), and 1.39 m of signal wire. Sign-off's power groups split the 287.1 mW into 246.9 mW for the macros (estimates), 26.1 mW for the other standard cells (10.7 mW sequential, 15.4 mW combinational) and 14.1 mW for the clock tree (full-11, which rebuilt the layout byte for byte and signed it off again). The ECO added 146 cells (21 flops, 120 gates, 5 hold buffers), removed 32, resized and moved none, and routed 283 nets again.

Other figures of full-5: 102,488 synthesized cells, 124,370 placed cells with taps, buffers and the clock tree, 23,006 um2 of cell area, 287.1 mW on the workload at TT (the SRAM figures are estimates, since the macros have no power model and one typical timing view), and 1.38 m of signal wire on M2 to M7.

Release 2.1
-----------

Release 2.1 was the grade's tape-out database: the grade laid out again with 142 islands of spare cells, with the tree builder's own flop tree, at the release commit a229b56 (layout sources; later commits up to e9515d4 add records). A clean checkout of that commit rebuilds it with ``make grade-signoff``. ``make signoff`` from a clean checkout of e9515d4 (full-11) built it and judged it SIGNOFF PASS with 31 checks, the frozen table holding pins, pin order and outline to release 1.2, with the own checks, island check, route check and both equivalence proofs passing; the release run on that layout (release-6) ended in SIGNOFF PASS with nothing open. Release 2.2, in progress, lays the grade out again with a designed flop tree (README).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1
   * - setup at SS, 5% OCV, 25 ps uncertainty, both modes
     - no violation at the grade's period
     - +6.5 ps at 714 ps (TT +94.5, FF +136.6)
   * - hold at SS, TT and FF, 8 ps uncertainty, both modes
     - no violation; at least +5 ps at FF (own goal)
     - +10.8 ps at FF, +25.9 at SS, +17.7 at TT
   * - input, output and register-port budgets
     - 45%, 50% and 45% of the clock
     - 321.3 ps, 357 ps, 1.8 ns
   * - die area
     - at most 50,357 um2
     - 50,356 um2, outline, pins and pin order held to release 1.2 (frozen check)
   * - starting utilization, flops as scan flops, spare cells included
     - at most 70% (1.4 GHz)
     - 67.20%
   * - spare cells
     - islands at about 20 um, 10 um over the control units, every 20 um along each channel
     - 142 islands, 3,692 cells, 530.0 um2; farthest cell 21.9 um (open), 9.9 um (control), 11.9 um (channels)
   * - clock insertion, every flop and macro clock pin
     - at most 380 ps
     - 342.1 ps
   * - skew among flops
     - at most 60 ps
     - 55.2 ps
   * - clock-pin slew at typical
     - at most 60 ps
     - 47.2 ps
   * - clock-path slew at every corner (SDC limit)
     - 100 ps
     - 88.3 ps
   * - hold buffers
     - under 7% of cell area
     - 3.39%
   * - SLVT cells
     - at most 25%
     - 14.7%
   * - static IR drop a rail (macros at 2.1/1.4 mW, estimates)
     - at most 2%
     - 0.64%
   * - power on the workload at TT (estimate): total, macros, other standard cells, clock tree
     -
     - 332.8 mW: 287.3, 29.9, 15.5
   * - DRC beyond a stock block's rules, router violations
     - none
     - 0, 0 (108 windows)
   * - throughput at two lanes
     - 39.0 cycles a product
     - 38.81
   * - message interval at two lanes, START_SPACING 260,000
     - about 270,000 cycles
     - 272,816 cycles, 194.8 us (grade-function-1)
   * - lines and branches covered
     - 90%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 90%
   * - global-route overflow after the repair on its routes
     - none before detailed routing
     - 427 tracks (grade-5)
   * - timing models against the routed block, port paths
     - within 2 ps
     - 0.50 ps

.. image:: layout-2.1.png
   :width: 400

The picture is release 2.1's routed layout (grade-5, which full-10 and full-11 built again byte for byte).

Release 2.0
-----------

Release 2.0 was the 1.4 GHz grade's first layout (level ``h2c1400``, 714 ps): release 1.2's RTL laid out by the released flow with the grade's constraints, without spare cells, at the release commit 9fce92b. A clean checkout of that commit rebuilds it with ``make grade-signoff``. Its release run (release-4) on the layout of a clean checkout (full-8) ended in SIGNOFF PASS with 30 checks and nothing open, and its figures equal those of its first sign-off (grade-3). Release 2.1 replaces it as the grade's tape-out database.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
   * - setup at SS, 5% OCV, 25 ps uncertainty, both modes
     - no violation at the grade's period
     - +11.1 ps at 714 ps (TT +100.9, FF +146.9)
   * - hold at SS, TT and FF, 8 ps uncertainty, both modes
     - no violation; at least +5 ps at FF (own goal)
     - +8.3 ps at FF, +29.4 at SS, +18.3 at TT
   * - input, output and register-port budgets
     - 45%, 50% and 45% of the clock
     - 321.3 ps, 357 ps, 1.8 ns
   * - die area
     - at most 50,357 um2
     - 50,356 um2, outline, pins and pin order held to release 1.2 (frozen check)
   * - starting utilization, flops as scan flops
     - 66% (1.2 GHz), at most 70% (1.4 GHz)
     - 66.11%
   * - clock insertion, every flop and macro clock pin
     - at most 380 ps
     - 314.5 ps
   * - skew among flops
     - at most 60 ps
     - 43.0 ps
   * - clock-pin slew at typical
     - at most 60 ps
     - 57.7 ps (57.6 ps in sign-off)
   * - clock-path slew at every corner (SDC limit)
     - 100 ps
     - 81.8 ps
   * - hold buffers
     - under 7% of cell area
     - 3.34%
   * - SLVT cells
     - at most 25%
     - 14.7%
   * - static IR drop a rail (macros at 1.8/1.2 and 2.1/1.4 mW, estimates)
     - at most 2%
     - 0.64%
   * - power on the workload at TT (estimate)
     -
     - 332.6 mW
   * - DRC beyond a stock block's rules, router violations
     - none
     - 0, 0 (108 windows)
   * - throughput at two lanes
     - 39.0 cycles a product
     - 38.81
   * - message interval at two lanes, START_SPACING 260,000
     - about 270,000 cycles
     - 272,816 cycles, 194.8 us (grade-function-1)
   * - lines and branches covered
     - 90%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 90%
   * - global-route overflow after the repair on its routes
     - none before detailed routing
     - 165 tracks (grade-2)
   * - timing models against the routed block, port paths
     - within 2 ps
     - 0.58 ps

Sign-off's instance power table splits release 2.0's 332.6 mW at TT into 287.3 mW for the macros (estimates), 29.8 mW for the other standard cells (11.7 mW sequential and 18.1 mW combinational) and 15.5 mW for the clock tree (grade-3's report). The grade-3 record scaled release 1.2's total with the clock and called 287 mW of that the macros' share, which did not match its own total.

Release 1.2
-----------

.. image:: layout-1.2.png
   :width: 400

The picture is the routed layout of release 1.2, built from a clean checkout (run full-6).

Release 1.2 is the ECO layout built from commit ee9a631; later commits add only records and documents. What changed:

- The rule. The interface note's start spacing now counts only the beat 0 of a kept message, and a core reset sets the count to its maximum, so after a dropped message the next whole message starts S cycles after the last kept beat 0, or at once, and after a core reset in mid-message it is not held (interface note, Start spacing). The change had its own review in two rounds, 17 rows in ``doc/design_review.rst``.
- The RTL and tests, as patches in ``eco/``: ``loader_rtl.patch`` adds the kept count and the flop that notes a kept message, ``tests.patch`` the new bench cases (``test=drops``, 37 cases of ``unit-loader-spacing``) and the benches' models of the new rule. ``make`` applies them to a copy in ``build/eco/src``. The sources of release 1.1 are unchanged, and ``make signoff`` still rebuilds and judges its layout.
- The layout, by a scripted ECO stage on release 1.1's signed-off database (``eco/spacing.tcl``, then ``eco/repair.tcl``): the patch logic, synthesized alone, goes into free sites about the loader's counters with every other cell held in place, the new flops join the nearest leaves of the tree that clock the loader and four scan chains, the old compare's cells are removed, hold is mended at the three pins that missed it, and only the touched nets are routed again (runs eco-1 and eco-2).
- Sign-off, by the variant ``signoff/h2c-eco.toml`` of the same locked limits, with a frozen table against release 1.1's layout (pins, pin order, outline, placement and clock tree, with the 21 new flops and the 32 removed cells excepted) and its own goal of hold at FF of at least +5 ps.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - run
   * - ``make test``, on the sources of release 1.1
     - passed
     - full-6
   * - ``make eco-signoff`` (release 1.1's layout, the ECO stage, the hand-off views, sign-off, own checks, route check, equivalence)
     - SIGNOFF PASS, 31 checks with the record; route check and both equivalence proofs passed; own checks failed one of five on the missing note folder, then 0 of 5 after 27e94a3 in the same clone
     - full-6
   * - ``signoff run signoff/h2c-eco.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - release-3
   * - ``.ci/run`` on a fresh clone with an empty HOME
     - passed in 53 minutes beside full-6's sign-off, at 4 threads; its routed DEF equals full-6's
     - ci-4
   * - frozen table
     - pins, pin order, outline, placement and clock tree held, but for the excepted cells: 146 cells added, 32 removed, 0 resized, 0 moved, 283 nets routed again
     - full-6
   * - slack before and after the ECO
     - setup at SS +26.9 to +26.9 ps, hold at FF +10.7 to +8.4 ps
     - full-5, full-6
   * - the patched RTL's unit benches and bench, mutants and coverage
     - passed; 100% and 90% of mutants, 100% of lines and 99.4% of branches
     - full-message-3, full-6
   * - ``make eco-full-message-reset``: one core reset among 32 messages
     - first whole message after it 482 cycles after run, against 259,961 on release 1.1's RTL, which fails the check
     - full-message-3
   * - timing models against the ECO layout (``make eco-view-check``)
     - 0.46 ps worst difference
     - eco-3

The hand-off views of release 1.2 are those of the ECO layout: ``make eco-views`` writes them into ``build/eco/handoff/``, and the abstract and timing models are committed in ``eco/views/``. The generated tables in ``doc/`` follow the ECO layout. The integration notes say what changed for the chip: nothing at the pins, the models by at most 0.5 ps, and four scan chains longer by 5 or 6 flops.

Release 1.1
-----------

Release 1.1 is the layout built from commit df473e3, whose RTL, constraints and flow are those of 027ed38; later commits add only records, documents and the script that sums the strap currents for the integration notes. It differs from release 1.0 only in placement: the add/subtract units' placement regions are gone and global placement aims at a density of 0.62, which took global-route overflow from 2,988 to 216 tracks, setup at SS from +20.5 to +26.9 ps and hold at FF from +5.9 to +10.7 ps (runs congestion-2 and full-5). From a clean checkout with an empty ``build/`` it was built and judged as follows:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - run
   * - ``make test``
     - passed
     - full-5
   * - ``make signoff`` (every stage to GDS, the hand-off views, sign-off, own checks)
     - SIGNOFF PASS, 30 checks; own checks 0 of 5 failed (the first run failed only the record, whose figures rec-3 then renewed)
     - full-5
   * - ``make views``, inside ``make signoff``
     - every view written; the committed abstract and timing models equal the rebuild (``rebuilt`` passed)
     - full-5
   * - ``signoff run signoff/h2c.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - release-2
   * - DRC deck on other draws of windows
     - no marker beyond the stock rules in either draw
     - drc-3, drc-4
   * - timing models against the routed block (``make view_check``)
     - 0.46 ps worst difference, within 2 ps
     - full-5

Closed in this release: global-route overflow at its cause (216 tracks left, within the band), on top of what release 1.0 closed: hold at FF with a real margin (+10.7 ps at sign-off now, from a change-stage margin derived from the flow's agreement with sign-off, run extract-1), every bus in ascending bit order along its edge, the message interval (272,816 cycles with the windowed microprogram and START_SPACING at 260,000, full-message-2), the die-area goal, and the hand-off views with their model check. What stays open is listed below.

Release 1.0 was the layout of commit 010e908, with the add/subtract regions: ``make signoff`` from a clean checkout (full-4) and the release run (release-1) both ended in SIGNOFF PASS, with setup +20.5 ps at SS and hold +5.9 ps at FF. Its records stay in ``runs/``.

The hand-off views are written by ``make views`` into ``build/handoff/`` from the final layout: the GDS as signed off, the LEF abstract, a pin table, timing models at SS, TT and FF (each written with only its corner loaded, from constraints without driving cells), the scan-inserted netlist without fill, decap and tap cells, a scan description of the 16 chains, one SPEF, the SDC of each mode, the port clock latencies and the macro clock-arrival table. The abstract and the three timing models are committed in ``views/`` and held to a rebuild by sign-off. ``doc/integration.rst`` names every file and gives what the chip needs for its clock tree, power grid and start-up. To rebuild them: ``make signoff`` (or ``make finish views``) from a clean checkout, then ``make view_check``.

Runs
====

One row a run that decided something. Slack is at SS with 25 ps uncertainty and 5% OCV, in ps. Hold is the worst hold slack at SS and FF once a clock tree exists. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area um2
   * - synth-1
     - fc2359c
     - synthesis, LANES 1, 2, 3
     - 
     - 
     - 
     - 
     - 
     - 10,902 / 17,457 / 24,028
   * - place-1
     - fc2359c
     - placement
     - -105
     - -2,200
     - 
     - 
     - 
     - 
   * - place-2
     - a362ff8
     - placement
     - +19
     - 0
     - 
     - 
     - 
     - 21,460
   * - cts-1
     - before 7923e12
     - clock tree
     - -99
     - -120
     - +10.0
     - 
     - 
     - 21,893
   * - cts-2
     - before 7923e12
     - clock tree
     - +18
     - 0
     - +10.0
     - 
     - 
     - 22,732
   * - cts-3
     - 7923e12
     - clock tree
     - +22
     - 0
     - +9.7
     - 
     - 
     - 22,666
   * - route-1
     - 7923e12
     - detailed route, change stage, GDS
     - +31
     - 0
     - +5.3
     - 2,452 tracks on 2,386 edges
     - 0 (4,589 before the M5 strip)
     - 22,876
   * - full-1
     - 7923e12
     - sign-off: FAIL
     - +37
     - 0
     - +4.5
     - 
     - 0 beyond stock
     - 22,945
   * - cts-4
     - ced8a54
     - detailed route, change stage, GDS
     - +13
     - 0
     - +2.8
     - 1,434 tracks on 1,408 edges
     - 0
     - 22,834
   * - full-message-1
     - 0c97341
     - RTL simulation, nine messages
     - 
     - 
     - 
     - 
     - 
     - interval 318,116 cycles
   * - full-2
     - ced8a54
     - sign-off: PASS
     - +20
     - 0
     - +0.1
     - 
     - 0 beyond stock
     - 22,903
   * - extract-1
     - 5a51813
     - timing of the full-2 layout on each extraction, and the change stage's margin
     - +19.9
     - 0
     - +0.2 (sign-off +0.1)
     - 
     - 
     - 
   * - congestion-1
     - ace4f0d
     - global route after the tree, pins in bit order, four floorplan and layer changes
     - +3
     - 0
     - 
     - 1,550 tracks, none of the changes taken
     - 
     - 
   * - full-message-2
     - 8eb091f
     - RTL simulation, 24 messages, windowed program and start spacing
     - 
     - 
     - 
     - 
     - 
     - interval 272,816 cycles
   * - route-2
     - 42013ba
     - synthesis to GDS, start spacing, pins in bit order, open extractor, hold margin 8 ps
     - +15.0
     - 0
     - +9.6 (shift +8.2)
     - 2,988 tracks on 2,844 edges
     - 0
     - 22,935
   * - full-3
     - 059139b
     - make test and make signoff from a clean checkout: FAIL on record only
     - +20.5
     - 0
     - +5.9
     - 
     - 0 beyond stock
     - 23,004
   * - drc-2
     - 42013ba
     - DRC deck on another 108 windows
     - 
     - 
     - 
     - 
     - 0 beyond stock
     - 
   * - rec-1
     - 059139b
     - record of the exception figures (sign-off, exceptions and constrained)
     - 
     - 
     - 
     - 
     - 
     - 
   * - full-4
     - 010e908
     - make test and make signoff from a clean checkout: SIGNOFF PASS, own checks passed
     - +20.5
     - 0
     - +5.9
     - 
     - 0 beyond stock
     - 23,004
   * - release-1
     - 010e908
     - sign-off with the release bars on the full-4 layout: SIGNOFF PASS
     - +20.5
     - 0
     - +5.9
     - 
     - 0 beyond stock
     - 23,004
   * - rec-2
     - 6230edd
     - record of the release layout's cell, bench and slack figures
     - +20.5
     - 0
     - +5.9
     - 
     - 
     - 23,004
   * - congestion-2
     - 9e88cff
     - global route after the tree, seven floorplans; regions dropped, density 0.62 taken
     - +20.3 (taken variant, after the repair on the global routes)
     - 
     - +10.0 at FF, estimated
     - 2,988 to 216
     - 
     - 22,772
   * - full-5
     - 027ed38, df473e3
     - make finish and make signoff from a clean checkout; first sign-off failed the record only (wire 11% shorter), second SIGNOFF PASS, own checks passed
     - +26.9
     - 0
     - +10.7
     - 216
     - 0 beyond stock
     - 23,006
   * - rec-3
     - c22539d
     - record of the full-5 layout's size, placement, routing, power and slack figures
     - +26.9
     - 0
     - +10.7
     - 
     - 
     - 23,006
   * - release-2
     - df473e3
     - sign-off with the release bars on the full-5 layout: SIGNOFF PASS
     - +26.9
     - 0
     - +10.7
     - 216
     - 0 beyond stock
     - 23,006
   * - drc-3, drc-4
     - df473e3
     - DRC deck on two more draws of 108 windows of the full-5 layout (seeds 2 and 3)
     - 
     - 
     - 
     - 
     - 0 beyond stock
     - 
   * - ci-3
     - 675a40e
     - .ci/run on a fresh clone with an empty HOME: passed in 23 minutes; the routed DEF equals full-5's
     - +26.7 (flow, routed)
     - 0
     - +1.4 at FF before the change stage
     - 216
     - 0 router violations
     - 22,772
   * - eco-1
     - c48fbae and later
     - ECO stage on release 1.1's layout, from next-state taps (-197 ps) to flop-output taps and hold mended at three pins
     - +26.7 (flow)
     - 0
     - +8.4 at FF (flow)
     - 216, from release 1.1
     - 0 router violations
     - 22,954 (flow)
   * - full-message-3
     - 93cfa6a
     - new bench cases on the patched and release 1.1 RTL; 24 messages, and 32 with a core reset
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-2
     - 93cfa6a
     - whole sign-off of the ECO layout, stopped: parasitics and hold failed at the new flops, unescaped names
     - +26.9
     - 0
     - -4.7 at FF
     - 
     - 0 beyond stock
     - 
   * - eco-3
     - 3a68d21
     - whole sign-off of the ECO layout with --record: SIGNOFF PASS
     - +26.9
     - 0
     - +8.4 at FF
     - 216, from release 1.1
     - 0 beyond stock
     - 23,023
   * - full-6
     - ee9a631
     - clean checkout: make test, make eco-signoff (release 1.1's layout equal to full-5's, ECO layout equal to eco-3's): SIGNOFF PASS; own checks failed one of five on a missing doc folder, then passed
     - +26.9
     - 0
     - +8.4 at FF
     - 216, from release 1.1
     - 0 beyond stock
     - 23,023
   * - ci-4
     - 9bd168c
     - .ci/run on a fresh clone with an empty HOME: passed in 53 minutes beside full-6's sign-off; the routed DEF equals full-6's
     - +26.7 (flow, routed)
     - 0
     - 
     - 216
     - 0 router violations
     - 22,772
   * - release-3
     - ee9a631
     - signoff run signoff/h2c-eco.toml --release on full-6's layout: SIGNOFF PASS, nothing open
     - +26.9
     - 0
     - +8.4 at FF
     - 216, from release 1.1
     - 0 beyond stock
     - 23,023
   * - bench-sim-1
     - f79f0fc (sources of ee9a631)
     - ``make bench-sim`` on release 1.2's patched RTL: all eight runs pass in the four-state simulator, 38.81 cycles a product
     -
     -
     -
     -
     -
     -
   * - checks-1
     - 3d183f6
     - the cell and floorplan checks fail once at a 60% ceiling and pass at 70% and with the released rule; the release checksums fail once on a changed byte and pass on full-6's files
     -
     -
     -
     -
     -
     -
   * - grade-1
     - 037742b
     - 1.4 GHz grade: release 1.2's RTL synthesized at 714 ps and placed in its floorplan by the released flow
     - +9.3 (placed)
     - 0
     -
     -
     -
     - 33,425 with macros
   * - grade-2
     - 720415d
     - 1.4 GHz grade: tree, routing, change stage, GDS and views; route check and equivalence passed
     - +10.5 (one corner), +18.0 routed
     - 0
     - +8.3 at FF
     - 165 (231 at the first global route)
     - 0 router violations
     - 23,171
   * - grade-function-1
     - 720415d
     - 1.4 GHz grade at 714 ps: full-message 272,816 cycles (194.8 us), bench and bench-sim 8 of 8, unit benches passed, 38.81 cycles a product
     -
     -
     -
     -
     -
     -
   * - grade-3
     - 720415d
     - signoff run signoff/h2c1400.toml --record on grade-2's layout: SIGNOFF PASS, 30 checks; own checks, model check passed
     - +11.1
     - 0
     - +8.3 at FF
     - 165
     - 0 beyond stock
     - 23,240
   * - full-7
     - 8e42c17, then 128f650
     - clean checkout: make test passed; make signoff stopped in the sign-off of h2c-eco when the disk filled (mutants check, OSError 28); decides nothing about the layouts
     -
     -
     -
     -
     -
     -
   * - ci-7
     - 9fce92b
     - .ci/run on a fresh clone with an empty HOME at 4 threads: passed in 35 minutes; release netlists equal their sums, three early sign-offs, grade route check, floorplan check and equivalence passed (ci-5 stopped, ci-6 failed on a full disk)
     - +18.0 (flow, routed)
     - 0
     - +2.4 at FF before the change stage
     - 165
     - 0 router violations
     -
   * - full-8
     - 9fce92b
     - clean checkout: make test, release checksums 0 of 6 failed, the grade's layout equal to grade-2's, own checks, route check, equivalence and model check passed; the release run in place of the grade's plain sign-off; make eco-signoff: SIGNOFF PASS for h2c-eco with its checks; release 1.1's sign-off not run
     - +11.1
     - 0
     - +8.3 at FF
     - 165
     - 0 beyond stock
     - 23,240
   * - release-4
     - 9fce92b
     - signoff run signoff/h2c1400.toml --release on full-8's layout: SIGNOFF PASS, 30 checks, nothing open
     - +11.1
     - 0
     - +8.3 at FF
     - 165
     - 0 beyond stock
     - 23,240
   * - slew-1
     - 9fce92b
     - release 2.0's clock-pin slew traced: 57.7 ps at TT on BUFx6f leaves that used the tree's whole aim of 75 ps at SS; aim now 65 ps, 48.7 ps on grade-4
     -
     -
     -
     -
     -
     -
   * - bench-sim-2
     - 9d05e4b
     - bench races removed: every bench run of both benches on the same cycle in Verilator and the four-state simulator at 714 and 833 ps
     -
     -
     -
     -
     -
     -
   * - checks-2
     - 7ef4823
     - spare-island check: passes on grade-4's placed and final layouts, fails with island chan3_1 removed; releases 1.1 and 1.2 unchanged
     -
     -
     -
     -
     -
     -
   * - grade-4
     - 6988400
     - the grade with 142 spare islands (3,692 cells, 530.0 um2), clock slew aim 65 ps, no DC clock gates; own checks and island check passed; sign-off failed max slew on 56 spare scan-enable pins (full-9)
     - +13.6 (one corner)
     - 0
     - +9.6 at FF
     - 181 (184 at the first global route)
     - 0 router violations
     - 23,590
   * - full-9
     - 6988400
     - clean checkout (first start at dd9001d: make test passed, stopped on the grade copy's doc folder): make -j3 signoff built the three layouts in 17 minutes; the grade's sign-off failed max slew at SS on 56 spare scan-enable pins; stopped before releases 1.2 and 1.1
     -
     -
     -
     -
     -
     -
   * - grade-5
     - a229b56
     - release 2.1: spare flops' scan enables moved to the nearest scan flop's branch; own checks, island check, route check, equivalence and model check passed
     - +6.3 (one corner)
     - 0
     - +10.7 at FF
     - 427 (466 at the first global route)
     - 0 router violations
     - 23,565
   * - full-10
     - a229b56
     - clean checkout: make -j3 signoff built the layouts in 15.5 minutes; the grade's sign-off passed every layout check and failed only the record of release 2.0's figures (wire +6.0%, excepted endpoints 606 against 608); grade's own, island, route and equivalence checks passed; stopped in release 1.2's sign-off; release checksums 0 of 6 failed
     - +6.5
     - 0
     - +10.8 at FF
     - 427
     - 0 beyond stock
     - 23,647
   * - release-5
     - 2dbe1ba
     - signoff run signoff/h2c1400.toml --release on full-10's layout after the record renewal (--only routing,exceptions --record): SIGNOFF PASS, 31 checks, nothing open
     - +6.5
     - 0
     - +10.8 at FF
     - 427
     - 0 beyond stock
     - 23,647
   * - skew-1
     - a229b56
     - release 2.1's skew traced (55.2 ps at SS): the late end is the branch under clkbuf_4_14__f_clk, 80 um from its driver on a 267 um net (input slew 88.3 ps), whose 827 flops lie 30 to 60 um south of it; not changed
     -
     -
     -
     -
     -
     -
   * - congestion-3
     - a229b56
     - release 2.1's overflow against the spare islands: 427 tracks, not at the islands (10.1% within 2 um against 16.6% of cells), 22 of 4,946 listed nets touch a spare cell; 195 tracks between limb 5's register file and the constant memories; rise from grade-4 not found
     -
     -
     -
     - 427
     -
     -
   * - full-11
     - e9515d4
     - clean checkout: make -j3 signoff in 3 h 20 min (layouts 17.3 min, then about 61 min a level), 22 GB of build: SIGNOFF PASS at h2c1400 (31 checks), h2c-eco (31) and h2c (30); own checks 0 of 5 failed at each level; grade's island, route and equivalence checks and release 1.2's route and equivalence checks passed; release checksums 0 of 6 failed; release 1.1's route check and equivalence run afterwards in the clone, passed
     - +6.5
     - 0
     - +10.8 at FF
     - 427
     - 0 beyond stock
     - 23,647
   * - release-6
     - e9515d4
     - signoff run signoff/h2c1400.toml --release on full-11's layout: SIGNOFF PASS, 31 checks, nothing open
     - +6.5
     - 0
     - +10.8 at FF
     - 427
     - 0 beyond stock
     - 23,647
   * - ci-8
     - 0085366
     - .ci/run on a fresh clone, empty HOME, 4 threads: passed in 2,263 s; the grade's route check, early sign-off on the placed layout with spare cells, floorplan and island check and equivalence passed
     - +5.9
     - 0
     - +3.2 at FF (before the change stage)
     -
     - 0
     -
   * - tree-1
     - d83e880
     - release 2.2: the grade's flop tree by design (H-tree to 16 taps, gate copies per tile, three-level local trees, trims); skew 36.5 ps and insertion 339.6 ps at SS; own checks, island check, route check, equivalence and model check (0.74 ps) passed; hold buffers 3.56%, above release 2.1's 3.39%
     - +21.9 (one corner)
     - 0
     - +9.4 at FF
     - 237
     - 0 router violations
     - 24,462
   * - full-12
     - cce000a
     - clean checkout: make -j3 signoff built the three layouts in 13.5 minutes (the grade's byte for byte as tree-1's); the grade's sign-off could not read escaped delay-net names and the run was stopped; release checksums 0 of 6 failed on its layouts of releases 1.1 and 1.2
     -
     -
     -
     -
     -
     -
   * - grade-6
     - 04f20a4
     - tree-1's layout with plain delay-net names: sign-off passed every item it reached but electrical (14 gate-copy test-enable pins at up to 335 ps against 320 ps); own, island, route, equivalence and model checks passed
     - +21.9 (one corner)
     - 0
     - +9.4 at FF
     - 237
     - 0 (sign-off drc passed)
     - 24,462
   * - grade-7
     - 6687bf1
     - gate copies on their flops' scan-enable branches: sign-off failed electrical (67 moved gates' own test-enable pins, up to 436 ps), stopped after LVS; model check 4.36 ps on in_valid hold at SS
     - +21.4 (one corner)
     - 0
     - +9.6 at FF
     - 185
     - 0 router violations
     - 24,467
   * - grade-8
     - 36d2e85
     - gates' own test enables moved too; OpenROAD's timer found scan-enable pins up to 348 ps (a 222 um branch), no sign-off
     - +15.7 (one corner)
     - 0
     - +8.9 at FF
     -
     - 0 router violations
     -
   * - grade-9
     - 94aa804
     - repair after the tree caps wire at 150 um; six scan-enable pins still up to 326 ps (scan_en held by case analysis, so the repair left its nets), no sign-off
     - +18.0 (one corner)
     - 0
     - +8.9 at FF
     -
     - 0 router violations
     -
   * - grade-10
     - b8efddb
     - repair after the tree with a 150 um cap, 15% slew margin and case-analysis port nets: sign-off SIGNOFF FAIL, 29 passed, electrical (13 scan-enable pins up to 327 ps) and record (an earlier release's figures) failed; own, island, route, equivalence and model checks passed
     - +18.6
     - 0
     - +8.7 at FF
     -
     - 0 beyond stock
     - 24,504
   * - grade-11
     - 1450f41
     - gates' test enables behind one buffer a scan-enable branch: no slew miss by OpenROAD's timer; own checks, equivalence and model check passed; no sign-off yet
     - +19.3 (one corner)
     - 0
     - +6.6 at FF
     -
     - 0 router violations
     - 24,442
   * - block-1
     - a40142a
     - 1.2 GHz grade from RTL with the port mends, sign-off: 27 passed, power and IR could not run (activity build ended by a process kill outside sign-off)
     - +31.4
     - 0
     - +6.7 at FF
     -
     - 0 router violations
     - 23,001
   * - grade-12
     - 5ae8a13
     - designed tree on the mended RTL: trunk legalized after the trim; skew 49.1 ps, out_ready to the unloader's gates fails
     - -2.6 (one corner)
     -
     -
     - 516
     - 0 router violations
     -
   * - grade-13
     - 0878f44
     - tap nets on M5 and M6 with the doubled rule: skew 43.0 ps, setup worse
     - -18.2 (one corner)
     -
     -
     - 533
     -
     -
   * - builder-1
     - a40142a
     - the tree builder's tree on the same sources: the same gate-enable path fails
     - -27.6 (one corner)
     -
     - +10.0 at FF
     - 380
     -
     -
   * - grade-14, block-2
     - 0a521d7
     - both grades with the unloader's beat select; tree goals met; views committed
     - +16.0 / +31.7 (one corner)
     - 0
     - +9.8 / +8.2 at FF
     - 302 / 1,268
     - 0 router violations
     -
   * - ci-9
     - 8130d63
     - CI's steps on the build of grade-14 and block-2: passed
     -
     -
     -
     -
     -
     -
   * - full-13
     - 8130d63
     - make signoff, clean checkout: SIGNOFF PASS at h2c (release 1.3); grade FAIL on electrical only
     - +32.0 / +16.0
     - 0
     - +8.2 / +9.8 at FF
     - 1,268 / 302
     - 0 beyond stock
     - 23,032 / 24,657
   * - grade-15
     - d1fe187
     - grade's change stage sizes three long test-enable buffers; make grade-signoff: SIGNOFF PASS (release 2.2)
     - +15.2
     - 0
     - +9.8 at FF
     - 302
     - 0 beyond stock
     - 24,657
   * - full-message-4
     - f72f092
     - message interval of both grades on the mended RTL: 272,816 cycles, as release 1.2
     -
     -
     -
     -
     -
     -
   * - full-14
     - ed59a73
     - make signoff of both levels, clean checkout: SIGNOFF PASS at h2c and h2c1400; model check misses (5.93 / 4.41 ps), so not signed off
     - +32.0 / +15.2
     - 0
     - +8.2 / +9.8 at FF
     - 1,268 / 302
     - 0 beyond stock
     - 23,032 / 24,657
   * - ci-10
     - 7c545e4
     - CI from a fresh clone, both grades through detailed routing: passed in 24 minutes
     - +31.9 / +15.7 (routed)
     -
     - +3.5 / +5.4 at FF (routed)
     -
     - 0 router violations
     -

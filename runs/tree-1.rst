tree-1: the grade's clock tree by design (release 2.2)
======================================================

Release 2.2 replaces the tree builder's topology of the grade's flop tree with one built from the floorplan (``flow/clock_tree.tcl``, settings in ``grade/flow/level_settings.tcl``). This run records the path analysis that chose the split lines, the attempts at the local trees, and the layout of commit d83e880 (views and pictures in cce000a), built in the working build folder with eight threads; ``make signoff`` from a clean checkout (run full-12) built the same placed, tree-stage and routed DEFs byte for byte. Its delay nets were then renamed (commit 04f20a4, layout grade-6), with the same cells, wires and timing, and its gate copies' test enables moved (6687bf1, grade-7, the release).

Paths of release 2.1
--------------------

``flow/trace/paths.tcl`` timed full-11's final layout of release 2.1 with one corner and one mode loaded: 3,511 paths with setup at SS in ``func`` (245 under 30 ps) and 3,208 with hold at FF (3,072 under 20 ps; the flow's constraints leave ``scan_en`` free, and ``shift`` gave the same paths). Its worst setup paths were a lane's ``turn`` register fanning out to the slots (6.3 ps, ``gen_lane[1].u_lane.turn[1]`` at (195.1, 158.1) um to a slot flop at (233.1, 81.9) um in the constant memories' channel), the add/subtract units' carry and sum registers across the south half, and ports. ``flow/trace/paths.py`` counted, for orders of median splits, how many part at each depth (setup-critical, 16 tiles):

::

    order   depth 0  1   2   3  same tile   (lane slot at depth 0 / add-subtract at depth 0)
    y x y x     73  87  78   2   32          53 / 0
    x y x y    102  70   4  84   22           0 / 89
    y x x y     73  87   7  89   30          53 / 0
    x y y x    102  70  88   2   22           0 / 89
    32 tiles (y x x y x, x y x y x): the same at depths 0 to 2

Hold-critical paths lie in one tile but for 84 to 100 shift paths and 33 port paths in every order. The order y x x y was taken for the centre's sake (plan, the grade's clock tree). With the first line at the register file's gap rather than the median and the others through the H-tree's nodes, the final tiles part the setup-critical paths as follows:

::

    TILES from build/grade/build/pnr/3_cts.log: 16 tiles, 4 splits
      setup SS, slack under 30 ps: paths by kind and common depth 0..4
        port                   4     6     1     2     0
        add/subtract           0    96     2    10    11
        staging and digit     15     0     2     1     0
        lane slot             98     0     1    23     0
        multiplier             1     0     0     3     0
        control                2     4     1     0     3
      hold FF, slack under 20 ps: paths by kind and common depth 0..4
        shift                  1     8    36    39  2980
        port                   0     0    33     0     0
        add/subtract           0     0     0     0     1
        control                0     0     0     0     8

Trunk
-----

The tree stage's printout (commit d83e880):

::

    TREE core 2.16 2.16 262.39 188.19 um, band 60.48 to 130.80 um, gap between its macro rows 94.08 to 97.20 um, 8 channels
    TREE clk: 34202 flops, 1832 on clk itself, 32370 behind 370 clock gates
    TRUNK clk_trunk_root     BUFx24_ASAP7_75t_SL  at ( 132.03,    2.29) um, point ( 132.25,    0.04), moved  2.48 um
    TRUNK clk_trunk_centre   BUFx24_ASAP7_75t_SL  at ( 120.85,   95.72) um, point ( 132.27,   95.64), moved 11.50 um
    TRUNK clk_trunk_0        BUFx24_ASAP7_75t_SL  at ( 131.60,   33.62) um, point ( 132.27,   33.64), moved  0.70 um
    TRUNK clk_trunk_1        BUFx24_ASAP7_75t_SL  at ( 131.54,  157.54) um, point ( 132.27,  157.64), moved  0.82 um
    TRUNK clk_trunk_00       BUFx24_ASAP7_75t_SL  at (  72.14,   34.42) um, point (  71.61,   33.64), moved  1.32 um
    TRUNK clk_tap_0000       BUFx16f_ASAP7_75t_SL at (  40.61,   16.34) um, point (  40.61,   16.42), moved  0.09 um
    ... (16 taps, each moved 0.09 to 1.05 um by legalization)
    TRUNK run from the root to the centre: 104.6 um
    TRUNK arms to depth 1 (y split): 2 arms, planned 62.00 um, placed 72.52 to 72.85 um, spread 0.4%
    TRUNK arms to depth 2 (x split): 4 arms, planned 60.67 um, placed 59.24 to 61.34 um, spread 3.4%
    TRUNK arms to depth 4 (xy split): 16 arms, planned 48.21 um, placed 47.09 to 49.63 um, spread 5.1%
    TILE 0000 box (2.2, 2.2) to (71.6, 33.6) um, 2190 flops, 1030 sinks, flops' mean (38.4, 18.8), tap at (40.6, 16.3)
    TILE 0110 box (192.9, 2.2) to (262.4, 33.6) um, 3243 flops, 459 sinks, flops' mean (228.2, 17.5), tap at (223.9, 16.1)
    TILE 1000 box (2.2, 95.6) to (71.6, 157.6) um, 1469 flops, 203 sinks, flops' mean (41.4, 138.3), tap at (40.6, 140.5)
    ... (16 tiles of 1,469 to 3,243 flops)
    TREE clock gates: 370 gates, 4343 copies made, 4713 in all, each over at most 20 flops and 24.0 um
    TREE local trees: 253 pad buffers, 796 leaf buffers, 210 mid buffers
    TREE longest net below a tap: 69.8 um, clk_tap_net_1000 (clk_tap_1000 to clk_mid_1000_1)

The planned arm of level 1 is 62.0 um; the placed arms add the centre buffer's 11.5 um offset to both. The longest net below a tap is a tap's own net, which spans its tile.

Attempts
--------

Each attempt was judged at the tree stage on estimated wires with a script that loads the placed layout and runs the tree script alone (about a minute), and the promising ones through the whole flow.

1. The builder's local trees (the plan's first design), 13 settings: cluster size 24 to 40, cluster diameter 20 to 30 um, distance between tree cells 30 to 45 um or free, LVT and SLVT buffers, 16 and 32 tiles, gates copied per tile over 24 to 48 flops. The builder put its own root buffer behind each tap and built binary levels above its leaves, 3 to 7 cells below a tap, with tile mid-ranges spread over 41 to 77 ps and the latest flop at 335 to 413 ps before any trim. Tap sizes alone moved a tile by about 5 ps. Not taken through the flow.
2. Designed local trees (gate, leaf and mid levels) with the trims. Routed through the flow: skew 42.6 ps at SS and insertion 355.7 ps with the trims judged before the trunk's doubled rule was priced; then, with the rule priced first and the slew at each driver's loads held to the aim, 31.6 ps and 342.1 ps. The tap drivers' delay buffers were LVT ``BUFx2`` of about 30 ps, twice the trims' step.
3. As 2, with SLVT ``BUFx2`` delay buffers of about 20 ps and a 12 ps step, and small gate groups kept apart where joining them would exceed the span: 27.3 ps and 303.8 ps at the tree stage, 36.5 ps and 339.6 ps routed. This is release 2.2.

Judged and not kept, at the tree stage: tiles' means rather than mid-ranges as the tap target (38.8 ps), SLVT mids (34.1 ps), gates over at most 16 flops (34.7 ps), 32 tiles (30.7 ps, latest 315.6 ps against 311.1), the doubled rule on the taps' nets (35.4 ps).

Tile ranges
-----------

At SS, midway between early and late arrival, in ps. The tree stage's figures are on estimated wires in a session with both corners loaded; the change stage's are on the routed layout's extraction, where the flops arrive about 30 ps later.

::

    tile  tree stage, before the trim    after the trim                  extracted (change stage)
    0000  249.8 to 276.4 (26.6) 263.1   279.2 to 301.0 (21.9) 290.1   305.8 to 330.4 (24.7) 318.1
    0001  265.1 to 301.3 (36.1) 283.2   276.5 to 298.1 (21.6) 287.3   303.0 to 331.3 (28.3) 317.2
    0010  249.1 to 282.2 (33.1) 265.6   276.8 to 297.6 (20.8) 287.2   306.1 to 328.4 (22.3) 317.3
    0011  251.9 to 284.7 (32.8) 268.3   277.9 to 301.4 (23.5) 289.7   303.0 to 333.6 (30.6) 318.3
    0100  256.0 to 285.4 (29.4) 270.7   277.9 to 294.6 (16.7) 286.3   307.8 to 329.7 (21.9) 318.7
    0101  250.3 to 280.1 (29.7) 265.2   278.1 to 296.3 (18.2) 287.2   306.5 to 329.3 (22.8) 317.9
    0110  259.7 to 286.2 (26.4) 272.9   281.0 to 303.0 (21.9) 292.0   312.3 to 334.5 (22.2) 323.4
    0111  265.9 to 296.8 (30.8) 281.3   276.6 to 300.5 (23.9) 288.5   307.2 to 332.6 (25.4) 319.9
    1000  254.3 to 282.4 (28.1) 268.3   276.7 to 297.9 (21.2) 287.3   305.3 to 326.7 (21.5) 316.0
    1001  255.8 to 270.5 (14.7) 263.1   277.9 to 293.9 (16.1) 285.9   304.8 to 323.1 (18.3) 313.9
    1010  257.7 to 284.3 (26.6) 271.0   279.6 to 303.8 (24.2) 291.7   309.2 to 339.5 (30.3) 324.4
    1011  255.9 to 284.4 (28.5) 270.1   280.3 to 296.8 (16.6) 288.6   304.9 to 326.5 (21.6) 315.7
    1100  260.9 to 290.0 (29.1) 275.5   276.7 to 297.3 (20.6) 287.0   307.1 to 332.0 (24.9) 319.5
    1101  262.2 to 280.8 (18.7) 271.5   281.0 to 296.4 (15.5) 288.7   311.3 to 328.8 (17.5) 320.0
    1110  259.2 to 286.6 (27.4) 272.9   280.0 to 299.8 (19.7) 289.9   308.1 to 327.9 (19.8) 318.0
    1111  249.5 to 272.8 (23.4) 261.2   276.8 to 295.4 (18.6) 286.1   303.4 to 323.8 (20.5) 313.6
    TILES before: mids 261.2 to 283.2 ps, flops 249.1 to 301.3 ps, skew 52.2 ps at SS
    TRIM target 282.7 ps; pass 3 of 3 kept
    TILES after: mids 285.9 to 292.0 ps, flops 276.5 to 303.8 ps, skew 27.3 ps at SS
    TILES extracted: flops 303.0 to 339.5 ps, skew 36.5 ps at SS
    TAPS skew 36.5 ps at SS against the goal of 40.0 ps; 0 tap drivers resized

Routing added 9.2 ps to the skew, about the 10 ps that the plan kept for it. The late end is tile 1010's: its tap net reaches mids up to 40 um away over 163 um of wire with 16 loads, and the farthest mid's input edge is 64.6 ps at SS. The tree stage gives every free clock net that spans 40 um or more and drives no register the trunk's rule on M5 and M6, which takes in the taps' nets; the router left part of ``clk_tap_net_1010`` off those layers, as a warning in the route check's log says (``tools/README.rst``), the one tap net that it did not keep there.

The skew trace (``make grade-trace``, as skew-1 read release 2.1) on the final layout:

::

    FLOPS 34201, arrival 303.0 to 339.6 ps, skew 36.5 ps, 249 at 330.0 ps or later
    LEVEL 1: one branch, clk_trunk_centre
    LEVEL 2: 2 branches; clk_trunk_0 holds 146 of the 249 late flops, 18130 flops, mean 317.5 ps against 317.4 elsewhere
    LEVEL 3: 4 branches; clk_trunk_10 holds 101 of the 249 late flops, 7840 flops, mean 317.5 ps against 317.5 elsewhere
    LEVEL 4: 16 branches; clk_tap_delay_101020124 holds 101 of the 249 late flops, 2015 flops, mean 322.1 ps against 317.2 elsewhere
    LEVEL 6: 307 branches; clk_mid_1010_5 holds 68 of the 249 late flops, 171 flops, mean 328.0 ps against 317.4 elsewhere
    LEVEL 7: 1305 branches; clk_leaf_0110_57 holds 38 of the 249 late flops, 72 flops, mean 329.3 ps against 317.4 elsewhere
    SPARE FLOPS 282, arrival 305.3 to 324.6 ps

Against release 2.1 (skew-1), the halves and quarters of the tree now arrive within 0.1 ps of each other, and the spread lies in the tiles and below.

Before and after
----------------

Release 2.1's figures are full-11's sign-off and own checks; the middle column is this layout's own checks, flow reports and traces. The released layout, grade-7, differs in its scan enables; its figures are in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - tree-1
   * - skew among flops of ``clk`` at SS, TT, FF (own clock check)
     - 55.2, 44.8, 38.8 ps
     - 36.5, 30.6, 28.2 ps
   * - flops of ``clk`` at SS: least, mean, greatest
     - 286.9, 308.9, 342.1 ps
     - 303.0, 317.5, 339.6 ps
   * - greatest insertion at TT, FF
     - 264.2, 220.1 ps
     - 268.3, 229.9 ps
   * - memory clock pins lead their flops at SS; least memory hold at FF
     - 77.8 to 94.9 ps; 30.5 ps
     - 88.8 to 106.4 ps; 37.6 ps
   * - setup at SS; hold at SS and FF (flow, one corner at a time)
     - +6.3; +25.9, +10.7 ps (grade-5)
     - +21.9; +26.9, +9.4 ps
   * - hold buffers (own cell check)
     - 3.39% of cell area
     - 3.56% (11,292 buffers, 872.7 um2; 9,244 of them on scan inputs)
   * - cells of the clock trees (``flow/trace/clock_cells.tcl``)
     - 737 builder buffers, 2,693 gate copies and 370 gates for ``clk``, 42 on the memory branch, 9 for ``reg_clk`` (the tree stage's log); area not measured, the database being gone
     - 6,431 cells, 1,776 um2: 4,713 gates (370 and 4,343 copies, 1,414 um2), 1,284 buffers of the designed tree (8 trunk, 16 taps, 210 mids, 796 leaves, 253 pads, 383 delay buffers), 51 builder buffers (memory branch and ``reg_clk``)
   * - wire of the clock nets
     - 109,527 um at the tree stage (builder's estimate)
     - 85,549 um routed
   * - clock-pin slew at TT; clock-path slew at SS
     - 47.2; 88.3 ps
     - 47.2; 77.1 ps
   * - SLVT cells; starting utilization
     - 14.72%; 67.20%
     - 14.64%; 67.20%
   * - global-route overflow after the repair on its routes
     - 427 tracks
     - 237 tracks
   * - wire length
     - not recorded for grade-5
     - 1,408,422 um

The overflow, 237 tracks on 226 edges (horizontal 218), lies above release 2.0's 165 tracks. ``flow/trace/congestion.py`` puts most of it in the east, in the 20 um squares at (200, 60) um (55 tracks), (200, 40) (29) and (200, 80) (20), that is between limb 5's register file and the constant memories and south of them, where congestion-3 found release 2.1's; 2.1% of it lies within 1 um of a spare island, against 6.8% of the standard cells there.

Hold buffers
------------

Hold buffers rose from 3.39% to 3.56% of the cell area, above release 2.1's figure that the issue holds as a ceiling. 9,244 of the 11,292 sit on paths into scan inputs. The chains are stitched by location and clock gate at placement, before the tree; the tree then splits each gate's flops into copies of at most 20 by tile and place, so consecutive flops of a chain now hang on different gate copies, leaves or tiles far more often than on release 2.1's copies, and the shift path between them needs a buffer where the capturing flop's clock comes later. The tree stage inserted 5,984 hold buffers (1.96%), the routed layout needed 8,414 (2.69%) and the change stage ended at 11,292 with its 8 ps margin. A count on the final layout of each scan input's path from the previous flop of its chain, by where the two flops' clocks part, and of the hold buffers on it:

::

    flops' clocks part        shift paths   hold buffers
    same gate copy                 21,515              0
    same leaf, other gates          1,476            126
    same mid, other leaves          1,862            956
    same tap, other mids            5,321          4,374
    other tiles                     3,925          3,780

Not fixed in this release. One fix was tried through the whole flow in a build folder of its own: gate copies cut into runs along the chains rather than by place (``clock_gate_groups chain``, left off). It made 4,973 gates, skew 34.5 ps and 11,199 hold buffers, so 93 fewer; fewer consecutive flops shared a gate (20,725 shift paths), since a run ends wherever a chain's next flop would stretch the gate's span. The cost lies in the shift paths between mids and between tiles, which a chain stitched by location crosses about 9,200 times; the fix that this points to, not tried, is to stitch the chains again after the tree in the order of its tiles, mids and leaves.

Checks on this layout
---------------------

Own checks 0 of 5 failed; island check, route check (0 unlisted misses; setup +25.1 ps at SS, hold +9.7 ps at FF), both equivalence proofs (EQUIVALENT) and the model check (0.74 ps) passed:

::

    CHECK clock_insertion 339.6 342.1 PASS
    CHECK clock_skew 36.5 40.0 PASS
    CHECK clock_slew 77.1 100.0 PASS
    CHECK clock_pin_slew_typical 47.2 60.0 PASS
    CHECK hold_buffers 3.56 7.00 PASS
    CHECK slvt_cells 14.64 25.00 PASS
    CHECK utilization 67.20 70.00 PASS
    CHECK scan_chains 0 0 PASS
    OWN CHECKS 0 of 5 failed on build/pnr/5_final.odb
    PASS  spare_open             open area: 113530 cells, farthest remap35467 at (50.03, 95.98) um is 21.92 um from chan0_2
    MODEL CHECK PASSED: worst difference 0.74 ps (out_data[25], ss setup)

The clock check holds the grade to 40 ps of skew and 342.1 ps of insertion from this release (``CLOCK_SKEW_MAX``, ``CLOCK_INSERTION_MAX``). Given tighter goals on the same layout it fails as it should:

::

    make -C build/grade/src clock_check CHECK_DB=build/pnr/5_final.odb CHECK_SPEF=build/pnr/5_final.spef CLOCK_SKEW_MAX=30 CLOCK_INSERTION_MAX=330
    CHECK clock_insertion 339.6 330.0 FAIL
    CHECK clock_skew 36.5 30.0 FAIL

On an earlier routed layout of attempt 2, whose tap drivers the trim had sized down to ``BUFx8`` on nets too long for them, it failed the clock-path slew (102.2 ps against 100 ps at ``clk_mid_1000_1/A``), which led to holding each trim to the slew at its driver's loads.

The 21 nets named after the original gates' escaped names (``clk_delay_net_gen_lane\[0\]...``) are written into the extraction with other escapes, and the timer finds them by their pins, with a warning (``tools/README.rst``); their wires are under 2 um.

congestion-2: the overflow's cause in the add/subtract regions, and placement without them
==========================================================================================

The released layout (route-2, full-4) ended global routing 2,988 tracks over the adjusted capacity after the repair on the global routes. Congestion-1 had placed the overflow in the north strip and at the mouth of the limb-4 channel. This run reads the same congestion report against the placement, finds the cause in the add/subtract units' placement regions, and judges seven floorplans at the first global route after the tree, all with the synthesized netlist of commit 9e88cff and the same pins (build folders ``ovf/*``, 4 threads; the chosen one then ran at 8 threads as full-5 and gave the same figures).

Cause
-----

Binned in 20 um squares, the overflow of the released layout stood in two columns, x = 80 to 100 um and x = 160 to 180 um, north and south of the band. Those are the west and east edges of the two add/subtract regions (x = 89.1 to 175.5 um, 21.6 um high, against the band), which also lie in front of the channels of limbs 1 and 4. The nets on the overflowing edges belonged to the add/subtract units, the lanes and the register file's column and copy logic.

Each region was made for its unit's registers, the only cells that the synthesized netlist names by unit. The placer kept every other cell out of them: each region held 610 to 620 um2 of cells in 1,866 um2 (33%), all of them the unit's own registers, while the rows beside it were packed to 78 to 86% (cell area in 20 um squares, fill excluded). The unit's adders, which carry no unit name, were placed around the region, and the rest of the logic was pushed into the strips on either side. The overflow lay where that packed logic met the region's edges.

Variants
--------

Overflow is in tracks over the adjusted capacity, at the first global route and after the repair on its routes. Setup is at SS after that repair. Hold cells are a share of the cell area.

.. list-table::
   :header-rows: 1

   * - variant
     - placed setup
     - overflow
     - setup after repair
     - hold cells
     - SLVT
   * - released floorplan: regions 86.4 x 21.6 um, density 0.72
     - +18.3
     - 3,527 / 2,988
     - -0.8
     - 2.02%
     - 10.0%
   * - regions 86.4 x 10.8 um, sized to the registers
     - +19.4
     - 1,134 / 1,101
     - +10.1
     - 2.22%
     - 7.3%
   * - no regions, density 0.72
     - +40.0
     - 383 / 356
     - +16.5
     - 2.68%
     - 8.6%
   * - no regions, density 0.66
     - +13.0
     - 168 / 166
     - +9.7
     - 2.80%
     - 4.8%
   * - no regions, density 0.62 (taken)
     - +49.8
     - 254 / 216
     - +20.3
     - 2.44%
     - 3.2%
   * - lane strips: each lane and its unit (registers and the gates that feed only them) in the whole strip on its side of the band, as the architecture's floorplan puts them
     - -44.6
     - global routing failed (GRT-0116): 1,697 nets cross the limb-4 channel of copy B, which has 1,284 tracks
     - 
     - 
     - 
   * - lane strips 8 um inside the core edge, so that port logic keeps the edges, density 0.72
     - +43.0
     - 2,844 / 2,773
     - -6.2
     - 3.50%
     - 14.3%
   * - the same at density 0.62
     - -2.3
     - 1,712 / 5,706
     - -5.0
     - 3.40%
     - 10.9%

The regions were dropped. They had been added at place-2, when they took the first placement from -4 to +19 ps; with the later netlist, setup repair at placement and the tree, placement without them reads better, not worse. At the target density of 0.72 the placer still packed cells against free space; a target of 0.62, a little above the 56% that the synthesized cells fill of the core outside the macros, spread them evenly (70 to 77% in every 20 um square of the strips once the repair and hold buffers are in) and gave the best setup and the fewest SLVT cells. The results do not fall steadily with the density (0.66 gave less overflow than 0.62 but 10 ps less setup), so the choice rests on setup and overflow together, not on a trend.

The lane strips follow the architecture's floorplan, lane 0 and unit 0 north of the band and lane 1 and unit 1 south of it. They keep every other unit's logic, about 3,400 um2 with the loader, sequencer, unloader, register port and the register file's own logic, out of both strips, so that it crowds into the band and its channels. With the strips from edge to edge global routing could not finish; with a ring left for the port logic it routed with more overflow than the released layout, missed setup and needed more hold buffers. Without regions the placer puts both add/subtract units south of the band near its middle (centroids at (139, 34) and (138, 32) um), lane 0 two-thirds north and lane 1 half north; the plan states this deviation.

Result at 8 threads (full-5)
----------------------------

The flow from a clean checkout of commit 027ed38 gave the same global-route figures at 8 threads: 254 tracks at the first global route and 216 after the repair on its routes, against 3,527 and 2,988 for the released layout. Detailed routing ended with 0 violations. What remains lies in the band: 203 of the 216 tracks within its height, where the channels' registers reach the macro pins on M4, a horizontal layer, and 115 in and at the south mouth of the limb-4 channel of copy B (x = 160 to 185 um, y = 45 to 100 um). At most 26 tracks fall in any 5 um square. It stays within the share that global routing holds back, as before, but that share is now almost untouched.

congestion-1: global-route overflow, its cause and four changes tried
=====================================================================

Global routing of the cts-4 layout ended 1,434 tracks over the adjusted capacity, and the layout with the pins in bit order (commit of this record) ended 1,550 tracks over at the first global route after the tree. Detailed routing was clean in both, because every overflowing edge still has free tracks: the overflow is taken from the 25% of each layer that is held back for the detailed router.

Cause
-----

The congestion report's edges were binned and the nets on them listed. Almost all of the overflow is horizontal (1,361 of 1,434 tracks at cts-4; M4 593 and M6 626 of 1,550 with the new pins) and lies in two places:

- The strip between the register-file band and the north edge, from x = 80 to 160 um (704 tracks with the new pins). It holds lane 1, whose slot registers, multiplier and write-back logic fill the 57 um between the band and the die edge; the nets there are the lane's own, running along the strip. The placer's routability mode is already active and reports the top 1% of the routing estimate at 1.36 times its target there.
- The mouth of the limb-4 channel at (177, 58) um, where the channel's capture registers meet the north-east corner of the region of add/subtract unit 1. The nets there run into that corner from limb 5, the constant memories and the unloader, all east of the region.

Changes tried
-------------

Each change was judged at the first global route after the tree, with the same netlist and pins (build folders ``exp-region/*``).

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - overflow, tracks
     - setup after the tree
   * - none (pins in bit order)
     - 
     - 1,550 (M4 593, M6 626)
     - +3.2 ps
   * - add/subtract regions 136 x 13.5 um across all six limbs
     - each limb's bits drop straight into the region
     - not reached
     - -96 ps during repair, stopped
   * - add/subtract regions moved 15.5 um east
     - region ends under macro bodies, nearer the constants
     - 3,019 (M4 1,518)
     - +8.3 ps
   * - global placement with ``-routability_driven``
     - swells cells where routes crowd
     - 1,550, placement identical
     - +3.2 ps
   * - M6 straps at 8.64 um in place of 4.32 um
     - frees 11% of M6 where the overflow is horizontal
     - 1,642 (M6 486, M4 803)
     - -42 ps
   * - 0.15 held back on M4 to M7, 0.25 on M2 and M3
     - no cell pins above M3
     - 216 (cts-4 layout)
     - 
   * - 0.10 held back on M4 to M7
     - as above
     - 14 (cts-4 layout), with 8.7% of the die above what detailed routing can fill
     - 

None was taken. The region changes moved the overflow or broke timing, routability-driven placement was already in effect, and the wider strap pitch only moved the horizontal demand from M6 to M4. Holding back less of the upper layers brings the count near zero, but it does so by counting the reserve as capacity, which leaves exactly the room for later metal changes that the review row asks for, so it was not taken.

What limits it is the horizontal demand of lane 1 in the north strip, which in the fixed outline cannot be given more height without moving the band, and the funnel of eastern nets into the corner of the add/subtract region. The layout keeps its overflow inside the held-back share, with detailed routing clean. On the start-spacing netlist (route-2, the released layout) it came to 2,988 tracks after the repair on the global routes, in the same two places. Not tried: a fence that spreads lane 1 along the strip, and a register-file band moved south to give the north strip more height.

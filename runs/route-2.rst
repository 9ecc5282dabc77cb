route-2: start-spacing RTL, pins in bit order, open extractor and hold margin
=============================================================================

The first layout of the RTL with the start spacing (commit 42013ba, synthesis 102,522 cells), with every bus in bit order along its edge, parasitics from the open extractor after routing and after the change stage, and the change stage's 8 ps hold margin. It ran from synthesis to GDS in 17 minutes at 8 threads, in the frozen outline (264.55 x 190.35 um, 66.06% starting utilization).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - hold cells
   * - clock tree
     - -3.6
     - +15.9
     - +10.0
     - 1.55%
   * - routed, open extractor
     - +16.0
     - +15.8
     - +1.5
     - 2.02%
   * - change stage, open extractor
     - +15.0
     - +28.2
     - +9.6 (shift +8.2)
     - 2.63%

The change stage added 1,870 hold buffers, and no end was left for the patch. Detailed routing was clean after routing and after the change (0 violations each). The floorplan check passed, with 7 buses in ascending bit order; on the earlier layout it had failed with ``in_data[5] not beyond bit 4``.

Global routing ended 2,988 tracks over the adjusted capacity after the repair on its routes (3,527 at the first global route), against 1,550 for the old netlist with the same pins (congestion-1). The overflow lies in the same two places, the north strip of lane 1 and the mouth of the limb-4 channel, and all of it within the held-back share, so detailed routing stayed clean. Its cause and the changes tried are in congestion-1; no change was taken.

The model check of the hand-off views (``make view_check``) on this layout passed: the timing models and the routed block agree on the 345 stream and register-port ports within 0.53 ps (SS setup, ``out_data[90]``), 0.45 ps (SS hold), 0.34 ps (FF setup) and 0.26 ps (FF hold). On the full-2 layout, models written from constraints without the OCV derates failed the same check by 27.45 ps, and models written with the driving cells kept came out identical to the good ones, so they cannot serve as the failing input.

Not run on this layout in the working tree: sign-off, which ran on the clean checkout of the same inputs (full-3).

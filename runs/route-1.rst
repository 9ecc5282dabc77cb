route-1: register-file pin edges
================================

The first detailed route stopped after six rounds with 4,589 violations, the router judging that the count no longer fell. Nearly all of them lay on the pin edges of the register-file macros, in the six limb channels:

::

   Metal Spacing M4   1977      Short M4    931      Lef58EolKeepOut M4   612
   Lef58EolKeepOut M5  314      Short M6    119      Short M5            113

A register-file pin is a 24 nm square of M4 at the macro's edge, and the macro's own VDD and VSS stripes start 24 nm inside it, where the abstract's M4 obstruction leaves a gap. The router entered the pins with a via up to M5 and laid the via's M4 patch inward, over the supply stripes (``RECT ( 11 -12 61 12 )`` at every such pin). The other memories' abstracts cover this strip with their obstruction and routed clean.

- An M4 routing obstruction over the strip left 2,520 pins reachable only through a blockage, and the route reached 9,611 violations before it was stopped.
- An M5 obstruction 0.1 um wide along each register-file pin edge forbids the via straight up from the pin, so every pin is entered on M4 from outside the macro. The route then closed in nine rounds and 46 s.

.. list-table::
   :header-rows: 1

   * - pin edge
     - violations
     - detailed route wall
   * - as placed
     - 4,589
     - 58 s, stopped
   * - M4 closed over the strip
     - 9,611 after 6 rounds
     - stopped
   * - M5 closed over the edge
     - 0
     - 46 s

Global routing ends with 2,386 gcell edges over the capacity left after the 25% adjustment, by 2,452 tracks, all within free tracks; 0.7% of the die is above what detailed routing can fill, in the register-file channel of limb 4. Detailed routing is clean, so the adjustment was kept.

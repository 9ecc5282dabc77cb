place-1 and place-2: first placed timing
========================================

The first placement (place-1) read WNS -105 ps and TNS -2.2 ns at SS. The worst paths, by unit:

- ``mod_addsub``: the input register's carry and save words into the sum register, -105 ps. A 384-bit carry-propagate add in one stage, with the unit's cells spread along the band.
- ``mont_lane``: the slot turn counter into a slot's partial sum, -58 ps.
- ``loader``: the reduction loop on ``acc``, -32 ps.

Synthesizing for the floorplan or with a 10% derate changed little (-103 and -97 ps), so the cause was placement, not mapping. Two changes followed:

- Setup repair after ``repair_design`` in the placement stage: WNS -4 ps, TNS -9 ps.
- A compact region for each add/subtract unit beside the register file, so that its adders are not stretched along the band: WNS +19 ps, TNS 0.

.. list-table::
   :header-rows: 1

   * - variant
     - WNS ps
     - TNS ps
   * - first placement
     - -105
     - -2,200
   * - floorplan-aware synthesis, or 1.10 derate
     - -103, -97
     - -4,300, -3,700
   * - setup repair after placement
     - -4
     - -9
   * - and a region for each add/subtract unit
     - +19
     - 0

Placed utilization with taps and repair buffers is 69.1%, and SLVT cells are 9.8% of placed cells. The worst paths are now the add/subtract sum stage (+19 ps), the microcode read into the sequencer's hazard check (+21 ps) and the loader's reduction loop (+23 ps).

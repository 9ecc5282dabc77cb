slew-1: the grade's clock-pin slew traced
=========================================

Release 2.0's clock-pin slew at TT was 57.7 ps against the limit of 60 ps, 4 ps above release 1.2's with the same tree settings. The slew was read at every flop clock pin of the two final layouts (release 2.0 from grade-2, release 1.2 from its rebuild in the working build folder) with their extracted parasitics, one corner loaded at a time, and grouped the leaf nets by driver.

The worst pins of release 2.0 were the 45 flops of the add/subtract unit's input registers (``gen_addsub[0].u_addsub.input_save`` and ``input_carry``) on one leaf net behind the unit's input clock gate, driven by a ``BUFx6f``:

::

    TT  57.7  clknet_leaf_2__036331_  BUFx6f  45 flops  box 8.5 x 9.9 um   (driver output 46.9 ps, input 21.2 ps)
    TT  50.5  clknet_leaf_9__036199_  BUFx6f  48 flops
    TT  50.5  clknet_leaf_5__036331_  BUFx6f  41 flops
    SS  74.2  clknet_leaf_2__036331_  BUFx6f  45 flops

The slew at SS is 74.2 ps, just under the tree's aim of 75 ps at SS, and the ratio of SS to TT on these nets is 1.29. The builder sizes each leaf driver until the aim is met and no further, so an aim of 75 ps at SS is about 58 ps at TT: the setting itself lay 2 ps under the limit. Release 1.2's tree stayed well below the aim (53.4 ps at TT), with more ``BUFx12f`` leaf drivers. The grade's tree used the aim in full:

.. list-table::
   :header-rows: 1

   * - leaf nets by driver
     - release 1.2
     - release 2.0
   * - ``BUFx6f``
     - 163 nets, up to 50 flops
     - 201 nets, up to 53 flops
   * - ``BUFx12f``
     - 84 nets
     - 41 nets
   * - tree cells ``BUFx6f`` / ``BUFx12f``
     - 225 / 374
     - 633 / 109

The cause is the aim, not the structure, and about 290 spare flops were to join the tree. The grade's tree now aims at 65 ps at SS (about 50 ps at TT), in ``grade/flow/level_settings.tcl``. On the grade's release 2.1 layout (grade-4), read the same way:

::

    TT  48.7  clknet_leaf_1__036210_  BUFx6f  43 flops
    TT  47.4  clknet_leaf_3__036210_  BUFx6f  43 flops
    TT  46.8  clknet_leaf_8__036371_  BUFx6f  42 flops

with 185 ``BUFx6f`` and 72 ``BUFx12f`` leaf nets. The final layout of release 2.1 (grade-5, with the spare flops' scan enables moved) reads 47.2 ps at TT in the own clock check. The clock pins of clock gates are not among the pins that the limit names; the slowest of them reads 64.8 ps at SS on an ``ICGx1`` copy in the register file. The reading script was run from a scratch folder and is not kept.

cts-2: clock gates split by the script or copied by the tree builder
====================================================================

cts-1 missed setup into the enables of two large clock gates, whose clock pins the tree builder reaches early. Two ways of shortening the subtree under a gate were tried at the clock-tree stage, before repair.

- Split by script: every gate over 128 registers was cut, by halving its registers along the longer side of their spread, into 88 copies sharing the enable. The builder still hung each copy high, with clock arrivals of 123 to 157 ps against registers at about 330 ps, and the enable nets now drove up to eight gates: the loader's enable missed by 321 ps before repair, and the latest flop rose to 361 ps.
- Copies made by the tree builder (``-clone_clock_gates``): 2,381 copies, each placed beside its own group, and the tree came out shallower and evener.

.. list-table::
   :header-rows: 1

   * - tree
     - latency ps
     - skew ps
     - clock wire um
     - clock buffers
   * - no copies (cts-1)
     - 309 to 353
     - 43.6
     - 157,155
     - 2,693
   * - split by script, 88 copies
     - 312 to 361
     - 48.9
     - 153,157
     - 
   * - copies by the builder, 2,381
     - 289 to 312
     - 22.8
     - 104,520
     - 933

With the builder's copies and repair, setup at SS closed at +18 ps (the loader's enable path among others), at 2,381 x 0.28 um2 of gates against 1,760 fewer clock buffers. The builder's copies were kept. The memory clock taps of this run still slowed the flops' tree (see cts-3), and the slew at two register-file clock pins was 166 ps.

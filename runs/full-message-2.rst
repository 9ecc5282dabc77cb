full-message-2: message interval, start spacing and a shorter program
=====================================================================

This run judges two remedies for the message interval in the instruction-level timing model, at two lanes, before any RTL change. full-message-1 measured 318,116 cycles on the RTL against about 270,000. The lanes alone bound the current program at 278,694 cycles (7,146 products at 39 cycles), and the rest is the final inversion of Z, which the four contexts reach together. Changes of issue order alone (round-robin, staggered first starts, oldest first) left the contexts in step.

Remedies
--------

- Start spacing. The loader takes the first beat of a message only when a set number of cycles has passed since the previous first beat. Once the starts are spread, they stay spread, so no two contexts sit in the final inversion at the same time.
- A shorter program. Both exponentiations (the sqrt_ratio exponent for both maps and the Fermat inversion) run right to left in windows, 2 bits for sqrt_ratio and 3 bits for the inversion. Each digit value has its own bucket and its own bit table, and the buckets are joined by running products at the end. The squarings remain the only dependent chain, so the inversion is still about 384 dependent products. The windows need about 135 more microcode words. They were found by running each map's prelude and finish as one subroutine called once a map, which saves 134 words. The program checks against the reference model on the 4 RFC 9380 G2 vectors, 20 random messages and the edge cases of the model tests.

Method
------

``timing.simulate`` issues one message's instruction trace for a stream of messages on four contexts, with the loader at 2,100 cycles a message. The steady interval is the mean spacing of completions from message 7 to the last whole group of four before the final four messages. Over 32 messages that is messages 7 to 27. The group means inside that window are listed to show that the stream has settled. The figures come from the model as committed with this record on top of 5a51813, whose microcode images are unchanged. The figures at spacing 0 and 260,000 were repeated over 64 messages (messages 7 to 59) and moved by less than 500 cycles. ``python3 -m model.ucode.interval --spacing 0 260000 270000`` prints:

::

    current   1,017 words  7,146 products   278,694 cycles lane bound
    windowed  1,018 words  6,652 products   259,428 cycles lane bound
      current          0    319,359  7-27  318,311 to 319,979
      current    260,000    289,136  7-27  288,328 to 290,980
      current    270,000    287,306  7-27  286,223 to 288,708
      windowed         0    305,312  7-27  303,921 to 306,790
      windowed   260,000    276,341  7-27  272,631 to 278,950
      windowed   270,000    275,296  7-27  273,680 to 277,265

Results
-------

.. list-table:: Steady interval at two lanes, 32 messages
   :header-rows: 1

   * - remedy
     - products a message
     - microcode words
     - spacing
     - interval, cycles
   * - none (full-message-1 program)
     - 7,146
     - 1,017
     - 0
     - 319,359
   * - start spacing
     - 7,146
     - 1,017
     - 270,000
     - 287,306
   * - shorter program
     - 6,652
     - 1,018
     - 0
     - 305,312
   * - both
     - 6,652
     - 1,018
     - 270,000
     - 275,296

With the current program, spacings from 240,000 to 285,000 all give 287,000 to 290,000, and larger spacings set the interval themselves. With the shorter program the plateau runs from 230,000 to 270,000 at 275,300 to 276,900, and 280,000 already sets the interval at 280,287. We take 260,000 as the setting, in the middle of the plateau. Only the two remedies together come within 5% of 270,000 (at most 283,500). Neither the spacing nor the shorter program reaches it alone.

The model reads 0.7% above the RTL for the current program (320,378 against 318,116 at 16 messages). If that holds for the remedies, the RTL should read about 273,000 with both, which is an estimate until the RTL runs.

Not run
-------

- No RTL run. The spacing has no RTL yet, and the images in tests/cases still hold the current program, so ``make full-message`` was not run with either remedy.
- One and three lanes were not judged with the remedies.
- A windowed exponent of 3 bits for sqrt_ratio does not fit the 64 registers of a context, and wider windows for the inversion do not fit the words left. Neither was judged further.

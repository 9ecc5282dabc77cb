full-message-2: message interval, start spacing and a shorter program
=====================================================================

This run judges two remedies for the message interval in the instruction-level timing model, at two lanes, and then measures the chosen pair on the RTL. full-message-1 measured 318,116 cycles on the RTL against about 270,000. The lanes alone bound the current program at 278,694 cycles (7,146 products at 39 cycles), and the rest is the final inversion of Z, which the four contexts reach together. Changes of issue order alone (round-robin, staggered first starts, oldest first) left the contexts in step.

Remedies
--------

- Start spacing. The loader takes the first beat of a message only when a set number of cycles has passed since the previous first beat. Once the starts are spread, they stay spread, so no two contexts sit in the final inversion at the same time.
- A shorter program. Both exponentiations (the sqrt_ratio exponent for both maps and the Fermat inversion) run right to left in windows, 2 bits for sqrt_ratio and 3 bits for the inversion. Each digit value has its own bucket and its own bit table, and the buckets are joined by running products at the end. The squarings remain the only dependent chain, so the inversion is still about 384 dependent products. The windows need about 135 more microcode words. They were found by running each map's prelude and finish as one subroutine called once a map, which saves 134 words. The program checks against the reference model on the 4 RFC 9380 G2 vectors, 20 random messages and the edge cases of the model tests.

Method
------

``timing.simulate`` issues one message's instruction trace for a stream of messages on four contexts, with the loader at 2,100 cycles a message. The steady interval is the mean spacing of completions from message 7 to the last whole group of four before the final four messages. Over 32 messages that is messages 7 to 27. The group means inside that window are listed to show that the stream has settled. The figures come from the model as committed with this record on top of 5a51813, where ``current`` is the program of the images then and ``windowed`` the shorter one. ``interval`` now calls them ``plain`` and ``windowed``. The figures at spacing 0 and 260,000 were repeated over 64 messages (messages 7 to 59) and moved by less than 500 cycles. ``python3 -m model.ucode.interval --spacing 0 260000 270000`` prints:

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

With the current program, spacings from 240,000 to 285,000 all give 287,000 to 290,000, and larger spacings set the interval themselves. With the shorter program the plateau runs from 230,000 to 270,000 at 275,300 to 276,900, and 280,000 already sets the interval at 280,287. The setting is 260,000, in the middle of the plateau. Only the two remedies together come within 5% of 270,000 (at most 283,500). Neither the spacing nor the shorter program reaches it alone.

RTL run
-------

Both remedies were then built. The windowed program is now the default of the generator and is in the images that the testbench loads through the register port. The spacing is a 20-bit counter and compare beside the loader, set through the new START_SPACING register, and the full-message run writes 260,000 to it before it sets run. The run now sends 24 messages (the nine vectors in turn) and prints the steady interval over the same window as the model, points 7 to 19, beside the earlier figure from the first eight points. ``make full-message`` gives:

::

    START_SPACING 260000, 24 messages
    FIGURE message_interval 294276
    FIGURE steady_interval 272816
    points 7 to 11: 272645 cycles a message
    points 11 to 15: 273234 cycles a message
    points 15 to 19: 272569 cycles a message
    BENCH PASS

All 24 points matched the reference model. The same run with ``+start_spacing=0`` measures the program alone.

.. list-table:: Message interval at two lanes on the RTL
   :header-rows: 1

   * - run
     - program
     - start spacing
     - first eight points, cycles
     - steady, points 7 to 19, cycles
     - model, steady over 24 messages
   * - full-message-1
     - 7,146 products
     - 0
     - 318,116
     - not run
     - 319,359 (32 messages)
   * - program alone
     - 6,652 products
     - 0
     - 303,256
     - 303,160
     - 305,995
   * - both remedies
     - 6,652 products
     - 260,000
     - 294,276
     - 272,816
     - 277,634

The interval is 272,816 cycles, 1.0% above the 270,000 of the specification, against 318,116 before. With the spacing set, the first-eight-points figure no longer measures the interval. The first messages start 260,000 cycles apart into an empty engine and finish early, so the pairs four apart span the fill and read high. The steady window leaves them out, and its three group means agree within 700 cycles. The RTL runs 1.0% (program alone) and 1.7% (both) below the model, as the model takes a fixed 640 cycles a product.

Checks
------

``make test`` passes with the new bench run ``test=spacing``, which holds beat 0 to the exact cycle at several spacings, writes the register while messages wait and applies each reset alone. The loader and register-port unit benches check the same rule cycle by cycle against a reference. Eight changes of the new logic made directly in the source (compare, counter held, reset value, saturation, restart value, gate removed, register reset, register width) each fail the unit benches, and the six applied to the whole engine each fail ``test=spacing``.

The sign-off mutants group on this RTL catches 30 of 30 drawn mutants and 17 of 20 in control logic (bars 26 and 14). Two survivors are the known redundant ones that the plan describes. The third, the restart value of the new counter changed from 1 to 9, survives only because ``test=spacing`` is not yet in the bench list of the sign-off design file. Applied directly, it fails that run with beat 0 taken 3,061 cycles after the previous one at a spacing of 3,069.

Not run
-------

- The sign-off mutants group with ``test=spacing`` in its bench list.
- The spacing alone with the 7,146-product program was judged in the model only, since the images now hold the windowed program.
- One and three lanes were not judged with the remedies. START_SPACING has no recommended value there.
- A windowed exponent of 3 bits for sqrt_ratio does not fit the 64 registers of a context, and wider windows for the inversion do not fit the words left. Neither was judged further.
- Synthesis, layout and sign-off have not been run on the changed RTL.

full-message-3: the benches of the new start-spacing rule, before and after
===========================================================================

These runs check the patched RTL of release 1.2 against the new rule and show what the change gains. The benches were written from the interface note's start spacing, not from the RTL. Each new case ran on the patched RTL and, with the same bench, on the RTL of release 1.1 (a copy with only ``eco/tests.patch`` applied, which ``make eco-full-message-reset`` also builds). The logs are in the copies' ``build/h-io`` and ``build/h-tb`` folders.

New cases
---------

``unit-loader-spacing`` now has 37 cases and takes 2.7 s. All pass on the patched RTL. 32 fail on release 1.1's, among them every drop at beats 0 to 14 and at a 16th beat without ``in_last`` (the next whole message came a spacing after the dropped beat 0 instead of the kept one), a core reset in mid-message after beats 0, 7 and 14 (258,447 to 260,000 cycles late), a reset in the cycle in which the 16th beat is offered, back-to-back drops, and a START_SPACING write during a drop. Five pass on both, because the old rule meets them too: whole messages, a reset between messages, a reset in the cycle after the 16th beat, S = 2^20 - 1 after a kept message, and S = 0 and S = 1.

The top-level ``test=drops`` runs 118,000 cycles in about 1.2 s. It passes on the patched RTL and fails on release 1.1's with 9 errors, for example:

::

    drop at beat 9: next whole message late by 2,033 cycles
    core reset in mid-message at START_SPACING 50,000: first whole message late by 49,479 cycles

The top-level bench's spacing monitor now measures from the beat 0 of the last kept message, which it finds from the beats it sees taken. A build that demanded one cycle more than the spacing failed at exactly the beat 0s held by exactly S (17 in ``test=drops``, 10 in ``test=spacing``), so the monitor is not idle. The loader unit bench's model counts only kept messages too. On release 1.1's RTL its ``start_spacing`` and ``back_to_back`` tests fail on every seed, and ``early_last`` and ``reset_mid_message`` on seeds 2 and 3. Three broken copies of the loader (no maximum on reset, a takeover a cycle short, dropped messages counted as kept) each fail it.

Before and after
----------------

``make full-message`` runs 24 messages at START_SPACING 260,000, and ``make full-message-reset`` runs 32 with one core reset after beat 7 of message 8, the restart that the interface note gives (START_SPACING, then run), and every later point checked.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - steady interval
     - total cycles
     - first whole message after run
     - verdict
   * - 24 messages
     - release 1.1
     - 272,816
     - 7,253,275
     - 
     - pass
   * - 24 messages
     - patched
     - 272,816
     - 7,253,275
     - 
     - pass
   * - 32 messages, reset in message 8
     - release 1.1
     - 272,940
     - 9,340,540
     - 259,961 cycles
     - fails: first whole message held a spacing
   * - 32 messages, reset in message 8
     - patched
     - 272,940
     - 9,081,061
     - 482 cycles
     - pass

Without drops the patched RTL gives the steady interval of release 1.1 to the cycle. After the core reset it saves 259,479 cycles, one spacing less 521 cycles, since the first whole message no longer waits for the spacing from the dropped tail's beat 0.

Mutants and coverage
--------------------

``signoff run signoff/h2c-eco.toml --only lock,design,bench,coverage,mutants`` on the patched copy passed: 100% of lines and 99.4% of branches, 100% of the mutants over all modules and 90% of those in control logic, as in release 1.1. The two survivors are the two of release 1.1, which change no output, renumbered (94 and 109) because the loader's text grew.

Not run: ``make bench-sim`` on the patched RTL. The four-state loader bench (``unit-loader-spacing-sim``) passed on the patched copy at the minimum reset of 8 cycles.

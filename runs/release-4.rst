release-4: the release run of the 1.4 GHz grade
===============================================

``signoff run signoff/h2c1400.toml --release`` on the clean-checkout layout of full-8 (commit 9fce92b), from 22:07 to 23:03. It ended in SIGNOFF PASS with 30 checks and nothing open, with the record check comparing the figures of grade-3 (16 of 16 within their bars).

::

    PASS  frozen       3 of 3 items passed, 766 s
    PASS  slack        36 of 36 items passed, 1077 s
    PASS  lvs          7 of 7 items passed, 1256 s
    PASS  equiv        6 of 6 items passed, 1456 s
    PASS  gatesim      16 of 16 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  power        4 of 4 items passed, 2245 s
    PASS  ir           2 of 2 items passed, 2560 s
    PASS  clocks       16 of 16 items passed, 2960 s
    PASS  sdc          21 of 21 items passed, 2960 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS h2c1400: 30 passed; not applicable: lock, antenna, levels, faults

The other checks (rebuilt, size, placement, structure, grid, bench, design, crossings, coverage, mutants, macros, parasitics, electrical, corners, rtl, routing, exceptions, constrained) passed too. Setup is +11.1 ps at SS, +100.9 at TT and +146.9 at FF, and hold +29.4 ps at SS, +18.3 at TT and +8.3 at FF, the same in both modes, as in grade-3.

The lock check was not applicable, because the clone stood in a folder with no copy of the locked files beside it. In the working tree ``signoff lock`` passes (``LOCK PASS``, 0 of 10 locked files missing or changed), and the clone's files equal the working tree's at the same commit.

drc-3 and drc-4: the DRC deck on two more draws of windows of the release 1.1 layout
====================================================================================

Each sign-off run judges 108 of the die's 540 windows with the kit's DRC deck. The full-5 sign-off and the release run (release-2) used the default draw and found the same 206,211 stock markers, so they judged the same windows. To judge more of the release 1.1 layout, the deck ran twice more in the clean clone of full-5, on the same GDS, each run with its own ``--out``: ``signoff run signoff/h2c.toml --only drc --seed 2`` (drc-3) and ``--seed 3`` (drc-4).

::

    drc-3:
    PASS  drc          3 of 3 items passed, 665 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 202646 markers lie in 14 rules that stock blocks break too, and are not judged
    drc-4:
    PASS  drc          3 of 3 items passed, 641 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 203898 markers lie in 14 rules that stock blocks break too, and are not judged

Neither found a marker beyond the rules that stock blocks break, and the GDS held every wire, via, pin and cell of the database. With the default draw and these two, at most 324 of the 540 windows of this layout have been judged, fewer where the draws share windows (the marker lists show that they overlap in part); the rest of the die has not been checked by the deck.

drc-2: the DRC deck on another draw of windows
==============================================

Each sign-off run judges 108 of the die's 540 windows of 10 um with the kit's DRC deck. To judge more of the die before release, the deck ran once more with another draw (``signoff run signoff/h2c.toml --only drc --seed 2``) on the layout of route-2, whose DEF is identical to that of the clean-checkout build of full-3.

::

    PASS  drc          3 of 3 items passed, 1242 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 207933 markers lie in 14 rules that stock blocks break too, and are not judged
    figures: drc_violations=0 drc_stock_markers=2.0793e+05

No marker was found beyond the rules that stock blocks break. With the draw of full-3 and this one, at most 216 of the 540 windows have been judged, fewer where the two draws share windows; the rest of the die has not been checked by the deck.

grade-9: the repair after the tree with a 150 um wire cap; slew still over on one branch
========================================================================================

The layout of commit 94aa804, whose repair after the tree cuts every net longer than 150 um. The flow read setup +18.0 ps at SS and hold +8.9 ps at FF, and 37.3 ps of skew among flops at SS on the extracted layout.

OpenROAD's timer with the slow libraries, the final DEF and its extraction still found six scan-enable pins over 320 ps, up to 326.1 ps at ``gen_lane[0].u_lane.gen_write[5].data_limb[41]$_DFF_P_/SE``. Its branch, ``net16588``, is a ``BUFx2`` driving 18 loads over 121 um, three of them gates. The repair's own help says why it did not act: nets of ports under case analysis keep all their loads unless ``-case_ports`` is given, and the functional constraints hold ``scan_en`` low. No sign-off was run on this layout.

Commit b8efddb gives the grade's repair ``-case_ports`` and a 15% slew margin besides the cap; the layout built from it is grade-10.

grade-8: the gates' own test enables moved too; slew still over on scan-enable branches
=======================================================================================

The layout of commit 36d2e85: every gate-level clock gate, the design's own included, takes its test enable from the scan-enable branch of its group's nearest flop. The flow read setup +15.7 ps at SS and hold +8.9 ps at FF, and 37.6 ps of skew among flops at SS on the extracted layout.

Before a sign-off, OpenROAD with the slow libraries, the final DEF and its extraction (``report_check_types -max_slew``, as sign-off reads slew) found flop scan-enable pins over the library's 320 ps limit, up to 348.3 ps at ``gen_lane[0].u_lane.gen_write[3].data_limb[36]$_DFF_P_/SE``, and one gate's (``tile_gate_3999_.../SE``, 341.6 ps). That pin's branch, ``net850``, is a ``BUFx4`` that the placement stage's repair built to 36 loads over 222 um of wire; three gates now hang on it too. The flow's timer reads such long nets under the limit, so its repair left them. No sign-off was run on this layout.

Commit 94aa804 caps the unbuffered wire at 150 um in the grade's repair after the tree (``repair_max_wire_length``); the layout built from it is grade-9.

builder-1: the grade with the tree builder's own tree
=====================================================

Grade-12's sources (commit a40142a with the trunk fix of 5ae8a13) laid out with ``clock_tree_design`` set to 0 in the build copy alone, so that the tree builder builds the flop tree as for release 2.1, at 7 threads in a build folder of its own. The run was to tell whether grade-12's setup miss came from the designed tree.

- Global route after its repair: 380 tracks over.
- Change stage: setup at SS -35.2 ps before, -30.0 ps after its repair (78 endpoints).
- Final report: setup -27.6 ps at SS on the unloader's gate copies (``clone_*_u_unloader_u_buffer_gate_u_icg/ENA``), and -20.7 ps on a lane's ``operand_x`` input; hold +22.3 ps at SS and +10.0 ps at FF.

The same gate-enable path failed, by more than with the designed tree, so the miss is not the designed tree's. No sign-off or own check was run on this layout.

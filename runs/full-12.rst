full-12: make signoff from a clean checkout of release 2.2's first layout, stopped
==================================================================================

``make -j3 signoff`` with ``THREADS=8`` on a fresh clone of commit cce000a (the designed tree of d83e880 with its views), with the build folder under ``/var/cache`` and the old build folders removed first. It was stopped in the grade's sign-off, which could not time the layout.

- The three layouts were built side by side from 17:43 to 17:57, 13.5 minutes. The grade's placed, tree-stage and routed DEFs were byte for byte those of tree-1's layout, which was built in the working build folder.
- The grade's sign-off (``signoff run signoff/h2c1400.toml``) passed lock, rebuilt (the committed views matched), size, placement, structure, grid and design, and ended every timing item in an error: sign-off's own extraction wrote 21 nets named after the original clock gates' escaped hierarchical names (``clk_delay_net_gen_lane\_0\_\.u_lane\...``, the change stage's and the trims' delay buffers ahead of a gate that kept the design's name), and its timer then stopped on that file:

::

    ERROR parasitics   0 of 1 items passed, 121 s
    ERROR slack        0 of 1 items passed, 121 s
    ERROR clocks       0 of 1 items passed, 121 s
    ERROR electrical   0 of 1 items passed, 121 s
    ERROR sdc          0 of 1 items passed, 122 s
    ERROR constrained  0 of 1 items passed, 122 s
    ERROR exceptions   0 of 1 items passed, 122 s
            error run: openroad exited with 1: [ERROR STA-1670] .../signoff-grade/parasitics/SS.spef line 108966, syntax error
    ERROR corners      5 of 6 items passed, 122 s

  The tree script now names those buffers and nets after the gate's name with its dots and brackets made plain (commit in this landing), and the grade's layout was built again (grade-6).
- The run was then stopped (18:00), before releases 1.2's and 1.1's sign-offs, so that the grade's sign-off on the renamed layout could have the machine's memory.
- On the clone's release 1.1 and 1.2 layouts, built by the flow with the tree stage's and change stage's new code paths left off, ``make release_checksums`` passed: 0 of 6 failed (both synthesized netlists, both final DEFs and both GDS files equal their sums at release). The flow's changes for the designed tree leave the released layouts as released.
- Build folder at the stop: 8.9 GB.

Not done in this run: the sign-offs of releases 1.2 and 1.1, release 1.1's route check and equivalence inside its target (commit 89d6a94), the time and disk of a whole run, and the grade's release run. They are left for a clean run of the final commit.

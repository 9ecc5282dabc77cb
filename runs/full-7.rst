full-7: make signoff from a clean checkout, stopped by a full disk
==================================================================

A fresh clone of commit 8e42c17, with ``build/`` a link to an empty folder, ran ``make test`` and then ``make signoff`` at 8 threads from 20:30. Before ``make signoff`` began the clone took commit 128f650, which points the grade's equivalence at the change stage's database and gives the grade's own checks their parasitics. A CI dry run (ci-6) and the work tree's own runs shared the machine.

``make test`` passed. ``make signoff`` built release 1.1's layout from synthesis to the change stage, the ECO stage and its repair, the finish and the views of release 1.2, and the patched synthesis, and started ``signoff run signoff/h2c-eco.toml``. Seven minutes into it the disk filled: the mutants check ended in an error and the run stopped.

::

    PASS  design       14 of 14 items passed, 324 s
    ERROR mutants      0 of 1 items passed, 426 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))
    OSError: [Errno 28] No space left on device

The disk held the build folders of earlier sessions and of earlier CI dry runs beside this one's. Those were removed, which left 94 GB free. No check of the design failed in this run; it judged nothing beyond the checks above, so it decides nothing about the layouts. The clean-checkout run that followed is full-8.

checks-1: a utilization limit a level, and the release checksums
================================================================

Both runs were made on the databases of run full-6, in a copy of its build folder, with at most four threads and with the check folders under ``build/h-checks``. Release 1.1's layout is ``build/pnr`` with the synthesis in ``build/synth``, and release 1.2's is ``build/eco/pnr`` with the patched synthesis in ``build/eco/src/build/synth``.

Utilization limit
-----------------

The cell check and the floorplan check passed their ``utilization`` item only within 0.5 points of the settings' 66%, which the 1.4 GHz grade cannot meet in the same outline, since its limit is at most 70%. Both now read ``UTILIZATION_MAX`` (percent, empty by default), which make hands them through the environment (5267233). When it is set, the item passes at or under that ceiling and names it, in the CHECK line of the cell check and in the text of the floorplan check. A value that is not a number stops the check, which then fails. The settings and every layout script are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - layout
     - ``UTILIZATION_MAX``
     - result
   * - cell check
     - release 1.2
     - 60
     - ``CHECK utilization 66.10 60.00 FAIL``
   * - cell check
     - release 1.2
     - empty
     - ``CHECK utilization 66.10 66.00 PASS``
   * - cell check
     - release 1.2
     - 70
     - ``CHECK utilization 66.10 70.00 PASS``
   * - cell check
     - release 1.1
     - empty
     - ``CHECK utilization 66.06 66.00 PASS``
   * - cell check
     - release 1.1
     - 70
     - ``CHECK utilization 66.06 70.00 PASS``
   * - cell check
     - release 1.1
     - abc
     - stopped on the value, ``CHECK cell_check no-result - FAIL``
   * - floorplan check
     - release 1.1, placed
     - 60
     - ``FAIL utilization 66.02 % ... (at most 60 %)``, 1 item failed
   * - floorplan check
     - release 1.1, placed
     - empty
     - ``PASS utilization 66.02 % ... (target 66 %)``, passed
   * - floorplan check
     - release 1.1, placed
     - 70
     - ``PASS utilization 66.02 % ... (at most 70 %)``, passed
   * - floorplan check
     - release 1.1, placed
     - abc
     - stopped on the value, make failed

The commands were ``make cell_check CHECK_DB=... CHECK_DIR=build/h-checks/NAME THREADS=4`` (with ``SYNTH_DIR`` set to the patched synthesis for release 1.2) and ``make floorplan_check THREADS=4 FLOORPLAN_CHECK_LOG=build/h-checks/NAME/floorplan_check.log`` on ``build/pnr/2_place.odb``. The floorplan check's log now goes where ``FLOORPLAN_CHECK_LOG`` says, by default ``build/pnr`` as before. With the variable empty, both checks printed the same result lines as the scripts of f79f0fc, run beside them on the same database (release 1.2's for the cell check, release 1.1's placed one for the floorplan check). The line of release 1.2 failing at 60:

::

    utilization: 66.10 % from the 102587 synthesized cells as scan flops and the macros on a core of 48409.8 um2; 72.28 % now, with taps and every added cell but fillers and decaps
    CHECK utilization 66.10 60.00 FAIL

Release checksums
-----------------

``make signoff`` now takes ``release_checksums`` (3d183f6) after ``eco-signoff``, and so before release 1.1's sign-off command. It holds six files of the rebuild to the sums in ``signoff/releases.sha256`` and prints one line a file (``RELEASE path PASS``, ``FAIL``, ``MISSING`` or ``UNPARSED``) and a total. In ``make signoff`` it depends on release 1.1's synthesis and GDS, the patched synthesis and the ECO layout's finish, so make builds those first. ``RELEASE_BUILD`` points it at another folder laid out as ``build/``, which it then checks as it stands.

The sums were taken from the build folder of full-6 (commit ee9a631), and the five files have the same sums in its copy in ``build/``. Two GDS files written from one DEF are not equal byte for byte: the writer stamps the library and each of the 224 cells with the time of writing, and full-6's ECO GDS and one written from the same DEF an hour earlier in another folder differ in 1,332 bytes, all in those stamps. The check therefore sums a GDS with the stamps zeroed. Taken that way, those two and a third written now are equal. Full-6 kept no GDS of release 1.1, so its line comes from a GDS written from full-6's DEF with the flow's own script (23 seconds), which equals, taken the same way, one written earlier from the same DEF in another folder.

.. list-table::
   :header-rows: 1

   * - file
     - sum
   * - ``build/synth/h2c_engine.v``
     - 1632fdae570e...
   * - ``build/pnr/6_final.def``
     - f9f28550d44d...
   * - ``build/pnr/6_final.gds``
     - 3769e4083081..., stamps zeroed, written again
   * - ``build/eco/src/build/synth/h2c_engine.v``
     - 73417b50d9fd...
   * - ``build/eco/pnr/6_final.def``
     - 5792b31c84ee...
   * - ``build/eco/pnr/6_final.gds``
     - 18199bd45d25..., stamps zeroed (the file's own sum is d62bd9ad278c...)

A copy of the six files in ``/var/cache/h-checks/release-bad``, with one byte changed in the ECO layout's DEF (the x of the first component, a decap cell, from 56700 to 16700), failed in 30 seconds:

::

    RELEASE /var/cache/h-checks/release-bad/synth/h2c_engine.v PASS
    RELEASE /var/cache/h-checks/release-bad/pnr/6_final.def PASS
    RELEASE /var/cache/h-checks/release-bad/pnr/6_final.gds PASS
    RELEASE /var/cache/h-checks/release-bad/eco/src/build/synth/h2c_engine.v PASS
    RELEASE /var/cache/h-checks/release-bad/eco/pnr/6_final.def FAIL
    RELEASE /var/cache/h-checks/release-bad/eco/pnr/6_final.gds PASS
    RELEASE CHECKSUMS 1 of 6 failed in /var/cache/h-checks/release-bad

On the copy of full-6's build folder itself, five files passed and release 1.1's GDS was missing, since full-6 built only ``make eco-signoff``. In ``make signoff`` that GDS is a prerequisite and is built first:

::

    RELEASE /var/cache/b20/pnr/6_final.gds MISSING
    RELEASE CHECKSUMS 1 of 6 failed in /var/cache/b20

With those five files and the GDS written again from their DEF, all six passed in 34 seconds:

::

    RELEASE /var/cache/h-checks/release-real/synth/h2c_engine.v PASS
    RELEASE /var/cache/h-checks/release-real/pnr/6_final.def PASS
    RELEASE /var/cache/h-checks/release-real/pnr/6_final.gds PASS
    RELEASE /var/cache/h-checks/release-real/eco/src/build/synth/h2c_engine.v PASS
    RELEASE /var/cache/h-checks/release-real/eco/pnr/6_final.def PASS
    RELEASE /var/cache/h-checks/release-real/eco/pnr/6_final.gds PASS
    RELEASE CHECKSUMS 0 of 6 failed in /var/cache/h-checks/release-real

Zeroing the stamps hides nothing else: with one bit of a coordinate changed in release 1.1's GDS, its line failed, while the ECO GDS written today, with other stamps, passed. A malformed line in the list is reported as UNPARSED and fails, and a missing list fails with no file checked.

Not run: ``make signoff`` as one command with the new step. It rebuilds both releases, and in the copy of full-6's folder make finds the routed layout's parasitics older than the layout (the copy did not keep the times), so it would rebuild release 1.1 from the extraction on. ``make -n signoff`` puts the checksum step after the ECO's sign-off and its checks, and before release 1.1's sign-off command, which a difference therefore keeps from running.

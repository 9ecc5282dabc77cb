extract-1: the flow's parasitics against sign-off's
===================================================

Sign-off read +0.1 ps of hold at FF on the layout of full-2, where the routing and change stages had read +2.8 ps, so the change stage left no hold margin. That layout was timed (commit ced8a54, rebuilt identically at 5a51813) in several ways and compared each with a sign-off run of the slack check alone on the same DEF (``signoff run signoff/h2c.toml --only slack``, run slack-1).

Reading the SPEF once a corner changed nothing. The router's ``read_spef`` without a corner already annotates every scene, and the same file read per scene gave the same slacks to 0.01 ps. Reading it for the corners ``slow`` and ``fast`` alone left the two shift scenes on estimated wires, with -27 ps of hold, so the flow now reads the file once for each scene of the session (``read_parasitics`` in ``flow/load.tcl``, used by the change stage, the final report, the route check and the views, and the same loop in the own checks).

A session with FF alone, as sign-off times it, still gave +2.83 ps. The difference lies in the parasitics. Sign-off extracts with OpenROAD from the routed DEF, and its SPEF is 299 MB against the router's 247 MB for the same layout. OpenROAD's extractor, run from ``6_final.def`` with the platform's via resistances, wrote a file of exactly sign-off's size, and with it the flow's session reads sign-off's slacks to within 0.15 ps:

.. list-table::
   :header-rows: 1

   * - session
     - parasitics
     - setup SS
     - hold SS
     - hold FF
   * - change stage before (SS and FF, SPEF read once)
     - router's extraction
     - +12.77
     - +24.17
     - +2.83
   * - SS and FF, SPEF read per scene
     - router's extraction
     - +12.77
     - +24.17
     - +2.83
   * - FF alone
     - router's extraction
     - 
     - 
     - +2.83
   * - SS and FF, SPEF read per scene (now)
     - open extractor from the DEF
     - +19.92
     - +16.60
     - +0.19
   * - sign-off, slack-1
     - sign-off's
     - +20.07
     - +16.53
     - +0.10

Lines of slack-1::

    PASS  slack        36 of 36 items passed
    figures: setup_slack_func_SS_ns=0.020068 hold_slack_func_SS_ns=0.016534 ... hold_slack_func_FF_ns=9.5e-05 ...

The flow now extracts with the open extractor after detailed routing and after the change stage (``flow/extract.tcl``, make targets ``4_route.spef`` and ``5_final.spef``). The change stage repairs hold wherever it sees less than its margin, and the margin is set from this agreement, as the plan's sizes and margins give. The router's own extraction is still used by the own checks only when no SPEF is given to them.

Not checked: the agreement at TT, and for the clock-gating and recovery checks that sign-off adds; both passed in slack-1 with room.

The change stage's margin
-------------------------

With the flow and sign-off agreeing, the change stage can aim at the hold that sign-off should keep. It ran three times on the routed layout with the pins in bit order (build folder ``exp-eco``), where the route stage read +30.1 ps of setup at SS and +2.1 ps of hold at FF on the open extractor's parasitics:

.. list-table::
   :header-rows: 1

   * - change stage
     - setup SS
     - hold FF
     - hold buffers
   * - hold margin 8 ps
     - +5.7
     - +8.2
     - 2.97% of cell area
   * - hold margin 8 ps, 15 ps of setup kept in hand
     - +28.3
     - +4.0
     - 2.97%
   * - as above, and the remaining end patched
     - +28.3
     - +6.4
     - 2.97%

With the margin alone, the repair put a buffer at the D pin of ``gen_addsub[0].u_addsub.sum_value[202]``, whose long carry path into the same pin then lost 22.6 ps of setup. Kept from that, the repair left this one end at +4.0 ps, the only end under 6 ps in either mode. Its short path enters the last full adder by the carry input, through which the worst setup path has +588.7 ps, so the change stage now buffers that input instead (``patch_hold`` in ``flow/eco.tcl``, one buffer here). Detailed routing of the change was clean in each run.

On the release layout (full-3) the worst hold at FF is an input port, and there the two-corner session of the change stage read 3.7 ps better than sign-off, because the SDC refers the port budgets to the register nearest the mean clock arrival over the corners loaded. The flow now also times the final layout one corner and one mode a session (``6_final_corners.log``), which reads +6.0 ps of hold at FF and +20.3 ps of setup at SS against sign-off's +5.9 and +20.5 ps.

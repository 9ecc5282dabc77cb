Design review
=============

The plan was reviewed before design work against the requirements alone. Each row gives a failing case that was shown, its severity, the fix now in the plan and the test or run that covers it. Bench runs are named by their plusargs (``test=streams`` and so on), and flow runs by their stage.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - With two fixed slots per context and lane, a message in its final inversion (about 380 dependent products) leaves three of its four slots idle for about 237,000 cycles, so the message interval is at least 317,000 cycles.
     - Any context takes any free slot, and each slot carries its context tag. The microprogram generator reports the critical path and a cycle estimate, and the interval is measured on the RTL. After the freeze, a windowed microprogram (6,652 products) and a start spacing (``START_SPACING``, 260,000 cycles at two lanes) keep the contexts apart: 272,816 cycles.
     - ``make full-message`` (steady interval, run full-message-2), ``test=spacing``, generator report
   * - 2
     - serious
     - Values never entered or left Montgomery form, so sgn0 read the parity of x R mod p and every output was wrong.
     - MUL by R^2 mod p on entry, MUL by 1 and CANON before every parity test and every OUT.
     - RFC 9380 G2 vectors through the model, the instruction-level model and ``make full-message``
   * - 3
     - serious
     - Traffic waiting at power-up starts a context on unloaded microcode, which never finishes and blocks microcode writes.
     - Run bit, cleared by core reset, gates new messages. Microcode and constant writes are always acknowledged and dropped with a sticky error while a message is in the block. An undefined operation or a return-stack error stops the context with an error bit.
     - ``test=boot``
   * - 4
     - serious
     - The raw register-port bus entered ``clk`` flops, so a write could take a stale address. A core reset during a read dropped the acknowledge early. A port reset alone let the raw request through.
     - Port registers on ``reg_clk`` with the request cleared by ``reg_rst_n``. Only request and acknowledge cross, through two-stage synchronizers. The bus has a maximum delay of one core period. ``reg_rdata`` is a ``reg_clk`` register. A core reset lets an acknowledged access finish and holds new ones.
     - ``test=regport``, ``test=resets``, the crossings and constrained checks of sign-off
   * - 5
     - serious
     - A context reaching OUT before the head of the output order sat in the single issue slot and hung the block. Long output back-pressure froze every context.
     - Each context holds its next instruction and takes the issue slot only when it can go, OUT only at the head of the order with room in the unloader.
     - ``test=workload``, ``test=streams`` (long ``out_ready`` low)
   * - 6
     - serious
     - A core reset after beat 7 made beat 8 the new beat 0, and every later message mixed two messages.
     - Framing by ``in_last`` and ``out_last``, see the second review, case 1, for the rule as built.
     - ``test=streams``, ``test=resets``
   * - 7
     - serious
     - The whole 33-row Booth tree in one stage took about 736 ps with LVT at SS against about 639 ps.
     - Tree split over two stages (about 13 rows, then two), 128-bit adder in the third. Digit loop at five of eight cycles.
     - Lane synthesis at SS, placed timing at SS
   * - 8
     - minor
     - The cell and area estimates were low.
     - Estimates corrected. LANES and the outline are set from the first synthesis.
     - Run table, first synthesis
   * - 9
     - minor
     - Utilization sized before the scan swap reads 60% after it, or 72.6% sized without scan flops.
     - Every flop counts as its scan flop when the outline is sized, and the floorplan check measures the scan-inserted placement.
     - Floorplan check in CI
   * - 10
     - minor
     - A tree built to 60 ps of slew at typical runs near 90 ps at SS, over a clock-path limit set for every corner.
     - Tree built to 75 ps at SS, and an own script reads the clock slew at every pin, corner and mode.
     - Clock-slew check on the final layout
   * - 11
     - minor
     - Timed from the ``clk`` pin, ``in_ready`` and ``out_*`` would miss their budgets by 50 to 140 ps.
     - Budgets count from the mean clock arrival at the registers, with port registers on leaves near that mean.
     - Sign-off sdc, clocks and slack checks
   * - 12
     - minor
     - A synchronous reset does not reach flops behind a closed clock gate.
     - The clock gate wrapper opens on reset.
     - Four-state reset simulation
   * - 13
     - minor
     - Shifting wrote the memories through their enables, and the lockup crossing was untimed in shift.
     - Enables held off by ``scan_en`` in the wrappers. Shift mode times both clocks as related.
     - Scan shift simulation, shift-mode timing
   * - 14
     - minor
     - u1 = -u0 and u0 = u1 broke an incomplete addition and sent a real point as (0, 0).
     - Complete addition on the isogenous curve. The point at infinity is sent as x = y = 0.
     - Instruction-level model cases Q0 = Q1 and Q0 = -Q1, ``test=boot``
   * - 15
     - minor
     - A fixed window of write-backs read 39.2 to 39.5 cycles a product when the input had gaps.
     - The window is open while all four contexts are active, measured by the PERF registers.
     - ``test=workload`` figure ``cycles_per_product``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Waiting for the next ``in_last`` after every reset dropped the first good message, and an early ``in_last`` cost the following message too, so points were matched to the wrong messages.
     - The loader counts from beat 0 after reset and after every ``in_last``. An early ``in_last`` drops only its own message. Only a 16th beat without ``in_last`` discards up to the next ``in_last``.
     - ``test=streams``, ``test=resets``, loader unit bench
   * - 2
     - serious
     - An asynchronously asserted reset reached synchronous registers on different edges, so a write could go to word 0 and ``out_valid`` could outlive its data.
     - Both edges of each reset pass through the two synchronizer flops, so every register enters reset on one edge. Minimum lengths are 8 ``clk`` and 4 ``reg_clk`` cycles.
     - ``test=resets`` at minimum length and in each cycle of a transfer
   * - 3
     - serious
     - CMOV after CANON could issue before the flag was written and select on the old flag.
     - A flag busy bit per context, set by CANON and BIT and cleared by the flag write. CANON, CMOV, BIT, BRF and FOP wait for it.
     - Sequencer unit bench, ``test=arith``
   * - 4
     - serious
     - A message accepted before the run bit was set made a context busy and blocked the microcode load.
     - No new message is accepted while run is clear. Messages already begun run to completion.
     - ``test=boot``
   * - 5
     - minor
     - A core reset during output left a receiver that counts beats out of step.
     - A core reset abandons the point without ``out_last``. The receiver takes the 12 beats that end at ``out_last`` and discards earlier ones, as the interface note states.
     - ``test=resets``

Review of the routed design at freeze
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Sign-off read +0.1 ps of hold at FF where the routing and change stages read +2.8 ps, so the change stage, which repaired only what it saw as negative, left no margin.
     - Every multi-corner session reads the SPEF for each scene. The cause was the router's own extraction, so the flow now extracts with the open extractor from the DEF, as sign-off does, and agrees with sign-off to 0.15 ps. The change stage repairs hold to 8 ps with 15 ps of setup in hand, and patches an end that it leaves short.
     - Run extract-1 (flow and sign-off before and after), the sign-off run of the release layout
   * - 2
     - minor
     - Global routing ended 1,434 tracks over capacity, in the limb-4 channel, so a later metal change there has no room.
     - Congestion-1 placed the overflow in the north strip and at the mouth of the limb-4 channel, and none of its four changes removed it without counting the reserve as capacity. Congestion-2 read the congestion report against the cell density and found the cause: the add/subtract units' placement regions, which held only the units' registers and which the placer kept all other cells out of, so that the rows beside them were packed to about 85%. The regions were dropped and placement aims at a density of 0.62: 216 tracks over the adjusted capacity after the repair on the global routes (from 2,988), within the band and about half of it at the limb-4 channel of copy B.
     - Runs congestion-1 and congestion-2, and the flow of full-5; the remaining overflow stays listed in the run table
   * - 3
     - minor
     - The integration notes named view files that ``make views`` did not write, and ``make views`` had not been seen to run.
     - The notes name the files that ``make views`` writes, the abstract and timing models are committed as generated views, and sign-off holds them to a rebuild.
     - ``make views`` in the release run, sign-off ``rebuilt``
   * - 4
     - minor
     - The pending row ``limits_cells`` read the locked cell count as a size target, where it is a ceiling.
     - Row dropped. The planned size is the synthesized count, stated in the plan's sizes and margins.
     - ``signoff/pending``


Review of the start spacing
---------------------------

The start spacing is an RTL change after the freeze, so it was reviewed by itself against the interface note, with failing cases run on the loader and the engine.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - minor
     - After a core reset in mid-message, the tail of the old message is taken as a beat 0 and then dropped, and the first whole message waited 260,000 cycles from it, where the interface note said that the first message after a reset is never held.
     - The RTL follows the note's own rule that every beat 0 counts, including that of a dropped message. The note now states the case exactly in Start spacing and Input stream. Restarting the count at the context start instead, so that a dropped frame never counts, was not done, because it changes the rule that the benches and the model check to the cycle. The cost is one spacing after such a reset or after any dropped frame.
     - Unit bench ``unit-loader-spacing`` (a reset between messages, a reset in mid-message, the spacing between whole messages)
   * - 2
     - serious
     - A core reset clears START_SPACING, but the integration notes' start-up list and the interface note's reset section said that only run needs setting again, so an integrator would run unspaced at about 303,000 cycles a message.
     - Both notes now write START_SPACING before run, at start-up and after every core reset.
     - Document change; ``test=spacing`` and the register-port unit bench check that a core reset clears the register
   * - 3
     - minor
     - No test applied a core reset in mid-message or while beat 0 was held with a non-zero spacing.
     - A loader bench for these cases.
     - ``unit-loader-spacing``
   * - 4
     - minor
     - The four-state check never set run, so it never sampled ``in_ready`` where ``spacing_open``, a flop without reset, reaches it. A one-cycle reset leaves ``in_ready`` unknown for one cycle.
     - A four-state loader bench with run set. It passes at the minimum reset of 8 cycles and fails at 1 cycle, as a bad input should.
     - ``unit-loader-spacing-sim``


Review of the start-spacing ECO
-------------------------------

Release 1.2 changes the start spacing after sign-off, as an ECO, so the change was reviewed by itself against the requirements, the interface note, the RTL patch and the ECO's patch logic, in two rounds kept apart from its design. The first round read the first version of the change. The second read the final one, in which the kept count takes over a cycle after the kept message's 16th beat and the patch logic reads register outputs only. Each round ran a bench of its own that models the note's rule and checks ``in_ready`` for every waiting beat 0 (four seeds of 30 million cycles with about 3,100 core resets each, and directed runs), and a SAT proof of the patch logic against the RTL. Both benches fail on the release 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - The loader unit benches and the top-level bench's spacing monitor still modelled the release 1.1 rule, so they failed on the new RTL (a mid-message reset, back-to-back messages), and no top-level test dropped a message with the spacing set.
     - The benches count from the last kept beat 0, and a top-level test drops messages at every beat with the spacing set.
     - ``unit-loader``, ``unit-loader-spacing`` (37 cases), ``test=drops``
   * - 2
     - minor
     - The plan described the release 1.1 counter, and row 1 of the start-spacing review above said that counting only kept messages was not done.
     - The plan's loader paragraph describes the kept count, and the freeze section the ECO.
     - Document change
   * - 3
     - minor
     - The note said that after a core reset the old message's tail is taken at once. It waits for run, is reduced string by string and is dropped at its ``in_last`` with the framing error bit set.
     - The note says so.
     - ``unit-loader-spacing`` (resets after beats 0, 7 and 14), ``test=drops`` (core reset at a spacing of 50,000)
   * - 4
     - minor
     - The note tied a START_SPACING write to the cycle in which it is performed, which the ports do not show.
     - The note bounds it by ``reg_req`` and ``reg_ack``: either value may govern between them, the new one from ``reg_ack`` rising.
     - ``test=drops`` and ``test=spacing`` (writes while beat 0 waits, checked against the handshake)
   * - 5
     - minor
     - The reset table listed the start-spacing count as cleared, where a core reset sets it to its maximum.
     - Table corrected.
     - ``unit-loader-spacing`` (first message after a reset not held)
   * - 6
     - minor
     - The note said that a core reset in mid-message leaves the count running from the last kept beat 0, which contradicts the reset setting it to its maximum.
     - Only a framing drop leaves the count running.
     - ``unit-loader-spacing`` (2^20 - 1 after a mid-message reset), ``test=drops``
   * - 7
     - minor
     - The register table and the note's first sentence said beat 0s are at least START_SPACING apart, which drops and resets break at the ports.
     - Both now measure from the first beat of the last kept message, between core resets.
     - ``test=drops`` (back-to-back drops)
   * - 8
     - minor
     - The cycle of a drop was undefined after a missing ``in_last``, and a beat 0 after a one-beat message waits again if START_SPACING is raised meanwhile.
     - The note defines the drop cycle and adds the raise.
     - ``unit-loader-spacing`` (16th beat without ``in_last``, back-to-back drops under a rise)
   * - 9
     - minor
     - The rule gave only a condition for taking beat 0, and "exactly S apart" is false below the loader's own time.
     - Beat 0 is taken in the first cycle in which every condition holds, max(S, L) apart.
     - ``unit-loader-spacing`` (S = 0 and S = 1), ``test=spacing``
   * - 10
     - minor
     - The input-stream section said ``in_ready`` falls for 512 cycles after every fourth beat of a string, but an early ``in_last`` there drops the message and the next beat 0 may follow at once.
     - Sentence corrected.
     - ``unit-loader-spacing`` (drops at beats 3, 7 and 11)
   * - 11
     - none found
     - The patch logic against the RTL, register by register: since_kept, kept and spacing_open over every state and input, with no reachability.
     - None needed. Four mutated patches fail the same proof.
     - Sign-off ``equiv`` and ``rtl`` on the ECO layout
   * - 12
     - none found
     - A drop in each beat of a message, and a 16th beat without ``in_last`` with 1 to 5 discarded beats.
     - None needed.
     - ``unit-loader-spacing`` (16 cases), ``test=drops``
   * - 13
     - none found
     - A drop while a beat 0 waits, and a beat 0 in the cycle after a drop.
     - None needed.
     - ``unit-loader-spacing`` (drop ending 3 to 0 cycles before the count reaches S), ``test=drops``
   * - 14
     - none found
     - A core reset in the cycle in which the 16th beat is offered with ``in_last``, and in the cycle after it is taken, when the kept flop is set and the count not yet taken over. Such a message counts as kept but never starts, which changes nothing, since the reset sets the count to its maximum.
     - None needed.
     - ``unit-loader-spacing`` (both cycles)
   * - 15
     - none found
     - Back-to-back drops, and START_SPACING written during a drop and while beat 0 waits.
     - None needed.
     - ``unit-loader-spacing``, ``test=drops``
   * - 16
     - none found
     - The 20-bit saturation: S = 2^20 - 1 and 2^20 - 2 after a kept message, a kept message stalled past 2^20 cycles, and the first message after a reset at S = 2^20 - 1.
     - None needed.
     - ``unit-loader-spacing`` (2^20 - 1 after a kept message and after a reset)
   * - 17
     - none found
     - The four-state start, where neither ``spacing_open`` nor ``kept`` has a reset.
     - None needed. The bench passes at the minimum reset of 8 cycles and fails at 1.
     - ``unit-loader-spacing-sim``, own ``xprop_sim`` on the ECO layout

Review of the 1.4 GHz grade
---------------------------

The grade was reviewed against the requirements, the plan's grade section and the draft limits, working cases against the built design's specification and RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 20
     - serious
     - A loader reduction at two cycles a bit holds ``in_ready`` low for 1,024 cycles a string, not 512, so in ``test=workload`` the fourth context starts at least 512 cycles later than the bench allows, and the grade fails the fixed bench.
     - The loader keeps 512 cycles a string at the ports. Only the last 132 of its steps may take two cycles, since p lies between 2^380 and 2^381. In the event the reduction loop closed at 714 ps in one cycle a bit (23.6 ps placed, run grade-1), so the loader is release 1.2's.
     - ``test=workload`` and ``test=streams`` on the grade's RTL and both netlists (sign-off's bench and gatesim of ``h2c1400``), the loader's unit bench in the grade's copy
   * - 21
     - serious
     - The own cell and floorplan checks fail beyond 0.5 points from 66%. Release 1.2 is at 66.10%, so a third add/subtract stage (at least 764 flops, 66.7%) fails before synthesis at 714 ps upsizes anything.
     - The outline stays. The grade's starting utilization is held to at most 70% in it, and each check takes its level's limit (``UTILIZATION_MAX``), with the released rule as the default.
     - Own utilization check of ``h2c1400`` (66.11%), floorplan check in CI, both seen to fail once at a 60% ceiling (run checks-1)
   * - 22
     - serious
     - A define in ``rtl/`` to keep the releases buildable leaves ``rtl/`` as release 1.1 rather than 1.2, puts a new module file into the released synthesis, and renumbers the generated cells that release 1.2's frozen table names. Nothing would show it until that table failed.
     - The released sources stay as they are. The grade's changes live in ``grade/`` and are applied to a copy after the ECO's patches. ``make signoff`` compares the rebuilt netlists and final layouts of releases 1.1 and 1.2 with the sums of run full-6.
     - ``make release_checksums`` in ``make signoff``, seen to fail once on a changed byte (run checks-1); ``frozen`` of ``h2c-eco``
   * - 23
     - minor
     - 45% of 714 ps is 321.3 ps. An SDC that copies a rounded 321 ps gives less than the limit and fails the sdc check.
     - The SDC derives each budget from its period in exact arithmetic (``45 * $clk_period / 100.0``).
     - Sign-off ``sdc`` of ``h2c1400``
   * - 24
     - minor
     - The requirements say the digit loop cannot take added stages, and the plan said its stages are never added to, while the grade may add a multiplier stage.
     - The bound is eight cycles, and the loop may go from five to six only after restructuring inside the stages has been tried. In the event no stage was added, and the loop stays at five of eight cycles.
     - Placed and routed timing by unit (runs grade-1 and grade-2); the lane's unit bench, unchanged

A second pass read the built grade, its copy, its checks and CI, and gave eight more cases. Rows 31 and 32 were already fixed in commit 128f650 when the review ended.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 25
     - serious
     - With release 1.1's flow moved out of CI, a landing that adds a file to ``rtl/`` or changes the synthesis script passes CI, since the grade's copy takes the same change, while release 1.1's netlist moves and release 1.2's frozen table breaks. Only ``make signoff`` would see it.
     - CI synthesizes releases 1.1 and 1.2 and holds both netlists to their release sums (``make release_netlists``), and runs early sign-off of ``h2c`` and ``h2c-eco`` on them.
     - ``make release_netlists``, seen to fail on a changed reset value in ``rtl/reg_port_registers.v`` and pass without it; the two early runs in CI
   * - 26
     - minor
     - Taking a file out of ``grade/`` left it in the grade's copy, since the copy was put together only when a source was newer, and the copy's synthesis reads every ``rtl/*.v``.
     - The copy is put together on every call and copied over by content with deletion, so unchanged files keep their dates.
     - A file added to ``grade/rtl`` and taken out again leaves the copy, with the layout still up to date
   * - 27
     - minor
     - Without ``CHECK_SPEF`` the own checks extract a routed database themselves, with no via resistance and no corner, and read insertion 6.6 ps, skew 2.2 ps and clock-pin slew 1.8 ps worse but macro hold 4.4 ps better than on the flow's extraction.
     - ``CHECK_SPEF`` defaults to the stage's own extraction beside its database, and the grade's checks name it.
     - ``make clock_check`` on the grade's final layout with no ``CHECK_SPEF``: 314.5 ps, as with it (grade-3)
   * - 28
     - minor
     - The plan derived macro hold from the 60 ps lead at SS, but hold binds at FF, where the lead is 34 to 54 ps in the grade, so 24 ps must come from the launching flop and the wire.
     - The plan derives macro hold at FF from the clock-arrival table and names the LVT launching flops it relies on.
     - ``clock_arrival_hold`` at FF in the own checks (13.2 ps)
   * - 29
     - minor
     - The plan said the released flow is unchanged, while the own checks gained a per-level limit.
     - The plan says the checks take ``UTILIZATION_MAX``, whose empty default keeps the released rule.
     - Run checks-1 (same output with the variable empty), the release sums
   * - 30
     - minor
     - The sign-off configurations call the 400 ps scan-port delay in func a fifth of the period, which it is at neither grade.
     - The comment gives 400 ps and its share at each period.
     - Text only
   * - 31
     - serious
     - ``grade-equiv`` named ``6_final.odb``, which the flow never writes, so ``make grade-signoff`` stopped with no rule for it and ``make signoff`` ended before release 1.1's sign-off.
     - It names the change stage's ``5_final.odb``.
     - ``make grade-signoff`` in ``make signoff`` (full-7)
   * - 32
     - minor
     - ``grade-own-checks`` named no parasitics, so its figures came from the checks' own extraction (row 27).
     - It names ``5_final.spef``.
     - The own-check lines of grade-3

Review of the grade's tape-out database
---------------------------------------

The plan's section on release 2.1 was reviewed against the requirements, with the built grade's flow, records and bench for facts.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 33
     - serious
     - A regular 20 um grid cannot land islands in the macro channels: the limbs repeat every 27.23 um and a channel is 6.48 um wide inside its halos, so a grid column falls into at most two or three of the six register-file channels, and a read-capture flop at mid-band in an empty channel is 27 to 36 um from the nearest island.
     - Channels are found by query of their facing pin edges, with an island at least every 20 um along each. The check measures the distance along x plus y in each channel.
     - Floorplan check on the placed and final layouts, by area and channel (grade-4), seen to fail with island chan3_1 removed (checks-2)
   * - 34
     - serious
     - Tying every spare input low ties the spare flops' scan enable low as well. Scan enable is connected at the floorplan, before spares exist, and the stitching rewires only the scan input, so a spare flop would load 0 on every shift clock and every chain downstream would shift out a constant.
     - Spare flops get ``scan_en`` when created and their scan input from the stitching; only their data input is tied low.
     - Own ``scan_chains`` shift simulation through all 16 chains on the final layout, and the floorplan check's ``spare_scan`` item (grade-4, grade-5)
   * - 35
     - serious
     - "A few ps" for a 15 um wire is wrong: about 0.17 fF a micron and 5 ps a fF for an x1 gate at SS make 13 to 17 ps a leg, about 50 ps for a gate inserted 20 um away. The control cones that a fix most likely touches have +9 to +22 ps.
     - A 10 um pitch over the control units, x2 NAND2 and NOR2 (AOI22 and OAI22 have x1 at most), and the wire cost in the plan and the integration notes.
     - Floorplan check's ``spare_control`` item (grade-4, grade-5), plan and integration notes
   * - 36
     - serious
     - Every spare flop on ``clk``, though the register port gets islands: a fix in the port's front end would put a ``clk`` flop into ``reg_clk`` logic, an unsynchronized crossing.
     - The islands over the ``reg_clk`` flops hold their spare flops on ``reg_clk``.
     - Floorplan check's ``spare_clocks`` item, sign-off's clock and crossing checks and the clock-arrival table with the spare sinks (grade-5, full-10, full-11)
   * - 37
     - minor
     - The island script runs before the port buffers exist, so it cannot keep clear of them by query, and the upper-layer straps lie over every island.
     - Keep-out strips derived from the pin positions; upper-layer straps ignored, since they block no cell.
     - Legal placement with the port buffers beside the pins (``check_placement`` in the placement stage, grade-4)
   * - 38
     - minor
     - The own cell and floorplan checks counted only the synthesized netlist's cells, so the utilization would read 66.11% with about a point of spares added.
     - The spare cells count in the starting utilization, against the 70% ceiling.
     - Own cell and floorplan checks (grade-4)
   * - 39
     - minor
     - A generator per process leaves other races: the run process set the gap share, the discard count and the input queue right after a register access returned at a ``reg_clk`` edge, and the ``clk`` process read them in the same time step where the edges coincide. The bench is also that of releases 1.1 and 1.2.
     - No bench state is written on one clock's edge and read on the other's in the same time step. The documents say that the released levels' sign-offs run the changed bench.
     - Every bench run ending on the same cycle in both simulators at 714 and 833 ps (bench-sim-2)

Review of the grade's clock tree by design
------------------------------------------

The plan's section on release 2.2 was reviewed against the requirements and the whole plan, with release 2.1's tree stage, skew trace and clock-arrival tables for facts.

.. list-table::
   :header-rows: 1

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 40
     - serious
     - The macro pins arrive at about 218 ps at SS in every layout, with no delay buffer on their branch, so the branch cannot come earlier, and the least macro hold at FF follows the flops' mean at about 1.1 ps per ps. A flop tree at 260 to 300 ps at the latest flop would leave a least macro hold of about -19 to +10 ps at FF.
     - The flops' mean stays at least the lead above the macro pins (about 280 ps at SS); a faster designed tree takes the difference as delay in the common run. The tree stage prints the lead at SS beside the least macro hold at FF.
     - Tree stage's lead step (tree-1: lead 70.1 ps, least memory-input hold 12.6 ps at FF before repair, no delay needed); clock-arrival table on the routed layout (lead 88.8 to 106.4 ps at SS, least hold 37.6 ps at FF, tree-1); sign-off hold at FF (grade-10: +8.7 ps, slack item passed)
   * - 41
     - serious
     - Only sibling tiles share the trunk to its last level. Paths across the first split share about 90 ps, so setup OCV there is 15 to 25 ps against the 13 to 16 ps first stated, with +6.5 ps of setup at SS in hand; lane, channel-read and add/subtract paths cross the splits.
     - OCV stated from each path's common point. Release 2.1's worst setup paths at SS and hold paths at FF timed at their common depth in the new tree before the tiles were fixed, and the split lines chosen where the geometry and the fewest crossings allow.
     - ``flow/trace/paths.tcl`` and ``paths.py`` on full-11's layout, the plan's tables by common depth and OCV by kind (tree-1); setup at SS +21.9 ps on the routed layout (tree-1), sign-off slack item (grade-10: +18.6 ps)
   * - 42
     - serious
     - The skew budget did not close: aligning tap means leaves each tile's lopsided tail, two 30 ps tiles with 18 ps tails on opposite sides give 41 ps before routing, and routing added 9.4 ps to release 2.1's first layout.
     - Each tile's mid-range trimmed to one target, and below it each level's cells; about 10 ps kept for routing; the taps read again on the extracted layout, with a tap driver resized in the change stage if the skew is over 40 ps.
     - Tree stage's tile ranges before and after the trim (27.3 ps at SS on estimated wires) and the change stage's extracted reading (36.5 ps, no resize needed) in tree-1; own clock check with the 40 ps goal (tree-1: 36.5 ps; grade-7: 33.3 ps)
   * - 43
     - serious
     - The plan's own ranges add to 255 to 360 ps, 16 taps need four trunk levels and 32 need five, and with measured stage delays and the trim the latest flop lands at about 310 to 350 ps with 16 taps, so a 320 ps goal was not supported.
     - The 320 ps goal withdrawn; insertion must not exceed release 2.1's 342.1 ps, derived in the plan from the tap count, the stage delays and the tiles' tails, with the macro lead's floor.
     - Own clock check with insertion at most 342.1 ps (tree-1: 339.6 ps, grade-7: 334.2 ps at SS), the plan's insertion section
   * - 44
     - minor
     - The core's centre lies in the 1.87 um gap between limbs 2 and 3, under both macros' halos, where no branch point was allowed; the nearest channel sites are 10 to 12 um off, so the arms would differ by 12 to 13%.
     - The centre buffer stands in the rows between the register file's macro rows, which exist only in the channels; the first split is in y, so the 11.5 um offset adds the same length to both arms.
     - Tree stage's trunk printout: centre 11.5 um from its point, level-1 arms 72.5 and 72.9 um (0.4%), level 2 59.2 to 61.3 um, level 4 47.1 to 49.6 um (tree-1)

Review of the port mends
------------------------

Two faults were found at the block's ports after release 2.1: a message whose program ends at DONE without a last OUT kept its context's place in the output order (``test=point_order``), and a write raised as both resets fall at their minimum lengths was performed after them (``test=both_resets``). Both benches fail on the RTL before the mends. The mends (the placed bit and the masked request) were reviewed by themselves against the interface note, with cases run on the sequencer and unloader and on the register port alone.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 45
     - minor
     - A CTRL write waits during a long core reset. ``reg_rst_n`` falls 100 ps before ``rst_n`` rises, and its wire to the request synchronizer takes 600 ps, inside the constraint's one core period. The core's reset synchronizer takes the release one edge before the masked request reaches the first stage, so the core leaves reset with the request still in the second stage and performs the write. CTRL reads 1 after both resets, where the note said 0.
     - The interface note's Resets section states the condition: the outcome for both resets holds when ``reg_rst_n`` falls at least 3 ``clk`` cycles before ``rst_n`` rises, and a later fall may let a waiting access be performed once, as under a port reset alone. No RTL change.
     - Not covered by a bench run: ``test=both_resets`` asserts both resets in the same instant, and zero-delay RTL does not show the case. The review's own run with transport delays on the two pins showed it.
   * - 46
     - minor
     - The sequencer's unit bench reports any pop of the output order without a last OUT as an error, and none of its programs ends at DONE without one, so the DONE that gives up a place is never run there.
     - None in this release. The top-level bench runs it (``test=point_order``).
     - ``test=point_order``; the unit bench is listed as a weakness

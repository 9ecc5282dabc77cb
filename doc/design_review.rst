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
     - Tree built to about 85 ps at SS, and an own script reads the clock slew at every pin, corner and mode.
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

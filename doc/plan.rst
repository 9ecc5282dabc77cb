Chamaeleon-H2C design plan
==========================

Chamaeleon-H2C is one hash-to-curve engine of the signature accelerator. It maps the four 512-bit strings of a message to a point of the BLS12-381 G2 subgroup, as RFC 9380 specifies for the suite ``BLS12381G2_XMD:SHA-256_SSWU_RO_``, and sends the affine point to the pairing units. It is one flat ASAP7 block at 833 ps with 34 SRAM macros, and in its 1.4 GHz grade at 714 ps (last section). The ports and registers are in the interface note. This note is the specification of what lies behind them.

Data flow
---------

A message arrives as 16 beats of 128 bits. The loader reduces each 512-bit string mod p and writes the four results into r0 to r3 of a free context. The sequencer then runs the microprogram for that context. It issues products to the Montgomery lanes and additions to the two add/subtract units, and both write their results back to the register file. At the end the microprogram sends x0, x1, y0 and y1 to the unloader by OUT, which sends 12 beats.

Four contexts run at once, one message each. Every register-file access goes through the sequencer's single issue slot, which takes at most one microinstruction a cycle. The register file has two read ports (A and B) and one write port.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - holds
   * - ``u_core_reset``, ``u_reg_reset``
     - ``reset_sync``
     - two-stage reset synchronizers
   * - ``u_reg_port``
     - ``reg_port``
     - handshake across clocks, control and status registers, holding register
   * - ``u_loader``
     - ``loader``
     - framing, 512-bit string buffer, bit-serial reducer
   * - ``u_sequencer``
     - ``sequencer``
     - four contexts, microcode memory (``gen_bank[k].u_sram``, ``sram_ucode``), fetch, issue, scoreboard
   * - ``u_reg_file``
     - ``reg_file``
     - register-file macros (``gen_copy[c].gen_limb[j].gen_half[h].u_sram``, ``sram_regfile``), constant macros (``gen_const[j].u_sram``, ``sram_const``), read capture registers, write port
   * - ``gen_lane[l].u_lane``
     - ``mont_lane``
     - eight product slots, 64x64 multiplier, staging and write-back registers
   * - ``gen_addsub[u].u_addsub``
     - ``mod_addsub``
     - ADD, SUB, CANON, CMOV and BIT
   * - ``u_unloader``
     - ``unloader``
     - 384-bit output buffer, message order queue, beat sender

Every wrapper ``sram_*`` holds its macro as ``u_macro``. The clock gate wrapper ``clock_gate`` holds an ICG cell as ``u_icg``, and ``sync_2ff`` holds the two synchronizer flops. Inside the core, resets are active high and synchronous (``rst`` for ``clk``, ``reg_rst`` for ``reg_clk``). The ``reg_rst_n`` pin also masks the register-port request ahead of the core's synchronizer (see Register port). Module ports use whole words, and shared widths and codes are given once in ``rtl/h2c_defs.vh``.

Core pipeline
-------------

Cycle numbers count from cycle I, in which the sequencer's issue register holds an instruction.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - I
     - issue register: read request to the register file, with its tag
   * - I+1
     - register-file address registers in the macro channel
   * - I+2
     - macros read (clock to output 218 ps)
   * - I+3
     - read capture registers drive the operand bus: ``operand_valid``, ``operand_a``, ``operand_b``, ``operand_tag``
   * - I+4
     - the consumer's input register (lane staging register, add/subtract input register, unloader buffer) holds the operands

A write request is granted in the cycle W in which the requester holds it. The write registers in the channel load at the end of W, the macros write at the end of W+1, and the register file reports the write to the sequencer in cycle W+1 (``write_done``), which clears the busy bit at the end of W+1. The earliest instruction that reads the register is then in its issue register in W+3 and reads the macros at the end of W+4, after the write.

The tag (``TAG_W`` = 32 bits) travels from the issue register to the consumer with the operands:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - unit
     - 2:0
     - 0 to 2 lane, 3 and 4 add/subtract unit, 5 unloader
   * - op
     - 5:3
     - add/subtract: 0 ADD, 1 SUB, 2 CANON, 3 CMOV, 4 BIT
   * - context
     - 7:6
     -
   * - dst
     - 13:8
     - destination register
   * - flag0
     - 16:14
     - CANON zero flag, BIT flag
   * - flag1
     - 19:17
     - CANON parity flag
   * - select
     - 20
     - CMOV: 1 takes B
   * - bit
     - 30:21
     - BIT: counter value n; the register file has already added n[9:8] to the constant index
   * - last
     - 31
     - OUT: last value of the point

Register file
-------------

Register g = {context, r} (8 bits) lies in half g[7] at word g[6:0]. Each copy has 12 ``fakeregfile_128x64`` macros, one per limb j (bits 64j+63 to 64j) and half h. Copy A serves read port A and copy B read port B. Both copies are written together, so each acts as one read port of a 256 x 384-bit register file. A read enables only the six macros of the addressed half. Write masks are tied high, because every write is a whole limb. ``rclk`` and ``wclk`` of every macro take the core clock. Port B reads the constant memory in place of copy B when bconst is set: six ``fakeram7_128x64`` macros, macro j holding limb j of the 128 constants, with the same timing. Microcode and constant writes come from the register port. In shift mode every macro's read, write and chip enable is held off by ``scan_en`` in its wrapper.

The write port takes, in order of priority: the add/subtract units (never both in one cycle, since each takes at most one instruction a cycle from the single issue slot, with the same latency), lanes 0 to 2, and the loader. ``write_wait`` is high while a lane or the loader requests the port, and the sequencer then issues no add/subtract operation. Add/subtract results already in the pipeline drain within its depth, so the write of lane l waits at most 7 + l cycles. The loader's write waits for the lanes as well, up to the bound that the interface note gives under Where requests meet.

Sequencer
---------

Each context has a PC, a fetched-instruction register with a valid bit, eight flags, two 10-bit counters, a four-entry return stack, a 64-bit scoreboard, a flag busy bit, a stopped bit and a placed bit, set at start, which marks that the message still holds its place in the output order. The microcode is four ``fakeram_256x64`` macros, bank pc[9:8], word pc[7:0]. One fetch a cycle is taken round-robin from contexts whose instruction register is empty. A context issues when its instruction can go:

- MUL: sources and destination not busy, and a lane with its credit (the lowest such lane is taken).
- ADD, SUB, CANON, CMOV: sources and destination not busy, ``write_wait`` low, and for CANON and CMOV the flag busy bit clear. The unit alternates between the two add/subtract units.
- BIT, BRF, FOP: the flag busy bit clear.
- OUT: source not busy, the context heads the output order, and the unloader credit is held.
- DONE: scoreboard empty, flag busy bit clear, and, while the placed bit is set, the context heads the output order.
- JMP, LOOP, LDC, CALL, RET: always.

Every instruction takes the issue slot for one cycle, control operations included, and the context then fetches its next instruction. The issue slot takes one instruction a cycle, round-robin from the contexts that can go, so a waiting instruction never blocks another context. MUL, ADD, SUB, CANON and CMOV set the destination's busy bit at issue, and CANON and BIT set the flag busy bit. Each lane lends one credit (its staging register), taken at issue and returned by the lane's ``take`` pulse when the staging register moves into a slot. The unloader lends one credit, returned by its ``take`` pulse when its buffer is free. OUT with last set pops the output order at issue and clears the placed bit. A DONE with the placed bit set pops it in the same way, so a message whose program ends without a last OUT gives up its place once it heads the order.

Montgomery lane
---------------

A 384-bit product is six 64-bit limbs, computed by product scanning (FIPS). For each of the 11 columns the lane sums a_i * b_j and q_i * p_j, and in columns 0 to 5 it also computes q_k = (acc mod 2^64) * n' mod 2^64, with n' = -p^-1 mod 2^64. That is 36 + 36 + 6 = 78 word products, one issue cycle each. The modulus limbs and n' are constants inside the lane.

The lane issues one word product every cycle, taken round-robin from eight slots, so consecutive word products of one product are exactly eight cycles apart. The digit loop (accumulator low word, operand select, three multiplier stages, accumulate) closes in five of those eight cycles: operand select 1, multiplier 3 (Booth radix-4, 33 rows reduced to about 13 in the first stage and to two in the second, the 128-bit adder in the third), accumulate 1. Each slot holds a and b (768 bits), q0 to q5 (384 bits), a partial sum (about 130 bits), a destination tag and a step counter. Result word t_i is written over a_i, which its last use has freed.

The staging register holds the next product's operands. It moves into a slot in the round after that slot's last issue, and the finished result moves at the same time into the write-back register, which requests the write port. A slot whose result cannot move because the write-back register is still full waits, issuing nothing. With no bubbles one lane completes a product every 78 cycles and two lanes one every 39.

Values stay in [0, 2p). Since 4p < 2^384, Montgomery products of such inputs stay below 2p and need no final subtraction.

Add/subtract unit
-----------------

Two pipeline stages after the input register. ADD gives a + b and SUB a - b + 2p, each reduced once by 2p. CANON gives a - p when a is p or more, with its zero and parity flags. CMOV selects by the tag's select bit. BIT writes one flag from the tag's bit index of operand B. A result and its flags leave on the same cycle, three cycles after the input register loads. The unit's registers are clock-gated when it is idle.

Loader
------

The loader picks the lowest idle context at beat 0 of a message. It takes the four beats of a string into its buffer, then reduces the 512-bit string bit-serially, most significant bit first: acc = 2 acc + bit, less p if that is p or more, one bit a cycle. It writes the result into r_s of the context, then takes the next string. After the fourth write it starts the context (``start``), which also appends the context to the output order. A dropped message releases its context without starting it.

Beside the loader two 20-bit counters saturate at 2^20 - 1. The message count restarts at 1 with each beat 0. The kept count holds the cycles since beat 0 of the last kept message: a flop notes the 16th beat of a kept message, and in the next cycle the kept count takes over the message count. A dropped message leaves the kept count alone, and a core reset sets both counts to their maximum. Beat 0 is taken only once the kept count has reached ``START_SPACING``, so that waiting messages start exactly that far apart. The compare result is registered, to keep the 20-bit compare off the ``in_ready`` path. At two lanes a spacing of 260,000 cycles keeps the four contexts apart through the final inversion of Z, which they would otherwise reach together.

Unloader
--------

The unloader holds one 384-bit buffer and the output order, a four-entry queue of contexts in message order, which the loader's ``start`` appends to and the sequencer pops. An OUT's operand fills the buffer, which is sent as three beats, most significant first, with ``out_last`` on the third beat when the OUT had last set. The buffer's clock gates open only for the load, and a two-bit beat count selects the slice on ``out_data``, so ``out_ready`` reaches the sender's few flops and no clock gate. The credit returns when the third beat is taken.

Register port
-------------

The inputs are registered by ``reg_clk`` flops at the port. Address, data and ``reg_we`` are loaded when ``reg_req`` rises and stay still while it is high. Only the registered request, masked by the ``reg_rst_n`` pin, and the core's acknowledge cross, each through ``sync_2ff``. The pin masks the request because the port reset clears the registered request only after its own synchronizer, two ``reg_clk`` edges later, and a core leaving reset in that time would perform an access that the port has abandoned. With the mask the core starts no access later than two ``clk`` cycles after ``reg_rst_n`` falls. The core performs the access on the rising edge of its synchronized request, and raises its acknowledge with it. During a core reset the acknowledge may fall but not rise. ``reg_rdata`` is a ``reg_clk`` register loaded one cycle after the synchronized acknowledge rises, and ``reg_ack`` rises with it.

The path from the ``reg_rst_n`` pin to the first stage of the core's request synchronizer (``u_reg_port.u_req_sync.stage1``) is bounded by one core period, with ``set_max_delay`` and ``-ignore_clock_latency`` in ``constraints/h2c_func.sdc`` and ``grade/constraints/h2c_func.sdc``. Sign-off's reset crossing of ``reg_rst_n`` lists that stage as a destination beside the first stage of the port's own reset synchronizer.

Floorplan
---------

The outline is a rectangle of about 1.4:1, sized so that the standard cells of the synthesized netlist, each flop counted as its scan flop, plus the macros fill 66% of the core. It is fixed at RTL freeze. The floorplan script computes it from the netlist and finds every macro by its master and the generate indices in its name.

- The register file forms a band across the middle. Copy A is the upper row and copy B the lower. Each limb has a column with its two halves side by side, the west one in MY and the east one in R0, so that their pin edges (all on the west side of the abstract, on M4) face a shared channel. The address, capture and write registers of the column sit in that channel.
- The lanes and the add/subtract units are placed by the placer, with no region or fence. This departs from the architecture's floorplan, which puts lane 0 and unit 0 north of the band and lane 1 and unit 1 south of it: a region for each lane and its unit across the whole strip on its side kept the other units' logic (about 3,400 um2) out of both strips, and global routing then failed in the limb-4 channel; with a ring left along the core edges it routed 2,773 tracks over capacity and missed setup (run congestion-2). In the layout, both add/subtract units lie south of the band near its middle, about two-thirds of lane 0's registers north of the band and half of lane 1's.
- The microcode macros lie at the west end, beside the loader and the input-stream pins. The constant macros lie at the east end, beside the unloader and the output-stream pins.
- The register port, scan, clock and reset pins lie on the south edge near its centre.
- Macros are placed in R0 or MY only, on a grid that keeps rows, sites and the pin tracks aligned. Rows stop a halo short of each macro, and a soft blockage along each pin edge keeps the placer out of the strip where hold buffers for the macro inputs may be needed.

Signals are routed on M1 to M7. M8 and M9 carry power only.

Global placement aims at a density of 0.62, a little above the 56% of the core outside the macros that the synthesized cells fill, so that the logic spreads evenly and the repair and hold buffers find room beside it. Earlier layouts drew each add/subtract unit's registers into a compact region beside the band, at a density of 0.72. The placer kept every other cell out of those regions, which stayed a third full while the rows beside them were packed to about 85%, and global routing overflowed by 2,988 tracks along their edges. Without them and at 0.62 it ends 216 tracks over, 203 of them within the band's height, where the channels' registers reach the macro pins on M4, and 115 in and at the mouth of the limb-4 channel of copy B; and setup at SS after the repair on the global routes rose from -0.8 to +20.3 ps (run congestion-2).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6964a21 with LANES = 2. From its synthesis the standard cells come to 20,229 um2 with every flop counted as its scan flop, and the macros to 11,717 um2. At 66% the core is 260.23 x 186.03 um (1.40:1), and the die, with 2.16 um between core and die edges, is 264.55 x 190.35 um, 50,356 um2. The outline is fixed at these figures. A later RTL change needs a reason from a report, a review finding or a failing test.

One change followed the freeze, with the message interval of run full-message-1 as its reason: the start spacing beside the loader and its register (``START_SPACING``). It adds about 41 flops and two 20-bit compares, well inside the outline's margin. Together with the windowed microprogram, which is loaded at boot and changes no RTL, it brings the interval from 318,116 to 272,816 cycles (run full-message-2).

A second change counts the spacing from the last kept message only (see Loader), so that a dropped message or a core reset in mid-message holds the next message for no further spacing. It adds 21 flops, the kept count and the flop that notes a kept message's 16th beat.

Two more changes mend faults at the ports, each shown by a failing bench run (``test=point_order`` and ``test=both_resets``). A message whose program ends at DONE without a last OUT gives up its place in the output order (the placed bit, see Sequencer), and the ``reg_rst_n`` pin masks the register-port request at the core's synchronizer (see Register port).

Both grades are laid out from this RTL by the same flow, the 1.2 GHz grade as level ``h2c`` and the 1.4 GHz grade as level ``h2c1400`` (see The 1.4 GHz grade).

Clock tree
----------

``clk`` enters at the south centre. The tree is built to a clock slew of 75 ps at SS, which keeps the clock pins under 60 ps at typical. Clock gates (``clock_gate``, test enable from ``scan_en``) gate every slot register, digit register, staging and result register, and each unit's pipeline while idle. The wrapper opens the gate during reset so that a synchronous reset reaches the registers behind it.

The 58 macro clock pins (48 on the register file, 10 on the other memories) are scheduled deliberately. Each is taken off the tree early, so that it arrives about 60 ps before the flops that launch its address and write data. The macros need 50 ps of input hold at every corner. With the offset, the hold check at SS reads clock-to-output plus wire against 50 + 8 - 60 = -2 ps. At FF the whole tree is faster and the offset shrinks with it (45 to 60 ps in release 1.2's clock-arrival table), so there the LVT launching flop's clock-to-output and the wire must cover the rest, which they do with no hold buffers on the 146 inputs of each register-file macro. The read path gains the same 60 ps: 218 ps clock-to-output plus about 90 ps of wire and multiplexer into the capture register, against 808 ps. The cost falls on setup into the macros, which is short because the launching registers sit in the channel.

Targets at every corner: insertion delay at most 380 ps at every flop and macro clock pin, and skew among flops of one clock at most 60 ps. Port budgets count from the mean clock arrival at the registers, and the port registers sit on leaves near that mean.

Hold closure
~~~~~~~~~~~~

Hold at FF binds this block: the lanes' slot, staging and digit registers exchange data over one gate or none, across leaves up to 60 ps apart. Repair after the tree and at global route aims at 10 ps on estimated wires. After detailed routing the layout is extracted by the open extractor from its DEF, as sign-off extracts it, and the change stage repairs every end under 8 ps while keeping 15 ps of setup in hand. The 8 ps are the 5 ps that sign-off should keep at FF, and 3 ps for the wires of the repair's own buffers, which it times before they are routed. With the same extraction the flow and sign-off agree to 0.15 ps (run extract-1), so no further allowance is made for the timer. An end that the repair leaves short, because a buffer at its D pin would cost a long path into the same pin its setup, gets a buffer on the gate input by which its short path enters. Hold buffers must stay under 7% of the cell area.

Power grid
----------

Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 for power only. The macros' supply pins are on M4, so M5 straps cross every macro. The block is fed at its M9 pins, where the chip grid joins it. The static drop must stay within 2% on each rail, with each register-file macro counted at 1.8 mW and each microcode or constant macro at 1.2 mW (estimates, since the SRAMs have no power model).

Scan
----

Full scan with 16 chains. Flops are swapped to scan flops after the floorplan and stitched by location after global placement. Within a chain, flops are ordered by clock gate, so that consecutive flops share a leaf and shift paths need few hold buffers. A chain crosses from ``reg_clk`` flops to ``clk`` flops only through a lockup latch, and no chain ends on a synchronizer's first stage. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks come from the tester's scan clock at 10 ns and are timed as related, and every memory enable is held off.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - macro area
     - 11,717 um2
     - 24 x 8.36 x 33.6 + 4 x 16.72 x 42.0 + 6 x 16.72 x 21.6
   * - digit loop
     - 5 of 8 cycles
     - operand select 1, multiplier 3, accumulate 1
   * - lane throughput
     - 78 cycles a product
     - 78 word products, one a cycle, eight slots in turn
   * - engine throughput
     - 39 cycles a product
     - two lanes
   * - macro clock offset
     - 60 ps early
     - covers the 50 ps macro input hold and 8 ps of hold uncertainty
   * - scan flop area
     - 0.3645 um2
     - SDFHx1 against 0.2916 um2 for DFFHQNx1, so sizing the outline with plain flops would misstate utilization by about 2,600 um2
   * - planned size
     - 102,522 cells
     - the synthesized count at ``LANES`` = 2 (run route-2); the locked count of 170,000 cells is a ceiling, not a size
   * - message interval
     - 272,816 cycles
     - 6,652 products a message at 39 cycles is 259,400 with every slot busy; the start spacing of 260,000 cycles keeps the contexts apart through the final inversion (run full-message-2)
   * - placement density
     - 0.62
     - the synthesized cells, flops as scan flops, fill about 56% of the core outside the macros; the rest is room for the repair and hold buffers, spread evenly (run congestion-2)
   * - hold margin of the change stage
     - 8 ps, with 15 ps of setup in hand
     - sign-off's aim of 5 ps at FF, plus 3 ps for the repair's own wires, which it times before they are routed; flow and sign-off agree to 0.15 ps on the same extraction (run extract-1)
   * - hold patch
     - ends under 6 ps
     - an end that the repair leaves under the aim gets a buffer on the last gate input of its short path, if every setup path through that input keeps 15 + 30 ps

Verification
------------

The reference model in ``model/`` implements RFC 9380 for the suite and the lane's word-level product, and is checked against the RFC's G2 vectors and, where installed, against ``py_ecc``. The instruction-level model ``model/seqsim.py`` runs the microcode images with the semantics of the interface note, and the microprogram is checked on it against the reference for the RFC vectors, random messages and the edge inputs Q0 = Q1 and Q0 = -Q1.

The top-level testbench ``tb/h2c_tb.sv`` was written from the interface note and this plan, and judges the engine at its ports only. Its ten runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the 500-product program in four contexts, the points, and ``cycles_per_product`` from the PERF registers
   * - ``test=arith``
     - every operation against the model, at the edges of its ranges, control flow in all four microcode banks, and a lane result that meets a full write-back register
   * - ``test=streams``
     - reduction of edge strings, back-pressure on both streams, early and missing ``in_last``
   * - ``test=regport``
     - every register, accesses at random clock phase, refused microcode and constant writes
   * - ``test=resets``
     - each reset at its minimum length, alone, together and in mid-traffic, an access and a beat in the first cycle after each, a core reset in each cycle of a transfer
   * - ``test=boot``
     - traffic waiting before the program is loaded, undefined operations and return-stack errors
   * - ``test=spacing``
     - beat 0 held exactly to ``START_SPACING`` while messages wait, a write to it while running, spacing 0, and the register and the count through each reset
   * - ``test=drops``
     - the next whole message after drops at each beat, after back-to-back drops and a one-beat message, with ``START_SPACING`` raised and lowered during a drop, and after a core reset in mid-message, each to the cycle from the last kept beat 0
   * - ``test=point_order``
     - points in message order when a message's program ends at DONE without sending one, with messages back to back and behind a point held by ``out_ready`` low
   * - ``test=both_resets``
     - a write to CTRL or START_SPACING raised just before both resets, each held for exactly its minimum length, with ``reg_req`` lowered during the port reset, after which the registers read 0

The bench's spacing monitor measures from the last kept beat 0, which it finds from the beats it sees taken, and ``make full-message-reset`` runs 32 messages with one core reset in mid-message.

``make full-message`` runs 24 messages, the RFC vectors and the edge points among them, through the full microprogram with four in flight and ``START_SPACING`` at 260,000, and prints the steady interval over points 7 to 19. Each unit also has a bench of its own under ``tests/unit/``.

Two mutants drawn by sign-off change no output and survive every test. In the loader, the ``accept`` term of the string index update is redundant, because the only other state that accepts beats is entered with the beat count at 0 and never changes it there. In a slot, the clock-gate enable of digit q5 stuck at 1 loads q0 to q4 into q5 as well, but q5 is read only eight cycles after digit 5 is written, so every stray value is overwritten first.

The 1.4 GHz grade
-----------------

The grade runs the engine on the 1.4 GHz memory fabric clock of the next chip (714 ps), in the 1.2 GHz grade's slot. It keeps the block's function, its cycle counts at every port, ``LANES`` = 2, the outline of 264.55 x 190.35 um and every pin's place and order. Its level is ``h2c1400``, and sign-off's frozen table holds its pins, pin order and outline to the 1.2 GHz grade's final layout. Its sources are the block's as they are, copied by ``grade/grade.mk`` into ``build/grade/src`` with the grade's constraints over the copy's, and laid out there by the same flow into ``build/grade/build``. The grade changes no file of the block. Its own settings are in ``grade/flow/level_settings.tcl``, which the flow reads last where its copy holds it, so the 1.2 GHz grade is built without them. The own cell and floorplan checks take a level's utilization limit (``UTILIZATION_MAX``), whose empty default keeps the 1.2 GHz grade's rule of 66% within 0.5 points.

Stage budget
~~~~~~~~~~~~

A register-to-register path at SS has the following to spend, with the figures of the grade's first routed layout (run grade-2):

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 GHz grade
     - 1.4 GHz grade
     - source
   * - period
     - 833 ps
     - 714 ps
     -
   * - clock to output of an LVT scan flop (``SDFHx1`` to ``x2``, QN)
     - 75 ps
     - 75 ps
     - 60 to 90 ps with its load in the path reports
   * - library setup
     - 22 ps
     - 22 ps
     - ``SDFHx1`` at SS
   * - setup uncertainty
     - 25 ps
     - 25 ps
     - the specification
   * - OCV on the clock branches below their common point
     - 10 ps
     - 10 ps
     - 5% early and late on about 100 ps of each branch; the common part comes back as reconvergence credit
   * - left for logic and wire, derated
     - 701 ps
     - 582 ps
     - period less the four lines above
   * - the same, before the 5% late derate
     - 667 ps
     - 554 ps
     - divided by 1.05

Skew between the launching and capturing leaves adds to or takes from this, up to the tree's 50 ps. The worst stage of release 1.1 needed about 660 ps, so every stage had to become about 110 ps (17%) shorter. At 833 ps the paths that came nearest were the add/subtract sum, the multiplier's last stage, the microcode read into the sequencer's hazard check and the loader's reduction loop.

Port budgets
~~~~~~~~~~~~

The budgets are shares of the period, and the SDC derives each from its clock's period in exact arithmetic (``45 * 714 / 100.0``), so that none is rounded below the share.

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - 1.2 GHz grade
     - 1.4 GHz grade
   * - ``in_*`` and ``in_ready``
     - 45% of ``clk``
     - 375 ps
     - 321.3 ps
   * - ``out_*`` and ``out_ready``
     - 50% of ``clk``
     - 415 ps
     - 357 ps
   * - ``reg_*``
     - 45% of ``reg_clk``
     - 1.8 ns
     - 1.8 ns
   * - ``rst_n``, ``reg_rst_n`` into the core's request synchronizer, and the register-port crossing, as maximum delays
     - one ``clk`` period
     - 833 ps
     - 714 ps

The scan ports keep 400 ps in the functional mode, where ``scan_en`` is held low, and the shift mode is the same at both grades (10 ns).

Memory paths and the macro lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have one typical view, so their delays take a 10% derate. A read gives data 218 ps after the macro clock, 240 ps with the derate. The macro clock arrives about 60 ps ahead of the flops in the channel, so the wire and multiplexer from a macro to its capture register have 714 - 25 - 22 - 240 + 60 = 487 ps, less about 10 ps of clock OCV. The write and address paths into a macro lose the same 60 ps: 714 - 60 - 25 - 55 (setup 50 ps with the derate) - 75 = about 500 ps for a wire of a few microns from the channel. Hold into a macro needs 50 ps plus 8 ps of uncertainty. Hold binds at FF, where the tree is faster and the lead shrinks with it: the grade's clock-arrival table gives 34 to 54 ps at FF, so up to 50 + 8 - 34 = 24 ps must come from the launching flop's clock to output and the wire. The launching flops in the channel are LVT scan flops (no SLVT flop is allowed), whose clock to output at FF covers that, and the least hold slack at a macro is 13.2 ps.

The lead is a property of the tree, not of the period, so it is read again from the clock-arrival table of the grade's layout rather than scaled. That table gives the macro pins 61 to 81 ps ahead of their flops at SS and 34 to 54 ps at FF, with a least hold slack of 13.2 ps at FF on the write clocks of copy A. The read paths keep several hundred picoseconds at 714 ps, so nothing is gained by a larger lead, and a smaller one would eat the hold slack at FF. The lead therefore stays at 60 ps.

Area
~~~~

The outline is the chip's slot and sets the die cost, so it does not grow. One point of utilization is about 484 um2 of cells in it, or about 1,300 scan flops. The specification allows the grade at most 70% starting utilization, which keeps the placed density, with taps, repair, tree and hold buffers (about four points more), under about 74%. Synthesis at 714 ps gives 20,286 um2 of cells with the flops counted as scan flops, 66.11% with the macros, against 66.10% for release 1.2 (run grade-1).

Where the time came from
~~~~~~~~~~~~~~~~~~~~~~~~

The steps were taken in the specification's order and each was judged on placed timing at SS, with scan flops, clock gates, 5% OCV and the uncertainty in.

1. The RTL synthesized at 714 ps and placed in the 1.2 GHz grade's floorplan (run grade-1). Synthesis reads the period from the constraints and builds its adders and products for it. The placement stage's repair sizes cells and swaps them to SLVT where a path needs it, as it does at 833 ps. Placed setup at SS is +9.3 ps, with 14.5% SLVT cells against 7.1% at 833 ps.
2. Threshold voltage and sizing. The flow's repair after the tree, on the global routes and in the change stage does this at every stage, swapping cells to SLVT where a path needs it. It knows no share of SLVT, so the own cell check holds the layout to the limit of a quarter of the cells. After the tree the add/subtract sum misses by 60 ps, on a skew of 46 ps between its launching and capturing leaves. The repair on the global routes and detailed routing bring the routed layout to +18.0 ps at SS with 15.2% SLVT, and the change stage leaves +10.5 ps in a session with one corner loaded (run grade-2).
3. Restructuring inside a stage and added stages were not needed, because no path report showed a stage that threshold voltage and sizing could not close. The grade's RTL is the block's, so the pipeline, the digit loop (five of eight cycles), the write-port order, the scoreboard, the flag busy bit and the credits are those of the 1.2 GHz grade, and so is every cycle count at the ports, including the loader's 512 cycles a string with ``in_ready`` low.

The cost of the grade is therefore in cells, not flops: the routed layout has 126,899 cells of 23,171 um2 against release 1.2's 122,908 of 22,954 um2 (run grade-2), among them 750 more hold buffers, and SLVT on 14.9% of the cells against 3.2%. The difference was not broken down further.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree keeps its structure: the trunk on M5 and M6, the macro branch with its lead and a skew target of 50 ps. Release 2.0 kept release 1.2's clock slew aim of 75 ps at SS on estimated wires. Release 2.1 aims at 65 ps, for the reason given in its section below. Insertion must stay at most 380 ps at every flop and macro clock pin, skew among flops at most 60 ps, and clock-pin slew at typical at most 60 ps. More SLVT and larger drivers shorten the short paths as well, so hold repair grows. The change stage keeps its margin of 8 ps, so that sign-off keeps at least 5 ps at FF, which is the grade's own goal, and hold buffers must stay under 7% of the cell area.

Power
~~~~~

For static IR drop each register-file macro is counted at 2.1 mW and each microcode or constant macro at 1.4 mW, the 833 ps estimates scaled with the clock. These remain estimates, since the SRAMs have no power model.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the block's testbench, with its ten runs at the grade's period (``+period_ns=0.714``), in Verilator for sign-off's bench, coverage and mutants and on the synthesized and final netlists for gatesim. ``make grade-bench-sim`` runs them in the four-state simulator, and ``make grade-full-message`` measures the message interval. The own checks (scan shift through every chain, the four-state start, clock and cell figures) and the equivalence of the layout with the RTL run on the grade's layout as on the 1.2 GHz grade's. No unit's pipeline differs between the grades, so the unit benches run as they are, in the grade's copy.

The grade's tape-out database (release 2.1)
-------------------------------------------

The grade is the layout that the next chip takes, so a logic fix found after its masks must cost metal masks only. Release 2.1 lays the grade out again with spare cells placed among the logic and tied off. It keeps the grade's RTL, constraints, limits, outline and pins. Its final layout is the base that a later metal-only change is held to. The 1.2 GHz grade has no spare cells, since the flow reads them, like the grade's other settings, only from ``level_settings.tcl``, which only the grade's copy of the flow holds.

A logic fix after the masks is made as an ECO. The frozen design's RTL and scripts stay as they are, so that make rebuilds its database, and the ECO is a script on that database. Any RTL or test change is a patch in ``eco/`` that make applies to a copy, and the ECO has a sign-off configuration of its own with the same limits, a ``[frozen]`` table and its own targets. The start-spacing change is in the RTL, so the scripts, patches and sign-off configuration of its ECO on release 1.1's layout stay in ``eco/`` outside the build and CI, and run at commit 48ccd1d.

Spare cells
~~~~~~~~~~~

A metal-only fix reaches a spare gate over M2 and M3, at about 0.17 fF a micron, and an x1 gate at SS slows by about 5 ps a fF. A gate inserted at a distance d (along x plus y) takes a wire of about d in and one of about d out, so it costs about 1.7 ps a micron of d besides its own delay of about 15 ps: about 50 ps at 20 um and about 30 ps at 10 um. A fix can only go into a cone with that much slack, so the pitch sets which fixes are possible.

On a square grid of pitch p every point lies within p of a grid point along x plus y. The plan uses three pitches:

- 20 um over the open standard-cell area, where a fix costs at most about 50 ps.
- 10 um over the control units (sequencer, loader, unloader, register port), where a fix is most likely and costs at most about 30 ps. These units are small and placed among the datapath, so their area is found after global placement as the 10 um bins that hold at least 25 of their cells, about a tenth of a bin's cells.
- Along each macro channel, an island at least every 20 um. The channels do not line up with one grid, since the limbs repeat every 27.23 um, so each is found by query of the facing pin edges of its macros (a mirrored macro west, an unmirrored one east). A cell in a channel is then within 10 um along it and half the channel's width (4.3 um) across it of an island.

Cells that the grids leave farther than 20 um from every island, such as those between the end macros and the core edge, get islands of their own beside them. The few in the pin strips and in the 2.16 um gaps between stacked macros, where no island fits, may then lie up to an island's width farther. Islands keep clear of the macro halos, of the hold bands along the macro pin edges and of 6 um strips along the die edges over the span of the pins, where the port buffers go. The upper-layer straps block no cell and are ignored.

Each island holds 26 LVT cells in a box 3.24 um wide (the width of a channel between its hold bands) and six rows high: two scan flops (``SDFHx1``) and one clock gate (``ICGx2``) of the design's types, four NAND2 and four NOR2 at x2, four inverters (x2), two buffers of the drive that the repair uses on long nets (``BUFx4``), two AOI22 and two OAI22 at x1 (the library's largest), two XOR2, one AO22 as the select, and one tie-high and one tie-low cell. That is 3.73 um2 an island. Every gate input and the flops' data inputs are tied to the island's tie-low cell, and the outputs are left open. Every spare cell is fixed in place and marked ``dont_touch``, the flops after the stitching, so that the repair neither sizes nor uses them.

The spare flops are clock sinks and scan flops like every other flop. They are created with their scan enable on ``scan_en`` and their scan input on it as the swap leaves every scan flop, and the stitching then puts them into the chains by location, so the block stays full scan and the chains stay balanced. The placement repair strings the scattered spare flops' scan enables on weak buffers whose slew the flow's timer misreads (run grade-5), so after it each spare flop's scan enable is moved to the branch of the nearest other scan flop, at most 5.6 um away, and the buffers left without loads are removed (``flow/spare_enable.tcl``). The islands over the register port's ``reg_clk`` flops (the box of those flops) clock their spare flops from ``reg_clk``, so that a fix in the port's front end needs no new crossing; the others are on ``clk``. Instances are named ``spare_<island>_<cell>``, with ``<island>`` as ``chanK_J``, ``ctrlN`` or ``openN``.

The islands are made after global placement and before the stitching and the tree, by ``flow/spares.tcl`` with the areas of ``flow/spare_areas.tcl``. Run grade-4 placed 142 islands: 33 in the eight channels, 21 over the control units and 88 in the open area, 10 of them beside cells that the grid left beyond 20 um. That is 3,692 cells of 530.0 um2, among them 284 flops. One point of utilization is about 484 um2 in this outline, so the spares add about 1.1 points, and the starting utilization with them is 67.20% against the grade's ceiling of 70%. The own cell and floorplan checks count the spare cells in it, and the floorplan check counts the islands and their cell mix and measures the largest distance from a standard cell to its nearest island in the open area, the control area and each channel, on the placed and the final layouts.

.. image:: spares.png
   :width: 500

The picture shows the islands of run grade-4 over the macros (``make grade-spare-image``): the 10 um grid where the control units lie, mostly in the south-west, one island every 20 um or less along each channel, and the 20 um grid above and below the band.

Clock-pin slew
~~~~~~~~~~~~~~

Release 2.0's clock-pin slew at TT was 57.7 ps against 60 ps (run slew-1). The worst pins were 45 flops of the add/subtract unit's input registers on one leaf net behind the unit's input gate, driven by a ``BUFx6f``: 74.2 ps at SS and 57.7 ps at TT. The tree builder aims at its slew on the register clock pins at SS, and 75 ps at SS is about 58 ps at TT (the ratio is 1.29 on these nets), so the aim itself lay 2 ps under the limit. Release 1.2's tree happened to stay below its aim, with more ``BUFx12f`` leaf drivers. The grade's tree used the aim in full, with 201 ``BUFx6f`` leaf nets against 163 and up to 53 flops on one. The grade now aims at 65 ps at SS, about 50 ps at TT, which leaves room for the routed wires and the spare flops. Release 2.1 reads 47.2 ps at TT (run grade-5).

Clock gates
~~~~~~~~~~~

The clock gates of the library's DC family need about 30 ps more enable setup at SS than the plain ones of the same drive (74 against 44 ps at a sharp edge). In the first layout with spares, the tree's copies of the unloader's buffer gate were of that family and their enable from ``out_ready`` missed setup by 3.9 ps at SS. The grade's flow therefore leaves the DC gates out (``dont_use``), and the copies and repair use ``ICGx1`` to ``ICGx5``.

Sign-off as one command
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the two layouts side by side, each to its GDS, and then judges the two levels one after another, the grade first: ``make grade-signoff`` and ``make h2c-signoff``, each with its own checks, route check and equivalence. A sign-off run takes most of the machine's memory, so the levels run in a sub-make with ``-j1`` whatever ``-j`` is given. Each level runs even when the one before it failed, and the command fails when either did. At eight threads a layout takes about 17 minutes and a level's sign-off about an hour (run full-11).

The release checksums are not part of ``make signoff``. ``make release_checksums RELEASE_BUILD=folder`` holds the netlists and final layouts in a build folder of a release's commit to the sums taken at that release.

Testbench
~~~~~~~~~

Each process of the bench that draws random numbers has a generator of its own, seeded from the run's seed (run bench-sim-2). With one generator shared by the processes on ``clk`` and on ``reg_clk``, the order of the draws where edges of the two clocks fall in one time step would be the simulator's choice. For the same reason no bench state is written on one clock's edge and read on the other's in the same time step. Both levels run this bench.


The grade's clock tree by design (release 2.2)
----------------------------------------------

Release 2.1's flop tree is the tree builder's own topology. Its skew among flops was 55.2 ps at SS (release 2.1's first layout: 40.9 ps), and run skew-1 traced the late end to one buffer that the builder placed 80 um from its driver. A tree whose skew moves by 14 ps with a small placement change is not one that a chip, or a later metal-only fix, can rely on. Release 2.2 builds the flop tree of ``clk`` from the floorplan by a script of its own (``flow/clock_tree.tcl``), which the tree stage reads where ``clock_tree_design`` is set; only the grade's settings set it, so the 1.2 GHz grade keeps the builder's tree. The script finds the core, the rows, the macros, the channels and the gap between the register file's macro rows by query and types in no coordinate. The register port's 89 flops on ``reg_clk`` keep the builder's tree, and the memory clock pins keep their own branch.

Paths and split lines
~~~~~~~~~~~~~~~~~~~~~

Before the tiles were fixed, release 2.1's routed layout (full-11) was timed with one corner and one mode loaded, as sign-off does (``flow/trace/paths.tcl``): the 245 paths under 30 ps of setup slack at SS in ``func`` and the 3,072 under 20 ps of hold slack at FF (the flow's constraints leave ``scan_en`` free, so ``func`` and ``shift`` give the same hold paths). ``flow/trace/paths.py`` then split the flops into tiles for each order of splits and counted, for each kind of path, the depth at which launch and capture part (0: at the first split; 4: in one tile):

- The lane-slot paths are almost all the lane's ``turn`` and ``stage3_control`` registers fanning out to every slot: launch at one place, capture across the whole lane. Whatever the split, they cross the splits that run through the lane; with the first split in y they cross it where a lane's slots lie on the other side of the register file's gap.
- The add/subtract paths run east and west across the south half (input registers at x 78 to 141 um, sums up to x 219 um), so they cross the first split in x.
- The staging and digit registers (``operand_x``, ``operand_y``, staging) are loaded from the same ``turn`` registers and behave like the slot paths; the channel reads have more than 30 ps of setup slack and none is critical; the port paths are few; the shift paths lie almost all in one tile, since the chains run by clock gate and location.

.. list-table:: Setup-critical paths (under 30 ps at SS) by common depth, for orders of splits at the medians, 16 tiles (run tree-1)
   :header-rows: 1

   * - order
     - depth 0
     - depth 1
     - depth 2
     - depth 3
     - same tile
   * - y x y x
     - 73
     - 87
     - 78
     - 2
     - 32
   * - x y x y
     - 102
     - 70
     - 4
     - 84
     - 22
   * - y x x y
     - 73
     - 87
     - 7
     - 89
     - 30
   * - x y y x
     - 102
     - 70
     - 88
     - 2
     - 22

At 32 tiles the counts at depths 0 to 2 are the same and a fifth split adds a level. The orders put 73 to 102 paths across the first split either way; the choice follows the geometry. The core's centre lies in the gap between the register file's macro rows, where rows exist only in the channels, so the centre buffer must stand 11.5 um off the centre in x (design review, row 44). With the first split in y, that offset adds the same length to both arms; with it in x, it would unbalance them by 23 um. The tree therefore splits y, x, x, y: across the band at the gap, twice across the lanes, once more in y. The split in y at the gap keeps each channel's flops with the half beside them, and the x splits are moved out of any channel that they would cut. With these lines the setup-critical paths part at depth 0 (120, 98 of them lane-slot paths whose slots sit in the copy B channels south of the gap), depth 1 (106, 96 add/subtract), depth 2 (7) and depth 3 (39), and 14 lie in one tile. All hold-critical paths but 84 shift and 33 port paths lie in one tile.

Structure
~~~~~~~~~

- Root: a ``BUFx24`` (SLVT) at the ``clk`` pin on the south edge. It drives the run north to the centre buffer, 104.6 um, which every flop shares.
- Centre: a ``BUFx24`` in the limb 2 channel between the register file's macro rows, 11.5 um west of the core's centre. It drives two arms of 72.5 and 72.9 um to the level-1 buffers at the middle of the south and north halves.
- Level 1 drives the level-2 buffers east and west (four arms of 59.2 to 61.3 um), and each level-2 buffer drives four taps as an H (16 arms of 47.1 to 49.6 um); the third split shares the level-2 buffer, so a tap is five buffers from the pin. The trunk's nets take the doubled width and spacing on M5 and M6, and so do the taps' nets (see Local trees).
- The trunk's cells are SLVT ``BUFx24``: in LVT its five stages and their long wires took about 215 ps of the insertion.
- Taps: one ``BUFx8`` to ``BUFx24`` driver (SLVT) a tile. The tree's points come from the tiles' flop centres averaged level by level, so that every root-to-tap path has the same arms; the tiles are then cut again through those points, so that each tap stands at its tile's middle. That leaves 1,469 to 3,243 flops a tile rather than about equal counts (the median splits gave 1,989 to 2,346); the trims take the difference in load.

.. image:: clock_trunk.png
   :width: 500

The picture shows the trunk's cells and routed nets over the floorplan of run tree-1 (``make grade-trunk-image``): the run from the south-centre pin to the centre buffer in the channel, the two arms over the band, and the H of each level-2 buffer to its four taps.

Local trees
~~~~~~~~~~~

The plan gave the local trees to the tree builder, built over each tile's sinks alone. Run tree-1 built them so, with 13 settings of cluster size, cluster diameter, distance between tree cells, SLVT buffers and 16 or 32 tiles: the builder put 3 to 7 cells below a tap, with its own root buffer behind each tap and binary levels above its leaves, and the tiles' mid-ranges spread over 41 to 77 ps before any trim, with the latest flop at 335 to 413 ps on estimated wires. The local trees are therefore built by the script too, with the same depth everywhere:

- Gate level: each clock gate is copied per tile and per group of at most 20 of its flops over at most 24 um (x plus y of their box), each copy at the mean place of its flops; a group of fewer than 4 flops joins the nearest group of the same gate where the span allows. Each copy takes its enable from the gate's enable net, and each gate-level clock gate, the design's own included, takes its test enable from the scan-enable branch of its group's nearest flop, whose pin carries ``scan_en`` in its true sense. On the gate's own branch, strung to every copy across the die, 14 test-enable pins exceeded the slew limit in grade-6's sign-off, and 67 of the moved gates' own in grade-7's. The placement stage's scan-enable branches run up to 222 um, which the flow's timer reads under the slew limit, so the grade's repair after the tree cuts every net longer than 150 um and keeps 15% of each slew limit in hand (grade-8 to grade-10), and the gates' test-enable pins on each branch go behind one buffer of their own, 799 in all (grade-11). Flops on ``clk`` itself get a pad buffer per group of at most 24, which stands in for a gate. That makes 4,713 gates (370 of the design's, 4,343 copies) and 253 pad buffers.
- Leaf level: a buffer per group of at most 8 gate-level cells over 24 um; mid level: a buffer per group of at most 6 leaves over 30 um; the tap drives the mids. Every flop is then a mid, a leaf and a gate below its tap.
- Trim: each tile's mid-range at SS, (earliest + latest) / 2 of its flops, is brought to one target, the latest of the tiles' earliest reachable mid-ranges, by the tap driver's size and delay buffers (SLVT ``BUFx2``) ahead of it. Then, level by level, each mid and leaf buffer's flops' mean and each gate's flops' mid-range are brought to the same target by size, within the slew aim at its loads, and by delay buffers ahead of mids, leaves and gates that lie a step early. The levels are trimmed three times over and the pass with the least skew is kept. Each level is judged in a few timing updates: every cell of the level is set to each size in turn, and its own delay for that size read. A tap driver that the trim grows in place can overlap its neighbour, so the trunk's cells are then legalized with the delay buffers and fixed again.
- The change stage reads the taps again on the extracted layout and resizes tap drivers, one at a time where the skew falls most, if the skew among flops is over 40 ps (``flow/clock_taps.tcl``).

The tap's own net spans its tile and reaches up to 69.8 um, in the tiles that hold the band's channels; the nets below the mids keep to the groups' spans. This is more than the about 30 um that the plan asked of every net below a tap, and is listed as open. Routed on the lower layers, a tap net reached its far mids 20 to 30 ps after the tree's estimate (run grade-12). With the trunk's doubled rule on M5 and M6 the skew fell only from 49.1 to 43.0 ps and setup at SS lost 14 ps (run grade-13), so the tap nets stay on the router's layers.

Insertion and the macro lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen taps take four splits, with the third sharing the second's buffer, so a flop sits eight cells from the pin: five of the trunk and three of its tile. At release 2.1's stage delays (about 30 ps a trunk level, 37 ps a buffer stage over 12 sinks, 42 ps a gate) that is about 300 ps, before the trims' delays and the tiles' tails. On run tree-1's routed layout the early arrivals at SS are 33.7 ps at the root's output, 80.5 ps at the centre's, 120.5 ps at level 1, 155.9 ps at level 2 and about 192 ps at a tap's output; a tile's mid, leaf and gate take about 21 to 24 ps each, and the trims' delay buffers about 20 to 26 ps where they stand. The flops arrive at 303.0 to 339.6 ps at SS, midway between early and late, under release 2.1's 342.1 ps.

The memory clock pins arrive at 218.8 to 229.9 ps at SS with no delay buffer on their branch, so the flops' mean arrival must stay at least the lead of 60 ps above them, at about 280 ps (design review, row 40). The tree stage's lead step (``flow/clock_lead.tcl``) would delay the run from the root to the centre while it was not; the designed tree's flops reach a mean of 288.8 ps at the tree stage and 317.5 ps on the routed layout, so no delay was needed. The tree stage prints the lead at SS beside the least memory-input hold at FF before repair (70.1 and 12.6 ps in tree-1); on the routed layout the memory clock pins lead their flops by 88.8 to 106.4 ps at SS, and the least hold slack at a memory input is 37.6 ps at FF.

OCV by kind of path
~~~~~~~~~~~~~~~~~~~

The 5% derate acts on the clock path below the point that launch and capture share, so a setup path carries about 10% of the insertion less the common arrival. On tree-1's routed layout, with the flops' mean at 317.5 ps at SS (midway) and 216 ps at FF:

.. list-table:: Clock OCV by common point (run tree-1)
   :header-rows: 1

   * - paths part at
     - common point, SS
     - setup OCV at SS
     - hold OCV at FF
     - kinds of critical path there
   * - the first split (y)
     - centre, about 85 ps
     - about 23 ps
     - about 16 ps
     - lane slot (98), staging and digit (15), port (4)
   * - the second split (x)
     - level 1, about 127 ps
     - about 19 ps
     - about 13 ps
     - add/subtract (96), port (6)
   * - the third or fourth split
     - level 2, about 164 ps
     - about 15 ps
     - about 11 ps
     - lane slot (24), add/subtract (12), shift hold (75)
   * - inside a tile
     - tap to gate, 202 to 300 ps
     - 12 ps down to 2 ps
     - 8 ps down to 1 ps
     - shift hold (2,980), add/subtract (11)

Setup at SS came out at +21.9 ps on tree-1's layout against release 2.1's +6.5 ps, and hold at FF at +9.4 ps.

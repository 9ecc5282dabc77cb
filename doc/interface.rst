Chamaeleon-H2C interface
========================

The engine takes the four 512-bit strings that the SHA-256 expander makes for one message, maps them to a point of the BLS12-381 G2 subgroup (RFC 9380, suite ``BLS12381G2_XMD:SHA-256_SSWU_RO_``), and sends the affine point to the pairing units. This note gives what is seen at the ports and registers, fully enough to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 833 ps (714 ps in the 1.4 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register-port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - input beat accepted when high with ``in_valid``
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - west
     - marks the 16th and last beat of a message
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - west
     - input beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - output beat taken when high with ``out_valid``
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - marks the 12th and last beat of a point
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - east
     - output beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - register access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - register address (one address per 32-bit register)
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 under test, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be 0. The scan chains are inserted after synthesis, so in the RTL ``scan_in`` is unread and ``scan_out`` is 0.

Input stream
------------

A beat is taken in a cycle in which ``in_valid`` and ``in_ready`` are both high. Once ``in_valid`` is high it stays high, and ``in_data`` and ``in_last`` stay still, until the beat is taken. A message is exactly 16 beats, the last marked by ``in_last``. Beats 4s to 4s+3 carry string s (s = 0 to 3) of the 256 uniform bytes that expand_message_xmd gives for the message (RFC 9380, section 5.3). Each string is read as a 512-bit big-endian integer: byte 16k of the string goes in ``in_data[127:120]`` of beat k of the string, so beat 0 of a string holds its most significant 128 bits. Strings 0 and 1 give u0 = (e0, e1), strings 2 and 3 give u1.

The loader counts beats from 0 after a core reset and after every beat with ``in_last``. The framing rules are:

- A message whose 16th beat carries ``in_last`` is accepted.
- A beat with ``in_last`` before the 16th ends the message early. That message is dropped, the framing error bit is set, and the next beat is beat 0 of a new message.
- A 16th beat without ``in_last`` drops the message and sets the framing error bit. The loader then takes and discards beats up to and including the next beat with ``in_last``.

A core reset in mid-message therefore costs only the message in progress: the expander's remaining beats end early at its ``in_last`` and are dropped. A dropped message never holds the next one (see Start spacing).

``in_ready`` is low while the core is in reset. Beat 0 of a message is taken only while the run bit is set, a context is free and the start spacing has passed. The later beats of a message that has begun are taken whatever the run bit and the spacing. The loader takes beats in groups of four and reduces each string mod p in 512 cycles. If the fourth beat of a string is taken in cycle t, and the message is not dropped at it, ``in_ready`` is low from t + 1, and the next beat of the message is taken from t + 514, at most 11 cycles later at two lanes while the write port serves add/subtract and lane results first (see Where requests meet). After the last string the context starts in that cycle instead, and beat 0 of the next message can be taken from the cycle after. Between reductions ``in_ready`` stays high, so each later beat of a message is taken in the cycle in which it is offered. Discarded beats after a missing ``in_last`` are taken at one a cycle.

Start spacing
~~~~~~~~~~~~~

Between core resets, the loader takes the first beat of a message at least START_SPACING cycles after the first beat of the last kept message. This spreads the four contexts over the microprogram, so that they do not all reach the final inversion of Z at the same time and leave the lanes idle. A message is kept when its 16th beat is taken with ``in_last``, and dropped otherwise (see Input stream). The rule is exact:

- Beat 0 is taken in the first cycle t in which it is offered, the run bit is set, a context is free and c(t) >= S. S is the value that START_SPACING held in cycle t - 1, and c(t) is the count of cycles since t0, the cycle in which beat 0 of the last kept message was taken.
- Only the beat 0 of a kept message counts as t0. A message dropped for its framing leaves the count running from the last kept message's beat 0, as if its beats had never come. Discarded beats after a missing ``in_last`` do not count either. The loader takes over the kept message's count within two cycles of its 16th beat, while its last string is still being reduced, so no beat 0 can see the change before it is complete.
- The count has 20 bits and saturates at 2^20 - 1. A core reset sets it to that maximum, so the first beat 0 after a core reset is never held by the spacing. After a core reset in mid-message, the old message's tail is taken as a new message once run is set again and a context is free, never held by the spacing, and is dropped at its ``in_last`` with the framing error bit set. The first whole message after it is not held either. A register-port reset leaves the count alone.
- S = 0 and S = 1 hold nothing. A write to START_SPACING changes no count. The core performs the write in one ``clk`` cycle after ``reg_req`` rises and before ``reg_ack`` rises, and the new value applies to a beat 0 that is already waiting from the second cycle after that: a value below the count lets it go, and a higher value holds it until the count reaches the new value. Between ``reg_req`` rising and ``reg_ack`` rising, a waiting beat 0 may be governed by either value. From ``reg_ack`` rising, the new value governs.
- A beat 0 that waits is held by the same count whether its message will be kept or dropped, since the loader cannot know until the last beat. A message is dropped in the cycle in which its early beat with ``in_last``, or its 16th beat without it, is taken. A drop in cycle t changes nothing in cycle t + 1, so after an early ``in_last`` the next beat 0 may be taken in cycle t + 1 if c(t + 1) >= S. After a missing ``in_last`` the next beat 0 may be taken in the cycle after the last discarded beat. A message dropped at its beat 0 (a beat 0 with ``in_last``) is taken once c >= S, and the next beat 0 then waits no further unless START_SPACING is raised meanwhile.

With whole messages waiting and every other condition met, each beat 0 is therefore taken max(S, L) cycles after the previous one, where L is the loader's own time for a message (2,069 cycles when the write port never makes the loader wait). After a dropped message, the next whole message is taken S cycles after the last kept beat 0, or at once when that time has passed.

Output stream
-------------

A point is exactly 12 beats, the last marked by ``out_last``. The beats carry x0, x1, y0 and y1 in that order, three beats each, where the point is (x0 + x1 i, y0 + y1 i) in affine coordinates, each value in [0, p). Beat 0 of a value holds its bits 383 to 256, beat 2 its bits 127 to 0. The point at infinity is sent as x = y = 0, which is not on the curve. Points leave in the order in which their messages' first beats were accepted.

``out_valid`` stays high and ``out_data`` and ``out_last`` stay still until the beat is taken. A core reset abandons a point in progress without ``out_last``: the receiver must take as the point the 12 beats that end at a beat with ``out_last``, and discard any beats before them that no ``out_last`` closed.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, keeps them still until ``reg_ack`` is high, then lowers ``reg_req``. The block lowers ``reg_ack`` after ``reg_req`` has fallen. The host must not raise ``reg_req`` again until ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high. Every access is acknowledged, including those to unused addresses, which read 0 and ignore writes. Bits that the table does not list read 0, and writes to them are ignored. ``reg_ack`` rises at the third ``reg_clk`` edge after the edge that first samples ``reg_req`` high, or at the fourth when the crossing or a synchronizer stage is late, and falls in the same way after ``reg_req`` is sampled low.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - CTRL
     - read/write
     - [0] run. Cleared by a core reset.
   * - 0x0001
     - STATUS
     - read
     - [3:0] context active (running or stopped), [7:4] context stopped, [8] loader busy with a message, [9] the unloader holds a value that is not yet sent
   * - 0x0002
     - ERROR
     - read, write 1 to clear
     - [0] framing error on the input stream, [1] microcode or constant write refused, [2] undefined operation, [3] return stack error. Sticky. An error in the cycle of a write that clears its bit leaves the bit set.
   * - 0x0003
     - ID
     - read
     - 0x48324300 + number of Montgomery lanes
   * - 0x0004
     - MSG_IN
     - read
     - [15:0] messages kept (contexts started) since the core reset, wrapping
   * - 0x0005
     - MSG_OUT
     - read
     - [15:0] points whose last beat has been taken since the core reset, wrapping
   * - 0x0006
     - CYCLES
     - read
     - [31:0] ``clk`` cycles since the core reset, wrapping
   * - 0x0007
     - PERF_FIRST
     - read
     - [31:0] CYCLES at the first product completion in the window
   * - 0x0008
     - PERF_LAST
     - read
     - [31:0] CYCLES at the latest product completion in the window
   * - 0x0009
     - PERF_COUNT
     - read, write to clear
     - [31:0] product completions in the window. A write of any value clears PERF_FIRST, PERF_LAST and PERF_COUNT.
   * - 0x000A
     - START_SPACING
     - read/write
     - [19:0] least number of ``clk`` cycles from the first beat of a kept message to the next first beat (see Start spacing), 0 for none. Cleared by a core reset.
   * - 0x1000 + 2i
     - UCODE_LO
     - write
     - bits 31 to 0 of microinstruction i (i = 0 to 1023), into the holding register
   * - 0x1000 + 2i + 1
     - UCODE_HI
     - write
     - bits 63 to 32 of microinstruction i; writes the holding register and this word to address i
   * - 0x2000 + 16c + 2j
     - CONST_LO
     - write
     - bits 64j+31 to 64j of constant c (c = 0 to 127, j = 0 to 5), into the holding register
   * - 0x2000 + 16c + 2j + 1
     - CONST_HI
     - write
     - bits 64j+63 to 64j+32 of constant c; writes limb j of constant c

The microcode and constant windows read 0. Microcode and constant writes take effect only while the run bit is clear, no context is active and the loader holds no message. Otherwise the write is acknowledged, dropped, and ERROR[1] is set. The holding register is shared by both windows, so the low word must be written just before its high word. Constants are written in the form that the microprogram expects (values used as Montgomery operands are stored in Montgomery form).

The performance window is open in every cycle in which all four contexts are active, so it runs from the fourth context's start to the first DONE. A product completes when a lane moves its result into its write-back register. The three registers accumulate over every window until a write to PERF_COUNT or a core reset clears them, and PERF_FIRST is taken at the first completion after a clear. After one window, (PERF_LAST - PERF_FIRST) / (PERF_COUNT - 1) is the mean number of cycles a product over the window. A core reset clears them.

Run bit and loading
-------------------

After a core reset the run bit is clear, and no message is accepted, so software loads the microprogram and the constants first, then writes START_SPACING, and then sets run. START_SPACING may be written at any time, but written before run it governs the first four starts, which set the stagger that the spacing then holds. At two lanes the recommended value is 260,000 cycles. The RTL then gives a steady interval of 272,816 cycles against 303,160 without spacing (full-message-2). In the instruction-level timing model any spacing from 230,000 to 270,000 gives 275,300 to 276,900. Other lane counts have not been judged, and 0 leaves the starts unspaced. Clearing run stops new messages from being accepted. Messages already begun, in the loader or in a context, run to completion, after which their contexts are idle and microcode writes take effect again.

Resets
------

Each reset is taken into its own clock domain through a two-stage synchronizer, for assertion and release alike, so every register of a domain enters and leaves reset on the same clock edge. The exception is the register-port request, which the ``reg_rst_n`` pin itself masks where the request enters the core's synchronizer. With ``test_mode`` high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - loader, its start-spacing count (set to its maximum), sequencer contexts and scoreboard, lanes, add/subtract units, unloader and its order queue, run bit, START_SPACING, ERROR, MSG_IN, MSG_OUT
     - register file, microcode and constant memories, the register-port handshake
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the registered request, the synchronized acknowledge, ``reg_ack`` and ``reg_rdata``
     - everything in the core

While the core is in reset, ``in_ready`` and ``out_valid`` are low and no new register access is acknowledged. An access that was already acknowledged completes normally, and an access that was waiting is acknowledged after the core leaves reset. A core reset abandons every message in the loader and the contexts and the point in the unloader, without an error bit. The memories keep their contents, so software writes START_SPACING and sets run again.

While the register port is in reset, ``reg_ack`` is low and no access starts. Because of the pin's mask on the request, the core starts no access from two ``clk`` cycles after ``reg_rst_n`` falls. A port reset in mid-access abandons that access on the port side. An access that the core had already performed stays done, and one that it had not started within those two cycles never takes effect. The address, data and write-enable registers load only when a request rises, so a port reset leaves them as they were. A request that is still high when the port reset ends starts an access then.

Both resets may be asserted together in any order. The minimum lengths cover the synchronizers and the handshake: after ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles the core has seen the request fall and lowered its acknowledge. An access that the port reset abandons is either performed before the core reset takes effect, and then cleared by the core reset wherever it clears the register written (microcode and constant writes stay done), or never performed. This holds when ``reg_rst_n`` falls at least 3 ``clk`` cycles before ``rst_n`` rises. If it falls later, within the last cycles of the core reset, a waiting access may be performed once after the core reset, as under a port reset alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - register-file write port
     - add/subtract result, lane results, loader result
     - the add/subtract result is written first, then lane 0, lane 1, lane 2, then the loader. A waiting lane or loader write holds back the issue of add/subtract operations until it is written. The loader's write waits for the add/subtract results already issued and then for the lanes' results, at most 11 cycles at two lanes (8 at one lane, 13 at three).
   * - issue slot
     - the four contexts
     - at most one microinstruction a cycle, taken round-robin from the contexts whose next instruction can go
   * - output order
     - OUT and DONE of several contexts
     - a context holds its message's place in the order of message arrival from its start until its last OUT issues, or, when its program reaches DONE without a last OUT, until that DONE issues. An OUT goes only when its context heads the order and the unloader has room, and such a DONE only when its context heads the order. Points therefore leave in arrival order, and a context whose DONE waits stays active (STATUS[3:0]) until the messages ahead of it have given up their places.
   * - start spacing
     - a START_SPACING write and a waiting beat 0
     - the compare in a cycle uses the value of the cycle before, so the new value governs the waiting beat 0 from the second cycle after the write is performed
   * - start-spacing count
     - a dropped message, a kept message's 16th beat and a waiting beat 0
     - a kept message moves the count to the cycles since its beat 0, a dropped one leaves it running, and a waiting beat 0 compares against the count of its own cycle, so a beat 0 may follow a drop in the next cycle
   * - ERROR bit
     - an error and a write that clears the bit, in one cycle
     - the bit stays set (see Registers)
   * - microcode and constant memories
     - register-port writes against fetches and reads
     - writes are refused while any message is in the block (see above), so they never meet a fetch
   * - one register of a context
     - two instructions
     - the scoreboard holds an instruction until its sources and destination have no write pending, so a context sees its instructions in program order
   * - flags of a context
     - CANON or BIT against CMOV, BRF, FOP, CANON, BIT
     - a flag busy bit per context holds each of these until the pending flag write is done

Microinstructions
-----------------

A microinstruction is 64 bits. Registers r0 to r63 are the 64 Fp registers of the instruction's own context. Source B is a register (bconst = 0, b[5:0]) or constant b (bconst = 1, b[6:0]). Field values are unsigned.

.. list-table:: Fields
   :header-rows: 1

   * - field
     - bits
   * - op
     - 63:58
   * - dst
     - 57:52
   * - a
     - 51:46
   * - bconst
     - 45
   * - b
     - 44:38
   * - f0
     - 37:35
   * - f1
     - 34:32
   * - f2
     - 31:29
   * - neg
     - 28
   * - fn
     - 27:26
   * - k
     - 25
   * - target
     - 19:10
   * - imm
     - 9:0

Bits 24 to 20 are unused and should be 0.

.. list-table:: Operations
   :header-rows: 1

   * - op
     - name
     - effect
   * - 0x01
     - MUL
     - r[dst] = A * B * 2^-384 mod p, for A and B in [0, 2p); the result is in [0, 2p)
   * - 0x02
     - ADD
     - r[dst] = A + B, reduced by 2p once if it is 2p or more
   * - 0x03
     - SUB
     - r[dst] = A - B + 2p, reduced by 2p once if it is 2p or more
   * - 0x04
     - CANON
     - r[dst] = A - p if A is p or more, else A; flag f0 = (result is 0), flag f1 = bit 0 of the result. Flags f0 and f1 must differ.
   * - 0x05
     - CMOV
     - r[dst] = B if (flag f0 xor neg) is 1, else A
   * - 0x06
     - BIT
     - flag f0 = bit n[7:0] of constant b + n[9:8], where n is counter k. The bconst bit is ignored, and b + n[9:8] must be below 128.
   * - 0x07
     - OUT
     - send A to the unloader as three beats; neg = 1 marks the last value of the point. A message's program sends at most one point.
   * - 0x08
     - DONE
     - the context becomes idle once all of its writes are done. While the context holds its place in the output order, DONE also waits until the context heads it (see Where requests meet).
   * - 0x10
     - JMP
     - pc = target
   * - 0x11
     - BRF
     - pc = target if (flag f0 xor neg) is 1
   * - 0x12
     - LOOP
     - if counter k is not 0, decrement it and set pc = target
   * - 0x13
     - LDC
     - counter k = imm
   * - 0x14
     - CALL
     - push pc + 1 on the return stack and set pc = target
   * - 0x15
     - RET
     - pop pc from the return stack
   * - 0x16
     - FOP
     - flag f0 = f1 and f2 (fn = 0), f1 or f2 (1), f1 xor f2 (2), f1 and not f2 (3)

Any other op, RET with an empty stack and CALL with a full one (four entries) stop the context and set ERROR[2] or ERROR[3]. A stopped context stays active and keeps its place in the output order, so the block must be reset. A program must not run past word 1023. A context starts at address 0 with its eight flags, two 10-bit counters and return stack cleared, and with the message's four reduced strings, each in [0, p), in r0 to r3. Its other registers hold what an earlier message left. MUL, ADD, SUB and CMOV take inputs in [0, 2p), and CANON and BIT are the only ways to make flags from values. Values in Montgomery form enter by a MUL with R^2 mod p and leave by a MUL with 1 and a CANON, as the microprogram does before every parity test and every OUT.

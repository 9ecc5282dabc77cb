`timescale 1ps/1ps

module loader_tb;

  localparam integer STRINGS = 64;
  localparam [383:0] P = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;

  // DUT AND ITS NEIGHBOURS
  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          run = 1'b0;
  reg  [19:0]  start_spacing = 20'd0;
  reg          in_valid = 1'b0;
  reg          in_last = 1'b0;
  reg  [127:0] in_data = 128'd0;
  reg  [3:0]   ctx_active = 4'd0;
  reg          grant_enable = 1'b1;
  wire         in_ready;
  wire         busy;
  wire         frame_error;
  wire         start_valid;
  wire [1:0]   start_ctx;
  wire         write_req;
  wire [1:0]   write_ctx;
  wire [5:0]   write_reg;
  wire [383:0] write_data;
  wire         write_grant = write_req & grant_enable;

  loader dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .run         (run),
    .start_spacing (start_spacing),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .ctx_active  (ctx_active),
    .busy        (busy),
    .frame_error (frame_error),
    .start_valid (start_valid),
    .start_ctx   (start_ctx),
    .write_req   (write_req),
    .write_ctx   (write_ctx),
    .write_reg   (write_reg),
    .write_data  (write_data),
    .write_grant (write_grant)
  );

  always begin
    #416 clk = 1'b1;
    #417 clk = 1'b0;
  end

  // VECTORS
  reg [895:0] vectors [0:STRINGS-1];
  string      vector_file;
  integer     seed;

  function automatic [511:0] string_of(input integer index);
    string_of = vectors[index][895:384];
  endfunction

  function automatic [383:0] residue_of(input [511:0] value);
    integer index;
    reg [511:0] remainder;
    remainder = value % {128'd0, P};
    residue_of = remainder[383:0];
    for (index = 0; index < STRINGS; index = index + 1) begin
      if (vectors[index][895:384] == value) begin
        residue_of = vectors[index][383:0];
      end
    end
  endfunction

  // BOOKKEEPING
  integer errors = 0;
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;
  string  test_name = "setup";

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  integer test_errors_before;

  task automatic begin_test(input string name);
    test_name = name;
    test_errors_before = errors;
  endtask

  task automatic end_test;
    if (errors == test_errors_before) begin
      passed = passed + 1;
      $display("PASS %s", test_name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors_before);
    end
  endtask

  // SEQUENCER STAND-IN
  // Contexts become active the cycle after their start and go idle after a drawn time
  integer life [0:3];
  reg     hold_contexts = 1'b0;
  reg [3:0] free_request = 4'd0;
  integer life_min = 20;
  integer life_span = 200;
  integer c;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (c = 0; c < 4; c = c + 1) begin
      if (rst || free_request[c]) begin
        ctx_active[c] <= 1'b0;
      end else if (start_valid && start_ctx == c[1:0]) begin
        ctx_active[c] <= 1'b1;
        life[c] = life_min + $urandom_range(life_span);
      end else if (ctx_active[c] && !hold_contexts) begin
        if (life[c] == 0) begin
          ctx_active[c] <= 1'b0;
        end else begin
          life[c] = life[c] - 1;
        end
      end
    end
  end

  // Register-file grant in the cycle of the request, after a drawn wait
  integer grant_percent = 60;

  always @(negedge clk) begin
    grant_enable <= $urandom_range(99) < 32'(grant_percent);
  end

  // REFERENCE MODEL
  localparam integer M_RECEIVE = 0;
  localparam integer M_REDUCE = 1;
  localparam integer M_WRITE = 2;
  localparam integer M_START = 3;
  localparam integer M_DISCARD = 4;

  integer     m_phase = M_RECEIVE;
  integer     m_beat = 0;
  integer     m_string = 0;
  integer     m_ctx = 0;
  integer     m_cycles = 0;
  reg [511:0] m_buffer = 512'd0;
  reg         m_frame_error = 1'b0;
  reg         expect_ready;
  reg         expect_busy;
  integer     frame_errors = 0;
  integer     starts = 0;

  // Start spacing: m_since is the cycles since this message's beat 0 and m_kept those since the
  // beat 0 of the last kept message. Beat 0 goes only when m_kept has reached the spacing of the
  // cycle before. A message hands its count to m_kept when its 16th beat is taken with in_last.
  localparam [19:0] SPACING_MAX = 20'hfffff;
  reg [19:0]  m_since = SPACING_MAX;
  reg [19:0]  m_kept = SPACING_MAX;
  reg [19:0]  m_spacing_before = 20'd0;
  integer     last_first_beat = -1;
  integer     last_kept_first_beat = -1;
  integer     first_beat_gap = -1;

  // Values written to each context since its last start
  reg [383:0] written [0:3][0:3];
  reg [3:0]   written_mask [0:3];

  function automatic integer lowest_idle(input [3:0] active);
    lowest_idle = !active[0] ? 0 : !active[1] ? 1 : !active[2] ? 2 : 3;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (in_ready) begin
        fail("in_ready high in reset");
      end
      m_phase = M_RECEIVE;
      m_beat = 0;
      m_frame_error = 1'b0;
      m_since = SPACING_MAX;
      m_kept = SPACING_MAX;
    end else begin
      expect_ready = (m_phase == M_RECEIVE && (m_beat != 0 || (run && ctx_active != 4'hf && m_kept >= m_spacing_before)))
                     || m_phase == M_DISCARD;
      expect_busy = (m_phase == M_RECEIVE && m_beat != 0) || m_phase == M_REDUCE || m_phase == M_WRITE || m_phase == M_START;
      if (in_ready !== expect_ready) begin
        fail($sformatf("in_ready %b, expected %b (phase %0d beat %0d)", in_ready, expect_ready, m_phase, m_beat));
      end
      if (busy !== expect_busy) begin
        fail($sformatf("busy %b, expected %b", busy, expect_busy));
      end
      if (frame_error !== m_frame_error) begin
        fail($sformatf("frame_error %b, expected %b", frame_error, m_frame_error));
      end
      if (start_valid !== (m_phase == M_START)) begin
        fail($sformatf("start_valid %b in phase %0d", start_valid, m_phase));
      end
      if (write_req !== (m_phase == M_WRITE)) begin
        fail($sformatf("write_req %b in phase %0d after %0d reduction cycles", write_req, m_phase, m_cycles));
      end
      if (frame_error) begin
        frame_errors = frame_errors + 1;
      end
      m_frame_error = 1'b0;

      if (m_since != SPACING_MAX) begin
        m_since = m_since + 20'd1;
      end
      if (m_kept != SPACING_MAX) begin
        m_kept = m_kept + 20'd1;
      end
      case (m_phase)
        M_RECEIVE: begin
          if (in_valid && in_ready) begin
            if (m_beat == 0) begin
              m_ctx = lowest_idle(ctx_active);
              written_mask[m_ctx] = 4'd0;
              m_since = 20'd1;
              first_beat_gap = last_first_beat < 0 ? -1 : cycle - last_first_beat;
              last_first_beat = cycle;
            end
            m_buffer = {m_buffer[383:0], in_data};
            if (in_last && m_beat != 15) begin
              m_beat = 0;
              m_frame_error = 1'b1;
            end else if (!in_last && m_beat == 15) begin
              m_beat = 0;
              m_frame_error = 1'b1;
              m_phase = M_DISCARD;
            end else begin
              if (m_beat == 15) begin
                m_kept = m_since;
                last_kept_first_beat = last_first_beat;
              end
              if (m_beat % 4 == 3) begin
                m_phase = M_REDUCE;
                m_string = m_beat / 4;
                m_cycles = 0;
              end
              m_beat = (m_beat + 1) % 16;
            end
          end
        end
        M_REDUCE: begin
          m_cycles = m_cycles + 1;
          if (m_cycles == 512) begin
            m_phase = M_WRITE;
          end
        end
        M_WRITE: begin
          if (write_ctx !== m_ctx[1:0] || write_reg !== m_string[5:0]) begin
            fail($sformatf("write to context %0d r%0d, expected context %0d r%0d", write_ctx, write_reg, m_ctx, m_string));
          end
          if (write_data !== residue_of(m_buffer)) begin
            fail($sformatf("string %h reduced to %h, expected %h", m_buffer, write_data, residue_of(m_buffer)));
          end
          if (write_grant) begin
            written[m_ctx][m_string] = write_data;
            written_mask[m_ctx][m_string] = 1'b1;
            m_phase = (m_string == 3) ? M_START : M_RECEIVE;
          end
        end
        M_START: begin
          if (start_ctx !== m_ctx[1:0]) begin
            fail($sformatf("start of context %0d, expected %0d", start_ctx, m_ctx));
          end
          if (ctx_active[start_ctx]) begin
            fail($sformatf("start of context %0d, which is active", start_ctx));
          end
          starts = starts + 1;
          m_phase = M_RECEIVE;
        end
        default: begin
          if (in_valid && in_ready && in_last) begin
            m_phase = M_RECEIVE;
          end
        end
      endcase
    end
    m_spacing_before = start_spacing;
  end

  // MESSAGE SCOREBOARD
  // Each good message is checked at its start: the four residues of its own strings in r0 to r3
  integer expected_strings [$];

  always @(posedge clk) begin
    if (!rst && start_valid) begin
      if (expected_strings.size() < 4) begin
        fail("start with no good message outstanding");
      end else begin
        for (int s = 0; s < 4; s = s + 1) begin
          automatic integer index = expected_strings.pop_front();
          if (!written_mask[start_ctx][s]) begin
            fail($sformatf("start of context %0d before r%0d was written", start_ctx, s));
          end else if (written[start_ctx][s] !== vectors[index][383:0]) begin
            fail($sformatf("context %0d r%0d holds %h, expected residue of string %0d", start_ctx, s, written[start_ctx][s], index));
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ps after the rising edge, because Verilator lets the flops behind a clock
  // gate see a change made at the edge itself
  integer gap_percent = 30;

  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  task automatic send_beat(input [127:0] data, input last);
    integer waited;
    in_valid = 1'b1;
    in_data = data;
    in_last = last;
    waited = 0;
    @(posedge clk);
    while (!in_ready) begin
      waited = waited + 1;
      if (waited > 5000) begin
        fail($sformatf("beat never taken (contexts %b, run %b)", ctx_active, run));
        break;
      end
      @(posedge clk);
    end
    #1;
    in_valid = 1'b0;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_last = $urandom_range(1) == 1;
    while ($urandom_range(99) < gap_percent) begin
      next_cycle();
    end
  endtask

  task automatic send_strings(input integer first_string, input integer beats, input integer last_beat,
                              input integer first_beat = 0);
    integer beat;
    reg [511:0] value;
    for (beat = first_beat; beat < beats; beat = beat + 1) begin
      value = string_of((first_string + beat / 4) % STRINGS);
      send_beat(value[511 - 128 * (beat % 4) -: 128], beat == last_beat);
    end
  endtask

  task automatic send_good(input integer first_string);
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      expected_strings.push_back((first_string + s) % STRINGS);
    end
    send_strings(first_string, 16, 15);
  endtask

  task automatic send_junk(input integer beats, input last_at_end);
    integer beat;
    for (beat = 0; beat < beats; beat = beat + 1) begin
      send_beat({$urandom, $urandom, $urandom, $urandom}, last_at_end && beat == beats - 1);
    end
  endtask

  task automatic wait_idle;
    integer waited;
    waited = 0;
    while ((busy || expected_strings.size() != 0) && waited < 20000) begin
      next_cycle();
      waited = waited + 1;
    end
    if (waited >= 20000) begin
      fail("loader never went idle");
    end
    repeat (2) next_cycle();
  endtask

  task automatic apply_reset(input integer cycles);
    rst = 1'b1;
    repeat (cycles) next_cycle();
    rst = 1'b0;
  endtask

  // Offers beat 0 for a number of cycles and returns how often it was taken
  task automatic offer_beat_zero(input integer cycles, output integer taken);
    in_valid = 1'b1;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_last = 1'b0;
    taken = 0;
    repeat (cycles) begin
      @(posedge clk);
      taken = taken + in_ready;
      #1;
    end
    in_valid = 1'b0;
  endtask

  // Offers one-beat frames (in_last on beat 0) back to back to an idle loader until count are
  // taken. The spacing must be steady from the cycle before the call. The first frame must go
  // once the count from the last kept beat 0 reaches it, and because the frames are dropped,
  // each later one must go in the cycle after the one before.
  task automatic one_beat_frames(input integer count);
    integer taken_count;
    integer since;
    integer expected;
    expected = last_kept_first_beat + int'(start_spacing) - cycle;
    expected = (expected > 0) ? expected + 1 : 1;
    in_valid = 1'b1;
    in_last = 1'b1;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    taken_count = 0;
    since = 0;
    while (taken_count < count && since <= expected + 2) begin
      @(posedge clk);
      since = since + 1;
      if (in_ready) begin
        if (since != expected) begin
          fail($sformatf("beat 0 taken in cycle %0d %s, expected %0d, spacing %0d", since,
                         (taken_count > 0) ? "after the last" : "of the offer", expected, start_spacing));
        end
        taken_count = taken_count + 1;
        since = 0;
        expected = 1;
      end
      #1;
    end
    if (taken_count < count) begin
      fail($sformatf("%0d of %0d one-beat frames taken at spacing %0d", taken_count, count, start_spacing));
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // Waits for one beat 0 to be taken and returns the cycles waited
  task automatic take_beat_zero(input integer limit, output integer waited);
    in_valid = 1'b1;
    in_last = 1'b1;
    waited = 0;
    @(posedge clk);
    while (!in_ready && waited < limit) begin
      waited = waited + 1;
      @(posedge clk);
    end
    #1;
    in_valid = 1'b0;
    in_last = 1'b0;
    if (waited >= limit) begin
      fail($sformatf("beat 0 not taken within %0d cycles", limit));
    end
  endtask

  // TESTS
  integer k;
  integer n;
  integer taken;
  integer expected_wait;
  integer errors_seen;
  integer starts_before;
  reg [511:0] first_string;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit/loader_strings.hex";
    end
    void'($urandom(seed));
    $readmemh(vector_file, vectors);
    // seed 1 runs without start spacing, the others with one below a message's load time
    start_spacing = (seed == 1) ? 20'd0 : 20'($urandom_range(2500, 1));
    $display("loader: start spacing %0d", start_spacing);
    if (^vectors[STRINGS-1] === 1'bx) begin
      $fatal(1, "vectors missing in %s", vector_file);
    end
    #1;

    begin_test("reset_blocks_input");
    run = 1'b1;
    offer_beat_zero(8, taken);
    if (taken != 0) begin
      fail("beat taken in reset");
    end
    end_test();

    begin_test("first_cycle_after_reset");
    for (k = 0; k < 4; k = k + 1) begin
      expected_strings.push_back(k);
    end
    first_string = string_of(0);
    in_valid = 1'b1;
    in_data = first_string[511:384];
    in_last = 1'b0;
    rst = 1'b0;
    @(posedge clk);
    if (!in_ready) begin
      fail("beat 0 not taken in the first cycle after reset");
    end
    #1;
    in_valid = 1'b0;
    send_strings(0, 16, 15, 1);
    wait_idle();
    end_test();

    begin_test("run_gates_beat_zero");
    run = 1'b0;
    repeat (4) next_cycle();
    offer_beat_zero(100, taken);
    if (taken != 0) begin
      fail("beat 0 taken while run is clear");
    end
    run = 1'b1;
    send_good(4);
    wait_idle();
    end_test();

    begin_test("edge_and_random_strings");
    for (k = 0; k < STRINGS; k = k + 4) begin
      send_good(k);
    end
    wait_idle();
    end_test();

    begin_test("lowest_idle_context");
    repeat (300) next_cycle();
    if (ctx_active != 4'd0) begin
      fail($sformatf("contexts %b still active", ctx_active));
    end
    hold_contexts = 1'b1;
    for (k = 0; k < 4; k = k + 1) begin
      send_good(4 * k);
    end
    wait_idle();
    if (ctx_active != 4'hf) begin
      fail($sformatf("contexts %b active after four messages", ctx_active));
    end
    offer_beat_zero(200, taken);
    if (taken != 0) begin
      fail("beat 0 taken with every context active");
    end
    free_request = 4'b0110;
    next_cycle();
    free_request = 4'b0000;
    send_good(8);
    wait_idle();
    if (ctx_active !== 4'b1011) begin
      fail($sformatf("contexts %b after a start from 1001", ctx_active));
    end
    hold_contexts = 1'b0;
    end_test();

    begin_test("run_cleared_mid_message");
    starts_before = starts;
    fork
      send_good(12);
      begin
        wait (m_beat == 6);
        #1;
        run = 1'b0;
      end
    join
    wait_idle();
    if (starts != starts_before + 1) begin
      fail("message begun before run was cleared did not start");
    end
    offer_beat_zero(50, taken);
    if (taken != 0) begin
      fail("beat 0 taken after run was cleared");
    end
    run = 1'b1;
    end_test();

    begin_test("early_last");
    for (k = 0; k < 15; k = k + 1) begin
      errors_seen = frame_errors;
      starts_before = starts;
      send_strings(16 + k, k + 1, k);
      send_good(20 + k);
      wait_idle();
      if (frame_errors != errors_seen + 1) begin
        fail($sformatf("early last at beat %0d gave %0d frame errors", k, frame_errors - errors_seen));
      end
      if (starts != starts_before + 1) begin
        fail($sformatf("early last at beat %0d: %0d starts for one good message", k, starts - starts_before));
      end
    end
    end_test();

    begin_test("missing_last");
    for (n = 0; n < 4; n = n + 1) begin
      errors_seen = frame_errors;
      starts_before = starts;
      send_strings(40 + n, 16, -1);
      send_junk(n + 1, 1'b1);
      send_good(44 + n);
      wait_idle();
      if (frame_errors != errors_seen + 1) begin
        fail($sformatf("missing last with %0d more beats gave %0d frame errors", n + 1, frame_errors - errors_seen));
      end
      if (starts != starts_before + 1) begin
        fail($sformatf("missing last with %0d more beats: %0d starts for one good message", n + 1, starts - starts_before));
      end
    end
    end_test();

    // The expander does not see the core reset, so the rest of its message follows
    begin_test("reset_mid_message");
    for (k = 1; k < 16; k = k + 1) begin
      starts_before = starts;
      send_strings(48, k, -1);
      if ($urandom_range(1) == 1) begin
        repeat ($urandom_range(600)) next_cycle();
      end
      apply_reset(8);
      expected_strings.delete();
      errors_seen = frame_errors;
      send_strings(48, 16, 15, k);
      send_good(52);
      wait_idle();
      if (frame_errors != errors_seen + 1) begin
        fail($sformatf("reset after %0d beats: %0d frame errors for the rest of the message", k, frame_errors - errors_seen));
      end
      if (starts != starts_before + 1) begin
        fail($sformatf("reset after %0d beats: %0d starts, expected only the good message's", k, starts - starts_before));
      end
    end
    end_test();

    begin_test("start_spacing");
    gap_percent = 0;
    wait_idle();
    for (k = 0; k < 8; k = k + 1) begin
      case (k)
        0: start_spacing = 20'd0;
        1: start_spacing = 20'd1;
        2: start_spacing = 20'd2;
        3: start_spacing = 20'd3;
        4: start_spacing = 20'd5;
        5: start_spacing = 20'd64;
        6: start_spacing = 20'd1000;
        default: start_spacing = 20'($urandom_range(3000, 4));
      endcase
      send_good(4 * k);
      wait_idle();
      one_beat_frames(4);
    end
    // a lower spacing written while beat 0 waits lets it go a cycle later
    start_spacing = 20'd4000;
    send_good(0);
    wait_idle();
    in_valid = 1'b1;
    in_last = 1'b1;
    repeat (100) next_cycle();
    if (in_ready) begin
      fail($sformatf("beat 0 not held %0d cycles after a kept beat 0 at a spacing of 4000", cycle - last_kept_first_beat));
    end
    start_spacing = 20'd50;
    take_beat_zero(10, n);
    if (n != 1) begin
      fail($sformatf("beat 0 taken %0d cycles after the spacing fell below the time waited", n + 1));
    end
    // a higher one holds it to the new value, counted from the last kept beat 0
    repeat (20) next_cycle();
    start_spacing = 20'd6000;
    next_cycle();
    expected_wait = last_kept_first_beat + 6000 - cycle;
    take_beat_zero(8000, n);
    if (n != expected_wait) begin
      fail($sformatf("beat 0 waited %0d cycles after the spacing rose to 6000, expected %0d", n, expected_wait));
    end
    // a core reset lets the first beat 0 go at once, even at the largest spacing
    start_spacing = 20'hfffff;
    apply_reset(8);
    take_beat_zero(2, n);
    if (n != 0) begin
      fail($sformatf("first beat 0 after a reset waited %0d cycles", n));
    end
    // that one is dropped and leaves the count at its maximum, so the next goes at once too
    take_beat_zero(2, n);
    if (n != 0) begin
      fail($sformatf("beat 0 after a dropped one waited %0d cycles at the largest spacing", n));
    end
    // a kept message holds the next beat 0 for exactly 2^20 - 1 cycles
    send_good(8);
    expected_wait = last_kept_first_beat + 32'hfffff - cycle;
    take_beat_zero(1100000, n);
    if (n != expected_wait) begin
      fail($sformatf("beat 0 taken %0d cycles after the kept one at the largest spacing, expected %0d",
                     cycle - 1 - last_kept_first_beat, 32'hfffff));
    end
    start_spacing = (seed == 1) ? 20'd0 : 20'($urandom_range(2500, 1));
    end_test();

    begin_test("back_to_back");
    gap_percent = 0;
    grant_percent = 100;
    life_min = 0;
    life_span = 20;
    for (k = 0; k < 8; k = k + 1) begin
      send_good(4 * k);
    end
    wait_idle();
    end_test();

    $display("%0d cycles, %0d starts, %0d frame errors", cycle, starts, frame_errors);
    $display("loader: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("UNIT FAIL loader");
      $fatal(1, "loader unit bench failed");
    end
    $display("UNIT PASS loader");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "watchdog");
  end

endmodule

`timescale 1ps/1ps

module mont_lane_tb;

  localparam integer MAX_VECTORS = 1024;
  localparam integer SLOTS = 8;
  localparam integer STEPS = 78;
  localparam integer DEPTH = 4;
  localparam integer WATCHDOG = 400000;

  // CLOCK AND DUT
  reg clk = 1'b0;

  always begin
    #416 clk = 1'b1;
    #417 clk = 1'b0;
  end

  reg          rst;
  reg          load;
  reg  [383:0] operand_a;
  reg  [383:0] operand_b;
  reg  [31:0]  operand_tag;
  wire         take;
  wire         write_req;
  wire [1:0]   write_ctx;
  wire [5:0]   write_reg;
  wire [383:0] write_data;
  reg          write_grant;

  mont_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .load        (load),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .operand_tag (operand_tag),
    .take        (take),
    .write_req   (write_req),
    .write_ctx   (write_ctx),
    .write_reg   (write_reg),
    .write_data  (write_data),
    .write_grant (write_grant)
  );

  // VECTORS
  reg [383:0] words [0:3*MAX_VECTORS];
  integer vector_count;
  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "mont_lane_vectors.hex";
    $readmemh(vector_file, words);
    vector_count = words[0];
    if ($isunknown(words[0]) || vector_count < 1 || vector_count > MAX_VECTORS) begin
      $display("ERROR no vectors read from %s", vector_file);
      $fatal(1);
    end
  end

  // BOOKKEEPING
  integer     cycle = 0;
  integer     errors = 0;
  integer     loaded = 0;
  integer     written = 0;
  reg [383:0] expected [0:255];
  reg         pending [0:255];
  integer     index;

  initial begin
    for (index = 0; index < 256; index = index + 1) pending[index] = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // FEEDER
  // One product at a time, like the sequencer with its single credit. The gap counts
  // cycles from the credit's return to the next load.
  reg     credit = 1'b1;
  reg     feeding = 1'b0;
  integer feed_next = 0;
  integer feed_end = 0;
  integer feed_vector = 0;
  integer gap_min = 0;
  integer gap_max = 0;
  integer long_gap_percent = 0;
  integer gap = 0;

  always @(negedge clk) begin
    load = 1'b0;
    if (!rst && feeding && credit && feed_next < feed_end) begin
      if (gap > 0) begin
        gap = gap - 1;
      end else begin
        load = 1'b1;
        operand_a = words[1 + 3 * feed_vector];
        operand_b = words[2 + 3 * feed_vector];
        operand_tag = $urandom;
        operand_tag[13:6] = feed_next[7:0];
        if (pending[feed_next % 256]) fail("tag still in flight");
        expected[feed_next % 256] = words[3 + 3 * feed_vector];
        pending[feed_next % 256] = 1'b1;
        credit = 1'b0;
        loaded = loaded + 1;
        feed_next = feed_next + 1;
        feed_vector = (feed_vector + 1) % vector_count;
        gap = gap_min + $urandom % (gap_max - gap_min + 1);
        if ($urandom % 100 < long_gap_percent) gap = gap + 20 + $urandom % 600;
      end
    end
  end

  // WRITE PORT
  // The grant answers the request in the same cycle. Stalls hold it off for a while.
  integer grant_percent = 100;
  integer stall_percent = 0;
  integer stall = 0;

  always @(negedge clk) begin
    if (stall > 0)
      stall = stall - 1;
    else if ($urandom % 1000 < stall_percent)
      stall = 50 + $urandom % 700;
    write_grant = write_req && stall == 0 && ($urandom % 100 < grant_percent);
  end

  // RESULT CHECK
  reg         last_req = 1'b0;
  reg         last_grant = 1'b0;
  reg [383:0] last_data;
  reg [7:0]   last_id;
  reg [7:0]   id;
  integer     completions [0:1023];
  integer     completion_count = 0;

  always @(posedge clk) begin
    if (rst) begin
      last_req <= 1'b0;
    end else begin
      id = {write_reg, write_ctx};
      if (take) begin
        if (credit) fail("take without a product in the staging register");
        credit = 1'b1;
      end

      if (last_req && !last_grant && (!write_req || write_data !== last_data || id !== last_id))
        fail("write request changed before its grant");

      if (write_req && (!last_req || last_grant) && completion_count < 1024) begin
        completions[completion_count] = cycle;
        completion_count = completion_count + 1;
      end

      if (write_req && write_grant) begin
        if (!pending[id]) begin
          fail($sformatf("result for tag %0d that is not in flight", id));
        end else if (write_data !== expected[id]) begin
          fail($sformatf("tag %0d gave %h, expected %h", id, write_data, expected[id]));
        end
        pending[id] = 1'b0;
        written = written + 1;
      end

      last_req <= write_req;
      last_grant <= write_grant;
      last_data <= write_data;
      last_id <= id;
    end
  end

  // DIGIT LOOP
  // Every issue is accumulated exactly DEPTH cycles later, before the slot's next issue,
  // and a product's consecutive word products are exactly eight cycles apart.
  integer issue_cycle [0:SLOTS-1];
  integer issue_step [0:SLOTS-1];
  reg     awaiting [0:SLOTS-1];
  integer slot;
  integer step;
  integer issues = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (slot = 0; slot < SLOTS; slot = slot + 1) awaiting[slot] = 1'b0;
    end else begin
      if (dut.accumulate) begin
        slot = dut.accumulate_slot;
        assert (awaiting[slot] && cycle - issue_cycle[slot] == DEPTH)
          else fail($sformatf("slot %0d accumulated %0d cycles after its issue", slot, cycle - issue_cycle[slot]));
        awaiting[slot] = 1'b0;
      end

      if (dut.turn_busy && !dut.turn_done)
        assert (dut.issue) else fail($sformatf("busy slot %0d skipped its turn", dut.turn));

      if (dut.issue) begin
        slot = dut.turn;
        step = dut.fill ? 0 : dut.turn_step;
        assert (!awaiting[slot])
          else fail($sformatf("slot %0d issued step %0d before its last product was accumulated", slot, step));
        if (step > 0)
          assert (issue_step[slot] == step - 1 && cycle - issue_cycle[slot] == SLOTS)
            else fail($sformatf("slot %0d step %0d came %0d cycles after step %0d", slot, step,
                                cycle - issue_cycle[slot], issue_step[slot]));
        issue_cycle[slot] = cycle;
        issue_step[slot] = step;
        awaiting[slot] = 1'b1;
        issues = issues + 1;
      end
    end
  end

  // COVERAGE
  integer cover_wait = 0;      // finished slot held by a full write-back register
  integer cover_refill = 0;    // result out and next product in at one edge
  integer cover_empty = 0;     // staging register into an empty slot
  integer cover_idle = 0;      // empty slot in its turn with nothing staged

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.turn_done && dut.write_valid) cover_wait = cover_wait + 1;
      if (dut.fill && dut.drain) cover_refill = cover_refill + 1;
      if (dut.fill && !dut.turn_busy) cover_empty = cover_empty + 1;
      if (!dut.turn_busy && !dut.staging_valid) cover_idle = cover_idle + 1;
    end
  end

  // PHASES
  real measured_interval = 0.0;

  task automatic reset_lane(input integer length);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
    credit = 1'b1;
    gap = 0;
    for (index = 0; index < 256; index = index + 1) pending[index] = 1'b0;
  endtask

  task automatic feed(input integer count, input integer first_vector);
    feed_vector = first_vector;
    feed_end = feed_next + count;
    feeding = 1'b1;
  endtask

  task automatic drain(input string phase);
    integer limit;
    integer outstanding;
    outstanding = feed_end - feed_next;
    for (index = 0; index < 256; index = index + 1) outstanding = outstanding + pending[index];
    limit = cycle + 2000 + 300 * outstanding;
    while (outstanding > 0 && cycle < limit) begin
      @(negedge clk);
      outstanding = feed_end - feed_next;
      for (index = 0; index < 256; index = index + 1) outstanding = outstanding + pending[index];
    end
    feeding = 1'b0;
    if (outstanding > 0) fail($sformatf("%s: %0d products never returned", phase, outstanding));
    repeat (3) @(negedge clk);
    if (write_req || take || dut.staging_valid || dut.busy != 0)
      fail($sformatf("%s: lane not idle after its last result", phase));
  endtask

  // Products complete in bursts, one per slot, so the interval is measured over whole
  // rounds: with no bubble each slot completes exactly every 8 x 78 cycles.
  task automatic throughput(input string phase, input integer gap_cycles);
    integer first;
    integer last;
    integer bubbles;
    integer start;
    real    interval;
    gap_min = gap_cycles;
    gap_max = gap_cycles;
    long_gap_percent = 0;
    grant_percent = 100;
    stall_percent = 0;
    start = completion_count;
    feed(200, 7);
    wait (completion_count >= start + 150);
    first = start + 24;
    last = start + 144;
    bubbles = 0;
    for (index = first; index < last - SLOTS; index = index + 1)
      if (completions[index + SLOTS] - completions[index] != SLOTS * STEPS) bubbles = bubbles + 1;
    interval = real'(completions[last] - completions[first]) / real'(last - first);
    measured_interval = interval;
    $display("%s: %0d products, mean completion interval %.3f cycles, %0d rounds with a bubble",
             phase, last - first, interval, bubbles);
    if (bubbles != 0 || completions[last] - completions[first] != STEPS * (last - first))
      fail($sformatf("%s: completion interval %.3f, expected %0d", phase, interval, STEPS));
    drain(phase);
  endtask

  initial begin
    rst = 1'b1;
    load = 1'b0;
    write_grant = 1'b0;
    operand_a = 384'd0;
    operand_b = 384'd0;
    operand_tag = 32'd0;
    #1;
    reset_lane(8);
    if (write_req || take) fail("outputs active in the first cycle after reset");

    // every vector, with gaps and write port back-pressure
    gap_min = 0;
    gap_max = 12;
    long_gap_percent = 4;
    grant_percent = 60;
    stall_percent = 3;
    feed(vector_count, 0);
    drain("vectors");
    $display("vectors: %0d products checked", written);

    // reset with every slot busy and a result waiting
    grant_percent = 0;
    gap_min = 0;
    gap_max = 2;
    long_gap_percent = 0;
    feed(40, 100);
    repeat (700) @(negedge clk);
    feeding = 1'b0;
    reset_lane(8);
    if (write_req || take || dut.busy != 0) fail("lane not empty after a reset in mid-traffic");
    grant_percent = 100;
    feed(16, 200);
    drain("reset");
    $display("reset: lane empty after the reset, %0d products checked in all", written);

    throughput("refill at once", 0);
    throughput("refill at sequencer latency", 3);

    $display("digit loop: %0d word products checked", issues);
    $display("coverage: %0d waits on the write-back register, %0d refills, %0d fills of an empty slot, %0d idle turns",
             cover_wait, cover_refill, cover_empty, cover_idle);
    if (cover_wait == 0 || cover_refill == 0 || cover_empty == 0 || cover_idle == 0)
      fail("a slot case was never reached");
    if (errors == 0) begin
      $display("FIGURE lane_cycles_per_product %.3f", measured_interval);
      $display("UNIT PASS mont_lane");
      $finish;
    end else begin
      $display("UNIT FAIL mont_lane: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(WATCHDOG * 833);
    $display("ERROR watchdog after %0d cycles", cycle);
    $fatal(1);
  end

endmodule

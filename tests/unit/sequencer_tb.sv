`timescale 1ns/1ps

module sequencer_tb;

  parameter integer LANES = 2;

`include "h2c_defs.vh"

  // CLOCK AND DESIGN
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic              rst;
  logic              scan_en;
  logic              start_valid;
  logic [1:0]        start_ctx;
  wire  [3:0]        ctx_active;
  wire  [3:0]        ctx_stopped;
  wire               illegal_error;
  wire               stack_error;
  logic              ucode_we;
  logic [9:0]        ucode_addr;
  logic [63:0]       ucode_wdata;
  wire               read_valid;
  wire  [7:0]        read_a;
  wire               read_b_const;
  wire  [7:0]        read_b;
  wire  [31:0]       read_tag;
  logic              write_done;
  logic [1:0]        write_done_ctx;
  logic [5:0]        write_done_reg;
  logic              write_wait;
  logic              flag_valid;
  logic [1:0]        flag_ctx;
  logic [2:0]        flag0_sel;
  logic              flag0_val;
  logic              flag1_we;
  logic [2:0]        flag1_sel;
  logic              flag1_val;
  logic [LANES-1:0]  lane_take;
  logic              out_take;
  logic              order_head_valid;
  logic [1:0]        order_head_ctx;
  wire               order_pop;

  sequencer #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_ctx        (start_ctx),
    .ctx_active       (ctx_active),
    .ctx_stopped      (ctx_stopped),
    .illegal_error    (illegal_error),
    .stack_error      (stack_error),
    .ucode_we         (ucode_we),
    .ucode_addr       (ucode_addr),
    .ucode_wdata      (ucode_wdata),
    .read_valid       (read_valid),
    .read_a           (read_a),
    .read_b_const     (read_b_const),
    .read_b           (read_b),
    .read_tag         (read_tag),
    .write_done       (write_done),
    .write_done_ctx   (write_done_ctx),
    .write_done_reg   (write_done_reg),
    .write_wait       (write_wait),
    .flag_valid       (flag_valid),
    .flag_ctx         (flag_ctx),
    .flag0_sel        (flag0_sel),
    .flag0_val        (flag0_val),
    .flag1_we         (flag1_we),
    .flag1_sel        (flag1_sel),
    .flag1_val        (flag1_val),
    .lane_take        (lane_take),
    .out_take         (out_take),
    .order_head_valid (order_head_valid),
    .order_head_ctx   (order_head_ctx),
    .order_pop        (order_pop)
  );

  // CHECKS
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int test_errors_before = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int seed = 1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // The message is formatted only when the check fails
`define check(condition, message) begin checks++; if (!(condition)) fail(message); end

  // RANDOM NUMBERS
  // A generator of our own keeps both simulators on the same sequence for one seed.
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // STAND-IN ARITHMETIC
  function automatic bit [63:0] mix(bit [63:0] x);
    x ^= x >> 31;
    x *= 64'hBF58476D1CE4E5B9;
    x ^= x >> 29;
    return x;
  endfunction

  function automatic bit [63:0] const_word(int index, int word);
    return mix(64'(index) * 64'h9E3779B97F4A7C15 + 64'(word) + 64'd1);
  endfunction

  function automatic bit const_bit(int index, bit [7:0] position);
    bit [63:0] word = const_word(index, int'(position[7:6]));
    return word[position[5:0]];
  endfunction

  function automatic bit [63:0] product(bit [63:0] a, bit [63:0] b);
    return a * b + 64'h9E3779B97F4A7C15;
  endfunction

  function automatic bit [63:0] canonical(bit [63:0] a);
    return (a % 64'd5 == 64'd0) ? 64'd0 : a;
  endfunction

  // MICROCODE IMAGE AND REFERENCE CONTEXTS
  bit [63:0] image [0:1023];
  bit [63:0] model_reg [0:3][0:63];
  bit [9:0]  model_pc [0:3];
  bit [7:0]  model_flags [0:3];
  bit [9:0]  model_counter [0:3][0:1];
  bit [9:0]  model_stack [0:3][0:3];
  int        model_depth [0:3];

  localparam int EVENT_READ = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_ILLEGAL = 2;
  localparam int EVENT_STACK = 3;
  localparam int EVENT_RUNAWAY = 4;

  localparam int CLASS_MUL = 0;
  localparam int CLASS_ADDSUB = 1;
  localparam int CLASS_OUT = 2;

  typedef struct {
    int        kind;
    int        unit_class;
    bit [7:0]  a;
    bit        b_const;
    bit [7:0]  b;
    bit [2:0]  op;
    bit [5:0]  dst;
    bit [2:0]  flag0;
    bit [2:0]  flag1;
    bit        select;
    bit [9:0]  bit_index;
    bit        last;
    bit        uses_a;
    bit        uses_b;
    bit        writes;
    bit        reads_flags;
    bit        sets_flags;
    bit        check_b;
    bit [63:0] expect_a;
    bit [63:0] expect_b;
  } expect_t;

  // Runs context c in program order up to its next instruction that is seen at the ports
  task automatic model_step(input int c, output expect_t e);
    bit [63:0] word;
    bit [5:0]  op;
    bit [5:0]  dst;
    bit [5:0]  a;
    bit        bconst;
    bit [6:0]  b;
    bit [2:0]  f0;
    bit [2:0]  f1;
    bit [2:0]  f2;
    bit        neg;
    bit [1:0]  fn;
    bit        k;
    bit [9:0]  target;
    bit [9:0]  imm;
    bit [63:0] value_a;
    bit [63:0] value_b;
    bit [63:0] result;
    bit [9:0]  count;
    bit [6:0]  index;
    bit        fop;
    bit        seen;
    int        steps;

    e.kind = EVENT_RUNAWAY;
    e.unit_class = CLASS_MUL;
    e.a = 0;
    e.b_const = 0;
    e.b = 0;
    e.op = 0;
    e.dst = 0;
    e.flag0 = 0;
    e.flag1 = 0;
    e.select = 0;
    e.bit_index = 0;
    e.last = 0;
    e.uses_a = 0;
    e.uses_b = 0;
    e.writes = 0;
    e.reads_flags = 0;
    e.sets_flags = 0;
    e.check_b = 0;
    e.expect_a = 0;
    e.expect_b = 0;
    seen = 0;

    for (steps = 0; steps < 200000 && !seen; steps++) begin
      word = image[model_pc[c]];
      op = word[63:58];
      dst = word[57:52];
      a = word[51:46];
      bconst = word[45];
      b = word[44:38];
      f0 = word[37:35];
      f1 = word[34:32];
      f2 = word[31:29];
      neg = word[28];
      fn = word[27:26];
      k = word[25];
      target = word[19:10];
      imm = word[9:0];
      value_a = model_reg[c][a];
      value_b = bconst ? const_word(int'(b), 0) : model_reg[c][b[5:0]];
      count = model_counter[c][k];

      case (op)
        OP_JMP: model_pc[c] = target;
        OP_BRF: model_pc[c] = (model_flags[c][f0] ^ neg) ? target : model_pc[c] + 10'd1;
        OP_LOOP: begin
          if (count != 0) begin
            model_counter[c][k] = count - 10'd1;
            model_pc[c] = target;
          end else begin
            model_pc[c] = model_pc[c] + 10'd1;
          end
        end
        OP_LDC: begin
          model_counter[c][k] = imm;
          model_pc[c] = model_pc[c] + 10'd1;
        end
        OP_CALL: begin
          if (model_depth[c] == 4) begin
            e.kind = EVENT_STACK;
            seen = 1;
          end else begin
            model_stack[c][model_depth[c]] = model_pc[c] + 10'd1;
            model_depth[c]++;
            model_pc[c] = target;
          end
        end
        OP_RET: begin
          if (model_depth[c] == 0) begin
            e.kind = EVENT_STACK;
            seen = 1;
          end else begin
            model_depth[c]--;
            model_pc[c] = model_stack[c][model_depth[c]];
          end
        end
        OP_FOP: begin
          case (fn)
            2'd0: fop = model_flags[c][f1] & model_flags[c][f2];
            2'd1: fop = model_flags[c][f1] | model_flags[c][f2];
            2'd2: fop = model_flags[c][f1] ^ model_flags[c][f2];
            default: fop = model_flags[c][f1] & ~model_flags[c][f2];
          endcase
          model_flags[c][f0] = fop;
          model_pc[c] = model_pc[c] + 10'd1;
        end
        OP_DONE: begin
          e.kind = EVENT_DONE;
          seen = 1;
        end
        OP_MUL, OP_ADD, OP_SUB, OP_CANON, OP_CMOV, OP_BIT, OP_OUT: begin
          e.kind = EVENT_READ;
          e.a = {2'(c), a};
          e.b_const = bconst;
          e.b = bconst ? {1'b0, b} : {2'(c), b[5:0]};
          e.expect_a = value_a;
          e.expect_b = value_b;
          e.uses_a = 1;
          e.uses_b = !bconst;
          e.check_b = 1;
          e.unit_class = CLASS_ADDSUB;
          case (op)
            OP_MUL: begin
              e.unit_class = CLASS_MUL;
              e.dst = dst;
              e.writes = 1;
              model_reg[c][dst] = product(value_a, value_b);
            end
            OP_ADD: begin
              e.op = AS_ADD;
              e.dst = dst;
              e.writes = 1;
              model_reg[c][dst] = value_a + value_b;
            end
            OP_SUB: begin
              e.op = AS_SUB;
              e.dst = dst;
              e.writes = 1;
              model_reg[c][dst] = value_a - value_b;
            end
            OP_CANON: begin
              result = canonical(value_a);
              e.op = AS_CANON;
              e.dst = dst;
              e.writes = 1;
              e.uses_b = 0;
              e.check_b = 0;
              e.flag0 = f0;
              e.flag1 = f1;
              e.reads_flags = 1;
              e.sets_flags = 1;
              model_reg[c][dst] = result;
              model_flags[c][f0] = result == 0;
              model_flags[c][f1] = result[0];
            end
            OP_CMOV: begin
              e.op = AS_CMOV;
              e.dst = dst;
              e.writes = 1;
              e.reads_flags = 1;
              e.select = model_flags[c][f0] ^ neg;
              model_reg[c][dst] = e.select ? value_b : value_a;
            end
            OP_BIT: begin
              index = b + {5'd0, count[9:8]};
              e.op = AS_BIT;
              e.uses_a = 0;
              e.uses_b = 0;
              e.b_const = 1;
              e.b = {1'b0, index};
              e.expect_b = const_word(int'(index), 0);
              e.flag0 = f0;
              e.bit_index = count;
              e.reads_flags = 1;
              e.sets_flags = 1;
              model_flags[c][f0] = const_bit(int'(index), count[7:0]);
            end
            default: begin
              e.unit_class = CLASS_OUT;
              e.uses_b = 0;
              e.check_b = 0;
              e.last = neg;
            end
          endcase
          model_pc[c] = model_pc[c] + 10'd1;
          seen = 1;
        end
        default: begin
          e.kind = EVENT_ILLEGAL;
          seen = 1;
        end
      endcase
    end
  endtask

  // STAND-IN STATE
  typedef struct {
    bit        valid;
    bit [1:0]  ctx;
    bit [7:0]  a;
    bit        b_const;
    bit [7:0]  b;
    bit [31:0] tag;
    bit        check_a;
    bit        check_b;
    bit [63:0] expect_a;
    bit [63:0] expect_b;
    bit [63:0] value_a;
    bit [63:0] value_b;
  } read_t;

  typedef struct {
    bit        valid;
    bit [1:0]  ctx;
    bit [5:0]  dst;
    bit [63:0] value;
    int        remaining;
  } product_t;

  typedef struct {
    bit        valid;
    bit [1:0]  ctx;
    bit        writes;
    bit [5:0]  dst;
    bit [63:0] value;
    bit        flag;
    bit [2:0]  flag0_sel;
    bit        flag0_val;
    bit        flag1_we;
    bit [2:0]  flag1_sel;
    bit        flag1_val;
  } result_t;

  bit [63:0] regfile [0:255];
  read_t     stage1;
  read_t     stage2;
  read_t     stage3;
  product_t  staging [0:LANES-1];
  product_t  slot [0:LANES-1][0:7];
  product_t  writeback [0:LANES-1];
  result_t   addsub_result [0:15];
  bit        commit_valid;
  bit [7:0]  commit_reg;
  bit [63:0] commit_value;
  bit        buffer_valid;
  int        beats_left;
  int        order_queue [$];

  // Scoreboard as the ports show it, and the first cycle in which each register may be in the issue register again
  bit        pending [0:3][0:63];
  int        free_at [0:3][0:63];
  bit        flag_pending [0:3];
  int        flag_free_at [0:3];

  // Credits as the sequencer saw them in the cycle of its decision
  bit [LANES-1:0] lane_credit_seen;
  bit [LANES-1:0] lane_take_before;
  bit             out_credit_seen;
  bit             out_take_before;
  bit             addsub_unit_next;
  bit             write_wait_before;
  bit [3:0]       active_before;
  bit [3:0]       stopped_before;
  bit             start_before;
  bit [1:0]       start_ctx_before;

  // Knobs
  int lane_latency_min = 4;
  int lane_latency_max = 40;
  int take_percent = 60;
  int out_ready_percent = 60;
  int wait_burst_permille = 5;
  bit force_wait = 0;
  int wait_burst_left = 0;

  // Records
  int issue_count [0:3];
  int issue_trace_ctx [$];
  int issue_trace_cycle [$];
  int pop_order [$];
  int pop_cycle [0:3];
  int done_cycle [0:3];
  int last_issue_cycle [0:3];
  int illegal_count = 0;
  int stack_count = 0;
  int long_done_waits = 0;

  function automatic bit drained();
    bit idle = !stage1.valid && !stage2.valid && !stage3.valid && !buffer_valid && !commit_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (staging[lane].valid || writeback[lane].valid) idle = 0;
      for (int s = 0; s < 8; s++) if (slot[lane][s].valid) idle = 0;
    end
    for (int s = 0; s < 16; s++) if (addsub_result[s].valid) idle = 0;
    return idle;
  endfunction

  task automatic clear_stand_ins();
    stage1.valid = 0;
    stage2.valid = 0;
    stage3.valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      staging[lane].valid = 0;
      writeback[lane].valid = 0;
      for (int s = 0; s < 8; s++) slot[lane][s].valid = 0;
    end
    for (int s = 0; s < 16; s++) addsub_result[s].valid = 0;
    commit_valid = 0;
    buffer_valid = 0;
    beats_left = 0;
    order_queue.delete();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 64; r++) begin
        pending[c][r] = 0;
        free_at[c][r] = 0;
      end
      flag_pending[c] = 0;
      flag_free_at[c] = 0;
    end
    lane_credit_seen = {LANES{1'b1}};
    lane_take_before = '0;
    out_credit_seen = 1;
    out_take_before = 0;
    addsub_unit_next = 0;
    write_wait_before = 0;
    active_before = 0;
    stopped_before = 0;
    start_before = 0;
    wait_burst_left = 0;
  endtask

  // ISSUE CHECKS
  task automatic observe_issue();
    expect_t e;
    read_t issued;
    int c = int'(read_tag[TAG_CTX_LSB +: 2]);
    bit [2:0] unit = read_tag[TAG_UNIT_LSB +: 3];
    int lane_expected = 0;

    `check(read_a[7:6] == 2'(c), $sformatf("read_a %h names another context than the tag %h", read_a, read_tag));
    `check(ctx_active[c] && !ctx_stopped[c], $sformatf("context %0d issued while idle or stopped", c));
    model_step(c, e);
    if (e.kind != EVENT_READ) begin
      `check(0, $sformatf("context %0d issued a read where the program has event %0d", c, e.kind));
      return;
    end

    `check(read_a == e.a, $sformatf("context %0d read_a %h, expected %h", c, read_a, e.a));
    `check(read_b_const == e.b_const, $sformatf("context %0d read_b_const %b, expected %b", c, read_b_const, e.b_const));
    if (e.check_b) `check(read_b == e.b, $sformatf("context %0d read_b %h, expected %h", c, read_b, e.b));
    `check(read_tag[TAG_OP_LSB +: 3] == e.op, $sformatf("context %0d tag op %0d, expected %0d", c, read_tag[TAG_OP_LSB +: 3], e.op));
    `check(read_tag[TAG_DST_LSB +: 6] == e.dst, $sformatf("context %0d tag dst %0d, expected %0d", c, read_tag[TAG_DST_LSB +: 6], e.dst));
    `check(read_tag[TAG_FLAG0_LSB +: 3] == e.flag0, $sformatf("context %0d tag flag0 wrong", c));
    `check(read_tag[TAG_FLAG1_LSB +: 3] == e.flag1, $sformatf("context %0d tag flag1 wrong", c));
    `check(read_tag[TAG_SELECT_BIT] == e.select, $sformatf("context %0d CMOV select %b, expected %b", c, read_tag[TAG_SELECT_BIT], e.select));
    `check(read_tag[TAG_BIT_LSB +: 10] == e.bit_index, $sformatf("context %0d tag bit %0d, expected %0d", c, read_tag[TAG_BIT_LSB +: 10], e.bit_index));
    `check(read_tag[TAG_LAST_BIT] == e.last, $sformatf("context %0d tag last wrong", c));

    // Unit choice
    if (e.unit_class == CLASS_MUL) begin
      `check(lane_credit_seen != 0, $sformatf("context %0d MUL issued with no lane credit", c));
      for (int lane = LANES - 1; lane >= 0; lane--) if (lane_credit_seen[lane]) lane_expected = lane;
      `check(unit == 3'(lane_expected), $sformatf("MUL went to unit %0d, lowest lane with credit is %0d", unit, lane_expected));
    end else if (e.unit_class == CLASS_ADDSUB) begin
      `check(unit == (addsub_unit_next ? UNIT_ADDSUB1 : UNIT_ADDSUB0), $sformatf("add/subtract operation went to unit %0d", unit));
      `check(!write_wait_before, "add/subtract operation issued while write_wait was high");
      addsub_unit_next = !addsub_unit_next;
    end else begin
      `check(unit == UNIT_OUT, $sformatf("OUT went to unit %0d", unit));
      `check(out_credit_seen, "OUT issued without the unloader credit");
      `check(order_queue.size() > 0 && order_queue[0] == c, $sformatf("OUT of context %0d issued while it does not head the output order", c));
    end

    // Register hazards
    if (e.uses_a) begin
      `check(!pending[c][e.a[5:0]] && cycle >= free_at[c][e.a[5:0]], $sformatf("context %0d read r%0d with a write pending", c, e.a[5:0]));
    end
    if (e.uses_b) begin
      `check(!pending[c][e.b[5:0]] && cycle >= free_at[c][e.b[5:0]], $sformatf("context %0d read r%0d with a write pending", c, e.b[5:0]));
    end
    if (e.writes) begin
      `check(!pending[c][e.dst] && cycle >= free_at[c][e.dst], $sformatf("context %0d wrote r%0d with a write pending", c, e.dst));
      pending[c][e.dst] = 1;
    end
    if (e.reads_flags) begin
      `check(!flag_pending[c] && cycle >= flag_free_at[c], $sformatf("context %0d used its flags with a flag write pending", c));
    end
    if (e.sets_flags) flag_pending[c] = 1;

    issued.valid = 1;
    issued.ctx = 2'(c);
    issued.a = read_a;
    issued.b_const = read_b_const;
    issued.b = read_b;
    issued.tag = read_tag;
    issued.check_a = e.uses_a || e.unit_class == CLASS_OUT;
    issued.check_b = e.check_b;
    issued.expect_a = e.expect_a;
    issued.expect_b = e.expect_b;
    issued.value_a = 0;
    issued.value_b = 0;
    stage1 = issued;

    issue_count[c]++;
    last_issue_cycle[c] = cycle;
    issue_trace_ctx.push_back(c);
    issue_trace_cycle.push_back(cycle);
  endtask

  // CONTEXT EVENTS
  task automatic observe_contexts();
    expect_t e;
    int events = 0;

    if (read_valid) events++;
    for (int c = 0; c < 4; c++) begin
      if (!active_before[c] && ctx_active[c]) begin
        `check(start_before && start_ctx_before == 2'(c), $sformatf("context %0d became active without a start", c));
      end
      if (active_before[c] && !ctx_active[c]) begin
        events++;
        model_step(c, e);
        `check(e.kind == EVENT_DONE, $sformatf("context %0d went idle where the program has event %0d", c, e.kind));
        for (int r = 0; r < 64; r++) begin
          `check(!pending[c][r] && cycle >= free_at[c][r], $sformatf("context %0d went idle with a write to r%0d outstanding", c, r));
        end
        `check(!flag_pending[c] && cycle >= flag_free_at[c], $sformatf("context %0d went idle with a flag write outstanding", c));
        done_cycle[c] = cycle;
        if (cycle - last_issue_cycle[c] > 100) long_done_waits++;
      end
      if (!stopped_before[c] && ctx_stopped[c]) begin
        events++;
        model_step(c, e);
        `check(ctx_active[c], $sformatf("stopped context %0d left the active set", c));
        if (e.kind == EVENT_ILLEGAL) begin
          `check(illegal_error && !stack_error, $sformatf("context %0d stopped on an undefined operation without illegal_error alone", c));
        end else if (e.kind == EVENT_STACK) begin
          `check(stack_error && !illegal_error, $sformatf("context %0d stopped on a stack fault without stack_error alone", c));
        end else begin
          `check(0, $sformatf("context %0d stopped where the program has event %0d", c, e.kind));
        end
      end
    end
    if (illegal_error) illegal_count++;
    if (stack_error) stack_count++;
    if (illegal_error || stack_error) begin
      `check((ctx_stopped & ~stopped_before) != 0, "error pulse without a context stopping");
    end
    `check(events <= 1, "more than one instruction took the issue slot in one cycle");

    if (order_pop) begin
      `check(read_valid && read_tag[TAG_UNIT_LSB +: 3] == UNIT_OUT && read_tag[TAG_LAST_BIT], "order_pop without an OUT with last");
      if (order_queue.size() > 0) begin
        pop_order.push_back(order_queue[0]);
        pop_cycle[order_queue[0]] = cycle;
        void'(order_queue.pop_front());
      end else begin
        `check(0, "order_pop with an empty output order");
      end
    end else begin
      `check(!(read_valid && read_tag[TAG_UNIT_LSB +: 3] == UNIT_OUT && read_tag[TAG_LAST_BIT]), "OUT with last issued without order_pop");
    end
  endtask

  // OPERAND DISPATCH
  task automatic dispatch(read_t operation);
    bit [2:0] unit = operation.tag[TAG_UNIT_LSB +: 3];
    bit [2:0] op = operation.tag[TAG_OP_LSB +: 3];
    bit [5:0] dst = operation.tag[TAG_DST_LSB +: 6];
    result_t result;
    int when = (cycle + 4) % 16;

    if (unit < 3) begin
      `check(int'(unit) < LANES, $sformatf("operation sent to lane %0d, which does not exist", unit));
      if (int'(unit) >= LANES) return;
      `check(!staging[unit].valid, $sformatf("lane %0d staging register overrun", unit));
      staging[unit].valid = 1;
      staging[unit].ctx = operation.ctx;
      staging[unit].dst = dst;
      staging[unit].value = product(operation.value_a, operation.value_b);
      staging[unit].remaining = -1;
    end else if (unit == UNIT_OUT) begin
      `check(!buffer_valid, "unloader buffer overrun");
      buffer_valid = 1;
      beats_left = 3;
    end else begin
      result.valid = 1;
      result.ctx = operation.ctx;
      result.writes = op != AS_BIT;
      result.dst = dst;
      result.flag = op == AS_CANON || op == AS_BIT;
      result.flag0_sel = operation.tag[TAG_FLAG0_LSB +: 3];
      result.flag1_sel = operation.tag[TAG_FLAG1_LSB +: 3];
      result.flag1_we = op == AS_CANON;
      result.flag0_val = 0;
      result.flag1_val = 0;
      case (op)
        AS_ADD: result.value = operation.value_a + operation.value_b;
        AS_SUB: result.value = operation.value_a - operation.value_b;
        AS_CANON: begin
          result.value = canonical(operation.value_a);
          result.flag0_val = result.value == 0;
          result.flag1_val = result.value[0];
        end
        AS_CMOV: result.value = operation.tag[TAG_SELECT_BIT] ? operation.value_b : operation.value_a;
        default: begin
          result.value = 0;
          result.flag0_val = const_bit(int'(operation.b[6:0]), operation.tag[TAG_BIT_LSB +: 8]);
        end
      endcase
      `check(!addsub_result[when].valid, "two add/subtract results in one cycle");
      addsub_result[when] = result;
    end
  endtask

  // STAND-INS
  task automatic step_stand_ins();
    bit [LANES-1:0] take_next = '0;
    bit             out_take_next = 0;
    result_t        now_result = addsub_result[cycle % 16];
    result_t        next_result = addsub_result[(cycle + 1) % 16];
    bit             granted = 0;
    bit [1:0]       grant_ctx = 0;
    bit [5:0]       grant_reg = 0;
    bit [63:0]      grant_value = 0;
    bit             any_request = 0;
    read_t          moving;

    // Operands of the instruction issued three cycles ago reach their unit
    if (stage3.valid) dispatch(stage3);

    // Register-file read, after which this edge's write lands
    if (stage1.valid) begin
      stage1.value_a = regfile[stage1.a];
      stage1.value_b = stage1.b_const ? const_word(int'(stage1.b[6:0]), 0) : regfile[stage1.b];
      if (stage1.check_a) `check(stage1.value_a == stage1.expect_a, $sformatf("context %0d read stale r%0d", stage1.ctx, stage1.a[5:0]));
      if (stage1.check_b) `check(stage1.value_b == stage1.expect_b, $sformatf("context %0d read stale operand B %h", stage1.ctx, stage1.b));
    end
    if (commit_valid) regfile[commit_reg] = commit_value;
    commit_valid = 0;
    moving = stage1;
    stage3 = stage2;
    stage2 = moving;
    stage1.valid = 0;

    // Write port: add/subtract result first, then the lanes in order
    if (now_result.valid && now_result.writes) begin
      granted = 1;
      grant_ctx = now_result.ctx;
      grant_reg = now_result.dst;
      grant_value = now_result.value;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!granted && writeback[lane].valid) begin
          granted = 1;
          grant_ctx = writeback[lane].ctx;
          grant_reg = writeback[lane].dst;
          grant_value = writeback[lane].value;
          writeback[lane].valid = 0;
        end
      end
    end
    addsub_result[cycle % 16].valid = 0;
    if (granted) begin
      `check(pending[grant_ctx][grant_reg], $sformatf("write to context %0d r%0d that the scoreboard does not hold", grant_ctx, grant_reg));
      pending[grant_ctx][grant_reg] = 0;
      free_at[grant_ctx][grant_reg] = cycle + 3;
      commit_valid = 1;
      commit_reg = {grant_ctx, grant_reg};
      commit_value = grant_value;
    end
    write_done <= granted;
    write_done_ctx <= granted ? grant_ctx : 2'd0;
    write_done_reg <= granted ? grant_reg : 6'd0;

    // Flags of the result that leaves in the next cycle
    if (next_result.valid && next_result.flag) begin
      flag_pending[next_result.ctx] = 0;
      flag_free_at[next_result.ctx] = cycle + 3;
      flag_valid <= 1;
      flag_ctx <= next_result.ctx;
      flag0_sel <= next_result.flag0_sel;
      flag0_val <= next_result.flag0_val;
      flag1_we <= next_result.flag1_we;
      flag1_sel <= next_result.flag1_sel;
      flag1_val <= next_result.flag1_val;
    end else begin
      flag_valid <= 0;
      flag_ctx <= 0;
      flag0_sel <= 0;
      flag0_val <= 0;
      flag1_we <= 0;
      flag1_sel <= 0;
      flag1_val <= 0;
    end

    // Lanes: slots count down, a finished product waits for the write-back register
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 8; s++) begin
        if (slot[lane][s].valid) begin
          if (slot[lane][s].remaining > 0) begin
            slot[lane][s].remaining--;
          end else if (!writeback[lane].valid) begin
            writeback[lane] = slot[lane][s];
            slot[lane][s].valid = 0;
          end
        end
      end
      if (staging[lane].valid && staging[lane].remaining < 0) begin
        staging[lane].remaining = 0;
      end else if (staging[lane].valid && chance(take_percent)) begin
        for (int s = 0; s < 8; s++) begin
          if (staging[lane].valid && !slot[lane][s].valid) begin
            slot[lane][s] = staging[lane];
            slot[lane][s].remaining = lane_latency_min + below(lane_latency_max - lane_latency_min + 1);
            staging[lane].valid = 0;
            take_next[lane] = 1;
          end
        end
      end
      if (writeback[lane].valid) any_request = 1;
    end
    lane_take <= take_next;

    // Unloader: three beats under random back-pressure, then the credit returns
    if (buffer_valid && beats_left > 0 && chance(out_ready_percent)) beats_left--;
    if (buffer_valid && beats_left == 0) begin
      buffer_valid = 0;
      out_take_next = 1;
    end
    out_take <= out_take_next;

    // Output order follows the starts
    if (start_valid) order_queue.push_back(int'(start_ctx));
    order_head_valid <= order_queue.size() > 0;
    order_head_ctx <= order_queue.size() > 0 ? 2'(order_queue[0]) : 2'd0;

    // Loader writes hold the port now and then
    if (wait_burst_left > 0) wait_burst_left--;
    else if (below(1000) < wait_burst_permille) wait_burst_left = 1 + below(12);
    write_wait <= any_request || wait_burst_left > 0 || force_wait;
  endtask

  // CLOCKED BENCH
  always @(posedge clk) begin
    if (rst) begin
      clear_stand_ins();
      write_done <= 0;
      write_done_ctx <= 0;
      write_done_reg <= 0;
      write_wait <= 0;
      flag_valid <= 0;
      flag_ctx <= 0;
      flag0_sel <= 0;
      flag0_val <= 0;
      flag1_we <= 0;
      flag1_sel <= 0;
      flag1_val <= 0;
      lane_take <= '0;
      out_take <= 0;
      order_head_valid <= 0;
      order_head_ctx <= 0;
    end else begin
      if (read_valid) observe_issue();
      observe_contexts();

      // Credits as they stand for the next decision
      if (read_valid && read_tag[TAG_UNIT_LSB +: 3] < 3) lane_credit_seen[read_tag[TAG_UNIT_LSB +: 2]] = 0;
      lane_credit_seen = lane_credit_seen | lane_take_before;
      lane_take_before = lane_take;
      if (read_valid && read_tag[TAG_UNIT_LSB +: 3] == UNIT_OUT) out_credit_seen = 0;
      out_credit_seen = out_credit_seen | out_take_before;
      out_take_before = out_take;
      write_wait_before = write_wait;
      active_before = ctx_active;
      stopped_before = ctx_stopped;
      start_before = start_valid;
      start_ctx_before = start_ctx;

      step_stand_ins();
    end
    cycle++;
  end

  // TEST STEPS
  bit [63:0] words [0:1023];

  task automatic reset_design(int cycles);
    rst <= 1;
    repeat (cycles) @(posedge clk);
    rst <= 0;
    @(posedge clk);
    `check(!$isunknown({ctx_active, ctx_stopped, illegal_error, stack_error, read_valid, read_a, read_b_const, read_b, read_tag, order_pop}),
          "an output is unknown after reset");
    `check(ctx_active == 0 && ctx_stopped == 0 && !read_valid && !order_pop && !illegal_error && !stack_error, "outputs not cleared by reset");
  endtask

  string program_folder = "tests/cases/unit";

  task automatic load_program(string name);
    string path = {program_folder, "/sequencer_", name, ".hex"};
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(handle);
    end
    for (int address = 0; address < 1024; address++) words[address] = 64'hFC00_0000_0000_0000;
    $readmemh(path, words);
    for (int address = 0; address < 1024; address++) begin
      image[address] = words[address];
      ucode_we <= 1;
      ucode_addr <= 10'(address);
      ucode_wdata <= words[address];
      @(posedge clk);
    end
    ucode_we <= 0;
    ucode_addr <= 0;
    ucode_wdata <= 0;
    @(posedge clk);
  endtask

  task automatic prepare_context(int c, bit [63:0] r0, bit [63:0] r1, bit [63:0] r2, bit [63:0] r3);
    for (int r = 0; r < 64; r++) begin
      bit [63:0] value = next_random();
      if (r == 0) value = r0;
      if (r == 1) value = r1;
      if (r == 2) value = r2;
      if (r == 3) value = r3;
      regfile[{2'(c), 6'(r)}] = value;
      model_reg[c][r] = value;
    end
    model_pc[c] = 0;
    model_flags[c] = 0;
    model_counter[c][0] = 0;
    model_counter[c][1] = 0;
    model_depth[c] = 0;
    issue_count[c] = 0;
    done_cycle[c] = -1;
    pop_cycle[c] = -1;
    last_issue_cycle[c] = 0;
  endtask

  function automatic bit [63:0] random_value();
    case (below(4))
      0: return 64'd0;
      1: return 64'd5 * 64'(below(1000));
      default: return next_random();
    endcase
  endfunction

  task automatic start_context(int c);
    start_valid <= 1;
    start_ctx <= 2'(c);
    @(posedge clk);
    start_valid <= 0;
    start_ctx <= 0;
  endtask

  task automatic start_in_order(int first, int second, int third, int fourth, int gap);
    int order [0:3] = '{first, second, third, fourth};
    for (int i = 0; i < 4; i++) begin
      start_context(order[i]);
      repeat (below(gap + 1)) @(posedge clk);
    end
  endtask

  // Waits until every started context is idle or stopped and the stand-ins are empty
  task automatic run_to_end(int limit, output bit finished);
    int waited = 0;
    finished = 0;
    while (waited < limit && !finished) begin
      @(posedge clk);
      waited++;
      if ((ctx_active & ~ctx_stopped) == 0 && drained() && waited > 4) finished = 1;
    end

    // Let the monitors see the last edge before the test reads their records
    repeat (2) @(posedge clk);
    `check(finished, $sformatf("run did not end within %0d cycles (active %b, stopped %b)", limit, ctx_active, ctx_stopped));
  endtask

  task automatic begin_test(string name, int seed_offset);
    random_state = mix(64'(seed) * 64'd1000003 + 64'(seed_offset)) | 64'd1;
    issue_trace_ctx.delete();
    issue_trace_cycle.delete();
    pop_order.delete();
    illegal_count = 0;
    stack_count = 0;
    long_done_waits = 0;
    lane_latency_min = 4;
    lane_latency_max = 40;
    take_percent = 60;
    out_ready_percent = 60;
    wait_burst_permille = 5;
    force_wait = 0;
    reset_design(3);
    load_program(name);
  endtask

  task automatic end_test(string name);
    if (errors == test_errors_before) begin
      tests_passed++;
      $display("TEST %s passed", name);
    end else begin
      tests_failed++;
      $display("TEST %s FAILED with %0d errors", name, errors - test_errors_before);
    end
    test_errors_before = errors;
  endtask

  // TESTS
  task automatic test_hazards();
    bit finished;
    begin_test("hazards", 1);
    for (int c = 0; c < 4; c++) prepare_context(c, random_value(), random_value(), random_value(), random_value());
    start_in_order(0, 1, 2, 3, 6);
    run_to_end(40000, finished);
    `check(ctx_active == 0, "hazards: a context did not finish");
    `check(pop_order.size() == 4 && pop_order[0] == 0 && pop_order[1] == 1 && pop_order[2] == 2 && pop_order[3] == 3, "hazards: points left out of order");
    end_test("hazards");
  endtask

  task automatic test_control();
    bit finished;
    begin_test("control", 2);
    prepare_context(0, 64'd0, 64'd3, 64'd7, 64'd9);
    prepare_context(1, 64'd1, 64'd4, 64'd8, 64'd2);
    prepare_context(2, 64'd2, 64'd5, 64'd6, 64'd1);
    prepare_context(3, 64'd5, 64'd6, 64'd7, 64'd8);
    start_in_order(3, 1, 0, 2, 3);
    run_to_end(40000, finished);
    `check(ctx_active == 0 && ctx_stopped == 0, "control: a context did not finish cleanly");
    `check(pop_order.size() == 4 && pop_order[0] == 3 && pop_order[1] == 1 && pop_order[2] == 0 && pop_order[3] == 2, "control: points left out of order");
    end_test("control");
  endtask

  task automatic test_fairness();
    int window_count [0:3];
    int release_cycle;
    int first;
    int spread_max;
    int spread_min;
    int interval;
    int intervals_bad = 0;
    int intervals_seen = 0;
    int last_before;

    begin_test("fairness", 3);
    wait_burst_permille = 0;
    for (int c = 0; c < 4; c++) prepare_context(c, next_random(), next_random(), 0, 0);
    start_in_order(0, 1, 2, 3, 0);

    // Steady share of the slot over 400 cycles
    repeat (100) @(posedge clk);
    for (int c = 0; c < 4; c++) window_count[c] = issue_count[c];
    repeat (400) @(posedge clk);
    spread_max = 0;
    spread_min = 1 << 30;
    for (int c = 0; c < 4; c++) begin
      window_count[c] = issue_count[c] - window_count[c];
      if (window_count[c] > spread_max) spread_max = window_count[c];
      if (window_count[c] < spread_min) spread_min = window_count[c];
    end
    $display("fairness: issues in 400 cycles %0d %0d %0d %0d", window_count[0], window_count[1], window_count[2], window_count[3]);
    `check(spread_min >= 80 && spread_max - spread_min <= 3, "fairness: contexts did not share the issue slot evenly");

    // Every context waits on write_wait, then all four are ready in the same cycle. The program has no
    // control operation in this stretch, so the last read before the wait tells where the rotation resumes.
    for (int trial = 0; trial < 3; trial++) begin
      repeat (below(7)) @(posedge clk);
      force_wait = 1;
      repeat (4) @(posedge clk);
      last_before = issue_trace_ctx[issue_trace_ctx.size() - 1];
      repeat (30) @(posedge clk);
      release_cycle = cycle;
      force_wait = 0;
      repeat (12) @(posedge clk);
      first = -1;
      for (int i = 0; i < issue_trace_cycle.size(); i++) begin
        if (issue_trace_cycle[i] > release_cycle && first < 0) first = i;
      end
      `check(first >= 0 && first + 3 < issue_trace_cycle.size(), "fairness: no issues after write_wait fell");
      if (first >= 0 && first + 3 < issue_trace_cycle.size()) begin
        $display("fairness: last read before the wait from %0d, after it %0d@%0d %0d@%0d %0d@%0d %0d@%0d", last_before,
                 issue_trace_ctx[first], issue_trace_cycle[first], issue_trace_ctx[first + 1], issue_trace_cycle[first + 1],
                 issue_trace_ctx[first + 2], issue_trace_cycle[first + 2], issue_trace_ctx[first + 3], issue_trace_cycle[first + 3]);
        `check(issue_trace_ctx[first] == (last_before + 1) % 4, "fairness: rotation did not resume after the last context served");
        for (int i = 1; i < 4; i++) begin
          `check(issue_trace_ctx[first + i] == (issue_trace_ctx[first] + i) % 4, "fairness: ready contexts not served in rotation");
          `check(issue_trace_cycle[first + i] == issue_trace_cycle[first] + i, "fairness: ready contexts not served in consecutive cycles");
        end
      end
    end

    // A context alone issues every fourth cycle
    reset_design(3);
    prepare_context(0, next_random(), next_random(), 0, 0);
    issue_trace_ctx.delete();
    issue_trace_cycle.delete();
    start_context(0);
    repeat (300) @(posedge clk);
    for (int i = 1; i < issue_trace_cycle.size(); i++) begin
      interval = issue_trace_cycle[i] - issue_trace_cycle[i - 1];
      intervals_seen++;
      if (interval != 4) intervals_bad++;
    end
    $display("fairness: one context, %0d reads in %0d intervals of 4 cycles", intervals_seen + 1, intervals_seen - intervals_bad);
    `check(intervals_seen > 50 && intervals_bad == 0, "fairness: a lone context does not issue every fourth cycle");

    // Reset in mid-run must leave every context idle
    reset_design(2);
    end_test("fairness");
  endtask

  task automatic test_order();
    bit finished;
    begin_test("order", 4);
    lane_latency_min = 30;
    lane_latency_max = 60;
    prepare_context(2, 64'd0, 64'd11, 64'd12, 64'd13);
    prepare_context(0, 64'd7, 64'd21, 64'd22, 64'd23);
    prepare_context(3, 64'd11, 64'd31, 64'd32, 64'd33);
    prepare_context(1, 64'd13, 64'd41, 64'd42, 64'd43);
    start_in_order(2, 0, 3, 1, 2);
    run_to_end(40000, finished);
    `check(pop_order.size() == 4 && pop_order[0] == 2 && pop_order[1] == 0 && pop_order[2] == 3 && pop_order[3] == 1, "order: points left out of arrival order");
    for (int c = 0; c < 4; c++) begin
      if (c != 2) `check(pop_cycle[c] > pop_cycle[2], $sformatf("order: context %0d sent its point before the head", c));
    end
    `check(issue_count[2] == 11, $sformatf("order: head issued %0d reads, expected 11", issue_count[2]));
    end_test("order");
  endtask

  task automatic test_done();
    bit finished;
    begin_test("done", 5);
    lane_latency_min = 150;
    lane_latency_max = 250;
    prepare_context(0, next_random(), 64'd3, next_random(), next_random());
    prepare_context(1, next_random(), 64'd0, next_random(), next_random());
    prepare_context(2, next_random(), 64'd7, next_random(), next_random());
    prepare_context(3, next_random(), 64'd0, next_random(), next_random());
    start_in_order(1, 3, 0, 2, 4);
    run_to_end(40000, finished);
    `check(ctx_active == 0, "done: a context did not finish");
    `check(long_done_waits == 2, $sformatf("done: %0d contexts held DONE for their outstanding products, expected 2", long_done_waits));
    end_test("done");
  endtask

  task automatic test_errors();
    bit finished;
    begin_test("errors", 6);
    prepare_context(0, 64'd0, 64'd3, 64'd4, 64'd6);
    prepare_context(1, 64'd1, 64'd0, 64'd4, 64'd6);
    prepare_context(2, 64'd1, 64'd3, 64'd0, 64'd6);
    prepare_context(3, 64'd1, 64'd3, 64'd4, 64'd6);
    start_in_order(0, 1, 2, 3, 2);
    run_to_end(40000, finished);
    repeat (20) @(posedge clk);
    `check(ctx_active == 4'b1110 && ctx_stopped == 4'b1110, $sformatf("errors: active %b stopped %b, expected 1110 1110", ctx_active, ctx_stopped));
    `check(illegal_count == 1 && stack_count == 2, $sformatf("errors: %0d illegal and %0d stack pulses, expected 1 and 2", illegal_count, stack_count));
    `check(pop_order.size() == 1 && pop_order[0] == 0, "errors: the running context did not send its point");
    reset_design(2);
    end_test("errors");
  endtask

  task automatic test_random(int number);
    bit finished;
    int order [0:3] = '{0, 1, 2, 3};
    int swap;
    int other;
    string name = $sformatf("random%0d", number);

    begin_test(name, 100 + number);
    lane_latency_min = 2 + below(20);
    lane_latency_max = lane_latency_min + below(120);
    take_percent = 20 + below(80);
    out_ready_percent = 10 + below(90);
    wait_burst_permille = below(40);
    for (int c = 0; c < 4; c++) prepare_context(c, random_value(), random_value(), random_value(), random_value());
    for (int i = 3; i > 0; i--) begin
      other = below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    start_in_order(order[0], order[1], order[2], order[3], 30);
    run_to_end(100000, finished);
    `check(ctx_active == 0, $sformatf("%s: a context did not finish", name));
    `check(pop_order.size() == 4 && pop_order[0] == order[0] && pop_order[1] == order[1] && pop_order[2] == order[2] && pop_order[3] == order[3],
          $sformatf("%s: points left out of arrival order", name));
    end_test(name);
  endtask

  // MAIN
  string test_name;

  initial begin
    rst = 1;
    scan_en = 0;
    start_valid = 0;
    start_ctx = 0;
    ucode_we = 0;
    ucode_addr = 0;
    ucode_wdata = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("programs=%s", program_folder)) program_folder = "tests/cases/unit";
    test_errors_before = 0;

    if (test_name == "all" || test_name == "hazards") test_hazards();
    if (test_name == "all" || test_name == "control") test_control();
    if (test_name == "all" || test_name == "fairness") test_fairness();
    if (test_name == "all" || test_name == "order") test_order();
    if (test_name == "all" || test_name == "done") test_done();
    if (test_name == "all" || test_name == "errors") test_errors();
    if (test_name == "all" || test_name == "random") begin
      for (int number = 1; number <= 8; number++) test_random(number);
    end

    $display("sequencer_tb LANES=%0d seed=%0d: %0d checks, %0d errors", LANES, seed, checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0 || tests_failed != 0 || tests_passed == 0) begin
      $display("UNIT FAIL sequencer");
      $fatal(1, "sequencer_tb failed");
    end
    $display("UNIT PASS sequencer");
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * 2000000);
    $fatal(1, "sequencer_tb watchdog expired");
  end

endmodule

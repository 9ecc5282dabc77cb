// One sequencer context: instruction register, control state and scoreboard
module seq_context #(
  parameter [1:0] INDEX = 2'd0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        start,

  output wire        fetch_request,
  input  wire        fetch_grant,
  output wire [9:0]  fetch_addr,
  input  wire        fetch_return,
  input  wire [63:0] fetch_data,

  input  wire        write_clear,
  input  wire [5:0]  write_reg,
  input  wire        flag_write,
  input  wire [2:0]  flag0_sel,
  input  wire        flag0_val,
  input  wire        flag1_we,
  input  wire [2:0]  flag1_sel,
  input  wire        flag1_val,

  input  wire        lane_free,       // a lane lends its credit
  input  wire        addsub_free,     // the write port is not held back
  input  wire        out_free,        // unloader credit held and this context heads the order
  input  wire        order_head,      // this context heads the order
  output wire        issue_request,
  input  wire        issue_grant,

  output wire        issue_read,
  output wire        issue_mul,
  output wire        issue_addsub,
  output wire        issue_out,
  output wire [5:0]  issue_a,
  output wire        issue_b_const,
  output wire [7:0]  issue_b,
  output wire [2:0]  issue_op,
  output wire [5:0]  issue_dst,
  output wire [2:0]  issue_flag0,
  output wire [2:0]  issue_flag1,
  output wire        issue_select,
  output wire [9:0]  issue_bit,
  output wire        issue_last,
  output wire        issue_release,
  output wire        issue_illegal,
  output wire        issue_stack_fault,

  output reg         active,
  output reg         stopped
);

`include "h2c_defs.vh"

  // FETCHED INSTRUCTION
  wire       fetch_mul;
  wire       fetch_add;
  wire       fetch_sub;
  wire       fetch_canon;
  wire       fetch_cmov;
  wire       fetch_bit;
  wire       fetch_out;
  wire       fetch_done;
  wire       fetch_jmp;
  wire       fetch_brf;
  wire       fetch_loop;
  wire       fetch_ldc;
  wire       fetch_call;
  wire       fetch_ret;
  wire       fetch_fop;
  wire       fetch_illegal;
  wire [5:0] fetch_dst;
  wire [5:0] fetch_src_a;
  wire       fetch_bconst;
  wire [6:0] fetch_src_b;
  wire [2:0] fetch_f0;
  wire [2:0] fetch_f1;
  wire [2:0] fetch_f2;
  wire       fetch_neg;
  wire [1:0] fetch_fn;
  wire       fetch_k;
  wire [9:0] fetch_target;
  wire [9:0] fetch_imm;

  seq_decode u_decode (
    .instr      (fetch_data),
    .is_mul     (fetch_mul),
    .is_add     (fetch_add),
    .is_sub     (fetch_sub),
    .is_canon   (fetch_canon),
    .is_cmov    (fetch_cmov),
    .is_bit     (fetch_bit),
    .is_out     (fetch_out),
    .is_done    (fetch_done),
    .is_jmp     (fetch_jmp),
    .is_brf     (fetch_brf),
    .is_loop    (fetch_loop),
    .is_ldc     (fetch_ldc),
    .is_call    (fetch_call),
    .is_ret     (fetch_ret),
    .is_fop     (fetch_fop),
    .is_illegal (fetch_illegal),
    .dst        (fetch_dst),
    .src_a      (fetch_src_a),
    .bconst     (fetch_bconst),
    .src_b      (fetch_src_b),
    .f0         (fetch_f0),
    .f1         (fetch_f1),
    .f2         (fetch_f2),
    .neg        (fetch_neg),
    .fn         (fetch_fn),
    .k          (fetch_k),
    .target     (fetch_target),
    .imm        (fetch_imm)
  );

  wire fetch_uses_a = fetch_mul | fetch_add | fetch_sub | fetch_canon | fetch_cmov | fetch_out;
  wire fetch_uses_b = (fetch_mul | fetch_add | fetch_sub | fetch_cmov) & ~fetch_bconst;
  wire fetch_writes = fetch_mul | fetch_add | fetch_sub | fetch_canon | fetch_cmov;

  // INSTRUCTION REGISTER
  wire instr_clk;

  clock_gate u_instr_gate (
    .clk         (clk),
    .enable      (fetch_return),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (instr_clk)
  );

  reg       instr_mul;
  reg       instr_add;
  reg       instr_sub;
  reg       instr_canon;
  reg       instr_cmov;
  reg       instr_bit;
  reg       instr_out;
  reg       instr_done;
  reg       instr_jmp;
  reg       instr_brf;
  reg       instr_loop;
  reg       instr_ldc;
  reg       instr_call;
  reg       instr_ret;
  reg       instr_fop;
  reg       instr_illegal;
  reg       instr_uses_a;
  reg       instr_uses_b;
  reg       instr_writes;
  reg [5:0] instr_dst;
  reg [5:0] instr_src_a;
  reg       instr_bconst;
  reg [6:0] instr_src_b;
  reg [2:0] instr_f0;
  reg [2:0] instr_f1;
  reg [2:0] instr_f2;
  reg       instr_neg;
  reg [1:0] instr_fn;
  reg       instr_k;
  reg [9:0] instr_target;
  reg [9:0] instr_imm;

  always @(posedge instr_clk) begin
    instr_mul <= fetch_mul;
    instr_add <= fetch_add;
    instr_sub <= fetch_sub;
    instr_canon <= fetch_canon;
    instr_cmov <= fetch_cmov;
    instr_bit <= fetch_bit;
    instr_out <= fetch_out;
    instr_done <= fetch_done;
    instr_jmp <= fetch_jmp;
    instr_brf <= fetch_brf;
    instr_loop <= fetch_loop;
    instr_ldc <= fetch_ldc;
    instr_call <= fetch_call;
    instr_ret <= fetch_ret;
    instr_fop <= fetch_fop;
    instr_illegal <= fetch_illegal;
    instr_uses_a <= fetch_uses_a;
    instr_uses_b <= fetch_uses_b;
    instr_writes <= fetch_writes;
    instr_dst <= fetch_dst;
    instr_src_a <= fetch_src_a;
    instr_bconst <= fetch_bconst;
    instr_src_b <= fetch_src_b;
    instr_f0 <= fetch_f0;
    instr_f1 <= fetch_f1;
    instr_f2 <= fetch_f2;
    instr_neg <= fetch_neg;
    instr_fn <= fetch_fn;
    instr_k <= fetch_k;
    instr_target <= fetch_target;
    instr_imm <= fetch_imm;
  end

  // CONTEXT STATE
  reg        instr_valid;
  reg        fetch_pending;
  reg        flag_busy;
  reg        hazard_free;   // sources and destination of the held instruction have no write pending
  reg        placed;        // the message still holds its place in the output order
  reg [9:0]  pc;
  reg [7:0]  flags;
  reg [9:0]  counter0;
  reg [9:0]  counter1;
  reg [2:0]  depth;
  reg [9:0]  stack [0:3];
  reg [63:0] scoreboard;

  wire [9:0] counter = instr_k ? counter1 : counter0;
  wire       flag_a = flags[instr_f0];
  wire       flag_b = flags[instr_f1];
  wire       flag_c = flags[instr_f2];
  wire       condition = flag_a ^ instr_neg;
  wire       stack_full = depth[2];
  wire       stack_empty = depth == 3'd0;
  wire       counter_live = counter != 10'd0;

  // FETCH
  assign fetch_request = active & ~stopped & ~instr_valid & ~fetch_pending;
  assign fetch_addr = pc;

  // ISSUE CONDITIONS
  wire scoreboard_empty = ~|scoreboard;
  wire flag_ready = ~flag_busy;

  assign issue_request = instr_valid & (
      (instr_mul & hazard_free & lane_free)
    | ((instr_add | instr_sub) & hazard_free & addsub_free)
    | ((instr_canon | instr_cmov) & hazard_free & addsub_free & flag_ready)
    | (instr_bit & addsub_free & flag_ready)
    | ((instr_brf | instr_fop) & flag_ready)
    | (instr_out & hazard_free & out_free)
    | (instr_done & scoreboard_empty & flag_ready & (~placed | order_head))
    | instr_jmp | instr_loop | instr_ldc | instr_call | instr_ret | instr_illegal);

  // ISSUE WORD
  wire [6:0] bit_const = instr_src_b + {5'd0, counter[9:8]};

  assign issue_addsub = instr_add | instr_sub | instr_canon | instr_cmov | instr_bit;
  assign issue_mul = instr_mul;
  assign issue_out = instr_out;
  assign issue_read = instr_mul | issue_addsub | instr_out;
  assign issue_a = instr_src_a;
  assign issue_b_const = instr_bconst | instr_bit;
  assign issue_b = instr_bit ? {1'b0, bit_const} : instr_bconst ? {1'b0, instr_src_b} : {INDEX, instr_src_b[5:0]};
  assign issue_op = instr_sub ? AS_SUB : instr_canon ? AS_CANON : instr_cmov ? AS_CMOV : instr_bit ? AS_BIT : AS_ADD;
  assign issue_dst = instr_writes ? instr_dst : 6'd0;
  assign issue_flag0 = (instr_canon | instr_bit) ? instr_f0 : 3'd0;
  assign issue_flag1 = instr_canon ? instr_f1 : 3'd0;
  assign issue_select = instr_cmov & condition;
  assign issue_bit = instr_bit ? counter : 10'd0;
  assign issue_last = instr_out & instr_neg;
  assign issue_release = instr_done & placed;
  assign issue_illegal = instr_illegal;
  assign issue_stack_fault = (instr_call & stack_full) | (instr_ret & stack_empty);

  // NEXT PC
  wire       taken = instr_jmp | (instr_brf & condition) | (instr_loop & counter_live) | (instr_call & ~stack_full);
  wire [9:0] pc_step = pc + 10'd1;
  wire [9:0] stack_top = stack[depth[1:0] - 2'd1];
  wire [9:0] pc_next = (instr_ret & ~stack_empty) ? stack_top : taken ? instr_target : pc_step;

  // FLAGS
  reg  fop_result;
  reg  [7:0] flags_next;

  always @(*) begin
    case (instr_fn)
      2'd0: fop_result = flag_b & flag_c;
      2'd1: fop_result = flag_b | flag_c;
      2'd2: fop_result = flag_b ^ flag_c;
      default: fop_result = flag_b & ~flag_c;
    endcase
  end

  always @(*) begin
    flags_next = flags;
    if (issue_grant && instr_fop) flags_next[instr_f0] = fop_result;
    if (flag_write) begin
      flags_next[flag0_sel] = flag0_val;
      if (flag1_we) flags_next[flag1_sel] = flag1_val;
    end
  end

  // SCOREBOARD
  // The ready bit is looked up in the scoreboard as it will stand after this edge, from the instruction
  // that the register will hold, so that the issue decision reads one flop. Sets need no bypass: only
  // this context sets its own bits, and it holds no instruction after an issue.
  wire [63:0] clear_mask = write_clear ? (64'd1 << write_reg) : 64'd0;
  wire [63:0] set_mask = (issue_grant & instr_writes) ? (64'd1 << instr_dst) : 64'd0;
  wire [63:0] scoreboard_cleared = scoreboard & ~clear_mask;

  wire       next_uses_a = fetch_return ? fetch_uses_a : instr_uses_a;
  wire       next_uses_b = fetch_return ? fetch_uses_b : instr_uses_b;
  wire       next_writes = fetch_return ? fetch_writes : instr_writes;
  wire [5:0] next_a = fetch_return ? fetch_src_a : instr_src_a;
  wire [5:0] next_b = fetch_return ? fetch_src_b[5:0] : instr_src_b[5:0];
  wire [5:0] next_dst = fetch_return ? fetch_dst : instr_dst;
  wire       next_hazard = (next_uses_a & scoreboard_cleared[next_a])
                         | (next_uses_b & scoreboard_cleared[next_b])
                         | (next_writes & scoreboard_cleared[next_dst]);

  always @(posedge clk) begin
    if (rst) begin
      scoreboard <= 64'd0;
      hazard_free <= 1'b0;
    end else begin
      scoreboard <= scoreboard_cleared | set_mask;
      hazard_free <= ~next_hazard;
    end
  end

  // CONTROL STATE
  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      placed <= 1'b0;
      stopped <= 1'b0;
      instr_valid <= 1'b0;
      fetch_pending <= 1'b0;
      flag_busy <= 1'b0;
      pc <= 10'd0;
      flags <= 8'd0;
      counter0 <= 10'd0;
      counter1 <= 10'd0;
      depth <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      placed <= 1'b1;
      stopped <= 1'b0;
      instr_valid <= 1'b0;
      fetch_pending <= 1'b0;
      flag_busy <= 1'b0;
      pc <= 10'd0;
      flags <= 8'd0;
      counter0 <= 10'd0;
      counter1 <= 10'd0;
      depth <= 3'd0;
    end else begin
      flags <= flags_next;

      if (fetch_grant) fetch_pending <= 1'b1;
      if (fetch_return) begin
        fetch_pending <= 1'b0;
        instr_valid <= 1'b1;
      end

      if (flag_write) flag_busy <= 1'b0;

      if (issue_grant) begin
        instr_valid <= 1'b0;
        pc <= pc_next;
        if (instr_canon || instr_bit) flag_busy <= 1'b1;
        if (instr_done) active <= 1'b0;
        if (instr_done || issue_last) placed <= 1'b0;
        if (instr_illegal || issue_stack_fault) stopped <= 1'b1;
        if (instr_call && !stack_full) depth <= depth + 3'd1;
        if (instr_ret && !stack_empty) depth <= depth - 3'd1;
        if (instr_ldc && !instr_k) counter0 <= instr_imm;
        if (instr_ldc && instr_k) counter1 <= instr_imm;
        if (instr_loop && counter_live && !instr_k) counter0 <= counter0 - 10'd1;
        if (instr_loop && counter_live && instr_k) counter1 <= counter1 - 10'd1;
      end
    end
  end

  // RETURN STACK
  always @(posedge clk) begin
    if (issue_grant && instr_call && !stack_full) stack[depth[1:0]] <= pc_step;
  end

endmodule

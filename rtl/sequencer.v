// Four-context microcode sequencer with scoreboard and round-robin issue
module sequencer #(
  parameter integer LANES = 2
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              scan_en,

  input  wire              start_valid,
  input  wire [1:0]        start_ctx,
  output wire [3:0]        ctx_active,
  output wire [3:0]        ctx_stopped,
  output reg               illegal_error,
  output reg               stack_error,

  input  wire              ucode_we,
  input  wire [9:0]        ucode_addr,
  input  wire [63:0]       ucode_wdata,

  output reg               read_valid,
  output reg  [7:0]        read_a,
  output reg               read_b_const,
  output reg  [7:0]        read_b,
  output reg  [31:0]       read_tag,

  input  wire              write_done,
  input  wire [1:0]        write_done_ctx,
  input  wire [5:0]        write_done_reg,
  input  wire              write_wait,

  input  wire              flag_valid,
  input  wire [1:0]        flag_ctx,
  input  wire [2:0]        flag0_sel,
  input  wire              flag0_val,
  input  wire              flag1_we,
  input  wire [2:0]        flag1_sel,
  input  wire              flag1_val,

  input  wire [LANES-1:0]  lane_take,
  input  wire              out_take,
  input  wire              order_head_valid,
  input  wire [1:0]        order_head_ctx,
  output reg               order_pop
);

`include "h2c_defs.vh"

  // FETCH ARBITRATION
  wire [3:0] fetch_request;
  wire [3:0] fetch_grant;
  wire [9:0] fetch_pc [0:3];

  seq_arbiter u_fetch_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (fetch_request),
    .grant   (fetch_grant)
  );

  reg  [9:0] fetch_pick;
  integer fetch_source;

  always @(*) begin
    fetch_pick = 10'd0;
    for (fetch_source = 0; fetch_source < 4; fetch_source = fetch_source + 1) begin
      fetch_pick = fetch_pick | (fetch_pc[fetch_source] & {10{fetch_grant[fetch_source]}});
    end
  end

  // FETCH PIPELINE
  reg       fetch_valid;
  reg [1:0] fetch_ctx;
  reg [9:0] fetch_addr;
  reg       return_valid;
  reg [1:0] return_ctx;
  reg [1:0] return_bank;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_ctx <= 2'd0;
      fetch_addr <= 10'd0;
      return_valid <= 1'b0;
      return_ctx <= 2'd0;
      return_bank <= 2'd0;
    end else begin
      fetch_valid <= |fetch_grant;
      fetch_ctx <= {fetch_grant[3] | fetch_grant[2], fetch_grant[3] | fetch_grant[1]};
      fetch_addr <= fetch_pick;
      return_valid <= fetch_valid;
      return_ctx <= fetch_ctx;
      return_bank <= fetch_addr[9:8];
    end
  end

  // MICROCODE MEMORY
  // Writes come only while every context is idle, so they never meet a fetch.
  wire [63:0] bank_data [0:3];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
      wire write_here = ucode_we && ucode_addr[9:8] == bank;
      wire fetch_here = fetch_valid && fetch_addr[9:8] == bank;

      sram_ucode u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (write_here | fetch_here),
        .write_enable (write_here),
        .addr         (write_here ? ucode_addr[7:0] : fetch_addr[7:0]),
        .write_data   (ucode_wdata),
        .read_data    (bank_data[bank])
      );
    end
  endgenerate

  wire [63:0] fetch_data = bank_data[return_bank];

  // CREDITS
  reg  [LANES-1:0] lane_credit;
  reg              out_credit;
  reg              addsub_next;   // add/subtract unit 4 takes the next operation

  reg  [1:0] lane_pick;
  integer lane;

  always @(*) begin
    lane_pick = 2'd0;
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (lane_credit[lane]) lane_pick = lane[1:0];
    end
  end

  wire lane_free = |lane_credit;
  wire addsub_free = ~write_wait;

  // CONTEXTS
  wire [3:0] issue_request;
  wire [3:0] issue_grant;
  wire [3:0] issue_read;
  wire [3:0] issue_mul;
  wire [3:0] issue_addsub;
  wire [3:0] issue_out;
  wire [3:0] issue_b_const;
  wire [3:0] issue_select;
  wire [3:0] issue_last;
  wire [3:0] issue_release;
  wire [3:0] issue_illegal;
  wire [3:0] issue_stack_fault;
  wire [5:0] issue_a [0:3];
  wire [7:0] issue_b [0:3];
  wire [2:0] issue_op [0:3];
  wire [5:0] issue_dst [0:3];
  wire [2:0] issue_flag0 [0:3];
  wire [2:0] issue_flag1 [0:3];
  wire [9:0] issue_bit [0:3];

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_ctx
      seq_context #(
        .INDEX (index)
      ) u_context (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .start             (start_valid && start_ctx == index),
        .fetch_request     (fetch_request[index]),
        .fetch_grant       (fetch_grant[index]),
        .fetch_addr        (fetch_pc[index]),
        .fetch_return      (return_valid && return_ctx == index),
        .fetch_data        (fetch_data),
        .write_clear       (write_done && write_done_ctx == index),
        .write_reg         (write_done_reg),
        .flag_write        (flag_valid && flag_ctx == index),
        .flag0_sel         (flag0_sel),
        .flag0_val         (flag0_val),
        .flag1_we          (flag1_we),
        .flag1_sel         (flag1_sel),
        .flag1_val         (flag1_val),
        .lane_free         (lane_free),
        .addsub_free       (addsub_free),
        .out_free          (out_credit && order_head_valid && order_head_ctx == index),
        .order_head        (order_head_valid && order_head_ctx == index),
        .issue_request     (issue_request[index]),
        .issue_grant       (issue_grant[index]),
        .issue_read        (issue_read[index]),
        .issue_mul         (issue_mul[index]),
        .issue_addsub      (issue_addsub[index]),
        .issue_out         (issue_out[index]),
        .issue_a           (issue_a[index]),
        .issue_b_const     (issue_b_const[index]),
        .issue_b           (issue_b[index]),
        .issue_op          (issue_op[index]),
        .issue_dst         (issue_dst[index]),
        .issue_flag0       (issue_flag0[index]),
        .issue_flag1       (issue_flag1[index]),
        .issue_select      (issue_select[index]),
        .issue_bit         (issue_bit[index]),
        .issue_last        (issue_last[index]),
        .issue_release     (issue_release[index]),
        .issue_illegal     (issue_illegal[index]),
        .issue_stack_fault (issue_stack_fault[index]),
        .active            (ctx_active[index]),
        .stopped           (ctx_stopped[index])
      );
    end
  endgenerate

  // ISSUE ARBITRATION
  seq_arbiter u_issue_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (issue_request),
    .grant   (issue_grant)
  );

  wire [3:0] grant_read = issue_grant & issue_read;
  wire       pick_read = |grant_read;
  wire       pick_mul = |(issue_grant & issue_mul);
  wire       pick_addsub = |(issue_grant & issue_addsub);
  wire       pick_out = |(issue_grant & issue_out);
  wire       pick_release = |(issue_grant & issue_release);   // a DONE that ends a message without its last OUT
  wire [1:0] pick_ctx = {issue_grant[3] | issue_grant[2], issue_grant[3] | issue_grant[1]};

  // Only the fields of a read reach the issue register, so it holds zeros between reads
  reg [5:0] pick_a;
  reg       pick_b_const;
  reg [7:0] pick_b;
  reg [2:0] pick_op;
  reg [5:0] pick_dst;
  reg [2:0] pick_flag0;
  reg [2:0] pick_flag1;
  reg       pick_select;
  reg [9:0] pick_bit;
  reg       pick_last;
  integer   source;

  always @(*) begin
    pick_a = 6'd0;
    pick_b_const = 1'b0;
    pick_b = 8'd0;
    pick_op = 3'd0;
    pick_dst = 6'd0;
    pick_flag0 = 3'd0;
    pick_flag1 = 3'd0;
    pick_select = 1'b0;
    pick_bit = 10'd0;
    pick_last = 1'b0;
    for (source = 0; source < 4; source = source + 1) begin
      pick_a = pick_a | (issue_a[source] & {6{grant_read[source]}});
      pick_b_const = pick_b_const | (issue_b_const[source] & grant_read[source]);
      pick_b = pick_b | (issue_b[source] & {8{grant_read[source]}});
      pick_op = pick_op | (issue_op[source] & {3{grant_read[source] & issue_addsub[source]}});
      pick_dst = pick_dst | (issue_dst[source] & {6{grant_read[source]}});
      pick_flag0 = pick_flag0 | (issue_flag0[source] & {3{grant_read[source]}});
      pick_flag1 = pick_flag1 | (issue_flag1[source] & {3{grant_read[source]}});
      pick_select = pick_select | (issue_select[source] & grant_read[source]);
      pick_bit = pick_bit | (issue_bit[source] & {10{grant_read[source]}});
      pick_last = pick_last | (issue_last[source] & grant_read[source]);
    end
  end

  wire [2:0] pick_unit = pick_mul ? {1'b0, lane_pick}
                       : pick_addsub ? (addsub_next ? UNIT_ADDSUB1 : UNIT_ADDSUB0)
                       : pick_out ? UNIT_OUT
                       : 3'd0;

  wire [TAG_W-1:0] pick_tag;
  assign pick_tag[TAG_UNIT_LSB +: 3] = pick_unit;
  assign pick_tag[TAG_OP_LSB +: 3] = pick_op;
  assign pick_tag[TAG_CTX_LSB +: 2] = pick_read ? pick_ctx : 2'd0;
  assign pick_tag[TAG_DST_LSB +: 6] = pick_dst;
  assign pick_tag[TAG_FLAG0_LSB +: 3] = pick_flag0;
  assign pick_tag[TAG_FLAG1_LSB +: 3] = pick_flag1;
  assign pick_tag[TAG_SELECT_BIT] = pick_select;
  assign pick_tag[TAG_BIT_LSB +: 10] = pick_bit;
  assign pick_tag[TAG_LAST_BIT] = pick_last;

  // ISSUE REGISTER
  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_a <= 8'd0;
      read_b_const <= 1'b0;
      read_b <= 8'd0;
      read_tag <= {TAG_W{1'b0}};
      order_pop <= 1'b0;
      illegal_error <= 1'b0;
      stack_error <= 1'b0;
    end else begin
      read_valid <= pick_read;
      read_a <= {pick_read ? pick_ctx : 2'd0, pick_a};
      read_b_const <= pick_b_const;
      read_b <= pick_b;
      read_tag <= pick_tag;
      order_pop <= (pick_out & pick_last) | pick_release;
      illegal_error <= |(issue_grant & issue_illegal);
      stack_error <= |(issue_grant & issue_stack_fault);
    end
  end

  // CREDIT RETURN
  integer unit;

  always @(posedge clk) begin
    if (rst) begin
      lane_credit <= {LANES{1'b1}};
      out_credit <= 1'b1;
      addsub_next <= 1'b0;
    end else begin
      for (unit = 0; unit < LANES; unit = unit + 1) begin
        if (lane_take[unit]) lane_credit[unit] <= 1'b1;
        else if (pick_mul && lane_pick == unit[1:0]) lane_credit[unit] <= 1'b0;
      end
      if (out_take) out_credit <= 1'b1;
      else if (pick_out) out_credit <= 1'b0;
      if (pick_addsub) addsub_next <= ~addsub_next;
    end
  end

endmodule

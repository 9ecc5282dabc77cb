// Modular add/subtract unit: ADD, SUB, CANON, CMOV and BIT on values below 2p
module mod_addsub (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         load,
  input  wire [383:0] operand_a,
  input  wire [383:0] operand_b,
  input  wire [31:0]  operand_tag,
  output reg          write_valid,
  output reg  [1:0]   write_ctx,
  output reg  [5:0]   write_reg,
  output reg  [383:0] write_data,
  output reg          flag_valid,
  output wire [1:0]   flag_ctx,
  output reg  [2:0]   flag0_sel,
  output reg          flag0_val,
  output reg          flag1_we,
  output reg  [2:0]   flag1_sel,
  output reg          flag1_val
);

`include "h2c_defs.vh"

  localparam integer WIDE_W = VALUE_W + 2;

  integer limb;

  // OPERATION DECODE
  wire [2:0] operation = operand_tag[TAG_OP_LSB +: 3];
  wire       is_add = operation == AS_ADD;
  wire       is_sub = operation == AS_SUB;
  wire       is_canon = operation == AS_CANON;
  wire       is_cmov = operation == AS_CMOV;
  wire       is_bit = operation == AS_BIT;
  wire       take_b = is_cmov & operand_tag[TAG_SELECT_BIT];

  // INPUT REGISTER
  // Every operation becomes x + y + k in a carry-save row ahead of the register, so that no control
  // reaches the stage-1 adder. CMOV puts its chosen operand in x, and BIT passes operand B alone.
  // SUB forms a - b + 2p as a + ~b + 2p + 1.
  wire [VALUE_W-1:0] load_x = take_b ? operand_b : (is_bit ? {VALUE_W{1'b0}} : operand_a);
  wire [VALUE_W-1:0] load_y = is_sub ? ~operand_b : ((is_add | is_bit) ? operand_b : {VALUE_W{1'b0}});
  wire [VALUE_W-1:0] load_k = is_sub ? MODULUS_2P : {VALUE_W{1'b0}};

  reg                input_valid;
  reg [VALUE_W-1:0]  input_save;
  reg [VALUE_W-1:0]  input_carry;      // carry into bit i + 1
  reg                input_sub;        // also the carry into bit 0
  reg [LIMBS-1:0]    input_canon;      // one copy a limb
  reg                input_write;
  reg                input_reduce;
  reg                input_bit;
  reg [7:0]          input_index;
  reg [1:0]          input_ctx;
  reg [5:0]          input_dst;
  reg [2:0]          input_flag0;
  reg [2:0]          input_flag1;
  wire               input_clk;

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_save <= load_x ^ load_y ^ load_k;
    input_carry <= (load_x & load_y) | (load_x & load_k) | (load_y & load_k);
    input_sub <= is_sub;
    input_canon <= {LIMBS{is_canon}};
    input_write <= is_add | is_sub | is_canon | is_cmov;
    input_reduce <= is_add | is_sub | is_canon;
    input_bit <= is_bit;
    input_index <= operand_tag[TAG_BIT_LSB +: 8];
    input_ctx <= operand_tag[TAG_CTX_LSB +: 2];
    input_dst <= operand_tag[TAG_DST_LSB +: 6];
    input_flag0 <= operand_tag[TAG_FLAG0_LSB +: 3];
    input_flag1 <= operand_tag[TAG_FLAG1_LSB +: 3];
  end

  // STAGE 1: SUM AND COMPARISON
  // The sum is taken mod 2^384, which is exact because a SUB lies in (0, 4p). The comparison runs beside
  // the adder, so that stage 2 selects early. It adds ~M + 1 to the full sum (a + b, a - b + 2p + 2^384
  // or a) in 386 bits, with M = 2p, 2^384 + 2p or p, and takes the sign.
  wire [VALUE_W-1:0] sum = input_save + {input_carry[VALUE_W-2:0], input_sub};

  reg  [WIDE_W-1:0]  compare_addend;

  always @(*) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      if (input_canon[limb]) compare_addend[limb*LIMB_W +: LIMB_W] = ~MODULUS_P[limb*LIMB_W +: LIMB_W];
      else compare_addend[limb*LIMB_W +: LIMB_W] = ~MODULUS_2P[limb*LIMB_W +: LIMB_W];
    end
    compare_addend[WIDE_W-1:VALUE_W] = {1'b1, ~input_sub};
  end

  wire [WIDE_W-1:0]  compare_x = {2'b00, input_save};
  wire [WIDE_W-1:0]  compare_y = {1'b0, input_carry, input_sub};
  wire [WIDE_W-1:0]  compare_save = compare_x ^ compare_y ^ compare_addend;
  wire [WIDE_W-2:0]  compare_carry = (compare_x[WIDE_W-2:0] & compare_y[WIDE_W-2:0])
                                   | (compare_x[WIDE_W-2:0] & compare_addend[WIDE_W-2:0])
                                   | (compare_y[WIDE_W-2:0] & compare_addend[WIDE_W-2:0]);
  wire [WIDE_W-1:0]  difference = compare_save + {compare_carry, 1'b1};
  wire               reaches = input_reduce & ~difference[WIDE_W-1];

  wire [255:0]       tested_field = input_save[255:0];
  wire               tested_bit = tested_field[input_index];

  reg                sum_valid;
  reg [VALUE_W-1:0]  sum_value;
  reg [LIMBS-1:0]    sum_reaches;      // one copy a limb
  reg [LIMBS-1:0]    sum_canon;
  reg                sum_write;
  reg                sum_flags;
  reg                sum_bit;
  reg                sum_tested_bit;
  reg [1:0]          sum_ctx;
  reg [5:0]          sum_dst;
  reg [2:0]          sum_flag0;
  reg [2:0]          sum_flag1;
  wire               sum_clk;

  always @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= input_valid;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_value <= sum;
    sum_reaches <= {LIMBS{reaches}};
    sum_canon <= input_canon;
    sum_write <= input_write;
    sum_flags <= input_canon[0] | input_bit;
    sum_bit <= input_bit;
    sum_tested_bit <= tested_bit;
    sum_ctx <= input_ctx;
    sum_dst <= input_dst;
    sum_flag0 <= input_flag0;
    sum_flag1 <= input_flag1;
  end

  // STAGE 2: REDUCTION
  // CANON gives zero exactly when its input is 0 or p, so the zero flag needs no subtraction
  reg  [VALUE_W-1:0] modulus;

  always @(*) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      if (sum_canon[limb]) modulus[limb*LIMB_W +: LIMB_W] = MODULUS_P[limb*LIMB_W +: LIMB_W];
      else modulus[limb*LIMB_W +: LIMB_W] = MODULUS_2P[limb*LIMB_W +: LIMB_W];
    end
  end

  wire [VALUE_W-1:0] reduced = sum_value - modulus;
  reg  [VALUE_W-1:0] result;

  always @(*) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      if (sum_reaches[limb]) result[limb*LIMB_W +: LIMB_W] = reduced[limb*LIMB_W +: LIMB_W];
      else result[limb*LIMB_W +: LIMB_W] = sum_value[limb*LIMB_W +: LIMB_W];
    end
  end

  wire               result_zero = (sum_value == {VALUE_W{1'b0}}) | (sum_value == MODULUS_P);
  wire               result_clk;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      write_valid <= sum_valid & sum_write;
      flag_valid <= sum_valid & sum_flags;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (result_clk)
  );

  assign flag_ctx = write_ctx;

  always @(posedge result_clk) begin
    write_data <= result;
    write_ctx <= sum_ctx;
    write_reg <= sum_dst;
    flag0_sel <= sum_flag0;
    flag0_val <= sum_bit ? sum_tested_bit : result_zero;
    flag1_we <= ~sum_bit;
    flag1_sel <= sum_flag1;
    flag1_val <= result[0];
  end

endmodule

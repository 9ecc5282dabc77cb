// One product slot of the Montgomery lane: operands, digits, partial sum and destination
module mont_slot #(
  parameter integer SUM_W = 131
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  input  wire             fill,
  input  wire [383:0]     fill_a,
  input  wire [383:0]     fill_b,
  input  wire [7:0]       fill_tag,

  input  wire             word_write,
  input  wire [2:0]       word_index,
  input  wire             word_final,   // the carry word t5 goes into limb 5 as well
  input  wire [63:0]      word_low,
  input  wire [63:0]      word_high,

  input  wire             digit_write,
  input  wire [2:0]       digit_index,
  input  wire [63:0]      digit,

  input  wire             sum_write,
  input  wire [SUM_W-1:0] sum_next,

  output wire [383:0]     a,
  output wire [383:0]     b,
  output wire [383:0]     q,
  output reg  [SUM_W-1:0] sum,
  output reg  [7:0]       tag
);

  genvar limb;
  generate
    for (limb = 0; limb < 6; limb = limb + 1) begin : gen_limb
      // OPERAND A AND RESULT WORDS
      wire a_enable;
      wire [63:0] a_next;

      if (limb == 5) begin : gen_carry_word
        assign a_enable = fill | (word_write & word_final);
        assign a_next = fill ? fill_a[64*limb +: 64] : word_high;
      end else begin : gen_low_word
        assign a_enable = fill | (word_write & (word_index == limb));
        assign a_next = fill ? fill_a[64*limb +: 64] : word_low;
      end

      wire a_clk;
      reg [63:0] a_limb;

      clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_enable),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (a_clk)
      );

      always @(posedge a_clk) a_limb <= a_next;

      assign a[64*limb +: 64] = a_limb;

      // OPERAND B
      wire b_clk;
      reg [63:0] b_limb;

      clock_gate u_b_gate (
        .clk         (clk),
        .enable      (fill),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (b_clk)
      );

      always @(posedge b_clk) b_limb <= fill_b[64*limb +: 64];

      assign b[64*limb +: 64] = b_limb;

      if (limb == 0) begin : gen_tag
        always @(posedge b_clk) tag <= fill_tag;
      end

      // DIGITS
      wire q_clk;
      reg [63:0] q_limb;

      clock_gate u_q_gate (
        .clk         (clk),
        .enable      (digit_write & (digit_index == limb)),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (q_clk)
      );

      always @(posedge q_clk) q_limb <= digit;

      assign q[64*limb +: 64] = q_limb;
    end
  endgenerate

  // PARTIAL SUM
  wire sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_write),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) sum <= sum_next;

endmodule

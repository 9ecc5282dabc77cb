// Three-stage 64x64 multiplier of the Montgomery lane, Booth radix-4 with a carry-save tree
module mont_mul64 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [63:0]  multiplier,
  input  wire [63:0]  multiplicand,
  output reg          out_valid,
  output reg  [127:0] product
);

  localparam integer WIDTH = 128;
  localparam integer DIGITS = 33;  // radix-4 digits of an unsigned 64-bit multiplier
  localparam integer SPLIT = 2;    // carry-save levels in the first stage

  // TREE SHAPE
  function integer rows_after(input integer levels);
    integer level;
    begin
      rows_after = DIGITS;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function integer tree_levels(input integer rows);
    integer count;
    begin
      tree_levels = 0;
      count = rows;
      while (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        tree_levels = tree_levels + 1;
      end
    end
  endfunction

  function integer min3(input integer first, input integer second, input integer third);
    begin
      min3 = first;
      if (second < min3) min3 = second;
      if (third < min3) min3 = third;
    end
  endfunction

  function integer max3(input integer first, input integer second, input integer third);
    begin
      max3 = first;
      if (second > max3) max3 = second;
      if (third > max3) max3 = third;
    end
  endfunction

  // Lowest and highest bit that a row can hold, packed as {high, low}. A carry bit
  // needs two of the three inputs, so a carry row spans the middle bounds only.
  function [15:0] row_span(input integer level, input integer row);
    reg [16*DIGITS-1:0] spans;
    reg [16*DIGITS-1:0] next_spans;
    integer count;
    integer step;
    integer group;
    integer rest;
    integer low0, low1, low2;
    integer high0, high1, high2;
    integer low, high;
    begin
      spans = 0;
      for (group = 0; group < DIGITS; group = group + 1) begin
        low = (group == 0) ? 0 : 2 * group - 2;
        high = (group == 0) ? 67 : 2 * group + 66;
        if (high > WIDTH - 1) high = WIDTH - 1;
        spans[16*group +: 16] = {high[7:0], low[7:0]};
      end

      count = DIGITS;
      for (step = 0; step < level; step = step + 1) begin
        next_spans = 0;
        for (group = 0; group < count / 3; group = group + 1) begin
          low0 = spans[16*(3*group) +: 8];
          low1 = spans[16*(3*group+1) +: 8];
          low2 = spans[16*(3*group+2) +: 8];
          high0 = spans[16*(3*group)+8 +: 8];
          high1 = spans[16*(3*group+1)+8 +: 8];
          high2 = spans[16*(3*group+2)+8 +: 8];
          low = min3(low0, low1, low2);
          high = max3(high0, high1, high2);
          next_spans[16*(2*group) +: 16] = {high[7:0], low[7:0]};
          low = low0 + low1 + low2 - min3(low0, low1, low2) - max3(low0, low1, low2) + 1;
          high = high0 + high1 + high2 - min3(high0, high1, high2) - max3(high0, high1, high2) + 1;
          if (high > WIDTH - 1) high = WIDTH - 1;
          next_spans[16*(2*group+1) +: 16] = {high[7:0], low[7:0]};
        end
        for (rest = 0; rest < count % 3; rest = rest + 1)
          next_spans[16*(2*(count/3)+rest) +: 16] = spans[16*(3*(count/3)+rest) +: 16];
        spans = next_spans;
        count = 2 * (count / 3) + count % 3;
      end
      row_span = spans[16*row +: 16];
    end
  endfunction

  localparam integer LEVELS = tree_levels(DIGITS);
  localparam integer LAYER = WIDTH * DIGITS;

  // STAGE VALIDS
  reg stage1_valid;
  reg stage2_valid;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (stage3_clk)
  );

  // Level k of the tree holds rows k*LAYER upwards. Rows past the level's count are zero.
  wire [LAYER*(LEVELS+1)-1:0] tree;

  // BOOTH ROWS
  // Row k is digit k times the multiplicand at weight 4^k. A negative row is the ones'
  // complement, and its +1 goes into the free low bits of row k+1. The sign extension
  // is folded into the constant bits of the pattern {~s, s, s} on row 0 and {1, ~s} above.
  wire [66:0] extended = {2'b00, multiplier, 1'b0};

  genvar row;
  genvar position;
  generate
    for (row = 0; row < DIGITS; row = row + 1) begin : gen_booth
      wire [2:0] window = extended[2*row +: 3];
      wire negative = window[2];
      wire single = window[1] ^ window[0];
      wire double = (window == 3'b100) | (window == 3'b011);
      wire [64:0] magnitude = ({65{single}} & {1'b0, multiplicand}) | ({65{double}} & {multiplicand, 1'b0});
      wire [64:0] term = magnitude ^ {65{negative}};
      wire [67:0] body = (row == 0) ? {~negative, negative, negative, term} : {1'b0, 1'b1, ~negative, term};

      for (position = 0; position < WIDTH; position = position + 1) begin : gen_bit
        if (position >= 2 * row && position < 2 * row + 68) begin : gen_body
          assign tree[row*WIDTH + position] = body[position - 2*row];
        end else if (row > 0 && position == 2 * row - 2) begin : gen_carry_in
          assign tree[row*WIDTH + position] = extended[2*row];
        end else begin : gen_zero
          assign tree[row*WIDTH + position] = 1'b0;
        end
      end
    end
  endgenerate

  // CARRY-SAVE TREE
  // Rows of full adders reduce three rows to two a level. The rows at level SPLIT and at
  // the last level are registered, only over the bits that they can hold.
  genvar level;
  genvar group;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : gen_level
      localparam integer IN_ROWS = rows_after(level - 1);
      localparam integer OUT_ROWS = rows_after(level);
      localparam integer GROUPS = IN_ROWS / 3;

      wire [LAYER-1:0] in_rows = tree[(level-1)*LAYER +: LAYER];
      wire [LAYER-1:0] out_rows;

      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        wire [WIDTH-1:0] first = in_rows[(3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] second = in_rows[(3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] third = in_rows[(3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] carries = (first & second) | (first & third) | (second & third);

        assign out_rows[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign out_rows[(2*group+1)*WIDTH +: WIDTH] = {carries[WIDTH-2:0], 1'b0};
      end

      for (row = 3 * GROUPS; row < IN_ROWS; row = row + 1) begin : gen_pass
        assign out_rows[(row-GROUPS)*WIDTH +: WIDTH] = in_rows[row*WIDTH +: WIDTH];
      end

      assign out_rows[LAYER-1:OUT_ROWS*WIDTH] = {(LAYER-OUT_ROWS*WIDTH){1'b0}};

      if (level == SPLIT || level == LEVELS) begin : gen_register
        for (row = 0; row < OUT_ROWS; row = row + 1) begin : gen_row
          localparam [15:0] SPAN = row_span(level, row);
          localparam integer LOW = SPAN[7:0];
          localparam integer HIGH = SPAN[15:8];

          reg [HIGH:LOW] held;

          if (level == SPLIT) begin : gen_stage1
            always @(posedge stage1_clk) held <= out_rows[row*WIDTH+LOW +: HIGH-LOW+1];
          end else begin : gen_stage2
            always @(posedge stage2_clk) held <= out_rows[row*WIDTH+LOW +: HIGH-LOW+1];
          end

          for (position = 0; position < WIDTH; position = position + 1) begin : gen_bit
            if (position >= LOW && position <= HIGH) begin : gen_held
              assign tree[level*LAYER + row*WIDTH + position] = held[position];
            end else begin : gen_zero
              assign tree[level*LAYER + row*WIDTH + position] = 1'b0;
            end
          end
        end
        assign tree[level*LAYER + OUT_ROWS*WIDTH +: LAYER-OUT_ROWS*WIDTH] = {(LAYER-OUT_ROWS*WIDTH){1'b0}};
      end else begin : gen_wire
        assign tree[level*LAYER +: LAYER] = out_rows;
      end
    end
  endgenerate

  // CARRY-PROPAGATE ADD
  wire [WIDTH-1:0] sum_row = tree[LEVELS*LAYER +: WIDTH];
  wire [WIDTH-1:0] carry_row = tree[LEVELS*LAYER + WIDTH +: WIDTH];

  always @(posedge stage3_clk) product <= sum_row + carry_row;

endmodule

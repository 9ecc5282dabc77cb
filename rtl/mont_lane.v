// Montgomery lane: eight product slots sharing one pipelined 64x64 multiplier
module mont_lane (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         load,
  input  wire [383:0] operand_a,
  input  wire [383:0] operand_b,
  input  wire [31:0]  operand_tag,
  output reg          take,

  output wire         write_req,
  output wire [1:0]   write_ctx,
  output wire [5:0]   write_reg,
  output wire [383:0] write_data,
  input  wire         write_grant
);

`include "h2c_defs.vh"

  localparam integer SLOTS = 8;
  localparam [6:0] STEPS = 7'd78;
  localparam [2:0] DEPTH = 3'd4;   // issue to accumulate, in cycles
  localparam integer SUM_W = 131; // widest column sum for operands below 2p

  // SCHEDULE
  // One entry a word product, in issue order: kind, i, j, column end, result word store,
  // result word index and the final step, which also stores the carry word t5.
  localparam [1:0] KIND_AB = 2'd0;
  localparam [1:0] KIND_QP = 2'd1;
  localparam [1:0] KIND_DIGIT = 2'd2;
  localparam integer ENTRY_W = 14;

  function [ENTRY_W-1:0] entry(
    input [1:0] kind,
    input integer i,
    input integer j,
    input integer column,
    input integer column_end
  );
    integer word;
    reg store;
    begin
      store = (column_end != 0) && (column >= LIMBS);
      word = store ? column - LIMBS : 0;
      entry = {store && (column == 2 * LIMBS - 2), word[2:0], store, column_end != 0, j[2:0], i[2:0], kind};
    end
  endfunction

  // Product scanning: column c sums a_i*b_j and q_i*p_j with i + j = c. In columns 0 to 5
  // the digit q_c is taken from the low word after a_c*b_0 and before q_c*p_0.
  function [128*ENTRY_W-1:0] build_schedule(input integer unused);
    integer column;
    integer i;
    integer step;
    begin
      build_schedule = 0;
      step = 0;
      for (column = 0; column < 2 * LIMBS - 1; column = column + 1) begin
        for (i = (column >= LIMBS) ? column - LIMBS + 1 : 0; i < column && i < LIMBS; i = i + 1) begin
          build_schedule[ENTRY_W*step +: ENTRY_W] = entry(KIND_AB, i, column - i, column, 0);
          step = step + 1;
          build_schedule[ENTRY_W*step +: ENTRY_W] = entry(KIND_QP, i, column - i, column, (i == LIMBS - 1) ? 1 : 0);
          step = step + 1;
        end
        if (column < LIMBS) begin
          build_schedule[ENTRY_W*step +: ENTRY_W] = entry(KIND_AB, column, 0, column, 0);
          step = step + 1;
          build_schedule[ENTRY_W*step +: ENTRY_W] = entry(KIND_DIGIT, column, 0, column, 0);
          step = step + 1;
          build_schedule[ENTRY_W*step +: ENTRY_W] = entry(KIND_QP, column, 0, column, 1);
          step = step + 1;
        end
      end
    end
  endfunction

  localparam [128*ENTRY_W-1:0] SCHEDULE = build_schedule(0);

  // STAGING REGISTER
  reg          staging_valid;
  wire [383:0] staging_a;
  wire [383:0] staging_b;
  reg  [7:0]   staging_tag;
  wire         fill;

  always @(posedge clk) begin
    if (rst)
      staging_valid <= 1'b0;
    else
      staging_valid <= load | (staging_valid & ~fill);
  end

  genvar limb;
  generate
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin : gen_staging
      wire staging_clk;
      reg [63:0] a_limb;
      reg [63:0] b_limb;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (staging_clk)
      );

      always @(posedge staging_clk) begin
        a_limb <= operand_a[64*limb +: 64];
        b_limb <= operand_b[64*limb +: 64];
      end

      assign staging_a[64*limb +: 64] = a_limb;
      assign staging_b[64*limb +: 64] = b_limb;

      if (limb == 0) begin : gen_tag
        always @(posedge staging_clk) staging_tag <= {operand_tag[TAG_DST_LSB +: 6], operand_tag[TAG_CTX_LSB +: 2]};
      end
    end
  endgenerate

  // SLOT CONTROL
  reg [2:0]         turn;
  reg [SLOTS-1:0]   busy;
  reg [7*SLOTS-1:0] steps;
  reg               write_valid;

  // The state of the slot whose turn comes next is read a cycle ahead, because a slot's
  // step and busy bit change only in its own turn. That keeps the schedule lookup off the
  // operand select path.
  wire [2:0] next_turn = turn + 3'd1;
  wire [6:0] next_step = steps[7*next_turn +: 7];

  reg               turn_busy;
  reg               turn_done;
  reg [6:0]         turn_step;
  reg [ENTRY_W-1:0] scheduled;

  always @(posedge clk) begin
    if (rst) begin
      turn_busy <= 1'b0;
      turn_done <= 1'b0;
      turn_step <= 7'd0;
    end else begin
      turn_busy <= busy[next_turn];
      turn_done <= busy[next_turn] & (next_step == STEPS);
      turn_step <= next_step;
    end
  end

  always @(posedge clk) scheduled <= SCHEDULE[ENTRY_W*next_step +: ENTRY_W];

  wire drain = turn_done & ~write_valid;
  assign fill = staging_valid & (~turn_busy | drain);
  wire issue = fill | (turn_busy & ~turn_done);

  integer slot_index;

  always @(posedge clk) begin
    if (rst) begin
      turn <= 3'd0;
      busy <= {SLOTS{1'b0}};
      steps <= {7*SLOTS{1'b0}};
      take <= 1'b0;
    end else begin
      turn <= next_turn;
      take <= fill;
      for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
        if (turn == slot_index[2:0]) begin
          busy[slot_index] <= fill | (turn_busy & ~drain);
          if (fill)
            steps[7*slot_index +: 7] <= 7'd1;
          else if (issue)
            steps[7*slot_index +: 7] <= turn_step + 7'd1;
        end
      end
    end
  end

  // SLOTS
  wire [SLOTS*384-1:0]   slot_a;
  wire [SLOTS*384-1:0]   slot_b;
  wire [SLOTS*384-1:0]   slot_q;
  wire [SLOTS*SUM_W-1:0] slot_sum;
  wire [SLOTS*8-1:0]     slot_tag;

  wire [2:0]       accumulate_slot = turn - DEPTH;
  wire             accumulate;
  wire             accumulate_digit;
  wire [2:0]       accumulate_index;
  wire             accumulate_store;
  wire [2:0]       accumulate_word;
  wire             accumulate_final;
  wire [SUM_W-1:0] sum_next;
  wire [SUM_W-1:0] total;
  wire [127:0]     product;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_slot
      wire accumulating = accumulate & (accumulate_slot == slot);

      mont_slot #(
        .SUM_W (SUM_W)
      ) u_slot (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fill        (fill & (turn == slot)),
        .fill_a      (staging_a),
        .fill_b      (staging_b),
        .fill_tag    (staging_tag),
        .word_write  (accumulating & accumulate_store),
        .word_index  (accumulate_word),
        .word_final  (accumulate_final),
        .word_low    (total[63:0]),
        .word_high   (total[127:64]),
        .digit_write (accumulating & accumulate_digit),
        .digit_index (accumulate_index),
        .digit       (product[63:0]),
        .sum_write   (accumulating & ~accumulate_digit),
        .sum_next    (sum_next),
        .a           (slot_a[384*slot +: 384]),
        .b           (slot_b[384*slot +: 384]),
        .q           (slot_q[384*slot +: 384]),
        .sum         (slot_sum[SUM_W*slot +: SUM_W]),
        .tag         (slot_tag[8*slot +: 8])
      );
    end
  endgenerate

  // OPERAND SELECT
  // Limb indexes 6 and 7 never occur. The padding keeps every limb select in range.
  wire [63:0]        turn_low = slot_sum[SUM_W*turn +: 64];
  wire [511:0]       turn_a = {128'd0, slot_a[384*turn +: 384]};
  wire [511:0]       turn_b = {128'd0, slot_b[384*turn +: 384]};
  wire [511:0]       turn_q = {128'd0, slot_q[384*turn +: 384]};
  wire [511:0]       modulus = {128'd0, MODULUS_P};
  wire [ENTRY_W-1:0] turn_entry = fill ? SCHEDULE[ENTRY_W-1:0] : scheduled;
  wire [1:0]         kind = turn_entry[1:0];
  wire [2:0]         i = turn_entry[4:2];
  wire [2:0]         j = turn_entry[7:5];

  reg [63:0] x;
  reg [63:0] y;

  always @(*) begin
    if (fill) begin
      x = staging_a[63:0];
      y = staging_b[63:0];
    end else if (kind == KIND_DIGIT) begin
      x = turn_low;
      y = MONT_NPRIME;
    end else if (kind == KIND_QP) begin
      x = turn_q[64*i +: 64];
      y = modulus[64*j +: 64];
    end else begin
      x = turn_a[64*i +: 64];
      y = turn_b[64*j +: 64];
    end
  end

  // OPERAND REGISTERS
  // The control word rides beside the multiplier: first product, digit step, digit index,
  // column end, result word store, result word index and final step.
  localparam integer CONTROL_W = 11;

  wire [CONTROL_W-1:0] turn_control = {turn_entry[13:8], turn_entry[4:2], kind == KIND_DIGIT, fill};

  reg [63:0]          operand_x;
  reg [63:0]          operand_y;
  reg                 select_valid;
  reg [CONTROL_W-1:0] select_control;
  reg [CONTROL_W-1:0] stage1_control;
  reg [CONTROL_W-1:0] stage2_control;
  reg [CONTROL_W-1:0] stage3_control;

  wire operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_x <= x;
    operand_y <= y;
    select_control <= turn_control;
  end

  always @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= issue;
  end

  always @(posedge clk) begin
    stage1_control <= select_control;
    stage2_control <= stage1_control;
    stage3_control <= stage2_control;
  end

  // MULTIPLIER
  mont_mul64 u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (select_valid),
    .multiplier   (operand_x),
    .multiplicand (operand_y),
    .out_valid    (accumulate),
    .product      (product)
  );

  // ACCUMULATE
  wire accumulate_first = stage3_control[0];
  wire accumulate_end = stage3_control[5];

  assign accumulate_digit = stage3_control[1];
  assign accumulate_index = stage3_control[4:2];
  assign accumulate_store = stage3_control[6];
  assign accumulate_word = stage3_control[9:7];
  assign accumulate_final = stage3_control[10];

  wire [SUM_W-1:0] addend = accumulate_first ? {SUM_W{1'b0}} : slot_sum[SUM_W*accumulate_slot +: SUM_W];

  assign total = addend + {{(SUM_W-128){1'b0}}, product};
  assign sum_next = accumulate_end ? {{64{1'b0}}, total[SUM_W-1:64]} : total;

  // WRITE-BACK REGISTER
  reg [7:0] write_tag;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= drain | (write_valid & ~write_grant);
  end

  generate
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin : gen_write
      wire write_clk;
      reg [63:0] data_limb;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (drain),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) data_limb <= turn_a[64*limb +: 64];

      assign write_data[64*limb +: 64] = data_limb;

      if (limb == 0) begin : gen_tag
        always @(posedge write_clk) write_tag <= slot_tag[8*turn +: 8];
      end
    end
  endgenerate

  assign write_req = write_valid;
  assign write_ctx = write_tag[1:0];
  assign write_reg = write_tag[7:2];

endmodule

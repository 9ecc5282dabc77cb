// Two-read, one-write register file of the four contexts, with the constant memory behind read port B
module reg_file #(
  parameter integer LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire                 read_valid,
  input  wire [7:0]           read_a,
  input  wire                 read_b_const,
  input  wire [7:0]           read_b,
  input  wire [31:0]          read_tag,
  output reg                  operand_valid,
  output wire [383:0]         operand_a,
  output wire [383:0]         operand_b,
  output reg  [31:0]          operand_tag,

  input  wire [1:0]           addsub_write_valid,
  input  wire [3:0]           addsub_write_ctx,
  input  wire [11:0]          addsub_write_reg,
  input  wire [767:0]         addsub_write_data,
  input  wire [LANES-1:0]     lane_write_req,
  input  wire [LANES*2-1:0]   lane_write_ctx,
  input  wire [LANES*6-1:0]   lane_write_reg,
  input  wire [LANES*384-1:0] lane_write_data,
  output reg  [LANES-1:0]     lane_write_grant,
  input  wire                 loader_write_req,
  input  wire [1:0]           loader_write_ctx,
  input  wire [5:0]           loader_write_reg,
  input  wire [383:0]         loader_write_data,
  output reg                  loader_write_grant,
  output reg                  write_done,
  output reg  [1:0]           write_done_ctx,
  output reg  [5:0]           write_done_reg,
  output wire                 write_wait,

  input  wire                 const_we,
  input  wire [6:0]           const_addr,
  input  wire [2:0]           const_limb,
  input  wire [63:0]          const_wdata
);

`include "h2c_defs.vh"

  integer limb;
  integer lane;

  // READ TAG PIPELINE
  reg              tag_valid_1;
  reg              tag_valid_2;
  reg [TAG_W-1:0]  tag_1;
  reg [TAG_W-1:0]  tag_2;
  wire             tag_clk_1;
  wire             tag_clk_2;
  wire             tag_clk_3;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      tag_valid_1 <= read_valid;
      tag_valid_2 <= tag_valid_1;
      operand_valid <= tag_valid_2;
    end
  end

  clock_gate u_tag_gate_1 (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (tag_clk_1)
  );

  clock_gate u_tag_gate_2 (
    .clk         (clk),
    .enable      (tag_valid_1),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (tag_clk_2)
  );

  clock_gate u_tag_gate_3 (
    .clk         (clk),
    .enable      (tag_valid_2),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (tag_clk_3)
  );

  always @(posedge tag_clk_1) tag_1 <= read_tag;
  always @(posedge tag_clk_2) tag_2 <= tag_1;
  always @(posedge tag_clk_3) operand_tag <= tag_2;

  // READ ADDRESS REGISTERS
  // Every limb column has its own copy, placed in its channel, so that no wire fans out along the band
  reg [LIMBS*7-1:0] read_word_a;
  reg [LIMBS*2-1:0] read_enable_a;     // one bit a half
  reg [LIMBS*7-1:0] read_word_b;
  reg [LIMBS*2-1:0] read_enable_b;
  reg [LIMBS-1:0]   read_const;

  always @(posedge clk) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      read_word_a[limb*7 +: 7] <= read_a[6:0];
      read_word_b[limb*7 +: 7] <= read_b[6:0];
      if (rst) begin
        read_enable_a[limb*2 +: 2] <= 2'b00;
        read_enable_b[limb*2 +: 2] <= 2'b00;
        read_const[limb] <= 1'b0;
      end else begin
        read_enable_a[limb*2 +: 2] <= {read_valid & read_a[7], read_valid & ~read_a[7]};
        read_enable_b[limb*2 +: 2] <= {read_valid & ~read_b_const & read_b[7], read_valid & ~read_b_const & ~read_b[7]};
        read_const[limb] <= read_valid & read_b_const;
      end
    end
  end

  // CAPTURE SELECTS
  reg [LIMBS-1:0] capture_valid_a;
  reg [LIMBS-1:0] capture_half_a;
  reg [LIMBS-1:0] capture_valid_b;
  reg [LIMBS-1:0] capture_half_b;
  reg [LIMBS-1:0] capture_const;

  always @(posedge clk) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      capture_half_a[limb] <= read_enable_a[limb*2+1];
      capture_half_b[limb] <= read_enable_b[limb*2+1];
      capture_const[limb] <= read_const[limb];
      if (rst) begin
        capture_valid_a[limb] <= 1'b0;
        capture_valid_b[limb] <= 1'b0;
      end else begin
        capture_valid_a[limb] <= |read_enable_a[limb*2 +: 2];
        capture_valid_b[limb] <= (|read_enable_b[limb*2 +: 2]) | read_const[limb];
      end
    end
  end

  // WRITE ARBITRATION
  // Add/subtract results always win, then lanes from lane 0, then the loader. Nothing is granted in reset.
  reg                 write_blocked;
  reg [VALUE_W-1:0]   write_value;
  reg [7:0]           write_target;
  wire                write_any = (|addsub_write_valid) | (|lane_write_req) | loader_write_req;

  always @(*) begin
    write_blocked = (|addsub_write_valid) | rst;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_write_grant[lane] = lane_write_req[lane] & ~write_blocked;
      write_blocked = write_blocked | lane_write_req[lane];
    end
    loader_write_grant = loader_write_req & ~write_blocked;
  end

  // The grants are one-hot, so the sources are merged by AND-OR
  always @(*) begin
    write_value = {VALUE_W{1'b0}};
    write_target = 8'd0;
    if (addsub_write_valid[0]) begin
      write_value = write_value | addsub_write_data[0 +: VALUE_W];
      write_target = write_target | {addsub_write_ctx[0 +: 2], addsub_write_reg[0 +: 6]};
    end
    if (addsub_write_valid[1]) begin
      write_value = write_value | addsub_write_data[VALUE_W +: VALUE_W];
      write_target = write_target | {addsub_write_ctx[2 +: 2], addsub_write_reg[6 +: 6]};
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_write_grant[lane]) begin
        write_value = write_value | lane_write_data[lane*VALUE_W +: VALUE_W];
        write_target = write_target | {lane_write_ctx[lane*2 +: 2], lane_write_reg[lane*6 +: 6]};
      end
    end
    if (loader_write_grant) begin
      write_value = write_value | loader_write_data;
      write_target = write_target | {loader_write_ctx, loader_write_reg};
    end
  end

  assign write_wait = (|lane_write_req) | loader_write_req;

  // WRITE REGISTERS
  reg [LIMBS*2-1:0] write_enable;      // one bit a half

  always @(posedge clk) begin
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      if (rst) begin
        write_enable[limb*2 +: 2] <= 2'b00;
      end else begin
        write_enable[limb*2 +: 2] <= {write_any & write_target[7], write_any & ~write_target[7]};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_any;
    end
    write_done_ctx <= write_target[7:6];
    write_done_reg <= write_target[5:0];
  end

  // LIMB COLUMNS
  wire [2*LIMBS*2*LIMB_W-1:0] macro_read_data;  // by copy, limb, half
  wire [LIMBS*7-1:0]          write_word;
  wire [LIMBS*LIMB_W-1:0]     write_data;
  wire [LIMBS*LIMB_W-1:0]     const_read_data;

  genvar column;
  generate
    for (column = 0; column < LIMBS; column = column + 1) begin : gen_column
      wire              write_clk;
      wire              capture_a_clk;
      wire              capture_b_clk;
      reg [6:0]         word;
      reg [LIMB_W-1:0]  data;
      reg [LIMB_W-1:0]  capture_a;
      reg [LIMB_W-1:0]  capture_b;

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_any),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        word <= write_target[6:0];
        data <= write_value[column*LIMB_W +: LIMB_W];
      end

      assign write_word[column*7 +: 7] = word;
      assign write_data[column*LIMB_W +: LIMB_W] = data;

      clock_gate u_capture_a_gate (
        .clk         (clk),
        .enable      (capture_valid_a[column]),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (capture_a_clk)
      );

      clock_gate u_capture_b_gate (
        .clk         (clk),
        .enable      (capture_valid_b[column]),
        .test_enable (scan_en),
        .rst         (rst),
        .gated_clk   (capture_b_clk)
      );

      always @(posedge capture_a_clk) begin
        if (capture_half_a[column]) capture_a <= macro_read_data[((0*LIMBS + column)*2 + 1)*LIMB_W +: LIMB_W];
        else capture_a <= macro_read_data[((0*LIMBS + column)*2 + 0)*LIMB_W +: LIMB_W];
      end

      always @(posedge capture_b_clk) begin
        if (capture_const[column]) capture_b <= const_read_data[column*LIMB_W +: LIMB_W];
        else if (capture_half_b[column]) capture_b <= macro_read_data[((1*LIMBS + column)*2 + 1)*LIMB_W +: LIMB_W];
        else capture_b <= macro_read_data[((1*LIMBS + column)*2 + 0)*LIMB_W +: LIMB_W];
      end

      assign operand_a[column*LIMB_W +: LIMB_W] = capture_a;
      assign operand_b[column*LIMB_W +: LIMB_W] = capture_b;
    end
  endgenerate

  // REGISTER-FILE MACROS
  // Copy 0 serves port A and copy 1 port B. Both take every write.
  genvar copy;
  genvar half;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : gen_copy
      for (column = 0; column < LIMBS; column = column + 1) begin : gen_limb
        for (half = 0; half < 2; half = half + 1) begin : gen_half
          sram_regfile u_sram (
            .clk          (clk),
            .scan_en      (scan_en),
            .read_enable  (copy == 0 ? read_enable_a[column*2 + half] : read_enable_b[column*2 + half]),
            .read_addr    (copy == 0 ? read_word_a[column*7 +: 7] : read_word_b[column*7 +: 7]),
            .read_data    (macro_read_data[((copy*LIMBS + column)*2 + half)*LIMB_W +: LIMB_W]),
            .write_enable (write_enable[column*2 + half]),
            .write_addr   (write_word[column*7 +: 7]),
            .write_data   (write_data[column*LIMB_W +: LIMB_W])
          );
        end
      end
    end
  endgenerate

  // CONSTANT MEMORY
  // A constant write takes the shared address and holds off reads for its cycle. Writes come only while
  // no context runs, so no read is lost.
  reg [6:0]         const_word;
  reg [LIMBS-1:0]   const_enable;
  reg [LIMBS-1:0]   const_write;
  reg [LIMB_W-1:0]  const_data;
  wire              const_clk;

  always @(posedge clk) begin
    const_word <= const_we ? const_addr : read_b[6:0];
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin
      if (rst) begin
        const_enable[limb] <= 1'b0;
        const_write[limb] <= 1'b0;
      end else begin
        const_write[limb] <= const_we & (const_limb == limb[2:0]);
        const_enable[limb] <= const_we ? (const_limb == limb[2:0]) : (read_valid & read_b_const);
      end
    end
  end

  clock_gate u_const_gate (
    .clk         (clk),
    .enable      (const_we),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (const_clk)
  );

  always @(posedge const_clk) const_data <= const_wdata;

  generate
    for (column = 0; column < LIMBS; column = column + 1) begin : gen_const
      sram_const u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (const_enable[column]),
        .write_enable (const_write[column]),
        .addr         (const_word),
        .write_data   (const_data),
        .read_data    (const_read_data[column*LIMB_W +: LIMB_W])
      );
    end
  endgenerate

endmodule

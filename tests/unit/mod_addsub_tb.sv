`timescale 1ps/1ps

module mod_addsub_tb;

  localparam integer LATENCY = 3;         // load cycle to result cycle
  localparam integer VECTOR_BITS = 1200;
  localparam integer MAX_VECTORS = 2048;
  localparam integer MAX_CYCLES = 16384;
  localparam [31:0]  MARKER = 32'h554e4954;

  // DUT
  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          load = 1'b0;
  reg  [383:0] operand_a = 384'd0;
  reg  [383:0] operand_b = 384'd0;
  reg  [31:0]  operand_tag = 32'd0;
  wire         write_valid;
  wire [1:0]   write_ctx;
  wire [5:0]   write_reg;
  wire [383:0] write_data;
  wire         flag_valid;
  wire [1:0]   flag_ctx;
  wire [2:0]   flag0_sel;
  wire         flag0_val;
  wire         flag1_we;
  wire [2:0]   flag1_sel;
  wire         flag1_val;

  mod_addsub dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .load        (load),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .operand_tag (operand_tag),
    .write_valid (write_valid),
    .write_ctx   (write_ctx),
    .write_reg   (write_reg),
    .write_data  (write_data),
    .flag_valid  (flag_valid),
    .flag_ctx    (flag_ctx),
    .flag0_sel   (flag0_sel),
    .flag0_val   (flag0_val),
    .flag1_we    (flag1_we),
    .flag1_sel   (flag1_sel),
    .flag1_val   (flag1_val)
  );

  always #417 clk = ~clk;

  // VECTORS
  reg [VECTOR_BITS-1:0] vectors [0:MAX_VECTORS];
  integer               vector_count;
  reg [1023:0]          vector_file;

  function automatic [383:0] field_a(input integer index);
    field_a = vectors[index][383:0];
  endfunction

  function automatic [383:0] field_b(input integer index);
    field_b = vectors[index][767:384];
  endfunction

  function automatic [31:0] field_tag(input integer index);
    field_tag = vectors[index][799:768];
  endfunction

  // CYCLE COUNT AND EXPECTATIONS
  // due[c] is the vector whose result must show in cycle c, or -1 for none
  integer cycle = 0;
  integer due [0:MAX_CYCLES-1];
  integer errors = 0;
  integer results = 0;
  integer flags = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR cycle %0d: %0s", cycle, message);
  endtask

  // CHECKER
  // Outputs are registered, so the middle of the cycle shows the cycle's values
  integer index;
  reg [383:0] expected_data;
  reg         expected_write;
  reg         expected_flag;

  always @(negedge clk) begin
    if (cycle < MAX_CYCLES) begin
      index = due[cycle];
      if (index < 0) begin
        if (write_valid !== 1'b0 || flag_valid !== 1'b0) begin
          fail($sformatf("unexpected output, write_valid %b flag_valid %b", write_valid, flag_valid));
        end
      end else begin
        expected_data = vectors[index][1183:800];
        expected_write = vectors[index][1184];
        expected_flag = vectors[index][1185];
        if (write_valid !== expected_write || flag_valid !== expected_flag) begin
          fail($sformatf("vector %0d: write_valid %b flag_valid %b, expected %b %b", index, write_valid, flag_valid,
                         expected_write, expected_flag));
        end
        if (expected_write) begin
          results = results + 1;
          if (write_data !== expected_data) begin
            fail($sformatf("vector %0d: write_data %h, expected %h", index, write_data, expected_data));
          end
          if (write_ctx !== field_tag(index)[7:6] || write_reg !== field_tag(index)[13:8]) begin
            fail($sformatf("vector %0d: write to %0d.%0d, expected %0d.%0d", index, write_ctx, write_reg,
                           field_tag(index)[7:6], field_tag(index)[13:8]));
          end
        end
        if (expected_flag) begin
          flags = flags + 1;
          if (flag_ctx !== field_tag(index)[7:6] || flag0_sel !== field_tag(index)[16:14]) begin
            fail($sformatf("vector %0d: flag0 to %0d.%0d", index, flag_ctx, flag0_sel));
          end
          if (flag0_val !== vectors[index][1186] || flag1_we !== vectors[index][1187]) begin
            fail($sformatf("vector %0d: flag0 %b flag1_we %b, expected %b %b", index, flag0_val, flag1_we,
                           vectors[index][1186], vectors[index][1187]));
          end
          if (vectors[index][1187] && (flag1_sel !== field_tag(index)[19:17] || flag1_val !== vectors[index][1188])) begin
            fail($sformatf("vector %0d: flag1 %0d = %b, expected %0d = %b", index, flag1_sel, flag1_val,
                           field_tag(index)[19:17], vectors[index][1188]));
          end
        end
      end
    end
  end

  // DRIVER
  // Inputs change just after the rising edge. A reset in cycle c drops every load whose result is due after c.
  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  task automatic drive(input integer vector, input reset);
    rst = reset;
    load = vector >= 0;
    if (vector >= 0) begin
      operand_a = field_a(vector);
      operand_b = field_b(vector);
      operand_tag = field_tag(vector);
      if (!reset) due[cycle + LATENCY] = vector;
    end else begin
      operand_a = {12{32'hdeadbeef}};
      operand_b = {12{32'hfeedface}};
      operand_tag = 32'hffffffff;
    end
    if (reset) begin
      due[cycle + 1] = -1;
      due[cycle + 2] = -1;
      due[cycle + 3] = -1;
    end
  endtask

  integer vector;
  integer gap;
  integer offset;

  initial begin
    for (vector = 0; vector < MAX_CYCLES; vector = vector + 1) due[vector] = -1;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= given");
    end
    $readmemh(vector_file, vectors);
    vector_count = vectors[0][31:0];
    if (vectors[0][63:32] !== MARKER || vector_count < 1 || vector_count > MAX_VECTORS) begin
      $fatal(1, "vectors missing in %0s", vector_file);
    end

    // RESET
    next_cycle;
    drive(-1, 1'b1);
    repeat (3) begin
      next_cycle;
      drive(-1, 1'b1);
    end

    // STREAM
    // The first load comes in the first cycle after reset
    for (vector = 1; vector <= vector_count; vector = vector + 1) begin
      next_cycle;
      drive(vector, 1'b0);
      gap = {28'd0, vectors[vector][1195:1192]};
      repeat (gap) begin
        next_cycle;
        drive(-1, 1'b0);
      end
    end

    // RESET IN FLIGHT
    // A reset one or two cycles after the load drops the result, and one in the result cycle lets it out
    for (offset = 0; offset <= LATENCY; offset = offset + 1) begin
      next_cycle;
      drive(1 + offset, offset == 0);
      for (gap = 1; gap <= LATENCY + 2; gap = gap + 1) begin
        next_cycle;
        drive(-1, gap == offset);
      end
    end

    // Loads back to back through a reset
    for (gap = 0; gap < 8; gap = gap + 1) begin
      next_cycle;
      drive(10 + gap, gap == 4);
    end
    repeat (LATENCY + 3) begin
      next_cycle;
      drive(-1, 1'b0);
    end

    @(negedge clk);
    if (results < vector_count / 2 || flags < 20) begin
      fail($sformatf("only %0d results and %0d flag writes were checked", results, flags));
    end
    $display("%0d operations, %0d results and %0d flag writes checked", vector_count, results, flags);
    if (errors == 0) begin
      $display("UNIT PASS mod_addsub");
    end else begin
      $display("UNIT FAIL mod_addsub: %0d errors", errors);
      $fatal(1, "mod_addsub_tb failed");
    end
    $finish;
  end

endmodule

`timescale 1ps/1ps

module reg_file_tb #(
  parameter integer LANES = 2
);

  localparam integer MAX_CYCLES = 4096;
  localparam integer STIMULUS_BITS = 176;
  localparam integer EXPECTED_BITS = 84;
  localparam integer LIMBS = 6;
  localparam [31:0]  MARKER = 32'h554e4954;

  // DUT
  reg                      clk = 1'b0;
  reg                      rst = 1'b1;
  reg                      scan_en = 1'b0;
  reg                      read_valid = 1'b0;
  reg  [7:0]               read_a = 8'd0;
  reg                      read_b_const = 1'b0;
  reg  [7:0]               read_b = 8'd0;
  reg  [31:0]              read_tag = 32'd0;
  wire                     operand_valid;
  wire [383:0]             operand_a;
  wire [383:0]             operand_b;
  wire [31:0]              operand_tag;
  reg  [1:0]               addsub_write_valid = 2'b00;
  reg  [3:0]               addsub_write_ctx = 4'd0;
  reg  [11:0]              addsub_write_reg = 12'd0;
  reg  [767:0]             addsub_write_data = 768'd0;
  reg  [LANES-1:0]         lane_write_req = {LANES{1'b0}};
  reg  [LANES*2-1:0]       lane_write_ctx = {LANES*2{1'b0}};
  reg  [LANES*6-1:0]       lane_write_reg = {LANES*6{1'b0}};
  reg  [LANES*384-1:0]     lane_write_data = {LANES*384{1'b0}};
  wire [LANES-1:0]         lane_write_grant;
  reg                      loader_write_req = 1'b0;
  reg  [1:0]               loader_write_ctx = 2'd0;
  reg  [5:0]               loader_write_reg = 6'd0;
  reg  [383:0]             loader_write_data = 384'd0;
  wire                     loader_write_grant;
  wire                     write_done;
  wire [1:0]               write_done_ctx;
  wire [5:0]               write_done_reg;
  wire                     write_wait;
  reg                      const_we = 1'b0;
  reg  [6:0]               const_addr = 7'd0;
  reg  [2:0]               const_limb = 3'd0;
  reg  [63:0]              const_wdata = 64'd0;

  reg_file #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_a             (read_a),
    .read_b_const       (read_b_const),
    .read_b             (read_b),
    .read_tag           (read_tag),
    .operand_valid      (operand_valid),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .operand_tag        (operand_tag),
    .addsub_write_valid (addsub_write_valid),
    .addsub_write_ctx   (addsub_write_ctx),
    .addsub_write_reg   (addsub_write_reg),
    .addsub_write_data  (addsub_write_data),
    .lane_write_req     (lane_write_req),
    .lane_write_ctx     (lane_write_ctx),
    .lane_write_reg     (lane_write_reg),
    .lane_write_data    (lane_write_data),
    .lane_write_grant   (lane_write_grant),
    .loader_write_req   (loader_write_req),
    .loader_write_ctx   (loader_write_ctx),
    .loader_write_reg   (loader_write_reg),
    .loader_write_data  (loader_write_data),
    .loader_write_grant (loader_write_grant),
    .write_done         (write_done),
    .write_done_ctx     (write_done_ctx),
    .write_done_reg     (write_done_reg),
    .write_wait         (write_wait),
    .const_we           (const_we),
    .const_addr         (const_addr),
    .const_limb         (const_limb),
    .const_wdata        (const_wdata)
  );

  always #417 clk = ~clk;

  // MACRO PINS
  // Enables are read at the macros, behind the wrappers' scan gating
  wire [LIMBS*2-1:0] pin_read_a;
  wire [LIMBS*2-1:0] pin_read_b;
  wire [LIMBS*2-1:0] pin_write_a;
  wire [LIMBS*2-1:0] pin_write_b;
  wire [LIMBS-1:0]   pin_const_enable;
  wire [LIMBS-1:0]   pin_const_write;

  genvar limb;
  generate
    for (limb = 0; limb < LIMBS; limb = limb + 1) begin : gen_probe
      assign pin_read_a[limb*2] = dut.gen_copy[0].gen_limb[limb].gen_half[0].u_sram.u_macro.ren_in;
      assign pin_read_a[limb*2+1] = dut.gen_copy[0].gen_limb[limb].gen_half[1].u_sram.u_macro.ren_in;
      assign pin_read_b[limb*2] = dut.gen_copy[1].gen_limb[limb].gen_half[0].u_sram.u_macro.ren_in;
      assign pin_read_b[limb*2+1] = dut.gen_copy[1].gen_limb[limb].gen_half[1].u_sram.u_macro.ren_in;
      assign pin_write_a[limb*2] = dut.gen_copy[0].gen_limb[limb].gen_half[0].u_sram.u_macro.wen_in;
      assign pin_write_a[limb*2+1] = dut.gen_copy[0].gen_limb[limb].gen_half[1].u_sram.u_macro.wen_in;
      assign pin_write_b[limb*2] = dut.gen_copy[1].gen_limb[limb].gen_half[0].u_sram.u_macro.wen_in;
      assign pin_write_b[limb*2+1] = dut.gen_copy[1].gen_limb[limb].gen_half[1].u_sram.u_macro.wen_in;
      assign pin_const_enable[limb] = dut.gen_const[limb].u_sram.u_macro.ce_in;
      assign pin_const_write[limb] = dut.gen_const[limb].u_sram.u_macro.we_in;
    end
  endgenerate

  // VECTORS
  reg [STIMULUS_BITS-1:0] stimulus [0:MAX_CYCLES-1];
  reg [EXPECTED_BITS-1:0] expected [0:MAX_CYCLES-1];
  reg [383:0]             values [0:255];
  reg [1023:0]            stimulus_file;
  reg [1023:0]            expected_file;
  reg [1023:0]            values_file;

  // CHECKS
  integer errors = 0;
  integer operands_checked = 0;
  integer writes_done = 0;
  integer loader_grants = 0;
  integer lane_grants [0:2];
  integer scan_cycles = 0;
  integer reset_cycles = 0;
  integer cycle;
  integer cycles;
  integer lane;
  reg     finished;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 25) $display("ERROR cycle %0d: %0s", cycle, message);
  endtask

  task automatic check_pins(input [LIMBS*2-1:0] pins, input [1:0] halves, input string name);
    integer column;
    for (column = 0; column < LIMBS; column = column + 1) begin
      if (pins[column*2 +: 2] !== halves) begin
        fail($sformatf("%0s of limb %0d is %b, expected %b", name, column, pins[column*2 +: 2], halves));
      end
    end
  endtask

  task automatic apply(input [STIMULUS_BITS-1:0] word);
    reg [1:0] source_valid;
    integer source;
    rst = word[0];
    scan_en = word[1];
    read_valid = word[2];
    read_a = word[10:3];
    read_b_const = word[11];
    read_b = word[19:12];
    read_tag = word[51:20];
    source_valid = word[53:52];
    addsub_write_valid = source_valid;
    addsub_write_ctx = {word[71:70], word[55:54]};
    addsub_write_reg = {word[77:72], word[61:56]};
    addsub_write_data = {values[word[85:78]], values[word[69:62]]};
    for (source = 0; source < LANES; source = source + 1) begin
      lane_write_req[source] = word[86 + source];
      lane_write_ctx[source*2 +: 2] = word[89 + 16*source +: 2];
      lane_write_reg[source*6 +: 6] = word[91 + 16*source +: 6];
      lane_write_data[source*384 +: 384] = values[word[97 + 16*source +: 8]];
    end
    loader_write_req = word[137];
    loader_write_ctx = word[139:138];
    loader_write_reg = word[145:140];
    loader_write_data = values[word[153:146]];
    const_we = word[154];
    const_addr = word[161:155];
    const_limb = word[164:162];
    const_wdata = values[word[172:165]][64*word[164:162] +: 64];
  endtask

  task automatic check(input [EXPECTED_BITS-1:0] word);
    reg [2:0] grants;
    if (operand_valid !== word[0]) fail($sformatf("operand_valid %b, expected %b", operand_valid, word[0]));
    if (word[0] && operand_tag !== word[48:17]) fail($sformatf("operand_tag %h, expected %h", operand_tag, word[48:17]));
    if (word[81]) begin
      operands_checked = operands_checked + 1;
      if (operand_a !== values[word[8:1]]) fail($sformatf("operand_a %h, expected value %0d", operand_a, word[8:1]));
    end
    if (word[82]) begin
      operands_checked = operands_checked + 1;
      if (operand_b !== values[word[16:9]]) fail($sformatf("operand_b %h, expected value %0d", operand_b, word[16:9]));
    end

    grants = word[51:49];
    if (lane_write_grant !== grants[LANES-1:0]) fail($sformatf("lane_write_grant %b, expected %b", lane_write_grant, grants));
    if (loader_write_grant !== word[52]) fail($sformatf("loader_write_grant %b, expected %b", loader_write_grant, word[52]));
    for (lane = 0; lane < LANES; lane = lane + 1) lane_grants[lane] = lane_grants[lane] + grants[lane];
    loader_grants = loader_grants + word[52];
    if (write_wait !== word[62]) fail($sformatf("write_wait %b, expected %b", write_wait, word[62]));
    if (write_done !== word[53]) fail($sformatf("write_done %b, expected %b", write_done, word[53]));
    if (word[53]) begin
      writes_done = writes_done + 1;
      if (write_done_ctx !== word[55:54] || write_done_reg !== word[61:56]) begin
        fail($sformatf("write_done for %0d.%0d, expected %0d.%0d", write_done_ctx, write_done_reg, word[55:54], word[61:56]));
      end
    end

    check_pins(pin_read_a, word[64:63], "copy A read enable");
    check_pins(pin_read_b, word[66:65], "copy B read enable");
    check_pins(pin_write_a, word[68:67], "copy A write enable");
    check_pins(pin_write_b, word[68:67], "copy B write enable");
    if (pin_const_enable !== word[74:69]) fail($sformatf("constant chip enables %b, expected %b", pin_const_enable, word[74:69]));
    if (pin_const_write !== word[80:75]) fail($sformatf("constant write enables %b, expected %b", pin_const_write, word[80:75]));
  endtask

  // RUN
  // Inputs change just after the rising edge, and outputs are checked just before the next one
  initial begin
    for (lane = 0; lane < 3; lane = lane + 1) lane_grants[lane] = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("values=%s", values_file)) begin
      $fatal(1, "+stimulus=, +expected= and +values= are needed");
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $readmemh(values_file, values);
    cycles = stimulus[0][31:0];
    if (stimulus[0][63:32] !== MARKER || cycles < 1 || cycles >= MAX_CYCLES) $fatal(1, "no stimulus in %0s", stimulus_file);

    // Word 0 holds the count, so cycle c runs word c + 1
    cycle = 0;
    finished = 1'b0;
    while (!finished && cycle < cycles) begin
      @(posedge clk);
      #1;
      apply(stimulus[cycle + 1]);
      scan_cycles = scan_cycles + stimulus[cycle + 1][1];
      reset_cycles = reset_cycles + stimulus[cycle + 1][0];
      #800;
      check(expected[cycle + 1]);
      finished = stimulus[cycle + 1][173];
      cycle = cycle + 1;
    end

    if (!finished) fail("the stimulus has no last cycle");
    if (operands_checked < 1000 || writes_done < 200 || loader_grants == 0 || scan_cycles == 0 || reset_cycles < 4) begin
      fail("too little traffic was checked");
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_grants[lane] == 0) fail($sformatf("lane %0d was never granted", lane));
    end
    $display("LANES=%0d: %0d cycles, %0d operands, %0d writes, lane grants %0d %0d %0d, loader grants %0d, %0d scan cycles",
             LANES, cycle, operands_checked, writes_done, lane_grants[0], lane_grants[1], lane_grants[2], loader_grants,
             scan_cycles);
    if (errors == 0) begin
      $display("UNIT PASS reg_file");
    end else begin
      $display("UNIT FAIL reg_file: %0d errors", errors);
      $fatal(1, "reg_file_tb failed");
    end
    $finish;
  end

endmodule

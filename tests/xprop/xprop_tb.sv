// Four-state reset testbench: from unknown state, both resets at their minimum lengths leave no control output unknown
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.37;         // reg_clk starts off the core clock's edges
  localparam integer CORE_RESET_CYCLES = 8;
  localparam integer PORT_RESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 50;
  localparam integer ACK_TIMEOUT = 64;      // reg_clk cycles

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg in_last = 1'bx;
  reg [127:0] in_data = 128'bx;
  reg out_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'bx;
  reg [15:0] reg_addr = 16'bx;
  reg [31:0] reg_wdata = 32'bx;
  wire in_ready;
  wire out_valid;
  wire out_last;
  wire [127:0] out_data;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [15:0] scan_out;

  h2c_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // RESETS
  // Both are asserted from time 0 and released on a falling edge of their own clock after their minimum length
  reg core_released = 1'b0;
  reg port_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    in_last = 1'b0;
    in_data = 128'd0;
  end

  initial begin
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_released = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
  end

  // CONTROL OUTPUTS
  // Sampled just before each rising edge, from the end of the reset of their own domain
  integer unknown_outputs = 0;
  integer wrong_values = 0;
  integer core_checks = 0;
  integer port_checks = 0;

  task automatic unknown(input string name);
    unknown_outputs = unknown_outputs + 1;
    if (unknown_outputs <= 10) $display("XPROP %s is unknown at %0.3f ns", name, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      core_checks = core_checks + 1;
      if ($isunknown(in_ready)) unknown("in_ready");
      if ($isunknown(out_valid)) unknown("out_valid");
      if ($isunknown(out_last)) unknown("out_last");
    end
  end

  always @(negedge reg_clk) begin
    if (port_released) begin
      port_checks = port_checks + 1;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata while reg_ack");
    end
  end

  // REGISTER READS
  // Reset values of the registers that expose the valid and busy state inside the core
  task automatic read_register(input [15:0] address, input string name, input [31:0] expected, input logic check_value);
    integer waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b1) begin
      wrong_values = wrong_values + 1;
      $display("XPROP %s read at 0x%04h was never acknowledged", name, address);
    end else if ($isunknown(reg_rdata) || (check_value && reg_rdata !== expected)) begin
      wrong_values = wrong_values + 1;
      $display("XPROP %s reads %h after reset, expected %h", name, reg_rdata, expected);
    end else begin
      $display("XPROP %s reads %h", name, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
  endtask

  string view = "design";

  initial begin
    void'($value$plusargs("view=%s", view));
    wait (core_released && port_released);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (in_ready !== 1'b0) begin
      wrong_values = wrong_values + 1;
      $display("XPROP in_ready is %b with the run bit clear", in_ready);
    end
    if (out_valid !== 1'b0) begin
      wrong_values = wrong_values + 1;
      $display("XPROP out_valid is %b with no point in the block", out_valid);
    end
    read_register(16'h0000, "CTRL", 32'd0, 1'b1);
    read_register(16'h0001, "STATUS", 32'd0, 1'b1);
    read_register(16'h0002, "ERROR", 32'd0, 1'b1);
    read_register(16'h0004, "MSG_IN", 32'd0, 1'b1);
    read_register(16'h0005, "MSG_OUT", 32'd0, 1'b1);
    read_register(16'h0006, "CYCLES", 32'd0, 1'b0);
    read_register(16'h0009, "PERF_COUNT", 32'd0, 1'b1);
    repeat (4) @(posedge clk);

    // RESULT
    $display("XPROP %0d core and %0d port samples after reset, %0d unknown, %0d register faults",
             core_checks, port_checks, unknown_outputs, wrong_values);
    $display("CHECK xprop_%s %0d 0 %s", view, unknown_outputs + wrong_values,
             unknown_outputs + wrong_values == 0 && core_checks >= IDLE_CYCLES ? "PASS" : "FAIL");
    if (unknown_outputs + wrong_values != 0 || core_checks < IDLE_CYCLES)
      $error("XPROP %0d unknown outputs and %0d register faults after reset", unknown_outputs, wrong_values);
    $finish;
  end

  initial begin
    #5000;
    $display("CHECK xprop_%s timeout 0 FAIL", view);
    $fatal(1, "XPROP the run did not end within 5 us");
  end

endmodule

`timescale 1ps/1ps

// Four-state start of the loader: after a core reset of +reset_cycles (8 by default) in_ready must
// be known with run set, although spacing_open has no reset of its own
module loader_xprop_tb;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          run = 1'b0;
  reg  [19:0]  start_spacing;               // the register, cleared by the same reset
  reg          in_valid = 1'b0;
  reg          in_last = 1'b0;
  reg  [127:0] in_data = 128'd0;
  wire         in_ready;
  wire         busy;
  wire         frame_error;
  wire         start_valid;
  wire [1:0]   start_ctx;
  wire         write_req;
  wire [1:0]   write_ctx;
  wire [5:0]   write_reg;
  wire [383:0] write_data;

  loader dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .run           (run),
    .start_spacing (start_spacing),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_data       (in_data),
    .ctx_active    (4'd0),
    .busy          (busy),
    .frame_error   (frame_error),
    .start_valid   (start_valid),
    .start_ctx     (start_ctx),
    .write_req     (write_req),
    .write_ctx     (write_ctx),
    .write_reg     (write_reg),
    .write_data    (write_data),
    .write_grant   (write_req)
  );

  always begin
    #416 clk = 1'b1;
    #417 clk = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) start_spacing <= 20'd0;
  end

  integer reset_cycles;
  integer unknown = 0;
  integer taken = 0;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    repeat (reset_cycles) @(posedge clk);
    #1;
    rst = 1'b0;
    run = 1'b1;
    in_valid = 1'b1;
    repeat (40) begin
      @(posedge clk);
      if ($isunknown(in_ready)) unknown = unknown + 1;
      if (in_ready === 1'b1) taken = taken + 1;
      #1;
    end
    $display("reset %0d cycles: in_ready unknown in %0d of 40 cycles, %0d beats taken", reset_cycles, unknown, taken);
    if (unknown == 0 && taken > 0) $display("UNIT PASS loader_xprop");
    else $display("UNIT FAIL loader_xprop");
    $finish;
  end

endmodule

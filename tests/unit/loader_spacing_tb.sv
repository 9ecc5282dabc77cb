`timescale 1ps/1ps

// Start spacing across core resets, between messages and in mid-message.
module loader_spacing_tb;

  localparam [19:0] SPACING = 20'd260000;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          run = 1'b0;
  reg  [19:0]  start_spacing = 20'd0;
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

  // MONITOR
  integer cycle = 0;
  integer frame_errors = 0;
  integer errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_error) frame_errors <= frame_errors + 1;
  end

  task automatic fail(input string what);
    $display("ERROR %s", what);
    errors = errors + 1;
  endtask

  // Sends beats first to first + count - 1 of a message, in_last on beat 15, and returns the
  // cycle in which the first of them was taken
  task automatic send(input integer first, input integer count, output integer taken_at);
    integer index;
    taken_at = -1;
    for (index = first; index < first + count; index = index + 1) begin
      in_valid = 1'b1;
      in_last = index == 15;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      if (index == first) taken_at = cycle;
      #1;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic core_reset();
    rst = 1'b1;
    run = 1'b0;
    start_spacing = 20'd0;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // Software order after a core reset: START_SPACING, then run
  task automatic restart(output integer run_at);
    repeat (20) @(posedge clk);
    #1;
    start_spacing = SPACING;
    repeat (20) @(posedge clk);
    #1;
    run = 1'b1;
    run_at = cycle;
  endtask

  integer run_at;
  integer first;
  integer second;
  integer held;

  initial begin
    void'($urandom(7));
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // CONTROL: spacing held between two whole messages
    core_reset();
    restart(run_at);
    send(0, 16, first);
    send(0, 16, second);
    $display("control: beat 0 of the second message %0d cycles after the first, spacing %0d", second - first, SPACING);
    if (second - first != integer'(SPACING)) fail("control: spacing not held exactly");

    // CONTROL: core reset between messages, first message goes at once
    core_reset();
    restart(run_at);
    send(0, 16, first);
    held = first - run_at;
    $display("reset between messages: first beat 0 %0d cycles after run", held);
    if (held > 2) fail("reset between messages: first message held");

    // CASE: core reset after beat 7, the expander finishes its message and sends the next one
    send(0, 16, first);
    send(0, 8, second);
    core_reset();
    frame_errors = 0;
    restart(run_at);
    send(8, 8, first);
    send(0, 16, second);
    held = second - run_at;
    $display("reset in mid-message: tail taken %0d cycles after run, %0d frame errors", first - run_at, frame_errors);
    $display("reset in mid-message: beat 0 of the first whole message %0d cycles after run", held);
    if (frame_errors != 1) fail("reset in mid-message: the tail was not dropped with one frame error");
    // The tail's first beat is taken as beat 0 and counts, so the first whole message waits the spacing from it
    if (second - first != integer'(SPACING))
      fail($sformatf("reset in mid-message: first whole message %0d cycles after the tail's beat 0 (spacing %0d)", second - first, SPACING));

    if (errors == 0) $display("UNIT PASS loader_spacing");
    else $display("UNIT FAIL loader_spacing, %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module unloader_tb;

  // DUT
  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          load = 1'b0;
  reg  [383:0] operand_a = 384'd0;
  reg  [31:0]  operand_tag = 32'd0;
  reg          out_ready = 1'b0;
  reg          order_push = 1'b0;
  reg  [1:0]   order_push_ctx = 2'd0;
  reg          order_pop = 1'b0;
  wire         take;
  wire         out_valid;
  wire         out_last;
  wire [127:0] out_data;
  wire         order_head_valid;
  wire [1:0]   order_head_ctx;
  wire         busy;
  wire         point_sent;

  unloader dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .load             (load),
    .operand_a        (operand_a),
    .operand_tag      (operand_tag),
    .take             (take),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .order_push       (order_push),
    .order_push_ctx   (order_push_ctx),
    .order_head_valid (order_head_valid),
    .order_head_ctx   (order_head_ctx),
    .order_pop        (order_pop),
    .busy             (busy),
    .point_sent       (point_sent)
  );

  always begin
    #416 clk = 1'b1;
    #417 clk = 0;
  end

  // BOOKKEEPING
  integer errors = 0;
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;
  integer seed;
  string  test_name = "setup";
  integer test_errors_before;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors_before = errors;
  endtask

  task automatic end_test;
    if (errors == test_errors_before) begin
      passed = passed + 1;
      $display("PASS %s", test_name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors_before);
    end
  endtask

  // REFERENCE MODEL
  reg         m_full = 1'b0;
  integer     m_beat = 0;
  reg [383:0] m_value = 384'd0;
  reg         m_last = 1'b0;
  reg         m_take = 1'b0;
  reg         m_point_sent = 1'b0;
  integer     order [$];
  integer     beats_taken = 0;
  integer     points_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (out_valid) begin
        fail("out_valid high in reset");
      end
      m_full = 1'b0;
      m_take = 1'b0;
      m_point_sent = 1'b0;
      order.delete();
    end else begin
      if (out_valid !== m_full) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, m_full));
      end
      if (busy !== m_full) begin
        fail($sformatf("busy %b, expected %b", busy, m_full));
      end
      if (m_full && out_data !== m_value[383 - 128 * m_beat -: 128]) begin
        fail($sformatf("beat %0d carries %h, expected %h", m_beat, out_data, m_value[383 - 128 * m_beat -: 128]));
      end
      if (m_full && out_last !== (m_last && m_beat == 2)) begin
        fail($sformatf("out_last %b on beat %0d of a value with last %b", out_last, m_beat, m_last));
      end
      if (take !== m_take) begin
        fail($sformatf("take %b, expected %b", take, m_take));
      end
      if (point_sent !== m_point_sent) begin
        fail($sformatf("point_sent %b, expected %b", point_sent, m_point_sent));
      end
      if (order_head_valid !== (order.size() != 0)) begin
        fail($sformatf("order_head_valid %b with %0d queued", order_head_valid, order.size()));
      end else if (order.size() != 0 && order_head_ctx !== order[0][1:0]) begin
        fail($sformatf("order head %0d, expected %0d", order_head_ctx, order[0]));
      end

      m_take = 1'b0;
      m_point_sent = 1'b0;
      if (load) begin
        if (m_full) begin
          fail("load while the buffer is full");
        end
        m_full = 1'b1;
        m_beat = 0;
        m_value = operand_a;
        m_last = operand_tag[31];
      end else if (m_full && out_ready) begin
        beats_taken = beats_taken + 1;
        if (m_beat == 2) begin
          m_full = 1'b0;
          m_take = 1'b1;
          m_point_sent = m_last;
          points_sent = points_sent + m_last;
        end else begin
          m_beat = m_beat + 1;
        end
      end
      if (order_pop && order.size() != 0) begin
        void'(order.pop_front());
      end
      if (order_push && order.size() < 4) begin
        order.push_back({30'd0, order_push_ctx});
      end
    end
  end

  // RECEIVER
  // Takes the 12 beats that end at out_last as the point, as a receiver must after a reset
  reg [127:0] received [$];
  reg [383:0] expected_points [$];

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      received.push_back(out_data);
      if (out_last) begin
        if (received.size() < 12) begin
          fail($sformatf("out_last after %0d beats", received.size()));
        end else if (expected_points.size() < 4) begin
          fail("point sent that was never loaded");
        end else begin
          for (int v = 0; v < 4; v = v + 1) begin
            automatic reg [383:0] value = expected_points.pop_front();
            automatic integer base = received.size() - 12 + 3 * v;
            if ({received[base], received[base + 1], received[base + 2]} !== value) begin
              fail($sformatf("value %0d of the point arrived as %h", v, {received[base], received[base + 1], received[base + 2]}));
            end
          end
        end
        received.delete();
      end
    end
  end

  // Back-pressure: runs of out_ready low, some of them long
  integer stall_percent = 0;
  integer long_stall_percent = 0;
  integer stall = 0;

  always @(posedge clk) begin
    #1;
    if (stall > 0) begin
      stall = stall - 1;
      out_ready = 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall = ($urandom_range(99) < long_stall_percent) ? $urandom_range(300) : $urandom_range(4);
      out_ready = 1'b0;
    end else begin
      out_ready = 1'b1;
    end
  end

  // SEQUENCER STAND-IN
  // One credit: a value is loaded only after the take of the one before
  reg credit = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      credit <= 1'b1;
    end else if (take) begin
      credit <= 1'b1;
    end else if (load) begin
      credit <= 1'b0;
    end
  end

  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // Waits for the credit, then puts one value on the operand bus for a cycle
  task automatic send_value(input [383:0] value, input last, input integer spacing);
    integer waited;
    waited = 0;
    while (!credit || waited < spacing) begin
      next_cycle();
      waited = waited + 1;
      if (waited > 20000) begin
        fail("credit never returned");
        break;
      end
    end
    load = 1'b1;
    operand_a = value;
    operand_tag = $urandom;
    operand_tag[31] = last;
    operand_tag[2:0] = 3'd5;
    next_cycle();
    load = 1'b0;
    operand_a = {12{$urandom}};
  endtask

  task automatic send_point(input integer spacing);
    reg [383:0] value;
    integer v;
    for (v = 0; v < 4; v = v + 1) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      expected_points.push_back(value);
      send_value(value, v == 3, spacing);
    end
  endtask

  task automatic wait_drained;
    integer waited;
    waited = 0;
    while ((busy || !credit || expected_points.size() != 0) && waited < 10000) begin
      next_cycle();
      waited = waited + 1;
    end
    if (waited >= 10000) begin
      fail("output never drained");
    end
    next_cycle();
  endtask

  // TESTS
  integer k;
  integer points_before;
  integer resets_in_flight = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;

    begin_test("reset_holds_outputs");
    load = 1'b1;
    operand_a = {12{32'hdeadbeef}};
    order_push = 1'b1;
    repeat (8) next_cycle();
    load = 1'b0;
    order_push = 1'b0;
    end_test();

    begin_test("first_cycle_after_reset");
    rst = 1'b0;
    expected_points.push_back({12{32'h01234567}});
    load = 1'b1;
    operand_a = {12{32'h01234567}};
    operand_tag = 32'h0000_0005;
    order_push = 1'b1;
    order_push_ctx = 2'd2;
    next_cycle();
    load = 1'b0;
    order_push = 1'b0;
    if (!order_head_valid || order_head_ctx != 2'd2) begin
      fail("push in the first cycle after reset lost");
    end
    order_pop = 1'b1;
    next_cycle();
    order_pop = 1'b0;
    for (k = 0; k < 3; k = k + 1) begin
      expected_points.push_back({12{$urandom}});
      send_value(expected_points[expected_points.size() - 1], k == 2, 0);
    end
    wait_drained();
    if (expected_points.size() != 0) begin
      fail("first point incomplete");
    end
    end_test();

    begin_test("points_without_backpressure");
    expected_points.delete();
    received.delete();
    points_before = points_sent;
    for (k = 0; k < 8; k = k + 1) begin
      send_point(0);
    end
    wait_drained();
    if (points_sent != points_before + 8) begin
      fail($sformatf("%0d points sent, expected 8", points_sent - points_before));
    end
    end_test();

    begin_test("backpressure");
    stall_percent = 40;
    long_stall_percent = 10;
    points_before = points_sent;
    for (k = 0; k < 12; k = k + 1) begin
      send_point($urandom_range(6));
    end
    wait_drained();
    if (points_sent != points_before + 12) begin
      fail($sformatf("%0d points sent, expected 12", points_sent - points_before));
    end
    end_test();

    begin_test("order_queue");
    for (k = 0; k < 3000; k = k + 1) begin
      order_pop = order.size() != 0 && $urandom_range(99) < 45;
      order_push = $urandom_range(99) < 45 && (order.size() < 4 || order_pop);
      order_push_ctx = 2'($urandom_range(3));
      next_cycle();
    end
    order_push = 1'b0;
    order_pop = 1'b0;
    end_test();

    begin_test("reset_during_output");
    for (k = 0; k < 24; k = k + 1) begin
      stall_percent = (k % 2 == 1) ? 50 : 0;
      long_stall_percent = 5;
      order_push = 1'b1;
      order_push_ctx = 2'(k % 4);
      next_cycle();
      order_push = 1'b0;
      fork
        send_point(0);
        begin
          repeat (2 + (k * 3) / 2 + $urandom_range(3)) next_cycle();
          resets_in_flight = resets_in_flight + busy;
          rst = 1'b1;
        end
      join_any
      wait (rst == 1'b1);
      disable fork;
      load = 1'b0;
      repeat (8) next_cycle();
      if (out_valid || busy || order_head_valid) begin
        fail($sformatf("after reset: out_valid %b, busy %b, order_head_valid %b", out_valid, busy, order_head_valid));
      end
      if (out_data !== 128'd0) begin
        fail("buffer not cleared by reset");
      end
      rst = 1'b0;
      expected_points.delete();
      stall_percent = 20;
      send_point(0);
      wait_drained();
    end
    if (resets_in_flight < 12) begin
      fail($sformatf("only %0d of 24 resets met a value in the buffer", resets_in_flight));
    end
    end_test();

    $display("%0d cycles, %0d beats, %0d points", cycle, beats_taken, points_sent);
    $display("unloader: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("UNIT FAIL unloader");
      $fatal(1, "unloader unit bench failed");
    end
    $display("UNIT PASS unloader");
    $finish;
  end

  initial begin
    #400000000;
    $fatal(1, "watchdog");
  end

endmodule

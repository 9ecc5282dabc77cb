`timescale 1ps/1ps

// Start spacing counted from the last kept message, across drops and core resets.
module loader_spacing_tb;

  localparam [19:0] SPACING = 20'd260000;
  localparam [19:0] SPACING_MAX = 20'hfffff;
  localparam [19:0] HELD = 20'd3000;     // above a message's load time, so beat 0 waits for the count
  localparam [19:0] RAISED = 20'd12000;  // written while a dropped message comes in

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
  integer starts = 0;
  integer errors = 0;
  integer case_errors = 0;
  integer cases_failed = 0;
  string  case_name = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_error) frame_errors <= frame_errors + 1;
    if (start_valid) starts <= starts + 1;
  end

  task automatic fail(input string what);
    $display("ERROR %s: %s", case_name, what);
    errors = errors + 1;
    case_errors = case_errors + 1;
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic end_case(input string summary);
    if (case_errors == 0) begin
      $display("pass  %s: %s", case_name, summary);
    end else begin
      $display("FAIL  %s: %s, %0d errors", case_name, summary, case_errors);
      cases_failed = cases_failed + 1;
    end
  endtask

  task automatic expect_cycle(input string what, input integer got, input integer expected);
    if (got != expected)
      fail($sformatf("%s taken in cycle %0d, expected %0d (%0d cycles off)", what, got, expected, got - expected));
  endtask

  task automatic expect_frame_errors(input string what, input integer base, input integer count);
    repeat (2) @(posedge clk);
    #1;
    if (frame_errors - base != count) fail($sformatf("%s: %0d frame errors, expected %0d", what, frame_errors - base, count));
  endtask

  function automatic integer later(input integer first, input integer second);
    later = first > second ? first : second;
  endfunction

  // STIMULUS
  // A beat is taken in cycle n when it is sampled at the clock edge that ends cycle n, the edge
  // at which the monitor moves cycle to n + 1. Inputs change 1 ps after the edge.
  integer last_taken = 0;

  task automatic send_beat(input logic last, output integer taken_at);
    in_valid = 1'b1;
    in_last = last;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    @(posedge clk);
    while (!in_ready) @(posedge clk);
    taken_at = cycle;
    last_taken = cycle;
    #1;
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // Beats first to first + count - 1 of a message, in_last on beat last_at, back to back;
  // returns the cycle in which the first was taken
  task automatic send(input integer first, input integer count, input integer last_at, output integer taken_at);
    integer taken;
    taken_at = -1;
    for (integer index = first; index < first + count; index = index + 1) begin
      send_beat(index == last_at, taken);
      if (index == first) taken_at = taken;
    end
  endtask

  task automatic kept(output integer taken_at);
    send(0, 16, 15, taken_at);
  endtask

  // The rest of a message after beat 0: in_last on beat at, or for at = 15 a 16th beat
  // without in_last and three more, discarded up to the last with in_last
  task automatic drop_rest(input integer at);
    integer ignored;
    if (at < 15) begin
      if (at > 0) send(1, at, at, ignored);
    end else begin
      send(1, 15, -1, ignored);
      send(16, 3, 18, ignored);
    end
  endtask

  task automatic dropped(input integer at, output integer taken_at);
    send_beat(at == 0, taken_at);
    drop_rest(at);
  endtask

  task automatic wait_until(input integer target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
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
  task automatic restart(input logic [19:0] spacing, output integer run_at);
    repeat (20) @(posedge clk);
    #1;
    start_spacing = spacing;
    repeat (20) @(posedge clk);
    #1;
    run = 1'b1;
    run_at = cycle;
  endtask

  integer run_at;
  integer first;
  integer second;
  integer third;
  integer kept_at;
  integer drop_at;
  integer drop_end;
  integer base;
  integer target;
  integer natural;
  integer raised;
  integer cut;

  initial begin
    void'($urandom(7));
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // WHOLE MESSAGES
    begin_case("whole messages");
    core_reset();
    restart(SPACING, run_at);
    kept(first);
    kept(second);
    expect_cycle("beat 0 of the second message", second, first + SPACING);
    end_case($sformatf("second beat 0 %0d cycles after the first, spacing %0d", second - first, SPACING));

    begin_case("reset between messages");
    core_reset();
    restart(SPACING, run_at);
    kept(first);
    expect_cycle("first beat 0 after run", first, run_at);
    end_case($sformatf("first beat 0 %0d cycles after run", first - run_at));

    // RESET IN MID-MESSAGE
    // The expander does not see the core reset, so the rest of its message follows
    for (integer index = 0; index < 3; index = index + 1) begin
      cut = index == 0 ? 1 : index == 1 ? 8 : 15;
      begin_case($sformatf("reset after beat %0d", cut - 1));
      core_reset();
      restart(20'd100, run_at);
      kept(first);
      send(0, cut, -1, second);
      core_reset();
      base = frame_errors;
      restart(SPACING, run_at);
      send(cut, 16 - cut, 15, first);
      drop_end = last_taken;
      kept(second);
      expect_cycle("first beat of the rest", first, run_at);
      expect_cycle("beat 0 of the first whole message", second, drop_end + 1);
      expect_frame_errors("rest of the message", base, 1);
      if (cut == 8) begin
        kept(third);
        expect_cycle("beat 0 of the second whole message", third, second + SPACING);
      end
      end_case($sformatf("rest taken %0d cycles after run, first whole message %0d cycles after the drop",
                         first - run_at, second - drop_end));
    end

    // DROP AT EVERY BEAT
    // The spacing rises in the cycle in which the dropped message's beat 0 is taken, so it
    // holds the next whole message from the kept beat 0. The dropped message again at the old
    // spacing starts after the count has passed it, so the next one goes in the cycle after the drop.
    start_spacing = HELD;
    kept(kept_at);
    for (integer at = 0; at < 16; at = at + 1) begin
      begin_case(at < 15 ? $sformatf("drop at beat %0d", at) : "drop at a 16th beat without in_last");
      base = frame_errors;
      fork
        send_beat(at == 0, drop_at);
        begin
          wait_until(kept_at + HELD);
          start_spacing = RAISED;
        end
      join
      drop_rest(at);
      expect_cycle("beat 0 of the dropped message", drop_at, kept_at + HELD);
      kept(first);
      expect_cycle("beat 0 after a rise in the drop", first, kept_at + RAISED);
      expect_frame_errors("dropped message", base, 1);
      start_spacing = HELD;
      dropped(at, drop_at);
      drop_end = last_taken;
      kept(second);
      expect_cycle("beat 0 of the dropped message", drop_at, first + HELD);
      expect_cycle("beat 0 after the drop", second, drop_end + 1);
      end_case($sformatf("%0d cycles after the kept beat 0 at spacing %0d, %0d after the drop at spacing %0d",
                         first - kept_at, RAISED, second - drop_end, HELD));
      kept_at = second;
    end

    // DROP WHILE BEAT 0 WAITS
    // A rise written in the cycle after a one-beat message is taken comes too late for the next beat 0
    begin_case("rise in the cycle after a one-beat message");
    start_spacing = HELD;
    kept(kept_at);
    send_beat(1'b1, drop_at);
    start_spacing = RAISED;
    kept(first);
    expect_cycle("one-beat message", drop_at, kept_at + HELD);
    expect_cycle("beat 0 after it", first, drop_at + 1);
    end_case($sformatf("%0d written in cycle %0d, next beat 0 %0d cycles after the one-beat message",
                       RAISED, drop_at + 1, first - drop_at));

    begin_case("one-beat message waiting");
    start_spacing = HELD;
    kept(kept_at);
    send_beat(1'b1, drop_at);
    kept(first);
    expect_cycle("waiting one-beat message", drop_at, kept_at + HELD);
    expect_cycle("beat 0 after it", first, drop_at + 1);
    end_case($sformatf("taken %0d cycles after the kept beat 0, next beat 0 %0d cycles after it",
                       drop_at - kept_at, first - drop_at));

    // The drop ends near the cycle in which the count reaches the spacing
    for (integer offset = -2; offset <= 1; offset = offset + 1) begin
      begin_case($sformatf("drop %0d cycles before the count reaches the spacing", 1 - offset));
      start_spacing = HELD;
      kept(kept_at);
      send_beat(1'b0, drop_at);
      raised = HELD + 200;
      start_spacing = 20'(raised);
      wait_until(kept_at + raised - 1 + offset);
      send_beat(1'b1, drop_end);
      kept(first);
      expect_cycle("beat 0 of the dropped message", drop_at, kept_at + HELD);
      expect_cycle("early in_last", drop_end, kept_at + raised - 1 + offset);
      expect_cycle("beat 0 after the drop", first, later(drop_end + 1, kept_at + raised));
      end_case($sformatf("drop in cycle %0d, beat 0 in cycle %0d, count reached %0d in cycle %0d",
                         drop_end, first, raised, kept_at + raised));
    end

    // CORE RESET WITH THE 16TH BEAT
    begin_case("core reset as the 16th beat is offered");
    start_spacing = 20'd100;
    kept(kept_at);
    send(0, 15, -1, first);
    base = frame_errors;
    in_valid = 1'b1;
    in_last = 1'b1;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    rst = 1'b1;
    run = 1'b0;
    start_spacing = 20'd0;
    repeat (8) begin
      @(posedge clk);
      if (in_ready) fail("16th beat taken in reset");
    end
    #1;
    rst = 1'b0;
    fork
      restart(SPACING, run_at);
      begin
        @(posedge clk);
        while (!in_ready) @(posedge clk);
        drop_at = cycle;
        last_taken = cycle;
        #1;
        in_valid = 1'b0;
        in_last = 1'b0;
      end
    join
    kept(second);
    expect_cycle("16th beat after run", drop_at, run_at);
    expect_cycle("beat 0 of the first whole message", second, drop_at + 1);
    expect_frame_errors("16th beat alone", base, 1);
    end_case($sformatf("16th beat taken %0d cycles after run, first whole message %0d after it",
                       drop_at - run_at, second - drop_at));

    begin_case("core reset after the 16th beat");
    start_spacing = 20'd100;
    kept(kept_at);
    kept(first);
    core_reset();
    restart(SPACING, run_at);
    kept(second);
    expect_cycle("beat 0 of the first message after reset", second, run_at);
    end_case($sformatf("first beat 0 %0d cycles after run", second - run_at));

    // BACK-TO-BACK DROPS
    begin_case("back-to-back drops");
    start_spacing = HELD;
    kept(kept_at);
    base = frame_errors;
    dropped(5, drop_at);
    expect_cycle("first dropped message", drop_at, kept_at + HELD);
    drop_end = last_taken;
    dropped(0, drop_at);
    expect_cycle("one-beat message", drop_at, drop_end + 1);
    drop_end = last_taken;
    dropped(15, drop_at);
    expect_cycle("message without in_last", drop_at, drop_end + 1);
    for (integer index = 0; index < 4; index = index + 1) begin
      drop_end = last_taken;
      dropped(0, drop_at);
      expect_cycle($sformatf("one-beat message %0d", index), drop_at, drop_end + 1);
    end
    drop_end = last_taken;
    kept(first);
    expect_cycle("whole message after the drops", first, drop_end + 1);
    expect_frame_errors("drops", base, 7);
    kept(second);
    expect_cycle("next whole message", second, first + HELD);
    end_case($sformatf("seven drops, next whole message %0d cycles after them", first - drop_end));

    begin_case("back-to-back drops under a rise");
    start_spacing = 20'd100;
    kept(kept_at);
    send_beat(1'b0, drop_at);
    start_spacing = 20'd6000;
    drop_rest(2);
    dropped(0, second);
    dropped(9, third);
    drop_end = last_taken;
    kept(first);
    expect_cycle("one-beat message after the rise", second, kept_at + 6000);
    expect_cycle("third dropped message", third, second + 1);
    expect_cycle("whole message after the drops", first, drop_end + 1);
    end_case($sformatf("second drop %0d cycles after the kept beat 0, spacing raised to 6000 in the first", second - kept_at));

    // START_SPACING WRITE DURING A DROP
    begin_case("lower spacing above the count");
    start_spacing = HELD;
    kept(kept_at);
    send_beat(1'b0, drop_at);
    start_spacing = 20'd15000;
    drop_rest(6);
    expect_cycle("dropped message", drop_at, kept_at + HELD);
    fork
      kept(first);
      begin
        wait_until(kept_at + 5000);
        start_spacing = 20'd7000;
      end
    join
    expect_cycle("waiting beat 0", first, kept_at + 7000);
    end_case($sformatf("7000 written with the count at 5000, beat 0 %0d after the kept one", first - kept_at));

    begin_case("lower spacing to the count");
    start_spacing = HELD;
    kept(kept_at);
    send_beat(1'b0, drop_at);
    start_spacing = 20'd15000;
    drop_rest(6);
    fork
      kept(first);
      begin
        wait_until(kept_at + 5000);
        target = cycle + 1;
        start_spacing = 20'(target - kept_at);
      end
    join
    expect_cycle("waiting beat 0", first, target);
    end_case($sformatf("%0d written in cycle %0d, beat 0 in cycle %0d", target - kept_at, target - 1, first));

    begin_case("raise in the middle of a drop");
    start_spacing = HELD;
    kept(kept_at);
    send_beat(1'b0, drop_at);
    fork
      drop_rest(4);
      begin
        wait_until(drop_at + 100);
        start_spacing = 20'd5000;
      end
    join
    drop_end = last_taken;
    kept(first);
    expect_cycle("dropped message", drop_at, kept_at + HELD);
    expect_cycle("waiting beat 0", first, kept_at + 5000);
    end_case($sformatf("5000 written 100 cycles into the drop, which ended %0d cycles after the kept beat 0, beat 0 %0d after it",
                       drop_end - kept_at, first - kept_at));

    // SATURATION
    begin_case("largest spacing after a kept message");
    start_spacing = HELD;
    kept(kept_at);
    start_spacing = SPACING_MAX;
    kept(first);
    expect_cycle("beat 0", first, kept_at + SPACING_MAX);
    wait_until(first + (1 << 20) + 10);
    target = cycle;
    kept(second);
    expect_cycle("beat 0 after 2^20 + 10 cycles", second, target);
    end_case($sformatf("held %0d cycles, then %0d with the count saturated", first - kept_at, second - target));

    begin_case("largest spacing after a core reset");
    core_reset();
    restart(SPACING_MAX, run_at);
    send(0, 8, -1, first);
    expect_cycle("first beat 0 after run", first, run_at);
    core_reset();
    restart(SPACING_MAX, run_at);
    send(8, 8, 15, drop_at);
    drop_end = last_taken;
    kept(second);
    expect_cycle("rest of the cut message", drop_at, run_at);
    expect_cycle("first whole message", second, drop_end + 1);
    kept(third);
    expect_cycle("second whole message", third, second + SPACING_MAX);
    end_case($sformatf("rest taken %0d cycles after run, first whole message %0d after the drop, second %0d after the first",
                       drop_at - run_at, second - drop_end, third - second));

    // NO SPACING
    begin_case("spacing 0 and 1");
    natural = -1;
    for (integer spacing = 0; spacing < 2; spacing = spacing + 1) begin
      start_spacing = 20'(spacing);
      kept(first);
      kept(second);
      if (natural < 0) natural = second - first;
      else if (second - first != natural)
        fail($sformatf("spacing %0d: beat 0 %0d cycles after the last, %0d at spacing 0", spacing, second - first, natural));
      dropped(0, drop_at);
      expect_cycle($sformatf("spacing %0d: one-beat message after a whole one", spacing), drop_at, second + natural);
      for (integer index = 1; index < 4; index = index + 1) begin
        drop_end = drop_at;
        dropped(0, drop_at);
        expect_cycle($sformatf("spacing %0d: one-beat message %0d", spacing, index), drop_at, drop_end + 1);
      end
    end
    end_case($sformatf("beat 0 %0d cycles after the last at spacing 0 and 1, one-beat messages one a cycle", natural));

    $display("%0d cycles, %0d starts, %0d frame errors", cycle, starts, frame_errors);
    if (errors == 0) $display("UNIT PASS loader_spacing");
    else $display("UNIT FAIL loader_spacing, %0d of the cases failed with %0d errors", cases_failed, errors);
    $finish;
  end

  initial begin
    repeat (12_000_000) @(posedge clk);
    $display("UNIT FAIL loader_spacing, watchdog in %s", case_name);
    $finish;
  end

endmodule

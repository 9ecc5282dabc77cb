`timescale 1ps/1ps

module reg_port_tb #(
  parameter integer LANES = 2
);

  localparam [15:0] ADDR_CTRL = 16'h0000;
  localparam [15:0] ADDR_STATUS = 16'h0001;
  localparam [15:0] ADDR_ERROR = 16'h0002;
  localparam [15:0] ADDR_ID = 16'h0003;
  localparam [15:0] ADDR_MSG_IN = 16'h0004;
  localparam [15:0] ADDR_MSG_OUT = 16'h0005;
  localparam [15:0] ADDR_CYCLES = 16'h0006;
  localparam [15:0] ADDR_PERF_FIRST = 16'h0007;
  localparam [15:0] ADDR_PERF_LAST = 16'h0008;
  localparam [15:0] ADDR_PERF_COUNT = 16'h0009;
  localparam [15:0] ADDR_START_SPACING = 16'h000a;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  integer seed;
  integer reg_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reg_phase = $urandom_range(3999);
    forever begin
      #416 clk = 1'b1;
      #417 clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(reg_phase);
    forever begin
      #2000 reg_clk = ~reg_clk;
    end
  end

  wire rst;
  wire reg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst       (reg_rst)
  );

  // DUT
  reg              reg_req = 1'b0;
  reg              reg_we = 1'b0;
  reg  [15:0]      reg_addr = 16'd0;
  reg  [31:0]      reg_wdata = 32'd0;
  wire [31:0]      reg_rdata;
  wire             reg_ack;
  wire             run;
  wire [19:0]      start_spacing;
  reg  [3:0]       ctx_active = 4'd0;
  reg  [3:0]       ctx_stopped = 4'd0;
  reg              loader_busy = 1'b0;
  reg              unloader_busy = 1'b0;
  reg              frame_error = 1'b0;
  reg              illegal_error = 1'b0;
  reg              stack_error = 1'b0;
  reg              msg_started = 1'b0;
  reg              point_sent = 1'b0;
  reg  [LANES-1:0] lane_write_req = {LANES{1'b0}};
  wire             ucode_we;
  wire [9:0]       ucode_addr;
  wire [63:0]      ucode_wdata;
  wire             const_we;
  wire [6:0]       const_addr;
  wire [2:0]       const_limb;
  wire [63:0]      const_wdata;

  reg_port #(
    .LANES (LANES)
  ) dut (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_rst_n      (reg_rst_n),
    .clk            (clk),
    .rst            (rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .run            (run),
    .start_spacing  (start_spacing),
    .ctx_active     (ctx_active),
    .ctx_stopped    (ctx_stopped),
    .loader_busy    (loader_busy),
    .unloader_busy  (unloader_busy),
    .frame_error    (frame_error),
    .illegal_error  (illegal_error),
    .stack_error    (stack_error),
    .msg_started    (msg_started),
    .point_sent     (point_sent),
    .lane_write_req (lane_write_req),
    .ucode_we       (ucode_we),
    .ucode_addr     (ucode_addr),
    .ucode_wdata    (ucode_wdata),
    .const_we       (const_we),
    .const_addr     (const_addr),
    .const_limb     (const_limb),
    .const_wdata    (const_wdata)
  );

  // BOOKKEEPING
  integer errors = 0;
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;
  string  test_name = "setup";
  integer test_errors_before;
  reg     checking = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 40) begin
      $display("ERROR %s at %0t ps: %s", test_name, $time, message);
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

  // HOST REQUEST, AS THE MODEL SEES IT
  integer     request_id = 0;
  reg         request_open = 1'b0;
  reg         request_we = 1'b0;
  reg [15:0]  request_addr = 16'd0;
  reg [31:0]  request_wdata = 32'd0;
  integer     performed [int];
  reg [31:0]  expected_rdata [int];

  // REFERENCE MODEL OF THE CORE-SIDE REGISTERS
  // It applies each access in the cycle in which the core performs it, which the DUT's access strobe tells
  reg         m_run = 1'b0;
  reg [19:0]  m_start_spacing = 20'd0;
  reg [3:0]   m_error = 4'd0;
  reg [15:0]  m_msg_in = 16'd0;
  reg [15:0]  m_msg_out = 16'd0;
  reg [31:0]  m_cycles = 32'd0;
  reg [31:0]  m_perf_first = 32'd0;
  reg [31:0]  m_perf_last = 32'd0;
  reg [31:0]  m_perf_count = 32'd0;
  reg         m_perf_started = 1'b0;
  reg [LANES-1:0] m_lane_last = {LANES{1'b0}};
  reg [31:0]  m_holding = 32'd0;
  reg         m_ucode_we = 1'b0;
  reg         m_const_we = 1'b0;
  reg [9:0]   m_memory_addr = 10'd0;
  reg [63:0]  m_memory_data = 64'd0;
  integer     ucode_writes = 0;
  integer     const_writes = 0;
  integer     refusals = 0;
  integer     msg_pulses = 0;
  integer     completions_seen = 0;
  integer     rst_low_cycles = 0;
  integer     access_cycle_after_reset = -1;

  function automatic [31:0] read_value(input [15:0] addr);
    case (addr)
      ADDR_CTRL:          read_value = {31'd0, m_run};
      ADDR_STATUS:        read_value = {22'd0, unloader_busy, loader_busy, ctx_stopped, ctx_active};
      ADDR_ERROR:         read_value = {28'd0, m_error};
      ADDR_ID:            read_value = 32'h48324300 + LANES;
      ADDR_MSG_IN:        read_value = {16'd0, m_msg_in};
      ADDR_MSG_OUT:       read_value = {16'd0, m_msg_out};
      ADDR_CYCLES:        read_value = m_cycles;
      ADDR_PERF_FIRST:    read_value = m_perf_first;
      ADDR_PERF_LAST:     read_value = m_perf_last;
      ADDR_PERF_COUNT:    read_value = m_perf_count;
      ADDR_START_SPACING: read_value = {12'd0, m_start_spacing};
      default:            read_value = 32'd0;
    endcase
  endfunction

  always @(posedge clk) begin : core_model
    reg         access;
    reg         write;
    reg         ucode_window;
    reg         const_window;
    reg         memory_write;
    reg         allowed;
    reg         refused;
    reg         clear;
    reg [3:0]   cleared;
    integer     completions;
    integer     lane;

    access = dut.access;
    if (checking) begin
      if (run !== m_run) begin
        fail($sformatf("run %b, expected %b", run, m_run));
      end
      if (start_spacing !== m_start_spacing) begin
        fail($sformatf("start_spacing %0d, expected %0d", start_spacing, m_start_spacing));
      end
      if (ucode_we !== m_ucode_we || const_we !== m_const_we) begin
        fail($sformatf("ucode_we %b const_we %b, expected %b %b", ucode_we, const_we, m_ucode_we, m_const_we));
      end
      if (m_ucode_we && (ucode_addr !== m_memory_addr || ucode_wdata !== m_memory_data)) begin
        fail($sformatf("microcode write %h to %0d, expected %h to %0d", ucode_wdata, ucode_addr, m_memory_data, m_memory_addr));
      end
      if (m_const_we && ({const_addr, const_limb} !== m_memory_addr || const_wdata !== m_memory_data)) begin
        fail($sformatf("constant write %h to %0d limb %0d, expected %h to %0d limb %0d", const_wdata, const_addr,
                       const_limb, m_memory_data, m_memory_addr[9:3], m_memory_addr[2:0]));
      end
      if (rst && access) begin
        fail("access performed in core reset");
      end
    end

    m_ucode_we = 1'b0;
    m_const_we = 1'b0;
    if (rst) begin
      m_run = 1'b0;
      m_start_spacing = 20'd0;
      m_error = 4'd0;
      m_msg_in = 16'd0;
      m_msg_out = 16'd0;
      m_cycles = 32'd0;
      m_perf_first = 32'd0;
      m_perf_last = 32'd0;
      m_perf_count = 32'd0;
      m_perf_started = 1'b0;
      m_lane_last = {LANES{1'b0}};
      rst_low_cycles = 0;
    end else begin
      write = access & request_we;
      ucode_window = request_addr[15:11] == 5'b00010;
      const_window = request_addr[15:11] == 5'b00100 && request_addr[3:1] < 3'd6;
      memory_write = write & (ucode_window | const_window);
      allowed = !m_run && ctx_active == 4'd0 && !loader_busy;
      refused = memory_write & !allowed;
      clear = write && request_addr == ADDR_PERF_COUNT;
      cleared = (write && request_addr == ADDR_ERROR) ? request_wdata[3:0] : 4'd0;

      if (access) begin
        if (performed.exists(request_id)) begin
          performed[request_id] = performed[request_id] + 1;
        end else begin
          performed[request_id] = 1;
        end
        expected_rdata[request_id] = read_value(request_addr);
        if (access_cycle_after_reset < 0) begin
          access_cycle_after_reset = rst_low_cycles;
        end
      end
      rst_low_cycles = rst_low_cycles + 1;

      completions = 0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (lane_write_req[lane] && !m_lane_last[lane]) begin
          completions = completions + 1;
        end
      end
      if (ctx_active != 4'hf) begin
        completions = 0;
      end
      completions_seen = completions_seen + completions;
      if (completions != 0) begin
        if (!m_perf_started || clear) begin
          m_perf_first = m_cycles;
        end
        m_perf_last = m_cycles;
        m_perf_count = (clear ? 32'd0 : m_perf_count) + completions;
        m_perf_started = 1'b1;
      end else if (clear) begin
        m_perf_first = 32'd0;
        m_perf_last = 32'd0;
        m_perf_count = 32'd0;
        m_perf_started = 1'b0;
      end
      m_lane_last = lane_write_req;

      if (write && request_addr == ADDR_CTRL) begin
        m_run = request_wdata[0];
      end
      if (write && request_addr == ADDR_START_SPACING) begin
        m_start_spacing = request_wdata[19:0];
      end
      m_error = (m_error & ~cleared) | {stack_error, illegal_error, refused, frame_error};
      refusals = refusals + refused;
      m_msg_in = m_msg_in + msg_started;
      msg_pulses = msg_pulses + msg_started;
      m_msg_out = m_msg_out + point_sent;
      m_cycles = m_cycles + 1;

      if (memory_write && allowed) begin
        if (!request_addr[0]) begin
          m_holding = request_wdata;
        end else begin
          m_ucode_we = ucode_window;
          m_const_we = const_window;
          m_memory_addr = request_addr[10:1];
          m_memory_data = {request_wdata, m_holding};
          ucode_writes = ucode_writes + ucode_window;
          const_writes = const_writes + const_window;
        end
      end
    end
  end

  // The core acknowledge may fall in core reset but never rise
  reg ack_must_stay_low = 1'b0;

  always @(posedge clk) begin
    if (checking && ack_must_stay_low && dut.core_ack) begin
      fail("core acknowledge rose in core reset");
    end
    ack_must_stay_low <= rst && !dut.core_ack;
  end

  // PORT PROTOCOL
  reg        ack_before = 1'b0;
  reg [31:0] rdata_before = 32'd0;

  always @(posedge reg_clk) begin
    if (checking) begin
      if (reg_ack && !ack_before && !request_open) begin
        fail("reg_ack rose with no request open");
      end
      if (reg_ack && ack_before && reg_rdata !== rdata_before) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_rst && reg_ack) begin
        fail("reg_ack high in port reset");
      end
    end
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
  end

  // The registered bus must hold still while the registered request is high
  reg        port_req_before = 1'b0;
  reg [48:0] port_bus_before = 49'd0;

  always @(posedge reg_clk) begin
    if (checking && port_req_before && dut.port_req && {dut.port_we, dut.port_addr, dut.port_wdata} !== port_bus_before) begin
      fail("registered address, data or we changed under the request");
    end
    port_req_before <= dut.port_req;
    port_bus_before <= {dut.port_we, dut.port_addr, dut.port_wdata};
  end

  // HOST
  integer latency_min = 1000;
  integer latency_max = 0;
  integer accesses = 0;

  task automatic next_reg_cycle;
    @(posedge reg_clk);
    #1;
  endtask

  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // Raises the request; the caller is 1 ps after a rising edge of reg_clk
  task automatic raise_request(input we, input [15:0] addr, input [31:0] wdata);
    request_id = request_id + 1;
    request_open = 1'b1;
    request_we = we;
    request_addr = addr;
    request_wdata = wdata;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  // Finishes the four-phase handshake of the open request and returns the read data
  task automatic finish_request(output [31:0] rdata);
    integer waited;
    waited = 0;
    @(posedge reg_clk);
    while (!reg_ack) begin
      waited = waited + 1;
      if (waited > 200) begin
        fail($sformatf("no acknowledge for request %0d to %h", request_id, request_addr));
        break;
      end
      @(posedge reg_clk);
    end
    rdata = reg_rdata;
    #1;
    if (waited + 1 < latency_min) latency_min = waited + 1;
    if (waited + 1 > latency_max) latency_max = waited + 1;
    accesses = accesses + 1;
    // The bus is free once reg_ack is high, and the request may fall a cycle later
    reg_we = $urandom_range(1) == 1;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if ($urandom_range(3) == 0) begin
      next_reg_cycle();
    end
    reg_req = 1'b0;
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack) begin
      waited = waited + 1;
      if (waited > 200) begin
        fail("acknowledge never fell");
        break;
      end
      @(posedge reg_clk);
    end
    #1;
    request_open = 1'b0;
    if (!performed.exists(request_id) || performed[request_id] != 1) begin
      fail($sformatf("request %0d to %h performed %0d times", request_id, request_addr,
                     performed.exists(request_id) ? performed[request_id] : 0));
    end else if (!request_we && rdata !== expected_rdata[request_id]) begin
      fail($sformatf("read of %h gave %h, expected %h", request_addr, rdata, expected_rdata[request_id]));
    end
  endtask

  task automatic do_access(input we, input [15:0] addr, input [31:0] wdata, output [31:0] rdata);
    raise_request(we, addr, wdata);
    finish_request(rdata);
  endtask

  task automatic write_register(input [15:0] addr, input [31:0] wdata);
    reg [31:0] ignored;
    do_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic read_register(input [15:0] addr, output [31:0] rdata);
    do_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_read(input [15:0] addr, input [31:0] value);
    reg [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("%h read %h, expected %h", addr, rdata, value));
    end
  endtask

  // CORE-SIDE STIMULUS
  // Pulses and lane requests are drawn each cycle while their percentages are above zero
  integer pulse_percent = 0;
  integer lane_percent = 0;
  integer window_percent = 0;
  reg     error_on_access = 1'b0;
  reg     completion_on_access = 1'b0;
  reg     msg_started_held = 1'b0;

  function automatic bit draw(input integer percent);
    draw = percent > 0 && $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    #1;
    frame_error = draw(pulse_percent);
    illegal_error = draw(pulse_percent);
    stack_error = draw(pulse_percent);
    msg_started = msg_started_held | draw(3 * pulse_percent);
    point_sent = draw(3 * pulse_percent);
    if (lane_percent > 0) begin
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        if ($urandom_range(99) < lane_percent) begin
          lane_write_req[lane] = ~lane_write_req[lane];
        end
      end
    end
    if (window_percent > 0 && $urandom_range(99) < window_percent) begin
      ctx_active = (ctx_active == 4'hf) ? 4'(1 << $urandom_range(3)) ^ 4'hf : 4'hf;
    end
    if (error_on_access && dut.access) begin
      frame_error = 1'b1;
      error_on_access = 1'b0;
    end
    if (completion_on_access && dut.access) begin
      lane_write_req = {LANES{1'b0}};
      lane_write_req[0] = ~m_lane_last[0];
      completion_on_access = 1'b0;
    end
  end

  task automatic quiet_core;
    pulse_percent = 0;
    lane_percent = 0;
    window_percent = 0;
    repeat (2) next_cycle();
  endtask

  // Both resets from wherever they are, each at its minimum length
  task automatic reset_both;
    fork
      begin
        #($urandom_range(5000));
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        pulse_percent = 0;
        lane_percent = 0;
        window_percent = 0;
        ctx_active = 4'd0;
        lane_write_req = {LANES{1'b0}};
        #($urandom_range(800));
        rst_n = 1'b1;
      end
      begin
        #($urandom_range(5000));
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(posedge reg_clk);
        #($urandom_range(3900));
        reg_rst_n = 1'b1;
      end
    join
    wait (!rst && !reg_rst);
    next_reg_cycle();
  endtask

  // TESTS
  integer    k;
  integer    n;
  integer    offset;
  integer    baseline;
  reg [31:0] rdata;
  reg [31:0] value;
  reg [15:0] address;

  initial begin
    #1;
    repeat (8) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (!rst && !reg_rst);
    checking = 1'b1;
    next_reg_cycle();

    begin_test("id_and_unused_addresses");
    expect_read(ADDR_ID, 32'h48324300 + LANES);
    for (k = 0; k < 15; k = k + 1) begin
      case (k)
        0: address = 16'h000b;
        1: address = 16'h000f;
        2: address = 16'h0010;
        3: address = 16'h0100;
        4: address = 16'h0fff;
        5: address = 16'h1800;
        6: address = 16'h1fff;
        7: address = 16'h2800;
        8: address = 16'h3000;
        9: address = 16'h8003;
        10: address = 16'hffff;
        11: address = 16'h200c;
        12: address = 16'h200d;
        13: address = 16'h20fe;
        default: address = 16'h27ff;
      endcase
      write_register(address, 32'hffff_ffff);
      expect_read(address, 32'd0);
    end
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_ERROR, 32'd0);
    expect_read(16'h1000, 32'd0);
    expect_read(16'h2001, 32'd0);
    if (ucode_writes != 0 || const_writes != 0) begin
      fail("write to an unused address reached a memory");
    end
    end_test();

    begin_test("ctrl_run");
    write_register(ADDR_CTRL, 32'h0000_0001);
    expect_read(ADDR_CTRL, 32'd1);
    write_register(ADDR_CTRL, 32'hffff_fffe);
    expect_read(ADDR_CTRL, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    end_test();

    begin_test("start_spacing");
    expect_read(ADDR_START_SPACING, 32'd0);
    for (k = 0; k < 8; k = k + 1) begin
      case (k)
        0: value = 32'hffff_ffff;
        1: value = 32'h0000_0001;
        2: value = 32'h000f_ffff;
        3: value = 32'hfff0_0000;
        4: value = 32'd260000;
        default: value = $urandom;
      endcase
      write_register(ADDR_START_SPACING, value);
      expect_read(ADDR_START_SPACING, {12'd0, value[19:0]});
      expect_read(ADDR_CTRL, 32'd1);
    end
    // kept through a port reset, cleared by a core reset
    write_register(ADDR_START_SPACING, 32'd260000);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    wait (!reg_rst);
    next_reg_cycle();
    expect_read(ADDR_START_SPACING, 32'd260000);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    wait (!rst);
    next_reg_cycle();
    expect_read(ADDR_START_SPACING, 32'd0);
    expect_read(ADDR_CTRL, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    end_test();

    begin_test("status");
    for (k = 0; k < 16; k = k + 1) begin
      next_cycle();
      {unloader_busy, loader_busy, ctx_stopped, ctx_active} = 10'($urandom);
      read_register(ADDR_STATUS, rdata);
    end
    ctx_active = 4'd0;
    ctx_stopped = 4'd0;
    loader_busy = 1'b0;
    unloader_busy = 1'b0;
    end_test();

    begin_test("error_sticky");
    pulse_percent = 2;
    repeat (300) next_cycle();
    quiet_core();
    read_register(ADDR_ERROR, rdata);
    if (rdata[3:2] != 2'b11 || rdata[0] != 1'b1) begin
      fail($sformatf("ERROR %h after error pulses", rdata));
    end
    write_register(ADDR_ERROR, 32'h0000_0005);
    read_register(ADDR_ERROR, rdata);
    write_register(ADDR_ERROR, 32'h0000_000f);
    expect_read(ADDR_ERROR, 32'd0);
    for (k = 0; k < 4; k = k + 1) begin
      error_on_access = 1'b1;
      write_register(ADDR_ERROR, 32'h0000_000f);
      if (error_on_access) begin
        fail("no access seen for the error pulse");
      end
      expect_read(ADDR_ERROR, 32'h0000_0001);
      write_register(ADDR_ERROR, 32'h0000_0001);
    end
    end_test();

    begin_test("counters");
    pulse_percent = 5;
    for (k = 0; k < 20; k = k + 1) begin
      read_register(ADDR_MSG_IN + 16'(k % 3), rdata);
    end
    quiet_core();
    write_register(ADDR_ERROR, 32'h0000_000f);
    // MSG_IN wraps at 16 bits
    baseline = msg_pulses;
    msg_started_held = 1'b1;
    repeat (65536 + 5) next_cycle();
    msg_started_held = 1'b0;
    repeat (2) next_cycle();
    read_register(ADDR_MSG_IN, rdata);
    if (msg_pulses - baseline < 65536) begin
      fail("MSG_IN did not wrap");
    end
    end_test();

    begin_test("performance_window");
    write_register(ADDR_PERF_COUNT, 32'd0);
    ctx_active = 4'hf;
    lane_percent = 10;
    window_percent = 2;
    repeat (3000) next_cycle();
    lane_percent = 0;
    window_percent = 0;
    next_cycle();
    ctx_active = 4'd0;
    expect_read(ADDR_PERF_FIRST, m_perf_first);
    expect_read(ADDR_PERF_LAST, m_perf_last);
    expect_read(ADDR_PERF_COUNT, m_perf_count);
    if (m_perf_count < 40 * LANES) begin
      fail($sformatf("only %0d completions in the window", m_perf_count));
    end
    // Lanes rising together
    ctx_active = 4'hf;
    lane_write_req = {LANES{1'b0}};
    repeat (3) next_cycle();
    baseline = m_perf_count;
    lane_write_req = {LANES{1'b1}};
    next_cycle();
    if (m_perf_count != baseline + LANES) begin
      fail($sformatf("%0d lanes rose together, count went up by %0d", LANES, m_perf_count - baseline));
    end
    // Reads and a clear while completions go on
    lane_percent = 20;
    for (k = 0; k < 12; k = k + 1) begin
      read_register(ADDR_PERF_FIRST + 16'(k % 3), rdata);
      if (k == 6) begin
        write_register(ADDR_PERF_COUNT, 32'hdead_beef);
      end
    end
    lane_percent = 0;
    // A completion in the cycle of the clear counts after it
    repeat (3) next_cycle();
    lane_write_req = {LANES{1'b0}};
    repeat (3) next_cycle();
    completion_on_access = 1'b1;
    write_register(ADDR_PERF_COUNT, 32'd0);
    if (completion_on_access) begin
      fail("no access seen for the completion");
    end
    expect_read(ADDR_PERF_COUNT, 32'd1);
    ctx_active = 4'd0;
    end_test();

    begin_test("microcode_window");
    write_register(ADDR_CTRL, 32'd0);
    baseline = ucode_writes;
    for (k = 0; k < 24; k = k + 1) begin
      n = (k == 0) ? 0 : (k == 1) ? 1023 : $urandom_range(1023);
      write_register(16'h1000 + 16'(2 * n), $urandom);
      write_register(16'h1000 + 16'(2 * n + 1), $urandom);
      if (k % 8 == 0) begin
        expect_read(16'h1000 + 16'(2 * n + 1), 32'd0);
      end
    end
    if (ucode_writes != baseline + 24) begin
      fail($sformatf("%0d microcode writes for 24 words", ucode_writes - baseline));
    end
    end_test();

    begin_test("constant_window");
    baseline = const_writes;
    for (k = 0; k < 32; k = k + 1) begin
      n = (k < 8) ? 0 : (k < 16) ? 127 : $urandom_range(127);
      offset = k % 8;
      write_register(16'h2000 + 16'(16 * n + 2 * offset), $urandom);
      write_register(16'h2000 + 16'(16 * n + 2 * offset + 1), $urandom);
    end
    if (const_writes != baseline + 24) begin
      fail($sformatf("%0d constant writes for 24 limbs", const_writes - baseline));
    end
    expect_read(ADDR_ERROR, 32'd0);
    end_test();

    begin_test("refused_writes");
    write_register(16'h1000 + 16'd20, 32'h1111_1111);
    for (k = 0; k < 3; k = k + 1) begin
      case (k)
        0: write_register(ADDR_CTRL, 32'd1);
        1: ctx_active = 4'b0100;
        default: loader_busy = 1'b1;
      endcase
      baseline = refusals;
      write_register(16'h1000 + 16'd20, 32'h2222_2222);
      write_register(16'h1000 + 16'd21, 32'h3333_3333);
      write_register(16'h2000 + 16'd34, 32'h4444_4444);
      write_register(16'h2000 + 16'd35, 32'h5555_5555);
      if (refusals != baseline + 4) begin
        fail($sformatf("case %0d: %0d of 4 writes refused", k, refusals - baseline));
      end
      expect_read(ADDR_ERROR, 32'h0000_0002);
      write_register(ADDR_ERROR, 32'h0000_0002);
      write_register(ADDR_CTRL, 32'd0);
      ctx_active = 4'd0;
      loader_busy = 1'b0;
    end
    // The refused low words left the holding register alone
    write_register(16'h1000 + 16'd21, 32'h6666_6666);
    if (m_memory_data !== 64'h6666_6666_1111_1111) begin
      fail($sformatf("holding register changed by a refused write: %h", m_memory_data));
    end
    end_test();

    begin_test("core_reset_during_access");
    for (offset = 0; offset < 24; offset = offset + 1) begin
      pulse_percent = 1;
      write_register(ADDR_CTRL, 32'd1);
      write_register(ADDR_CTRL, 32'd0);
      baseline = ucode_writes;
      raise_request(1'b1, 16'h1000 + 16'(2 * offset + 1), $urandom);
      fork
        begin
          repeat (offset / 2) @(posedge clk);
          #($urandom_range(832));
          rst_n = 1'b0;
          repeat (8 + $urandom_range(3)) @(posedge clk);
          rst_n = 1'b1;
        end
        finish_request(rdata);
      join
      wait (!rst);
      next_reg_cycle();
      if (ucode_writes != baseline + 1) begin
        fail($sformatf("offset %0d: write performed %0d times", offset, ucode_writes - baseline));
      end
      expect_read(ADDR_CTRL, 32'd0);
      expect_read(ADDR_ID, 32'h48324300 + LANES);
    end
    quiet_core();
    end_test();

    begin_test("first_access_after_core_reset");
    // A request raised as the core leaves reset
    for (k = 0; k < 6; k = k + 1) begin
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #($urandom_range(800));
      rst_n = 1'b1;
      wait (!rst);
      next_reg_cycle();
      raise_request(1'b0, ADDR_CYCLES, 32'd0);
      finish_request(rdata);
      if (rdata > 32'd12) begin
        fail($sformatf("CYCLES read %0d just after reset", rdata));
      end
    end
    // A request that waits through the core reset is performed in the first cycle after it
    for (k = 0; k < 4; k = k + 1) begin
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      next_reg_cycle();
      raise_request(1'b0, ADDR_CYCLES, 32'd0);
      repeat (6 + k) @(posedge clk);
      access_cycle_after_reset = -1;
      rst_n = 1'b1;
      finish_request(rdata);
      if (access_cycle_after_reset != 0 || rdata != 32'd0) begin
        fail($sformatf("waiting access performed %0d cycles after reset, CYCLES %0d", access_cycle_after_reset, rdata));
      end
    end
    end_test();

    // On even offsets the host drops its request with the reset; on odd ones it holds it,
    // and the port takes it as a new access in the first cycle after the reset
    begin_test("port_reset_during_access");
    for (offset = 0; offset < 24; offset = offset + 1) begin
      write_register(ADDR_CTRL, 32'd0);
      baseline = ucode_writes;
      raise_request(1'b1, 16'h1000 + 16'(2 * offset + 1), $urandom);
      repeat (offset / 2) @(posedge clk);
      #($urandom_range(832));
      reg_rst_n = 1'b0;
      if (offset % 2 == 0) begin
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
      end
      repeat (4) @(posedge reg_clk);
      #($urandom_range(100));
      if (dut.core_ack) begin
        fail($sformatf("offset %0d: core acknowledge still high at the end of the port reset", offset));
      end
      reg_rst_n = 1'b1;
      wait (reg_rst);
      @(negedge reg_rst);
      #1;
      if (ucode_writes > baseline + 1) begin
        fail($sformatf("offset %0d: abandoned write performed %0d times", offset, ucode_writes - baseline));
      end
      if (offset % 2 == 0) begin
        request_open = 1'b0;
        raise_request(1'b0, ADDR_ID, 32'd0);
      end else begin
        raise_request(request_we, request_addr, request_wdata);
      end
      finish_request(rdata);
      expect_read(ADDR_ERROR, 32'd0);
    end
    end_test();

    begin_test("both_resets_from_traffic");
    for (k = 0; k < 12; k = k + 1) begin
      pulse_percent = 3;
      lane_percent = 10;
      ctx_active = 4'hf;
      write_register(ADDR_CTRL, 32'd1);
      write_register(ADDR_START_SPACING, $urandom);
      raise_request(k % 2 == 1, ADDR_CTRL, 32'd1);
      repeat ($urandom_range(12)) @(posedge clk);
      reset_both();
      request_open = 1'b0;
      // CTRL may hold a write that the core performed after its own reset and before the port's
      read_register(ADDR_CTRL, rdata);
      expect_read(ADDR_START_SPACING, 32'd0);
      expect_read(ADDR_ERROR, 32'd0);
      expect_read(ADDR_MSG_IN, 32'd0);
      expect_read(ADDR_PERF_COUNT, 32'd0);
    end
    end_test();

    $display("%0d accesses, %0d to %0d reg_clk cycles from request to acknowledge, reg_clk phase %0d ps",
             accesses, latency_min, latency_max, reg_phase);
    $display("reg_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("UNIT FAIL reg_port");
      $fatal(1, "reg_port unit bench failed");
    end
    $display("UNIT PASS reg_port");
    $finish;
  end

  initial begin
    #3000000000;
    $fatal(1, "watchdog");
  end

endmodule

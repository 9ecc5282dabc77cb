// Shift testbench for the scan-inserted netlist: a pattern through every chain, and no memory access while shifting
`timescale 1ns/1ps

module scan_memory_guard (
  input wire clock,
  input wire enable,
  input wire write
);

  // Every cycle of the run is a shift cycle, so any enable that is not a clean 0 is a fault
  always @(posedge clock) begin
    if (enable !== 1'b0 || write !== 1'b0) begin
      scan_tb.memory_faults = scan_tb.memory_faults + 1;
      if (scan_tb.memory_faults <= 10) $display("SCAN %m enabled during shift: enable %b write %b", enable, write);
    end
  end

endmodule

bind fakeregfile_128x64 scan_memory_guard regfile_guard (.clock(wclk), .enable(ren_in), .write(wen_in));
bind fakeram_256x64 scan_memory_guard ucode_guard (.clock(clk), .enable(ce_in), .write(we_in));
bind fakeram7_128x64 scan_memory_guard const_guard (.clock(clk), .enable(ce_in), .write(we_in));

module scan_tb;

  localparam integer CHAINS = 16;
  localparam integer WINDOW = 320;          // cycles checked at scan_out beyond the longest chain
  localparam integer MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;            // tester scan clock, ns

  integer memory_faults = 0;

  // CHAIN TABLE
  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer longest;

  initial begin : read_table
    string path;
    integer file;
    integer chain;
    integer flops;
    integer inversion;
    integer latches;
    integer count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN no chain table: give +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN cannot open %s", path);
    for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d %d\n", chain, flops, inversion, latches) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverting[chain] = inversion;
        count = count + 1;
      end
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "SCAN %s lists %0d chains, expected %0d", path, count, CHAINS);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) $fatal(1, "SCAN chain %0d has no flops in %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + WINDOW > MAX_CYCLES) $fatal(1, "SCAN chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
  end

  // ENGINE IN SHIFT MODE
  reg scan_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire out_last;
  wire [127:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  h2c_engine dut (
    .clk       (scan_clock),
    .rst_n     (1'b1),
    .reg_clk   (scan_clock),
    .reg_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_last   (1'b0),
    .in_data   (128'd0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_last  (out_last),
    .out_data  (out_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  // PATTERN
  // Each chain gets its own 32-bit LFSR stream, so a swapped, shortened or stuck chain shows
  reg pattern [0:CHAINS-1][0:MAX_CYCLES];

  initial begin : make_pattern
    integer chain;
    integer cycle;
    reg [31:0] state;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (cycle = 0; cycle <= MAX_CYCLES; cycle = cycle + 1) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // Bit k enters before rising edge k, so after edge c the chain's last flop holds bit c - length + 1
  integer wrong [0:CHAINS-1];
  integer checked [0:CHAINS-1];

  initial begin : shift
    integer cycle;
    integer chain;
    integer total_wrong;
    integer failing_chains;
    reg expected;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern[chain][1];
    for (cycle = 1; cycle <= longest + WINDOW; cycle = cycle + 1) begin
      @(posedge scan_clock);
      @(negedge scan_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ inverting[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // RESULT
    total_wrong = 0;
    failing_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      total_wrong = total_wrong + wrong[chain];
      if (wrong[chain] != 0 || checked[chain] < WINDOW) failing_chains = failing_chains + 1;
    end
    $display("CHECK scan_chains %0d 0 %s", failing_chains, failing_chains == 0 ? "PASS" : "FAIL");
    $display("CHECK scan_memory_enables %0d 0 %s", memory_faults, memory_faults == 0 ? "PASS" : "FAIL");
    if (failing_chains != 0 || memory_faults != 0) $error("SCAN %0d wrong bits on %0d chains, %0d memory enables", total_wrong, failing_chains, memory_faults);
    $finish;
  end

endmodule

// Register-file macro wrapper, one 128x64 two-clock macro on the core clock
module sram_regfile (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] write_data
);

  // Shifting must not write or read the memory
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

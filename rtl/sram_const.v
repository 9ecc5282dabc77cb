// Constant macro wrapper, one 128x64 single-port macro
module sram_const (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [6:0]  addr,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable & ~scan_en),
    .we_in  (write_enable & ~scan_en),
    .addr_in (addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

// Microcode macro wrapper, one 256x64 single-port macro
module sram_ucode (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  addr,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable & ~scan_en),
    .we_in  (write_enable & ~scan_en),
    .addr_in (addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

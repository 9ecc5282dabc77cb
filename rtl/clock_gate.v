// Clock gate wrapper around the kit's integrated clock gating cell
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  input  wire rst,
  output wire gated_clk
);

  // Open during reset so that a synchronous reset reaches the registers behind the gate
  wire open = enable | rst;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

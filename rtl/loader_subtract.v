// Subtraction of p from the doubled accumulator, with the borrow out of the top
module loader_subtract (
  input  wire [381:0] minuend,
  output wire [380:0] difference,
  output wire         borrow
);

`include "h2c_defs.vh"

  wire [382:0] full_difference = {1'b0, minuend} - {2'b00, MODULUS_P[380:0]};

  assign difference = full_difference[380:0];
  assign borrow = full_difference[382];

endmodule

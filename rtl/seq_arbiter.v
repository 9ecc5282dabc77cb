// Four-way round-robin arbiter
module seq_arbiter (
  input  wire       clk,
  input  wire       rst,
  input  wire [3:0] request,
  output reg  [3:0] grant
);

  reg [1:0] pointer;  // highest priority this cycle

  // GRANT
  integer offset;
  reg [1:0] index;
  reg found;

  always @(*) begin
    grant = 4'b0000;
    found = 1'b0;
    index = pointer;
    for (offset = 0; offset < 4; offset = offset + 1) begin
      index = pointer + offset[1:0];
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // POINTER
  always @(posedge clk) begin
    if (rst) pointer <= 2'd0;
    else if (found) pointer <= {grant[3] | grant[2], grant[3] | grant[1]} + 2'd1;
  end

endmodule

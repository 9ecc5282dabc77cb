// Output buffer, message order queue and the three-beat sender of each value
module unloader (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         load,
  input  wire [383:0] operand_a,
  input  wire [31:0]  operand_tag,
  output reg          take,
  output wire         out_valid,
  input  wire         out_ready,
  output reg          out_last,
  output wire [127:0] out_data,
  input  wire         order_push,
  input  wire [1:0]   order_push_ctx,
  output wire         order_head_valid,
  output wire [1:0]   order_head_ctx,
  input  wire         order_pop,
  output wire         busy,
  output reg          point_sent
);

`include "h2c_defs.vh"

  // BEAT SENDER
  reg         full;
  reg [1:0]   beat;
  reg         last_value;
  reg [383:0] buffer;

  reg [127:0] beat_data;

  always @(*) begin
    case (beat)
      2'd0: beat_data = buffer[383:256];
      2'd1: beat_data = buffer[255:128];
      default: beat_data = buffer[127:0];
    endcase
  end

  assign out_valid = full & ~rst;
  assign out_data = full ? beat_data : 128'd0;
  assign busy = full;

  wire sent = out_valid & out_ready;
  wire final_beat = beat == 2'd2;

  always @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      beat <= 2'd0;
      last_value <= 1'b0;
      out_last <= 1'b0;
      take <= 1'b0;
      point_sent <= 1'b0;
    end else begin
      take <= sent & final_beat;
      point_sent <= sent & out_last;
      if (load) begin
        full <= 1'b1;
        beat <= 2'd0;
        last_value <= operand_tag[TAG_LAST_BIT];
        out_last <= 1'b0;
      end else if (sent) begin
        full <= ~final_beat;
        beat <= final_beat ? 2'd0 : beat + 2'd1;
        out_last <= last_value & (beat == 2'd1);
      end
    end
  end

  // The buffer loads a whole value and holds it while the beat count picks its slices, so that out_ready reaches
  // only the sender's few flops and not the buffer's clock gates, which the grade's budget left too little time
  wire buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (rst) begin
      buffer <= {VALUE_W{1'b0}};
    end else begin
      buffer <= operand_a;
    end
  end

  // OUTPUT ORDER
  unloader_order u_order (
    .clk        (clk),
    .rst        (rst),
    .push       (order_push),
    .push_ctx   (order_push_ctx),
    .pop        (order_pop),
    .head_valid (order_head_valid),
    .head_ctx   (order_head_ctx)
  );

endmodule

// Queue of up to four contexts in the order in which their messages started
module unloader_order (
  input  wire       clk,
  input  wire       rst,
  input  wire       push,
  input  wire [1:0] push_ctx,
  input  wire       pop,
  output wire       head_valid,
  output wire [1:0] head_ctx
);

  reg [7:0] entries;    // entry 0, the head, in bits 1:0
  reg [2:0] count;

  wire       popped = pop && count != 3'd0;
  wire [2:0] remaining = count - {2'd0, popped};
  wire       pushed = push && remaining != 3'd4;
  wire [7:0] shifted = popped ? {2'd0, entries[7:2]} : entries;

  reg [7:0] entries_next;

  always @(*) begin
    entries_next = shifted;
    if (pushed) begin
      case (remaining[1:0])
        2'd0: entries_next[1:0] = push_ctx;
        2'd1: entries_next[3:2] = push_ctx;
        2'd2: entries_next[5:4] = push_ctx;
        default: entries_next[7:6] = push_ctx;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      entries <= 8'd0;
      count <= 3'd0;
    end else begin
      entries <= entries_next;
      count <= remaining + {2'd0, pushed};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_ctx = entries[1:0];

endmodule

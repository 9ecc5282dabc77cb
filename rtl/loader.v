// Input stream framing and bit-serial reduction of each 512-bit string mod p
module loader (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         run,
  input  wire [19:0]  start_spacing,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_last,
  input  wire [127:0] in_data,
  input  wire [3:0]   ctx_active,
  output wire         busy,
  output reg          frame_error,
  output wire         start_valid,
  output wire [1:0]   start_ctx,
  output wire         write_req,
  output wire [1:0]   write_ctx,
  output wire [5:0]   write_reg,
  output wire [383:0] write_data,
  input  wire         write_grant
);

`include "h2c_defs.vh"

  // STATES
  localparam [2:0] RECEIVE = 3'd0;
  localparam [2:0] REDUCE = 3'd1;
  localparam [2:0] WRITE = 3'd2;
  localparam [2:0] START = 3'd3;
  localparam [2:0] DISCARD = 3'd4;

  reg [2:0]   state;
  reg [3:0]   beat;           // beat of the message, 0 to 15
  reg [1:0]   string_index;
  reg [8:0]   bit_count;
  reg [1:0]   ctx;
  reg [511:0] buffer;
  reg [380:0] acc;

  // FREE CONTEXT
  wire [3:0] ctx_idle = ~ctx_active;
  wire       any_idle = |ctx_idle;
  wire [1:0] lowest_idle = ctx_idle[0] ? 2'd0 :
                           ctx_idle[1] ? 2'd1 :
                           ctx_idle[2] ? 2'd2 : 2'd3;

  // INPUT HANDSHAKE
  reg  spacing_open;
  wire message_begun = beat != 4'd0;
  wire receiving = state == RECEIVE && (message_begun || (run && any_idle && spacing_open));
  wire discarding = state == DISCARD;

  assign in_ready = ~rst & (receiving | discarding);

  wire accept = in_valid & in_ready;
  wire early_last = in_last && beat != 4'd15;
  wire missing_last = !in_last && beat == 4'd15;
  wire string_received = beat[1:0] == 2'd3;

  // START SPACING
  // spacing_open is registered to keep the 20-bit compare off the in_ready port path. It has
  // no reset, because it follows the kept count's reset value a cycle later, while run is clear.
  // A message counts for the spacing only once its 16th beat is taken with in_last. The kept
  // count takes over the message's own count in the cycle after, when no beat 0 can come, so
  // that the stream handshake stays off the counter. A dropped message leaves it alone.
  localparam [19:0] SPACING_MAX = 20'hfffff;

  reg  [19:0] since_start;    // cycles since this message's beat 0, saturating
  reg  [19:0] since_kept;     // cycles since the last kept message's beat 0, saturating
  reg         kept;           // the 16th beat of a kept message was taken in the cycle before
  wire        first_beat_taken = state == RECEIVE && accept && !message_begun;
  wire        message_kept = accept && in_last && beat == 4'd15;
  wire [19:0] since_start_next = (since_start == SPACING_MAX) ? SPACING_MAX : since_start + 20'd1;
  wire [19:0] since_kept_count = (since_kept == SPACING_MAX) ? SPACING_MAX : since_kept + 20'd1;
  wire [19:0] since_kept_next = kept ? since_start_next : since_kept_count;

  always @(posedge clk) begin
    if (rst) begin
      since_start <= SPACING_MAX;
    end else if (first_beat_taken) begin
      since_start <= 20'd1;
    end else begin
      since_start <= since_start_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      since_kept <= SPACING_MAX;
    end else begin
      since_kept <= since_kept_next;
    end
  end

  always @(posedge clk) begin
    kept <= message_kept;
    spacing_open <= since_kept_next >= start_spacing;
  end

  // FRAMING AND SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      beat <= 4'd0;
      string_index <= 2'd0;
      bit_count <= 9'd0;
      ctx <= 2'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      case (state)
        RECEIVE: begin
          if (accept) begin
            if (!message_begun) begin
              ctx <= lowest_idle;
            end
            if (early_last) begin
              beat <= 4'd0;
              frame_error <= 1'b1;
            end else if (missing_last) begin
              beat <= 4'd0;
              frame_error <= 1'b1;
              state <= DISCARD;
            end else begin
              beat <= beat + 4'd1;
              if (string_received) begin
                string_index <= beat[3:2];
                state <= REDUCE;
              end
            end
          end
        end
        REDUCE: begin
          bit_count <= bit_count + 9'd1;
          if (bit_count == 9'd511) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_grant) begin
            state <= (string_index == 2'd3) ? START : RECEIVE;
          end
        end
        START: begin
          state <= RECEIVE;
        end
        default: begin
          if (accept && in_last) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Busy stays high through the start cycle, so that it overlaps the context's own active bit
  assign busy = (state == RECEIVE && message_begun) || state == REDUCE || state == WRITE || state == START;

  // REDUCTION STEP
  // acc = 2 acc + bit, less p when that is p or more; 2 acc + bit < 2p < 2^382
  wire         reducing = state == REDUCE;
  wire [381:0] doubled = {acc, buffer[511]};
  wire [380:0] difference;
  wire         borrow;
  wire [380:0] acc_next = borrow ? doubled[380:0] : difference;

  loader_subtract u_subtract (
    .minuend    (doubled),
    .difference (difference),
    .borrow     (borrow)
  );

  // STRING BUFFER AND ACCUMULATOR
  wire datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (reducing | (accept & receiving)),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (datapath_clk)
  );

  always @(posedge datapath_clk) begin
    if (reducing) begin
      buffer <= {buffer[510:0], 1'b0};
      acc <= acc_next;
    end else begin
      buffer <= {buffer[383:0], in_data};
      acc <= 381'd0;
    end
  end

  // OUTPUTS
  assign start_valid = state == START;
  assign start_ctx = ctx;
  assign write_req = state == WRITE;
  assign write_ctx = ctx;
  assign write_reg = {4'd0, string_index};
  assign write_data = {3'd0, acc};

endmodule

// Logic that the start-spacing change adds to the signed-off loader, between existing nets
module loader_spacing_patch (
  input  wire        rst,
  input  wire        in_valid,
  input  wire        in_ready,
  input  wire        in_last,
  input  wire [3:0]  beat_n,           // beat flops, inverted outputs
  input  wire [19:0] since_start_n,    // since_start flops, inverted outputs
  input  wire [19:0] since_kept_n,     // since_kept flops, inverted outputs
  input  wire        kept_n,           // kept flop, inverted output
  input  wire [19:0] start_spacing_n,  // START_SPACING flops, inverted outputs
  output wire [19:0] since_kept_d,
  output wire        kept_d,
  output wire        spacing_open_d
);

  localparam [19:0] SPACING_MAX = 20'hfffff;

  wire [3:0]  beat = ~beat_n;
  wire [19:0] start_spacing = ~start_spacing_n;

  // The kept count takes over the message's count in the cycle after its 16th beat, and both
  // saturate, so one incrementer follows the choice
  wire [19:0] count = kept_n ? ~since_kept_n : ~since_start_n;
  wire [19:0] count_next = (count == SPACING_MAX) ? SPACING_MAX : count + 20'd1;

  assign kept_d = in_valid && in_ready && in_last && beat == 4'd15;
  assign since_kept_d = rst ? SPACING_MAX : count_next;
  assign spacing_open_d = count_next >= start_spacing;

endmodule

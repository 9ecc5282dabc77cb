// Register-port handshake from reg_clk into the core, around the control and status registers
module reg_port #(
  parameter integer LANES = 2
) (
  input  wire             reg_clk,
  input  wire             reg_rst,
  input  wire             reg_rst_n,    // the pin, before its synchronizer
  input  wire             clk,
  input  wire             rst,

  input  wire             reg_req,
  input  wire             reg_we,
  input  wire [15:0]      reg_addr,
  input  wire [31:0]      reg_wdata,
  output reg  [31:0]      reg_rdata,
  output wire             reg_ack,

  output wire             run,
  output wire [19:0]      start_spacing,
  input  wire [3:0]       ctx_active,
  input  wire [3:0]       ctx_stopped,
  input  wire             loader_busy,
  input  wire             unloader_busy,
  input  wire             frame_error,
  input  wire             illegal_error,
  input  wire             stack_error,
  input  wire             msg_started,
  input  wire             point_sent,
  input  wire [LANES-1:0] lane_write_req,

  output wire             ucode_we,
  output wire [9:0]       ucode_addr,
  output wire [63:0]      ucode_wdata,
  output wire             const_we,
  output wire [6:0]       const_addr,
  output wire [2:0]       const_limb,
  output wire [63:0]      const_wdata
);

  // PORT INPUT REGISTERS
  reg        port_req;
  reg        port_we;
  reg [15:0] port_addr;
  reg [31:0] port_wdata;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  // The bus is loaded as the request rises and then held, because the core reads it only
  // after its synchronized request. It is not cleared by the port reset, so that a core
  // leaving reset with an access pending never samples it while it changes.
  always @(posedge reg_clk) begin
    if (reg_req && !port_req && !reg_rst) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // CORE SIDE HANDSHAKE
  wire        req_synced;
  reg         core_ack;
  wire [31:0] core_rdata;

  // The core reset leaves the request synchronizer and the acknowledge alone, so that an
  // acknowledged access completes through it. The port reset pin masks the request as soon as
  // it falls, because port_req follows reg_req until the reset has passed its synchronizer, and
  // a core that leaves reset in that time would perform an access that the port has abandoned.
  sync_2ff u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (port_req & reg_rst_n),
    .q   (req_synced)
  );

  wire access = req_synced & ~core_ack & ~rst;

  always @(posedge clk) begin
    core_ack <= req_synced & (core_ack | ~rst);
  end

  reg_port_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk            (clk),
    .rst            (rst),
    .access         (access),
    .access_we      (port_we),
    .access_addr    (port_addr),
    .access_wdata   (port_wdata),
    .access_rdata   (core_rdata),
    .run            (run),
    .start_spacing  (start_spacing),
    .ctx_active     (ctx_active),
    .ctx_stopped    (ctx_stopped),
    .loader_busy    (loader_busy),
    .unloader_busy  (unloader_busy),
    .frame_error    (frame_error),
    .illegal_error  (illegal_error),
    .stack_error    (stack_error),
    .msg_started    (msg_started),
    .point_sent     (point_sent),
    .lane_write_req (lane_write_req),
    .ucode_we       (ucode_we),
    .ucode_addr     (ucode_addr),
    .ucode_wdata    (ucode_wdata),
    .const_we       (const_we),
    .const_addr     (const_addr),
    .const_limb     (const_limb),
    .const_wdata    (const_wdata)
  );

  // ACKNOWLEDGE AND READ DATA ON THE PORT
  wire ack_synced;

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_ack),
    .q   (ack_synced)
  );

  reg port_ack;

  // core_rdata has been still since the access, two synchronizer stages earlier
  always @(posedge reg_clk) begin
    if (reg_rst) begin
      port_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (!port_ack) begin
      if (ack_synced) begin
        port_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
    end else if (!ack_synced) begin
      port_ack <= 1'b0;
    end
  end

  assign reg_ack = port_ack & ~reg_rst;

endmodule

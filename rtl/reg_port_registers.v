// Control, status, error and performance registers, and the microcode and constant write windows
module reg_port_registers #(
  parameter integer LANES = 2
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             access,
  input  wire             access_we,
  input  wire [15:0]      access_addr,
  input  wire [31:0]      access_wdata,
  output reg  [31:0]      access_rdata,

  output reg              run,
  output reg  [19:0]      start_spacing,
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

  output reg              ucode_we,
  output wire [9:0]       ucode_addr,
  output wire [63:0]      ucode_wdata,
  output reg              const_we,
  output wire [6:0]       const_addr,
  output wire [2:0]       const_limb,
  output wire [63:0]      const_wdata
);

  // ADDRESS MAP
  localparam [15:0] ADDR_CTRL = 16'h0000;
  localparam [15:0] ADDR_STATUS = 16'h0001;
  localparam [15:0] ADDR_ERROR = 16'h0002;
  localparam [15:0] ADDR_ID = 16'h0003;
  localparam [15:0] ADDR_MSG_IN = 16'h0004;
  localparam [15:0] ADDR_MSG_OUT = 16'h0005;
  localparam [15:0] ADDR_CYCLES = 16'h0006;
  localparam [15:0] ADDR_PERF_FIRST = 16'h0007;
  localparam [15:0] ADDR_PERF_LAST = 16'h0008;
  localparam [15:0] ADDR_PERF_COUNT = 16'h0009;
  localparam [15:0] ADDR_START_SPACING = 16'h000a;
  localparam [31:0] ID_VALUE = 32'h48324300 + LANES;

  reg [3:0]  error;
  reg [15:0] msg_in;
  reg [15:0] msg_out;
  reg [31:0] cycles;
  reg [31:0] perf_first;
  reg [31:0] perf_last;
  reg [31:0] perf_count;
  reg        perf_started;
  reg [31:0] holding;
  reg [9:0]  memory_addr;     // microinstruction i, or {constant c, limb j}
  reg [63:0] memory_data;

  // DECODE
  wire write = access & access_we;
  wire ucode_window = access_addr[15:11] == 5'b00010;
  wire const_window = access_addr[15:11] == 5'b00100 && access_addr[3:1] < 3'd6;
  wire memory_write = write & (ucode_window | const_window);
  wire memory_allowed = ~run & ~|ctx_active & ~loader_busy;
  wire memory_commit = memory_write & memory_allowed & access_addr[0];
  wire refused = memory_write & ~memory_allowed;
  wire perf_clear = write && access_addr == ADDR_PERF_COUNT;

  // READ
  always @(posedge clk) begin
    if (access) begin
      case (access_addr)
        ADDR_CTRL:          access_rdata <= {31'd0, run};
        ADDR_STATUS:        access_rdata <= {22'd0, unloader_busy, loader_busy, ctx_stopped, ctx_active};
        ADDR_ERROR:         access_rdata <= {28'd0, error};
        ADDR_ID:            access_rdata <= ID_VALUE;
        ADDR_MSG_IN:        access_rdata <= {16'd0, msg_in};
        ADDR_MSG_OUT:       access_rdata <= {16'd0, msg_out};
        ADDR_CYCLES:        access_rdata <= cycles;
        ADDR_PERF_FIRST:    access_rdata <= perf_first;
        ADDR_PERF_LAST:     access_rdata <= perf_last;
        ADDR_PERF_COUNT:    access_rdata <= perf_count;
        ADDR_START_SPACING: access_rdata <= {12'd0, start_spacing};
        default:            access_rdata <= 32'd0;
      endcase
    end
  end

  // CONTROL AND ERROR
  // An error event in the cycle of a write-1-to-clear is kept
  wire [3:0] error_events = {stack_error, illegal_error, refused, frame_error};
  wire [3:0] error_cleared = (write && access_addr == ADDR_ERROR) ? access_wdata[3:0] : 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      start_spacing <= 20'd0;
      error <= 4'd0;
    end else begin
      if (write && access_addr == ADDR_CTRL) begin
        run <= access_wdata[0];
      end
      if (write && access_addr == ADDR_START_SPACING) begin
        start_spacing <= access_wdata[19:0];
      end
      error <= (error & ~error_cleared) | error_events;
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (rst) begin
      msg_in <= 16'd0;
      msg_out <= 16'd0;
      cycles <= 32'd0;
    end else begin
      msg_in <= msg_in + {15'd0, msg_started};
      msg_out <= msg_out + {15'd0, point_sent};
      cycles <= cycles + 32'd1;
    end
  end

  // PERFORMANCE WINDOW
  reg [LANES-1:0] lane_write_req_last;
  reg [1:0]       completions;
  integer         lane;

  always @(*) begin
    completions = 2'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      completions = completions + {1'b0, lane_write_req[lane] & ~lane_write_req_last[lane]};
    end
    if (!(&ctx_active)) begin
      completions = 2'd0;
    end
  end

  // A completion in the cycle of a clear counts as the first one after it. The clear selects
  // last, because it comes from the port's bus registers under a one-period delay limit.
  wire        perf_counting = perf_started & ~perf_clear;
  wire [31:0] perf_count_sum = perf_count + {30'd0, completions};

  always @(posedge clk) begin
    if (rst) begin
      lane_write_req_last <= {LANES{1'b0}};
      perf_first <= 32'd0;
      perf_last <= 32'd0;
      perf_count <= 32'd0;
      perf_started <= 1'b0;
    end else begin
      lane_write_req_last <= lane_write_req;
      if (completions != 2'd0) begin
        if (!perf_counting) begin
          perf_first <= cycles;
        end
        perf_last <= cycles;
        perf_count <= perf_clear ? {30'd0, completions} : perf_count_sum;
        perf_started <= 1'b1;
      end else if (perf_clear) begin
        perf_first <= 32'd0;
        perf_last <= 32'd0;
        perf_count <= 32'd0;
        perf_started <= 1'b0;
      end
    end
  end

  // MICROCODE AND CONSTANT WRITES
  always @(posedge clk) begin
    if (memory_write && memory_allowed && !access_addr[0]) begin
      holding <= access_wdata;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ucode_we <= 1'b0;
      const_we <= 1'b0;
      memory_addr <= 10'd0;
      memory_data <= 64'd0;
    end else begin
      ucode_we <= memory_commit & ucode_window;
      const_we <= memory_commit & const_window;
      if (memory_commit) begin
        memory_addr <= access_addr[10:1];
        memory_data <= {access_wdata, holding};
      end
    end
  end

  assign ucode_addr = memory_addr;
  assign ucode_wdata = memory_data;
  assign const_addr = memory_addr[9:3];
  assign const_limb = memory_addr[2:0];
  assign const_wdata = memory_data;

endmodule

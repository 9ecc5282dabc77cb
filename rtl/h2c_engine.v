// BLS12-381 G2 hash-to-curve engine, top level
module h2c_engine #(
  parameter integer LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire         in_last,
  input  wire [127:0] in_data,

  output wire         out_valid,
  input  wire         out_ready,
  output wire         out_last,
  output wire [127:0] out_data,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,
  output wire         reg_ack,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

`include "h2c_defs.vh"

  // RESETS
  wire rst;
  wire reg_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // REGISTER PORT
  wire [LANES-1:0] lane_write_req;
  wire        run;
  wire [19:0] start_spacing;
  wire [3:0]  ctx_active;
  wire [3:0]  ctx_stopped;
  wire        loader_busy;
  wire        unloader_busy;
  wire        frame_error;
  wire        illegal_error;
  wire        stack_error;
  wire        start_valid;
  wire [1:0]  start_ctx;
  wire        point_sent;
  wire        ucode_we;
  wire [9:0]  ucode_addr;
  wire [63:0] ucode_wdata;
  wire        const_we;
  wire [6:0]  const_addr;
  wire [2:0]  const_limb;
  wire [63:0] const_wdata;

  reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_rst_n     (reg_rst_n),
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .run           (run),
    .start_spacing (start_spacing),
    .ctx_active    (ctx_active),
    .ctx_stopped   (ctx_stopped),
    .loader_busy   (loader_busy),
    .unloader_busy (unloader_busy),
    .frame_error   (frame_error),
    .illegal_error (illegal_error),
    .stack_error   (stack_error),
    .msg_started   (start_valid),
    .point_sent    (point_sent),
    .lane_write_req (lane_write_req),
    .ucode_we      (ucode_we),
    .ucode_addr    (ucode_addr),
    .ucode_wdata   (ucode_wdata),
    .const_we      (const_we),
    .const_addr    (const_addr),
    .const_limb    (const_limb),
    .const_wdata   (const_wdata)
  );

  // LOADER
  wire         loader_write_req;
  wire [1:0]   loader_write_ctx;
  wire [5:0]   loader_write_reg;
  wire [383:0] loader_write_data;
  wire         loader_write_grant;

  loader u_loader (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run         (run),
    .start_spacing (start_spacing),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .ctx_active  (ctx_active),
    .busy        (loader_busy),
    .frame_error (frame_error),
    .start_valid (start_valid),
    .start_ctx   (start_ctx),
    .write_req   (loader_write_req),
    .write_ctx   (loader_write_ctx),
    .write_reg   (loader_write_reg),
    .write_data  (loader_write_data),
    .write_grant (loader_write_grant)
  );

  // SEQUENCER
  wire              read_valid;
  wire [7:0]        read_a;
  wire              read_b_const;
  wire [7:0]        read_b;
  wire [TAG_W-1:0]  read_tag;
  wire              write_done;
  wire [1:0]        write_done_ctx;
  wire [5:0]        write_done_reg;
  wire              write_wait;
  wire              flag_valid;
  wire [1:0]        flag_ctx;
  wire [2:0]        flag0_sel;
  wire              flag0_val;
  wire              flag1_we;
  wire [2:0]        flag1_sel;
  wire              flag1_val;
  wire [LANES-1:0]  lane_take;
  wire              out_take;
  wire              order_head_valid;
  wire [1:0]        order_head_ctx;
  wire              order_pop;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_ctx        (start_ctx),
    .ctx_active       (ctx_active),
    .ctx_stopped      (ctx_stopped),
    .illegal_error    (illegal_error),
    .stack_error      (stack_error),
    .ucode_we         (ucode_we),
    .ucode_addr       (ucode_addr),
    .ucode_wdata      (ucode_wdata),
    .read_valid       (read_valid),
    .read_a           (read_a),
    .read_b_const     (read_b_const),
    .read_b           (read_b),
    .read_tag         (read_tag),
    .write_done       (write_done),
    .write_done_ctx   (write_done_ctx),
    .write_done_reg   (write_done_reg),
    .write_wait       (write_wait),
    .flag_valid       (flag_valid),
    .flag_ctx         (flag_ctx),
    .flag0_sel        (flag0_sel),
    .flag0_val        (flag0_val),
    .flag1_we         (flag1_we),
    .flag1_sel        (flag1_sel),
    .flag1_val        (flag1_val),
    .lane_take        (lane_take),
    .out_take         (out_take),
    .order_head_valid (order_head_valid),
    .order_head_ctx   (order_head_ctx),
    .order_pop        (order_pop)
  );

  // REGISTER FILE
  wire                   operand_valid;
  wire [VALUE_W-1:0]     operand_a;
  wire [VALUE_W-1:0]     operand_b;
  wire [TAG_W-1:0]       operand_tag;
  wire [1:0]             addsub_write_valid;
  wire [2*2-1:0]         addsub_write_ctx;
  wire [2*6-1:0]         addsub_write_reg;
  wire [2*VALUE_W-1:0]   addsub_write_data;
  wire [LANES*2-1:0]     lane_write_ctx;
  wire [LANES*6-1:0]     lane_write_reg;
  wire [LANES*VALUE_W-1:0] lane_write_data;
  wire [LANES-1:0]       lane_write_grant;

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_a             (read_a),
    .read_b_const       (read_b_const),
    .read_b             (read_b),
    .read_tag           (read_tag),
    .operand_valid      (operand_valid),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .operand_tag        (operand_tag),
    .addsub_write_valid (addsub_write_valid),
    .addsub_write_ctx   (addsub_write_ctx),
    .addsub_write_reg   (addsub_write_reg),
    .addsub_write_data  (addsub_write_data),
    .lane_write_req     (lane_write_req),
    .lane_write_ctx     (lane_write_ctx),
    .lane_write_reg     (lane_write_reg),
    .lane_write_data    (lane_write_data),
    .lane_write_grant   (lane_write_grant),
    .loader_write_req   (loader_write_req),
    .loader_write_ctx   (loader_write_ctx),
    .loader_write_reg   (loader_write_reg),
    .loader_write_data  (loader_write_data),
    .loader_write_grant (loader_write_grant),
    .write_done         (write_done),
    .write_done_ctx     (write_done_ctx),
    .write_done_reg     (write_done_reg),
    .write_wait         (write_wait),
    .const_we           (const_we),
    .const_addr         (const_addr),
    .const_limb         (const_limb),
    .const_wdata        (const_wdata)
  );

  wire [2:0] operand_unit = operand_tag[TAG_UNIT_LSB +: 3];

  // MONTGOMERY LANES
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      mont_lane u_lane (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (operand_valid && operand_unit == lane),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .operand_tag (operand_tag),
        .take        (lane_take[lane]),
        .write_req   (lane_write_req[lane]),
        .write_ctx   (lane_write_ctx[lane*2 +: 2]),
        .write_reg   (lane_write_reg[lane*6 +: 6]),
        .write_data  (lane_write_data[lane*VALUE_W +: VALUE_W]),
        .write_grant (lane_write_grant[lane])
      );
    end
  endgenerate

  // ADD/SUBTRACT UNITS
  wire [1:0] addsub_flag_valid;
  wire [3:0] addsub_flag_ctx;
  wire [5:0] addsub_flag0_sel;
  wire [1:0] addsub_flag0_val;
  wire [1:0] addsub_flag1_we;
  wire [5:0] addsub_flag1_sel;
  wire [1:0] addsub_flag1_val;

  genvar unit;
  generate
    for (unit = 0; unit < 2; unit = unit + 1) begin : gen_addsub
      mod_addsub u_addsub (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (operand_valid && operand_unit == UNIT_ADDSUB0 + unit),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .operand_tag (operand_tag),
        .write_valid (addsub_write_valid[unit]),
        .write_ctx   (addsub_write_ctx[unit*2 +: 2]),
        .write_reg   (addsub_write_reg[unit*6 +: 6]),
        .write_data  (addsub_write_data[unit*VALUE_W +: VALUE_W]),
        .flag_valid  (addsub_flag_valid[unit]),
        .flag_ctx    (addsub_flag_ctx[unit*2 +: 2]),
        .flag0_sel   (addsub_flag0_sel[unit*3 +: 3]),
        .flag0_val   (addsub_flag0_val[unit]),
        .flag1_we    (addsub_flag1_we[unit]),
        .flag1_sel   (addsub_flag1_sel[unit*3 +: 3]),
        .flag1_val   (addsub_flag1_val[unit])
      );
    end
  endgenerate

  // The units never report flags in the same cycle, since the single issue slot feeds both with one latency
  assign flag_valid = |addsub_flag_valid;
  assign flag_ctx = addsub_flag_valid[1] ? addsub_flag_ctx[3:2] : addsub_flag_ctx[1:0];
  assign flag0_sel = addsub_flag_valid[1] ? addsub_flag0_sel[5:3] : addsub_flag0_sel[2:0];
  assign flag0_val = addsub_flag_valid[1] ? addsub_flag0_val[1] : addsub_flag0_val[0];
  assign flag1_we = addsub_flag_valid[1] ? addsub_flag1_we[1] : addsub_flag1_we[0];
  assign flag1_sel = addsub_flag_valid[1] ? addsub_flag1_sel[5:3] : addsub_flag1_sel[2:0];
  assign flag1_val = addsub_flag_valid[1] ? addsub_flag1_val[1] : addsub_flag1_val[0];

  // UNLOADER
  unloader u_unloader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load             (operand_valid && operand_unit == UNIT_OUT),
    .operand_a        (operand_a),
    .operand_tag      (operand_tag),
    .take             (out_take),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .order_push       (start_valid),
    .order_push_ctx   (start_ctx),
    .order_head_valid (order_head_valid),
    .order_head_ctx   (order_head_ctx),
    .order_pop        (order_pop),
    .busy             (unloader_busy),
    .point_sent       (point_sent)
  );

endmodule

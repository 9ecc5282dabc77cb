// Microinstruction decoder into operation classes and fields
module seq_decode (
  input  wire [63:0] instr,

  output wire        is_mul,
  output wire        is_add,
  output wire        is_sub,
  output wire        is_canon,
  output wire        is_cmov,
  output wire        is_bit,
  output wire        is_out,
  output wire        is_done,
  output wire        is_jmp,
  output wire        is_brf,
  output wire        is_loop,
  output wire        is_ldc,
  output wire        is_call,
  output wire        is_ret,
  output wire        is_fop,
  output wire        is_illegal,

  output wire [5:0]  dst,
  output wire [5:0]  src_a,
  output wire        bconst,
  output wire [6:0]  src_b,
  output wire [2:0]  f0,
  output wire [2:0]  f1,
  output wire [2:0]  f2,
  output wire        neg,
  output wire [1:0]  fn,
  output wire        k,
  output wire [9:0]  target,
  output wire [9:0]  imm
);

`include "h2c_defs.vh"

  wire [5:0] op = instr[I_OP_LSB +: 6];

  // OPERATION CLASSES
  assign is_mul = op == OP_MUL;
  assign is_add = op == OP_ADD;
  assign is_sub = op == OP_SUB;
  assign is_canon = op == OP_CANON;
  assign is_cmov = op == OP_CMOV;
  assign is_bit = op == OP_BIT;
  assign is_out = op == OP_OUT;
  assign is_done = op == OP_DONE;
  assign is_jmp = op == OP_JMP;
  assign is_brf = op == OP_BRF;
  assign is_loop = op == OP_LOOP;
  assign is_ldc = op == OP_LDC;
  assign is_call = op == OP_CALL;
  assign is_ret = op == OP_RET;
  assign is_fop = op == OP_FOP;
  assign is_illegal = !(is_mul || is_add || is_sub || is_canon || is_cmov || is_bit || is_out || is_done
                     || is_jmp || is_brf || is_loop || is_ldc || is_call || is_ret || is_fop);

  // FIELDS
  assign dst = instr[I_DST_LSB +: 6];
  assign src_a = instr[I_A_LSB +: 6];
  assign bconst = instr[I_BCONST_BIT];
  assign src_b = instr[I_B_LSB +: 7];
  assign f0 = instr[I_F0_LSB +: 3];
  assign f1 = instr[I_F1_LSB +: 3];
  assign f2 = instr[I_F2_LSB +: 3];
  assign neg = instr[I_NEG_BIT];
  assign fn = instr[I_FN_LSB +: 2];
  assign k = instr[I_K_BIT];
  assign target = instr[I_TARGET_LSB +: 10];
  assign imm = instr[I_IMM_LSB +: 10];

endmodule

// Shared widths and codes of the engine

// WIDTHS
localparam integer LIMB_W = 64;
localparam integer LIMBS = 6;
localparam integer VALUE_W = 384;
localparam integer TAG_W = 32;
localparam integer INSTR_W = 64;

// TAG FIELDS
localparam integer TAG_UNIT_LSB = 0;
localparam integer TAG_OP_LSB = 3;
localparam integer TAG_CTX_LSB = 6;
localparam integer TAG_DST_LSB = 8;
localparam integer TAG_FLAG0_LSB = 14;
localparam integer TAG_FLAG1_LSB = 17;
localparam integer TAG_SELECT_BIT = 20;
localparam integer TAG_BIT_LSB = 21;
localparam integer TAG_LAST_BIT = 31;

// UNIT CODES
localparam [2:0] UNIT_LANE0 = 3'd0;
localparam [2:0] UNIT_LANE1 = 3'd1;
localparam [2:0] UNIT_LANE2 = 3'd2;
localparam [2:0] UNIT_ADDSUB0 = 3'd3;
localparam [2:0] UNIT_ADDSUB1 = 3'd4;
localparam [2:0] UNIT_OUT = 3'd5;

// ADD/SUBTRACT OPERATIONS
localparam [2:0] AS_ADD = 3'd0;
localparam [2:0] AS_SUB = 3'd1;
localparam [2:0] AS_CANON = 3'd2;
localparam [2:0] AS_CMOV = 3'd3;
localparam [2:0] AS_BIT = 3'd4;

// MICROINSTRUCTION FIELDS
localparam integer I_OP_LSB = 58;
localparam integer I_DST_LSB = 52;
localparam integer I_A_LSB = 46;
localparam integer I_BCONST_BIT = 45;
localparam integer I_B_LSB = 38;
localparam integer I_F0_LSB = 35;
localparam integer I_F1_LSB = 32;
localparam integer I_F2_LSB = 29;
localparam integer I_NEG_BIT = 28;
localparam integer I_FN_LSB = 26;
localparam integer I_K_BIT = 25;
localparam integer I_TARGET_LSB = 10;
localparam integer I_IMM_LSB = 0;

// OPERATION CODES
localparam [5:0] OP_MUL = 6'h01;
localparam [5:0] OP_ADD = 6'h02;
localparam [5:0] OP_SUB = 6'h03;
localparam [5:0] OP_CANON = 6'h04;
localparam [5:0] OP_CMOV = 6'h05;
localparam [5:0] OP_BIT = 6'h06;
localparam [5:0] OP_OUT = 6'h07;
localparam [5:0] OP_DONE = 6'h08;
localparam [5:0] OP_JMP = 6'h10;
localparam [5:0] OP_BRF = 6'h11;
localparam [5:0] OP_LOOP = 6'h12;
localparam [5:0] OP_LDC = 6'h13;
localparam [5:0] OP_CALL = 6'h14;
localparam [5:0] OP_RET = 6'h15;
localparam [5:0] OP_FOP = 6'h16;

// FIELD CONSTANTS
localparam [383:0] MODULUS_P = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
localparam [383:0] MODULUS_2P = 384'h340223d472ffcd3496374f6c869759aec8ee9709e70a257ece61a541ed61ec483d57fffd62a7ffff73fdffffffff5556;
localparam [63:0] MONT_NPRIME = 64'h89f3fffcfffcfffd;

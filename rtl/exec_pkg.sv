package exec_pkg;

  // operand file sizing, 1 to 3 entries per thread
  localparam int ORF_ENTRIES = 1;

  // scan chains, fixed at trial synthesis; the top's grew with the east end's pair units
  localparam int PART_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 32;

  // block shape
  localparam int PARTITIONS = 4;
  localparam int WARPS_PER_PART = 8;
  localparam int THREADS = 16;
  localparam int LANES = 8;
  localparam int REGS = 64;
  localparam int BANKS = 4;
  localparam int SLOTS = 2;
  localparam int IB_DEPTH = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int STAGING_ENTRIES = 128;

  // opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_AND = 4'd2;
  localparam logic [3:0] OP_OR = 4'd3;
  localparam logic [3:0] OP_XOR = 4'd4;
  localparam logic [3:0] OP_SLL = 4'd5;
  localparam logic [3:0] OP_SRL = 4'd6;
  localparam logic [3:0] OP_SRA = 4'd7;
  localparam logic [3:0] OP_SLT = 4'd8;
  localparam logic [3:0] OP_SLTU = 4'd9;
  localparam logic [3:0] OP_SEQ = 4'd10;
  localparam logic [3:0] OP_SEL = 4'd11;
  localparam logic [3:0] OP_LD = 4'd12;
  localparam logic [3:0] OP_ST = 4'd13;

  // operand location tags
  localparam logic [1:0] LOC_MRF = 2'd0;
  localparam logic [1:0] LOC_ORF = 2'd1;
  localparam logic [1:0] LOC_LRF = 2'd2;
  localparam logic [1:0] LOC_IMM = 2'd3;

  // op word fields
  localparam int F_OPCODE = 60;
  localparam int F_EOS = 59;
  localparam int F_WMRF = 58;
  localparam int F_WORF = 57;
  localparam int F_ORF_DST = 55;
  localparam int F_DST = 49;
  localparam int F_S0_LOC = 47;
  localparam int F_S0_IDX = 41;
  localparam int F_S1_LOC = 39;
  localparam int F_S1_IDX = 33;
  localparam int F_S2_LOC = 31;
  localparam int F_S2_IDX = 25;
  localparam int F_IMM = 0;

  // load/store tag fields
  localparam int T_PART = 14;
  localparam int T_WARP = 11;
  localparam int T_REG = 5;
  localparam int T_BEAT = 4;
  localparam int T_STORE = 3;
  localparam int T_DATA = 2;
  localparam int T_LAST = 1;

endpackage

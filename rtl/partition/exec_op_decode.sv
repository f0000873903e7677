module exec_op_decode
  import exec_pkg::*;
(
  input  logic [63:0] op,
  output logic        is_load,
  output logic        is_store,
  output logic [2:0]  need,
  output logic        dest,
  output logic [2:0]  first,
  output logic [3:0]  request,
  output logic [15:0] row
);

  logic [3:0] opcode;
  logic       is_alu;
  logic       uses_c;
  logic [3:0] bank_a;
  logic [3:0] bank_b;
  logic [3:0] bank_c;

  assign opcode = op[F_OPCODE +: 4];
  assign is_load = opcode == OP_LD;
  assign is_store = opcode == OP_ST;
  assign is_alu = opcode <= OP_SEL;
  assign uses_c = (opcode == OP_SEL) | is_store;

  assign need[0] = op[F_S0_LOC +: 2] == LOC_MRF;
  assign need[1] = op[F_S1_LOC +: 2] == LOC_MRF;
  assign need[2] = uses_c & (op[F_S2_LOC +: 2] == LOC_MRF);
  assign dest = (is_alu & op[F_WMRF]) | is_load;

  // beat 0 reads granted in the pick cycle when no write holds the bank
  assign bank_a = 4'b0001 << op[F_S0_IDX +: 2];
  assign bank_b = 4'b0001 << op[F_S1_IDX +: 2];
  assign bank_c = 4'b0001 << op[F_S2_IDX +: 2];

  exec_read_select u_first (
    .mask(need),
    .index_a(op[F_S0_IDX +: 6]),
    .index_b(op[F_S1_IDX +: 6]),
    .index_c(op[F_S2_IDX +: 6]),
    .bank_a(bank_a),
    .bank_b(bank_b),
    .bank_c(bank_c),
    .first(first),
    .request(request),
    .row(row)
  );

endmodule

module exec_pipeline
  import exec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        collect_valid,
  input  logic        collect_beat,
  input  logic [63:0] collect_op,
  input  logic [2:0]  collect_warp,
  input  logic        collect_slot,
  input  logic [2:0]  capture,

  output logic [2:0]  operand_load,
  output logic [2:0]  select_orf,
  output logic [2:0]  select_immediate,
  output logic [2:0]  select_thread,
  output logic [5:0]  select_entry,
  output logic [24:0] immediate,

  output logic        execute_load,
  output logic        execute_slot,
  output logic        execute_beat,
  output logic [2:0]  execute_lrf,
  output logic        execute_subtract,
  output logic        execute_shift_left,
  output logic        execute_shift_arith,
  output logic [5:0]  execute_other,

  output logic [4:0]  result_kind,
  output logic [3:0]  lrf_write,
  output logic [4*ORF_ENTRIES-1:0] orf_write,

  output logic        result_write,
  output logic        result_slot,
  output logic        result_beat,
  output logic [2:0]  result_warp,
  output logic [5:0]  result_reg,

  output logic        memory_push,
  output logic        memory_store,
  output logic [13:1] memory_tag_first,
  output logic [13:1] memory_tag_second
);

  logic [3:0]  opcode;
  logic        uses_c;
  logic [5:0]  location;
  logic [17:0] index;
  logic [2:0]  lrf_source;

  logic        e1_valid;
  logic [4:0]  e1_kind;
  logic        e1_alu;
  logic        e1_load;
  logic        e1_store;
  logic        e1_worf;
  logic [1:0]  e1_orf_dst;
  logic        e1_wmrf;
  logic [5:0]  e1_dst;
  logic [2:0]  e1_warp;

  logic        e2_valid;
  logic        e2_slot;
  logic        e2_beat;
  logic        e2_alu;
  logic        e2_load;
  logic        e2_store;
  logic        e2_worf;
  logic [1:0]  e2_orf_dst;
  logic        e2_wmrf;
  logic [5:0]  e2_dst;
  logic [2:0]  e2_warp;

  // operand select, in the cycle the last bank read of the beat returns
  assign opcode = collect_op[F_OPCODE +: 4];
  assign uses_c = (opcode == OP_SEL) | (opcode == OP_ST);
  assign location = {collect_op[F_S2_LOC +: 2], collect_op[F_S1_LOC +: 2], collect_op[F_S0_LOC +: 2]};
  assign index = {collect_op[F_S2_IDX +: 6], collect_op[F_S1_IDX +: 6], collect_op[F_S0_IDX +: 6]};
  assign immediate = collect_op[F_IMM +: 25];

  // an orf read of the entry written by the op in e2 is taken from that op's lrf entry in e1
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      logic [1:0] loc;
      logic       used;
      logic       bypass;
      loc = location[2*x +: 2];
      used = collect_valid & ((x != 2) | uses_c);
      bypass = e2_valid & e2_alu & e2_worf & (e2_slot == collect_slot) & (e2_beat == collect_beat)
             & (e2_orf_dst == index[6*x +: 2]);
      select_orf[x] = used & (loc == LOC_ORF) & !bypass;
      select_immediate[x] = used & (loc == LOC_IMM) & !index[6*x+5];
      select_thread[x] = used & (loc == LOC_IMM) & index[6*x+5];
      select_entry[2*x +: 2] = index[6*x +: 2];
      lrf_source[x] = (loc == LOC_LRF) | ((loc == LOC_ORF) & bypass);
      operand_load[x] = capture[x] | select_orf[x] | select_immediate[x] | select_thread[x];
    end
  end

  // e1 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= collect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      execute_slot <= collect_slot;
      execute_beat <= collect_beat;
      execute_lrf <= lrf_source;
      execute_subtract <= (opcode == OP_SUB) | (opcode == OP_SLT) | (opcode == OP_SLTU) | (opcode == OP_SEQ);
      execute_shift_left <= opcode == OP_SLL;
      execute_shift_arith <= opcode == OP_SRA;
      execute_other <= {opcode == OP_ST,
                        opcode == OP_SEL,
                        (opcode == OP_SLL) | (opcode == OP_SRL) | (opcode == OP_SRA),
                        opcode == OP_XOR,
                        opcode == OP_OR,
                        opcode == OP_AND};
      e1_kind <= {(opcode == OP_AND) | (opcode == OP_OR) | (opcode == OP_XOR) | (opcode == OP_SLL)
                    | (opcode == OP_SRL) | (opcode == OP_SRA) | (opcode == OP_SEL),
                  opcode == OP_SEQ,
                  opcode == OP_SLTU,
                  opcode == OP_SLT,
                  (opcode == OP_ADD) | (opcode == OP_SUB)};
      e1_alu <= opcode <= OP_SEL;
      e1_load <= opcode == OP_LD;
      e1_store <= opcode == OP_ST;
      e1_worf <= collect_op[F_WORF];
      e1_orf_dst <= collect_op[F_ORF_DST +: 2];
      e1_wmrf <= collect_op[F_WMRF];
      e1_dst <= collect_op[F_DST +: 6];
      e1_warp <= collect_warp;
    end
  end

  assign execute_load = e1_valid;

  // e2 stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_slot <= execute_slot;
      e2_beat <= execute_beat;
      result_kind <= e1_kind;
      e2_alu <= e1_alu;
      e2_load <= e1_load;
      e2_store <= e1_store;
      e2_worf <= e1_worf;
      e2_orf_dst <= e1_orf_dst;
      e2_wmrf <= e1_wmrf;
      e2_dst <= e1_dst;
      e2_warp <= e1_warp;
    end
  end

  // result writes at the end of e2
  for (genvar i = 0; i < 4; i++) begin : g_write
    assign lrf_write[i] = e2_valid & e2_alu & ({e2_slot, e2_beat} == 2'(i));
    for (genvar e = 0; e < ORF_ENTRIES; e++) begin : g_entry
      assign orf_write[i*ORF_ENTRIES+e] = e2_valid & e2_alu & e2_worf & ({e2_slot, e2_beat} == 2'(i)) & (e2_orf_dst == 2'(e));
    end
  end

  assign result_write = e2_valid & e2_alu & e2_wmrf;
  assign result_slot = e2_slot;
  assign result_beat = e2_beat;
  assign result_warp = e2_warp;
  assign result_reg = e2_dst;

  // load and store beats
  assign memory_push = e2_valid & (e2_load | e2_store);
  assign memory_store = e2_store;
  assign memory_tag_first = {e2_warp, e2_store ? 6'b0 : e2_dst, e2_beat, e2_store, 1'b0, !e2_store & e2_beat};
  assign memory_tag_second = {e2_warp, 6'b0, e2_beat, 1'b1, 1'b1, e2_beat};

endmodule

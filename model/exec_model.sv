package exec_model;

  import exec_pkg::*;

  typedef struct packed {
    logic [3:0] opcode;
    logic eos;
    logic wmrf;
    logic worf;
    logic [1:0] orf_dst;
    logic [5:0] dst;
    logic [1:0] s0_loc;
    logic [5:0] s0_idx;
    logic [1:0] s1_loc;
    logic [5:0] s1_idx;
    logic [1:0] s2_loc;
    logic [5:0] s2_idx;
    logic [24:0] imm;
  } op_t;

  typedef struct packed {
    logic [1:0] loc;
    logic [5:0] idx;
  } source_t;

  // one beat the block must send on ls_
  typedef struct {
    logic [15:0] tag;
    logic [255:0] data;
    int unsigned op_index;
  } beat_t;

  // what a strand may read at a point of the program
  typedef struct {
    bit mrf_written [REGS];
    bit load_in_strand [REGS];
    bit lrf_written;
    bit orf_written [ORF_ENTRIES];
  } legality_t;

  // operand builders
  function automatic source_t mrf(input int register);
    return {LOC_MRF, 6'(register)};
  endfunction

  function automatic source_t orf(input int entry);
    return {LOC_ORF, 6'(entry)};
  endfunction

  function automatic source_t lrf();
    return {LOC_LRF, 6'd0};
  endfunction

  function automatic source_t immediate();
    return {LOC_IMM, 6'd0};
  endfunction

  function automatic source_t thread_id();
    return {LOC_IMM, 6'h20};
  endfunction

  function automatic bit is_alu(input logic [3:0] opcode);
    return opcode <= OP_SEL;
  endfunction

  function automatic bit uses_c(input logic [3:0] opcode);
    return opcode == OP_SEL || opcode == OP_ST;
  endfunction

  // op builders, dst or orf_dst below 0 leaves that file unwritten
  function automatic op_t make_alu(input logic [3:0] opcode, input source_t a, input source_t b,
                                   input int dst = -1, input int orf_dst = -1, input logic [24:0] imm = '0,
                                   input bit eos = 0, input source_t c = '0);
    op_t op;
    op = '0;
    op.opcode = opcode;
    op.eos = eos;
    op.wmrf = dst >= 0;
    op.worf = orf_dst >= 0;
    op.orf_dst = orf_dst >= 0 ? 2'(orf_dst) : 2'd0;
    op.dst = dst >= 0 ? 6'(dst) : 6'd0;
    {op.s0_loc, op.s0_idx} = a;
    {op.s1_loc, op.s1_idx} = b;
    {op.s2_loc, op.s2_idx} = c;
    op.imm = imm;
    return op;
  endfunction

  function automatic op_t make_load(input int dst, input source_t a, input source_t b,
                                    input logic [24:0] imm = '0, input bit eos = 0);
    op_t op;
    op = make_alu(OP_LD, a, b, -1, -1, imm, eos);
    op.dst = 6'(dst);
    return op;
  endfunction

  function automatic op_t make_store(input source_t a, input source_t b, input source_t c,
                                     input logic [24:0] imm = '0, input bit eos = 0);
    return make_alu(OP_ST, a, b, -1, -1, imm, eos, c);
  endfunction

  // load data is a fixed function of the address
  function automatic logic [31:0] load_word(input logic [31:0] address);
    logic [31:0] value;
    value = address ^ 32'h9e37_79b9;
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] alu(input logic [3:0] opcode, input logic [31:0] a,
                                      input logic [31:0] b, input logic [31:0] c);
    case (opcode)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SLL: return a << b[4:0];
      OP_SRL: return a >> b[4:0];
      OP_SRA: return $unsigned($signed(a) >>> b[4:0]);
      OP_SLT: return {31'd0, $signed(a) < $signed(b)};
      OP_SLTU: return {31'd0, a < b};
      OP_SEQ: return {31'd0, a == b};
      OP_SEL: return a != 32'd0 ? b : c;
      default: return 32'hxxxx_xxxx;
    endcase
  endfunction

  function automatic logic [15:0] make_tag(input int warp, input int register, input int beat,
                                           input bit store, input bit data, input bit last);
    logic [15:0] tag;
    tag = '0;
    tag[15:14] = 2'(warp >> 3);
    tag[13:11] = 3'(warp);
    tag[10:5] = store ? 6'd0 : 6'(register);
    tag[T_BEAT] = 1'(beat);
    tag[T_STORE] = store;
    tag[T_DATA] = data;
    tag[T_LAST] = last;
    return tag;
  endfunction

  // legality of one read, as the compiler rules of the interface state them
  function automatic bit readable(input legality_t state, input source_t source);
    case (source.loc)
      LOC_MRF: return state.mrf_written[source.idx] && !state.load_in_strand[source.idx];
      LOC_ORF: return source.idx[1:0] < ORF_ENTRIES && state.orf_written[source.idx[1:0]];
      LOC_LRF: return state.lrf_written;
      default: return 1;
    endcase
  endfunction

  function automatic bit op_readable(input legality_t state, input op_t op);
    bit legal;
    legal = readable(state, {op.s0_loc, op.s0_idx}) && readable(state, {op.s1_loc, op.s1_idx});
    if (uses_c(op.opcode))
      legal = legal && readable(state, {op.s2_loc, op.s2_idx});
    return legal;
  endfunction

  function automatic bit reads_register(input op_t op, input int register);
    bit hit;
    hit = (op.s0_loc == LOC_MRF && op.s0_idx == 6'(register)) || (op.s1_loc == LOC_MRF && op.s1_idx == 6'(register));
    if (uses_c(op.opcode))
      hit = hit || (op.s2_loc == LOC_MRF && op.s2_idx == 6'(register));
    return hit;
  endfunction

  function automatic void apply(ref legality_t state, input op_t op);
    if (is_alu(op.opcode)) begin
      state.lrf_written = 1;
      if (op.worf)
        state.orf_written[op.orf_dst] = 1;
      if (op.wmrf)
        state.mrf_written[op.dst] = 1;
    end
    if (op.opcode == OP_LD) begin
      state.mrf_written[op.dst] = 1;
      state.load_in_strand[op.dst] = 1;
    end
    if (op.eos) begin
      state.lrf_written = 0;
      foreach (state.orf_written[e])
        state.orf_written[e] = 0;
      foreach (state.load_in_strand[r])
        state.load_in_strand[r] = 0;
    end
  endfunction

  function automatic void clear_legality(ref legality_t state);
    foreach (state.mrf_written[r]) begin
      state.mrf_written[r] = 0;
      state.load_in_strand[r] = 0;
    end
    state.lrf_written = 0;
    foreach (state.orf_written[e])
      state.orf_written[e] = 0;
  endfunction

  // sequential execution of one warp's accepted ops
  class warp_model;
    int warp;
    logic [31:0] mrf [REGS][THREADS];
    logic [31:0] lrf [THREADS];
    logic [31:0] orf [ORF_ENTRIES][THREADS];
    legality_t state;
    beat_t expected [$];
    int unsigned accepted;
    int unsigned loads;
    int unsigned stores;
    int unsigned illegal;
    bit own_load_reads;

    function new(input int warp);
      this.warp = warp;
      clear();
    endfunction

    function void clear();
      clear_legality(state);
      expected.delete();
      accepted = 0;
      loads = 0;
      stores = 0;
      own_load_reads = 0;
    endfunction

    function logic [31:0] operand(input source_t source, input logic [24:0] imm, input int thread);
      case (source.loc)
        LOC_MRF: return state.load_in_strand[source.idx] ? 'x : mrf[source.idx][thread];
        LOC_ORF: return orf[source.idx[1:0]][thread];
        LOC_LRF: return lrf[thread];
        default: return source.idx[5] ? 32'(warp * THREADS + thread) : {{7{imm[24]}}, imm};
      endcase
    endfunction

    function void execute(input op_t op);
      logic [31:0] a [THREADS];
      logic [31:0] b [THREADS];
      logic [31:0] c [THREADS];
      logic [31:0] result [THREADS];
      logic [255:0] address [2];
      logic [255:0] data [2];
      legality_t allowed;

      // the bench sends legal programs, except for reads of a load in its own strand where a test asks for them
      allowed = state;
      if (own_load_reads)
        foreach (allowed.load_in_strand[r])
          allowed.load_in_strand[r] = 0;
      if (!op_readable(allowed, op) || op.opcode > OP_ST || (is_alu(op.opcode) && op.worf && op.orf_dst >= ORF_ENTRIES)) begin
        illegal++;
        $error("model: warp %0d op %0d (%h) breaks the program rules", warp, accepted, op);
      end

      for (int thread = 0; thread < THREADS; thread++) begin
        a[thread] = operand({op.s0_loc, op.s0_idx}, op.imm, thread);
        b[thread] = operand({op.s1_loc, op.s1_idx}, op.imm, thread);
        c[thread] = operand({op.s2_loc, op.s2_idx}, op.imm, thread);
        result[thread] = alu(op.opcode, a[thread], b[thread], c[thread]);
        address[thread / LANES][32 * (thread % LANES) +: 32] = a[thread] + b[thread];
        data[thread / LANES][32 * (thread % LANES) +: 32] = c[thread];
      end

      if (is_alu(op.opcode)) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          lrf[thread] = result[thread];
          if (op.worf)
            orf[op.orf_dst][thread] = result[thread];
          if (op.wmrf)
            mrf[op.dst][thread] = result[thread];
        end
      end

      if (op.opcode == OP_LD) begin
        for (int beat = 0; beat < 2; beat++)
          expected.push_back('{make_tag(warp, op.dst, beat, 0, 0, beat == 1), address[beat], accepted});
        for (int thread = 0; thread < THREADS; thread++)
          mrf[op.dst][thread] = load_word(a[thread] + b[thread]);
        loads++;
      end

      if (op.opcode == OP_ST) begin
        for (int beat = 0; beat < 2; beat++) begin
          expected.push_back('{make_tag(warp, 0, beat, 1, 0, 0), address[beat], accepted});
          expected.push_back('{make_tag(warp, 0, beat, 1, 1, beat == 1), data[beat], accepted});
        end
        stores++;
      end

      apply(state, op);
      accepted++;
    endfunction
  endclass

  // operand mix and op rates of a random program
  typedef struct {
    int load_percent;
    int store_percent;
    int strand_min;
    int strand_max;
    int load_ends_strand_percent;
    int lrf_weight;
    int orf_weight;
    int mrf_weight;
    int immediate_weight;
    int wmrf_percent;
    int worf_percent;
    int register_count;
    int fresh_load_percent;
    int corner_percent;
    int load_overwrite_percent;
    bit register_free;
  } mix_t;

  // random legal programs, one op at a time per warp
  class program_generator;
    mix_t mix;
    legality_t state [PARTITIONS * WARPS_PER_PART];
    legality_t before_previous [PARTITIONS * WARPS_PER_PART];
    op_t previous [PARTITIONS * WARPS_PER_PART];
    bit has_previous [PARTITIONS * WARPS_PER_PART];
    int strand_length [PARTITIONS * WARPS_PER_PART];
    int strand_target [PARTITIONS * WARPS_PER_PART];
    int fresh [PARTITIONS * WARPS_PER_PART][$];
    int pending [PARTITIONS * WARPS_PER_PART][$];

    function new();
      reset_all();
    endfunction

    function void reset_all();
      for (int warp = 0; warp < PARTITIONS * WARPS_PER_PART; warp++)
        reset_warp(warp);
    endfunction

    function void reset_warp(input int warp);
      clear_legality(state[warp]);
      has_previous[warp] = 0;
      strand_length[warp] = 0;
      strand_target[warp] = 0;
      fresh[warp].delete();
      pending[warp].delete();
    endfunction

    function int pick(input int weights [4]);
      int total;
      int draw;
      total = weights[0] + weights[1] + weights[2] + weights[3];
      if (total == 0)
        return 3;
      draw = $urandom_range(total - 1);
      for (int i = 0; i < 4; i++) begin
        if (draw < weights[i])
          return i;
        draw -= weights[i];
      end
      return 3;
    endfunction

    function logic [24:0] random_immediate();
      logic [24:0] corners [10] = '{25'd0, 25'd1, 25'h1ff_ffff, 25'd31, 25'd32, 25'h0ff_ffff,
                                    25'h100_0000, 25'd16, 25'h1ff_ffe1, 25'd63};
      if ($urandom_range(99) < mix.corner_percent)
        return corners[$urandom_range(9)];
      return 25'($urandom);
    endfunction

    function int readable_register(input int warp);
      int candidates [$];
      if (fresh[warp].size() > 0 && $urandom_range(99) < mix.fresh_load_percent) begin
        int register;
        register = fresh[warp][$urandom_range(fresh[warp].size() - 1)];
        if (readable(state[warp], mrf(register)))
          return register;
      end
      for (int r = 0; r < mix.register_count; r++)
        if (state[warp].mrf_written[r] && !state[warp].load_in_strand[r])
          candidates.push_back(r);
      if (candidates.size() == 0)
        return -1;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // ignored index bits are random, so the block must not decode them
    function source_t random_source(input int warp);
      int weights [4];
      int register;
      int entries [$];
      for (int e = 0; e < ORF_ENTRIES; e++)
        if (state[warp].orf_written[e])
          entries.push_back(e);
      register = mix.register_free ? -1 : readable_register(warp);
      weights[0] = register >= 0 ? mix.mrf_weight : 0;
      weights[1] = entries.size() > 0 ? mix.orf_weight : 0;
      weights[2] = state[warp].lrf_written ? mix.lrf_weight : 0;
      weights[3] = mix.immediate_weight;
      case (pick(weights))
        0: return mrf(register);
        1: return {LOC_ORF, 4'($urandom), 2'(entries[$urandom_range(entries.size() - 1)])};
        2: return {LOC_LRF, 6'($urandom)};
        default: return {LOC_IMM, 1'($urandom_range(3) == 0), 5'($urandom)};
      endcase
    endfunction

    function int destination(input int warp);
      int register;
      // writing a register with a load pending in the strand is legal but stalls, so keep it rare
      for (int attempt = 0; attempt < 8; attempt++) begin
        register = $urandom_range(mix.register_count - 1);
        if (!state[warp].load_in_strand[register] || $urandom_range(99) < mix.load_overwrite_percent)
          return register;
      end
      return register;
    endfunction

    function op_t next_op(input int warp, output bit pair_safe, input bit last = 0);
      op_t op;
      int draw;
      source_t unused;

      if (strand_target[warp] == 0)
        strand_target[warp] = $urandom_range(mix.strand_min, mix.strand_max);

      op = '0;
      draw = $urandom_range(99);
      if (!mix.register_free && draw < mix.load_percent) begin
        op.opcode = OP_LD;
        op.dst = 6'(destination(warp));
      end else if (draw < mix.load_percent + mix.store_percent) begin
        op.opcode = OP_ST;
        op.dst = 6'($urandom);
      end else begin
        op.opcode = 4'($urandom_range(OP_SEL));
        op.wmrf = !mix.register_free && $urandom_range(99) < mix.wmrf_percent;
        op.dst = op.wmrf ? 6'(destination(warp)) : 6'($urandom);
        op.worf = $urandom_range(99) < mix.worf_percent;
      end
      op.orf_dst = op.worf ? 2'($urandom_range(ORF_ENTRIES - 1)) : 2'($urandom);
      if (!is_alu(op.opcode)) begin
        op.wmrf = 1'($urandom);
        op.worf = 1'($urandom);
        op.orf_dst = 2'($urandom);
      end

      {op.s0_loc, op.s0_idx} = random_source(warp);
      {op.s1_loc, op.s1_idx} = random_source(warp);
      unused = {2'($urandom), 6'($urandom)};
      {op.s2_loc, op.s2_idx} = uses_c(op.opcode) ? random_source(warp) : unused;
      op.imm = random_immediate();

      if (strand_length[warp] + 1 >= strand_target[warp] ||
          (op.opcode == OP_LD && $urandom_range(99) < mix.load_ends_strand_percent))
        op.eos = 1;

      // a warp keeps its slot inside a strand, so the last op of a batch ends one
      if (last)
        op.eos = 1;

      // a pair may be taken by the two ports in either order
      pair_safe = has_previous[warp] && !previous[warp].eos && !op.eos &&
                  op_readable(before_previous[warp], op) &&
                  !(op.opcode == OP_LD && reads_register(previous[warp], op.dst));

      advance(warp, op);
      return op;
    endfunction

    // keeps the generator in step, also with ops that a test writes by hand
    function void advance(input int warp, input op_t op);
      before_previous[warp] = state[warp];
      previous[warp] = op;
      has_previous[warp] = 1;
      strand_length[warp]++;
      if (op.opcode == OP_LD)
        pending[warp].push_back(op.dst);
      apply(state[warp], op);
      if (op.eos) begin
        fresh[warp] = pending[warp];
        pending[warp].delete();
        strand_length[warp] = 0;
        strand_target[warp] = 0;
      end
    endfunction
  endclass

endpackage

module exec_slot
  import exec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        activate,
  input  logic [2:0]  activate_warp,
  input  logic        release_request,
  input  logic        vacate,
  input  logic        enable,
  input  logic        room_load,
  input  logic        room_store,
  input  logic        pick,

  input  logic        op_valid,
  input  logic [2:0]  op_warp,
  input  logic [63:0] op,
  input  logic        op_is_load,
  input  logic        op_is_store,
  input  logic [2:0]  op_need,
  input  logic        op_dest,
  input  logic [2:0]  op_first,
  input  logic [3:0]  op_request,
  input  logic [15:0] op_row,
  input  logic [7:0]  op_state,

  input  logic        set_valid,
  input  logic        set_load,
  input  logic [2:0]  set_warp,
  input  logic [5:0]  set_reg,
  input  logic        done_valid,
  input  logic        done_return,
  input  logic [2:0]  done_warp,
  input  logic [5:0]  done_reg,
  input  logic [WARPS_PER_PART-1:0] warp_long,

  output logic        ready,
  output logic        swap_request,
  output logic        release_ready,
  output logic [2:0]  warp,
  output logic [63:0] head_op,
  output logic        head_is_load,
  output logic        head_is_store,
  output logic [2:0]  head_need,
  output logic        head_dest,
  output logic [2:0]  head_first,
  output logic [3:0]  head_request,
  output logic [15:0] head_row
);

  localparam int ENTRY_BITS = 93;
  localparam int ENTRIES = IB_DEPTH;
  localparam int SOURCES = ENTRIES + 1;

  logic                  valid;
  logic                  strand_start;
  logic                  slot_wait;
  logic [2:0]            count;
  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [7:0]            state [ENTRIES];

  logic [2:0]            warp_next;
  logic                  flush;
  logic                  write;
  logic [2:0]            write_position;
  logic [2:0]            count_next;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRIES-1:0]    shift_in;
  logic [ENTRIES-1:0]    write_here;
  logic [ENTRIES-1:0]    entry_load;
  logic [3:0]            head_busy;
  logic                  memory_ok;

  logic                  set_match;
  logic                  done_match;
  logic [23:0]           source_reg [SOURCES];
  logic [7:0]            source_state [SOURCES];
  logic [7:0]            updated_state [SOURCES];

  assign warp_next = activate ? activate_warp : warp;
  assign flush = activate | vacate;
  assign write = op_valid & (activate | valid) & !vacate & (op_warp == warp_next);
  assign write_position = flush ? 3'd0 : count - {2'b0, pick};
  assign count_next = write_position + {2'b0, write};

  assign incoming = {op_row, op_request, op_first, op_dest, op_need, op_is_store, op_is_load, op};

  // scoreboard events seen by the entries of this slot
  assign set_match = set_valid & (set_warp == warp_next);
  assign done_match = done_valid & (done_warp == warp_next);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      source_state[i] = state[i];
    end
    source_state[ENTRIES] = op_state;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_source
    assign source_reg[i] = {entry[i][F_DST +: 6], entry[i][F_S2_IDX +: 6], entry[i][F_S1_IDX +: 6], entry[i][F_S0_IDX +: 6]};
  end

  assign source_reg[ENTRIES] = {op[F_DST +: 6], op[F_S2_IDX +: 6], op[F_S1_IDX +: 6], op[F_S0_IDX +: 6]};

  // per register {pending, long}, flipped by the same events as the scoreboard bit
  for (genvar i = 0; i < SOURCES; i++) begin : g_update
    for (genvar x = 0; x < 4; x++) begin : g_register
      logic set_hit;
      logic done_hit;

      assign set_hit = set_match & (set_reg == source_reg[i][6*x +: 6]);
      assign done_hit = done_match & (done_reg == source_reg[i][6*x +: 6]);
      assign updated_state[i][2*x+1] = source_state[i][2*x+1] ^ ((set_hit & !set_load) | done_hit);
      assign updated_state[i][2*x] = source_state[i][2*x] ^ ((set_hit & set_load) | (done_hit & done_return & source_state[i][2*x+1]));
    end
  end

  // instruction buffer, head at entry 0
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift_in[i] = pick & ({1'b0, 2'(i)} + 3'd1 < count);
      write_here[i] = write & (write_position == 3'(i));
      entry_load[i] = shift_in[i] | write_here[i];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] d;

    if (i + 1 < ENTRIES) begin : g_shift
      assign d = shift_in[i] ? entry[i+1] : incoming;
    end else begin : g_last
      assign d = incoming;
    end

    exec_gated_register #(.WIDTH(ENTRY_BITS)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(entry_load[i]),
      .d(d),
      .q(entry[i])
    );
  end

  // register state follows its entry and is never gated
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (shift_in[i]) begin
        state[i] <= updated_state[i+1];
      end else if (write_here[i]) begin
        state[i] <= updated_state[ENTRIES];
      end else begin
        state[i] <= updated_state[i];
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      warp <= '0;
      strand_start <= 1'b0;
      count <= '0;
      slot_wait <= 1'b0;
    end else begin
      if (activate) begin
        valid <= 1'b1;
        warp <= activate_warp;
        strand_start <= 1'b1;
      end else if (vacate) begin
        valid <= 1'b0;
      end else if (pick) begin
        strand_start <= head_op[F_EOS];
      end
      count <= count_next;
      slot_wait <= warp_long[warp_next] | (set_valid & set_load & (set_warp == warp_next)) | (pick & head_is_load);
    end
  end

  // head of the buffer
  assign head_op = entry[0][63:0];
  assign head_is_load = entry[0][64];
  assign head_is_store = entry[0][65];
  assign head_need = entry[0][68:66];
  assign head_dest = entry[0][69];
  assign head_first = entry[0][72:70];
  assign head_request = entry[0][76:73];
  assign head_row = entry[0][92:77];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      head_busy[x] = state[0][2*x] | state[0][2*x+1];
    end
  end

  assign memory_ok = !(head_is_load & !room_load) & !(head_is_store & !room_store);

  assign ready = valid & (count != 3'd0) & !activate & enable & memory_ok
               & ((head_busy & {head_dest, head_need}) == 4'b0)
               & !(strand_start & slot_wait);

  assign swap_request = valid & (count != 3'd0) & !activate & strand_start & slot_wait;
  assign release_ready = valid & (count == 3'd0) & !activate & strand_start & release_request;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && write_position == 3'(ENTRIES)));
      assert (!(pick && !ready));
      assert (!(vacate && !(swap_request || release_ready)));
    end
  end

endmodule

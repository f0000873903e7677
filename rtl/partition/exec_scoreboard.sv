module exec_scoreboard
  import exec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_valid,
  input  logic        set_load,
  input  logic [2:0]  set_warp,
  input  logic [5:0]  set_reg,
  input  logic        done_valid,
  input  logic        done_return,
  input  logic [2:0]  done_warp,
  input  logic [5:0]  done_reg,

  input  logic [2:0]  lookup_warp,
  input  logic [23:0] lookup_reg,
  output logic [7:0]  lookup_state,

  output logic [WARPS_PER_PART-1:0] warp_long
);

  localparam int BITS = WARPS_PER_PART * REGS;

  // pending marks an alu write in flight, or one returned beat while long is set
  logic [BITS-1:0] pending;
  logic [BITS-1:0] long_latency;
  logic [BITS-1:0] toggle_pending;
  logic [BITS-1:0] toggle_long;
  logic [REGS-1:0] set_column;
  logic [REGS-1:0] done_column;
  logic [REGS-1:0] pending_row;
  logic [REGS-1:0] long_row;

  // every event flips its bits: a set marks an idle register, an alu write or a return beat
  // flips pending, and the second return beat also clears long
  assign set_column = REGS'(1) << set_reg;
  assign done_column = REGS'(1) << done_reg;

  always_comb begin
    for (int w = 0; w < WARPS_PER_PART; w++) begin
      logic set_pending_row;
      logic set_long_row;
      logic done_row;
      set_pending_row = set_valid & !set_load & (set_warp == 3'(w));
      set_long_row = set_valid & set_load & (set_warp == 3'(w));
      done_row = done_valid & (done_warp == 3'(w));
      toggle_pending[w*REGS +: REGS] = ({REGS{set_pending_row}} & set_column) | ({REGS{done_row}} & done_column);
      toggle_long[w*REGS +: REGS] = ({REGS{set_long_row}} & set_column)
                                  | ({REGS{done_row & done_return}} & done_column & pending[w*REGS +: REGS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      long_latency <= '0;
    end else begin
      pending <= pending ^ toggle_pending;
      long_latency <= long_latency ^ toggle_long;
    end
  end

  // state of the arriving op's registers
  assign pending_row = pending[lookup_warp*REGS +: REGS];
  assign long_row = long_latency[lookup_warp*REGS +: REGS];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      lookup_state[2*x] = long_row[lookup_reg[6*x +: 6]];
      lookup_state[2*x+1] = pending_row[lookup_reg[6*x +: 6]];
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS_PER_PART; w++) begin
      warp_long[w] = |long_latency[w*REGS +: REGS];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(set_valid && (pending[set_warp*REGS + 32'(set_reg)] || long_latency[set_warp*REGS + 32'(set_reg)])));
      assert (!(done_valid && done_return && !long_latency[done_warp*REGS + 32'(done_reg)]));
      assert (!(done_valid && !done_return && (!pending[done_warp*REGS + 32'(done_reg)] || long_latency[done_warp*REGS + 32'(done_reg)])));
    end
  end

endmodule

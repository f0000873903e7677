module cluster_dec_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic dec0_valid,
  output logic dec0_ready,
  input  logic [4:0] dec0_warp,
  input  logic [63:0] dec0_op,
  input  logic dec1_valid,
  output logic dec1_ready,
  input  logic [4:0] dec1_warp,
  input  logic [63:0] dec1_op,
  output logic [31:0] dec_full,

  input  logic [31:0][4:0] occupancy,
  output logic [3:0] write_valid,
  output logic [3:0][2:0] write_warp,
  output logic [3:0][63:0] write_op
);

  // dec_full is set at this many free entries or fewer
  localparam int FULL_FREE = 4;
  localparam int FULL_USED = exec_pkg::QUEUE_DEPTH - FULL_FREE;

  logic [1:0] port_valid;
  logic [1:0][4:0] port_warp;
  logic [1:0][63:0] port_op;

  logic ready_q;
  logic [1:0] push;
  logic [1:0] pop;

  // two entries per port, entry 2 * port + index
  logic [3:0] entry_valid_q;
  logic [3:0] entry_valid_next;
  logic [3:0][4:0] entry_warp;
  logic [3:0][63:0] entry_op;
  logic [1:0] write_index_q;
  logic [1:0] read_index_q;

  // bit 2 * i + j: port 0 entry i is older than port 1 entry j
  logic [3:0] older;

  logic [1:0] head_valid;
  logic [1:0][4:0] head_warp;
  logic [1:0][63:0] head_op;
  logic [1:0][1:0] head_part;
  logic [1:0] head_room;
  logic [1:0] first_head_older;
  logic [1:0] first_entry_older;
  logic [1:0] blocked_first;
  logic [1:0] blocked_second;
  logic [1:0] blocked;
  logic [1:0] grant;

  logic [31:0] room;
  logic [31:0] full_next;

  assign port_valid = {dec1_valid, dec0_valid};
  assign port_warp = {dec1_warp, dec0_warp};
  assign port_op = {dec1_op, dec0_op};

  // one ready for both ports, so ops presented together transfer together and port 0 is really the older
  assign dec0_ready = ready_q;
  assign dec1_ready = ready_q;

  assign push = port_valid & {2{ready_q}};

  // port registers
  for (genvar q = 0; q < 2; q++) begin : g_port
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic entry_clk;
      logic [4:0] warp_q;
      logic [63:0] op_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(push[q] && write_index_q[q] == 1'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        warp_q <= port_warp[q];
        op_q <= port_op[q];
      end

      assign entry_warp[2 * q + i] = warp_q;
      assign entry_op[2 * q + i] = op_q;
      assign entry_valid_next[2 * q + i] = (entry_valid_q[2 * q + i] && !(pop[q] && read_index_q[q] == 1'(i)))
                                        || (push[q] && write_index_q[q] == 1'(i));
    end

    assign head_valid[q] = read_index_q[q] ? entry_valid_q[2 * q + 1] : entry_valid_q[2 * q];
    assign head_warp[q] = read_index_q[q] ? entry_warp[2 * q + 1] : entry_warp[2 * q];
    assign head_op[q] = read_index_q[q] ? entry_op[2 * q + 1] : entry_op[2 * q];
    assign head_part[q] = head_warp[q][4:3];
    assign head_room[q] = room[head_warp[q]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_index_q <= '0;
      read_index_q <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_index_q <= write_index_q ^ push;
      read_index_q <= read_index_q ^ pop;
      ready_q <= !(&entry_valid_next[1:0]) && !(&entry_valid_next[3:2]);
    end
  end

  // relative age across the ports
  for (genvar i = 0; i < 2; i++) begin : g_age_row
    for (genvar j = 0; j < 2; j++) begin : g_age_column
      logic push_first;
      logic push_second;
      logic older_q;

      assign push_first = push[0] && write_index_q[0] == 1'(i);
      assign push_second = push[1] && write_index_q[1] == 1'(j);

      always_ff @(posedge clk) begin
        if (push_first || push_second)
          older_q <= push_second;
      end

      assign older[2 * i + j] = older_q;
    end
  end

  // oldest first within a partition
  // an older op holds a younger one back only if it is of the same warp or is written now, so a
  // warp whose queue is full cannot block other warps of its partition behind it
  for (genvar k = 0; k < 2; k++) begin : g_block
    logic second_moves;
    logic first_moves;

    assign second_moves = read_index_q[1] == 1'(k) && head_room[1];
    assign first_moves = read_index_q[0] == 1'(k) && head_room[0];
    assign first_head_older[k] = read_index_q[0] ? older[2 + k] : older[k];
    assign first_entry_older[k] = read_index_q[1] ? older[2 * k + 1] : older[2 * k];
    assign blocked_first[k] = entry_valid_q[2 + k] && entry_warp[2 + k][4:3] == head_part[0] && !first_head_older[k]
                           && (entry_warp[2 + k] == head_warp[0] || second_moves);
    assign blocked_second[k] = entry_valid_q[k] && entry_warp[k][4:3] == head_part[1] && first_entry_older[k]
                            && (entry_warp[k] == head_warp[1] || first_moves);
  end

  assign blocked = {|blocked_second, |blocked_first};
  assign grant = head_valid & head_room & ~blocked;
  assign pop = grant;

  // queue writes
  for (genvar p = 0; p < 4; p++) begin : g_write
    logic from_second;

    assign from_second = grant[1] && head_part[1] == 2'(p);
    assign write_valid[p] = from_second || (grant[0] && head_part[0] == 2'(p));
    assign write_warp[p] = from_second ? head_warp[1][2:0] : head_warp[0][2:0];
    assign write_op[p] = from_second ? head_op[1] : head_op[0];
  end

  // queue status
  for (genvar w = 0; w < 32; w++) begin : g_status
    logic [3:0] match;
    logic [2:0] held;
    logic [5:0] used;

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign match[k] = entry_valid_q[k] && entry_warp[k] == 5'(w);
    end

    assign held = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);
    assign used = 6'(occupancy[w]) + 6'(held);
    assign room[w] = !occupancy[w][4];
    assign full_next[w] = used >= 6'(FULL_USED);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_full <= '0;
    else
      dec_full <= full_next;
  end

endmodule

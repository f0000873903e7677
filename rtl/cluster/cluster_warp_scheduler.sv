module cluster_warp_scheduler (
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic [2:0] write_warp,
  input  logic [63:0] write_op,
  output logic [7:0][4:0] occupancy,

  input  logic [1:0] part_op_credit,
  input  logic part_swap_valid,
  input  logic part_swap_slot,
  input  logic [7:0] part_warp_waiting,

  output logic op_valid,
  output logic op_slot,
  output logic [2:0] op_warp,
  output logic [63:0] op_data,
  output logic act_valid,
  output logic act_slot,
  output logic [2:0] act_warp,
  output logic [1:0] act_release
);

  localparam logic [2:0] CREDITS = 3'(exec_pkg::IB_DEPTH);

  // per-warp queue: write index and count of ops not yet issued
  logic [7:0][3:0] write_index_q;
  logic [7:0][4:0] occupancy_q;

  // per slot: next queue index to send and ops sent but not yet issued
  logic [1:0] slot_valid_q;
  logic [1:0][2:0] slot_warp_q;
  logic [1:0][3:0] slot_send_q;
  logic [1:0][2:0] slot_inflight_q;
  logic last_sent_q;

  // partition outputs at the boundary
  logic [1:0] credit_q;
  logic swap_valid_q;
  logic swap_slot_q;
  logic [7:0] waiting_q;

  logic [7:0][7:0] older;
  logic [7:0] active;
  logic [7:0] eligible;
  logic [7:0] oldest;
  logic [7:0] vacate;
  logic [7:0] commit_step;
  logic any_eligible;
  logic [2:0] chosen_warp;
  logic [4:0] chosen_occupancy;
  logic [3:0] chosen_commit;
  logic fill;
  logic fill_slot;

  logic [1:0] swap_now;
  logic [1:0] unsent;
  logic [1:0] can_send;
  logic [1:0] release_now;
  logic send;
  logic send_slot;

  logic read_valid_q;
  logic read_slot_q;
  logic [2:0] read_warp_q;
  logic [63:0] read_data;
  logic act_stage_valid_q;
  logic act_stage_slot_q;
  logic [2:0] act_stage_warp_q;
  logic [1:0] release_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      swap_valid_q <= 1'b0;
      waiting_q <= '0;
    end else begin
      credit_q <= part_op_credit;
      swap_valid_q <= part_swap_valid;
      waiting_q <= part_warp_waiting;
    end
  end

  always_ff @(posedge clk) begin
    swap_slot_q <= part_swap_slot;
  end

  // warp state
  for (genvar w = 0; w < 8; w++) begin : g_warp
    logic write_step;

    assign write_step = write_valid && write_warp == 3'(w);
    assign active[w] = (slot_valid_q[0] && slot_warp_q[0] == 3'(w))
                    || (slot_valid_q[1] && slot_warp_q[1] == 3'(w));
    assign eligible[w] = !active[w] && occupancy_q[w] != '0 && !waiting_q[w];
    assign vacate[w] = swap_valid_q && slot_valid_q[swap_slot_q] && slot_warp_q[swap_slot_q] == 3'(w);
    assign commit_step[w] = (credit_q[0] && slot_valid_q[0] && slot_warp_q[0] == 3'(w))
                         || (credit_q[1] && slot_valid_q[1] && slot_warp_q[1] == 3'(w));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q[w] <= '0;
        occupancy_q[w] <= '0;
      end else begin
        if (write_step)
          write_index_q[w] <= write_index_q[w] + 4'd1;
        occupancy_q[w] <= occupancy_q[w] + 5'(write_step) - 5'(commit_step[w]);
      end
    end
  end

  assign occupancy = occupancy_q;

  // the queue is written only with room, and credits come back only for ops in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write_valid || occupancy_q[write_warp] != 5'(exec_pkg::QUEUE_DEPTH));
      assert (!credit_q[0] || (slot_valid_q[0] && slot_inflight_q[0] != '0));
      assert (!credit_q[1] || (slot_valid_q[1] && slot_inflight_q[1] != '0));
    end
  end

  // vacate order: a vacated warp becomes the youngest, lower id first after reset
  for (genvar i = 0; i < 8; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < 8; j++) begin : g_age_column
      logic older_q;

      always_ff @(posedge clk) begin
        if (!rst_n)
          older_q <= 1'b1;
        else if (vacate[i])
          older_q <= 1'b0;
        else if (vacate[j])
          older_q <= 1'b1;
      end

      assign older[i][j] = older_q;
      assign older[j][i] = !older_q;
    end
  end

  // oldest eligible warp
  for (genvar w = 0; w < 8; w++) begin : g_oldest
    logic [7:0] passed;

    for (genvar j = 0; j < 8; j++) begin : g_other
      assign passed[j] = eligible[j] && older[j][w];
    end

    assign oldest[w] = eligible[w] && !(|passed);
  end

  always_comb begin
    chosen_warp = '0;
    for (int w = 0; w < 8; w++) begin
      if (oldest[w])
        chosen_warp = 3'(w);
    end
  end

  assign any_eligible = |eligible;
  assign chosen_occupancy = occupancy_q[chosen_warp];
  assign chosen_commit = 4'(5'(write_index_q[chosen_warp]) - chosen_occupancy);
  assign fill = any_eligible && !(&slot_valid_q);
  assign fill_slot = slot_valid_q[0];

  // slot sends
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign swap_now[s] = swap_valid_q && swap_slot_q == 1'(s);
    assign unsent[s] = occupancy_q[slot_warp_q[s]] > 5'(slot_inflight_q[s]);
    assign can_send[s] = slot_valid_q[s] && !swap_now[s] && slot_inflight_q[s] != CREDITS && unsent[s];
    assign release_now[s] = slot_valid_q[s] && !swap_now[s] && !unsent[s] && any_eligible && slot_valid_q[1 - s];
  end

  assign send = |can_send;
  assign send_slot = (&can_send) ? !last_sent_q : can_send[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      last_sent_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (swap_now[s])
          slot_valid_q[s] <= 1'b0;
        else if (fill && fill_slot == 1'(s))
          slot_valid_q[s] <= 1'b1;
      end
      if (send)
        last_sent_q <= send_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fill && fill_slot == 1'(s)) begin
        slot_warp_q[s] <= chosen_warp;
        slot_send_q[s] <= chosen_commit;
        slot_inflight_q[s] <= '0;
      end else begin
        if (send && send_slot == 1'(s))
          slot_send_q[s] <= slot_send_q[s] + 4'd1;
        slot_inflight_q[s] <= slot_inflight_q[s] + 3'(send && send_slot == 1'(s)) - 3'(credit_q[s]);
      end
    end
  end

  // queue macro
  queue_ram u_queue (
    .clk(clk),
    .write_enable(write_valid),
    .write_address({write_warp, write_index_q[write_warp]}),
    .write_data(write_op),
    .read_enable(send),
    .read_address({slot_warp_q[send_slot], slot_send_q[send_slot]}),
    .read_data(read_data)
  );

  // read stage, activation and release travel alongside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      act_stage_valid_q <= 1'b0;
      release_stage_q <= '0;
    end else begin
      read_valid_q <= send;
      act_stage_valid_q <= fill;
      release_stage_q <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= send_slot;
    read_warp_q <= slot_warp_q[send_slot];
    act_stage_slot_q <= fill_slot;
    act_stage_warp_q <= chosen_warp;
  end

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      act_valid <= 1'b0;
      act_release <= '0;
    end else begin
      op_valid <= read_valid_q;
      act_valid <= act_stage_valid_q;
      act_release <= release_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    op_slot <= read_slot_q;
    op_warp <= read_warp_q;
    op_data <= read_data;
    act_slot <= act_stage_slot_q;
    act_warp <= act_stage_warp_q;
  end

endmodule

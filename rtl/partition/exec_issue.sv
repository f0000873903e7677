module exec_issue
  import exec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   ready,
  input  logic [5:0]   slot_warp,
  input  logic [127:0] head_op,
  input  logic [1:0]   head_is_load,
  input  logic [1:0]   head_is_store,
  input  logic [5:0]   head_need,
  input  logic [1:0]   head_dest,
  input  logic [5:0]   head_first,
  input  logic [7:0]   head_request,
  input  logic [31:0]  head_row,
  output logic [1:0]   pick,

  input  logic         result_write,
  input  logic         result_slot,
  input  logic         result_beat,
  input  logic [2:0]   result_warp,
  input  logic [5:0]   result_reg,
  output logic         drain_slot,
  output logic         drain_beat,

  input  logic         return_valid,
  input  logic         return_aged,
  input  logic [2:0]   return_warp,
  input  logic [5:0]   return_reg,
  input  logic         return_beat,
  output logic         return_done,

  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [31:0]  bank_address,
  output logic [3:0]   bank_from_alu,

  output logic [2:0]   capture,
  output logic [11:0]  capture_bank,
  output logic         collect_valid,
  output logic         collect_beat,
  output logic [63:0]  collect_op,
  output logic [2:0]   collect_warp,
  output logic         collect_slot,

  output logic         set_valid,
  output logic         set_load,
  output logic [2:0]   set_warp,
  output logic [5:0]   set_reg,
  output logic         reserve_load,
  output logic         reserve_store,
  output logic         done_valid,
  output logic         done_return,
  output logic [2:0]   done_warp,
  output logic [5:0]   done_reg,

  output logic         conflict
);

  logic        prefer_one;

  // operand read stage, one beat group at a time
  logic        read_valid;
  logic        read_beat;
  logic [2:0]  read_mask;
  logic [2:0]  collect_need;
  logic [2:0]  group_first;
  logic [3:0]  group_bank_a;
  logic [3:0]  group_bank_b;
  logic [3:0]  group_bank_c;
  logic [3:0]  group_request;
  logic [15:0] group_row;
  logic [2:0]  group_grant;
  logic [2:0]  group_left;

  // alu result write queue, data held in the lrf
  logic [1:0]  queue_valid;
  logic        queue_aged;
  logic [1:0]  queue_slot;
  logic [1:0]  queue_beat;
  logic [5:0]  queue_warp;
  logic [11:0] queue_reg;

  logic [3:0]  potential;
  logic [3:0]  read_busy;
  logic [3:0]  alu_bank;
  logic [3:0]  return_bank;
  logic [3:0]  alu_win;
  logic [3:0]  return_win;
  logic [3:0]  write;
  logic        alu_done;
  logic        alu_last;
  logic [7:0]  alu_row;
  logic [7:0]  return_row;

  logic        picked;
  logic        pick_any;
  logic [2:0]  granted [2];
  logic [2:0]  pick_granted;
  logic [2:0]  pick_left;
  logic [63:0] picked_op;
  logic [2:0]  picked_need;
  logic [2:0]  picked_warp;

  assign group_bank_a = 4'b0001 << (collect_op[F_S0_IDX +: 2] + {1'b0, read_beat});
  assign group_bank_b = 4'b0001 << (collect_op[F_S1_IDX +: 2] + {1'b0, read_beat});
  assign group_bank_c = 4'b0001 << (collect_op[F_S2_IDX +: 2] + {1'b0, read_beat});

  exec_read_select u_group (
    .mask(read_mask & {3{read_valid}}),
    .index_a(collect_op[F_S0_IDX +: 6]),
    .index_b(collect_op[F_S1_IDX +: 6]),
    .index_c(collect_op[F_S2_IDX +: 6]),
    .bank_a(group_bank_a),
    .bank_b(group_bank_b),
    .bank_c(group_bank_c),
    .first(group_first),
    .request(group_request),
    .row(group_row)
  );

  // bank writes, decided without the pick
  assign potential = {4{!read_valid}} & (({4{ready[0]}} & head_request[3:0]) | ({4{ready[1]}} & head_request[7:4]));
  assign read_busy = group_request | potential;

  assign alu_bank = 4'b0001 << (queue_reg[1:0] + {1'b0, queue_beat[0]});
  assign return_bank = 4'b0001 << (return_reg[1:0] + {1'b0, return_beat});

  // an aged alu write always wins, so its lrf data is still there; a return beat waits while the
  // alu head is a second beat, so that one register completes per cycle
  assign alu_last = queue_valid[0] & queue_beat[0];
  assign alu_win = {4{queue_valid[0]}} & alu_bank
                 & ({4{queue_aged}} | (~read_busy & ~({4{return_valid & return_aged & !alu_last}} & return_bank)));
  assign return_win = {4{return_valid & !alu_last}} & return_bank & ~alu_win & ({4{return_aged}} | ~read_busy);
  assign write = alu_win | return_win;
  assign alu_done = |alu_win;
  assign return_done = |return_win;

  assign alu_row = {queue_warp[2:0], queue_reg[5:2], queue_beat[0]};
  assign return_row = {return_warp, return_reg[5:2], return_beat};

  assign drain_slot = queue_slot[0];
  assign drain_beat = queue_beat[0];

  assign done_valid = (alu_done & alu_last) | return_done;
  assign done_return = !alu_last;
  assign done_warp = alu_last ? queue_warp[2:0] : return_warp;
  assign done_reg = alu_last ? queue_reg[5:0] : return_reg;

  // pick
  assign pick[0] = !read_valid & ready[0] & (!ready[1] | !prefer_one);
  assign pick[1] = !read_valid & ready[1] & (!ready[0] | prefer_one);
  assign pick_any = pick[0] | pick[1];
  assign picked = pick[1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      granted[s][0] = head_first[3*s] & ((write & (4'b0001 << head_op[64*s+F_S0_IDX +: 2])) == 4'b0);
      granted[s][1] = head_first[3*s+1] & ((write & (4'b0001 << head_op[64*s+F_S1_IDX +: 2])) == 4'b0);
      granted[s][2] = head_first[3*s+2] & ((write & (4'b0001 << head_op[64*s+F_S2_IDX +: 2])) == 4'b0);
    end
  end

  assign picked_op = picked ? head_op[127:64] : head_op[63:0];
  assign picked_need = picked ? head_need[5:3] : head_need[2:0];
  assign picked_warp = picked ? slot_warp[5:3] : slot_warp[2:0];
  assign pick_granted = picked ? granted[1] : granted[0];
  assign pick_left = picked_need & ~pick_granted;

  assign group_grant[0] = group_first[0] & ((write & group_bank_a) == 4'b0);
  assign group_grant[1] = group_first[1] & ((write & group_bank_b) == 4'b0);
  assign group_grant[2] = group_first[2] & ((write & group_bank_c) == 4'b0);
  assign group_left = read_mask & ~group_grant;

  // macro pins
  for (genvar k = 0; k < 4; k++) begin : g_pins
    logic       read;
    logic [7:0] read_row;

    assign read = group_request[k] | (pick[0] & head_request[k]) | (pick[1] & head_request[4+k]);
    assign read_row = read_valid ? {collect_warp, group_row[4*k +: 4], read_beat}
                    : picked ? {slot_warp[5:3], head_row[16+4*k +: 4], 1'b0}
                    : {slot_warp[2:0], head_row[4*k +: 4], 1'b0};
    assign bank_enable[k] = write[k] | read;
    assign bank_write[k] = write[k];
    assign bank_address[8*k +: 8] = !write[k] ? read_row : (alu_win[k] ? alu_row : return_row);
  end

  assign bank_from_alu = alu_win;

  assign conflict = (queue_valid[0] & !alu_done)
                  | (return_valid & !return_done)
                  | (pick_any & (pick_left != 3'b0))
                  | (read_valid & (group_left != 3'b0));

  // read and collect stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_one <= 1'b0;
      read_valid <= 1'b0;
      read_beat <= 1'b0;
      read_mask <= '0;
      collect_valid <= 1'b0;
      collect_beat <= 1'b0;
      capture <= '0;
    end else begin
      if (pick_any) begin
        prefer_one <= pick[0];
        read_valid <= 1'b1;
        read_beat <= pick_left == 3'b0;
        read_mask <= (pick_left == 3'b0) ? picked_need : pick_left;
        collect_valid <= pick_left == 3'b0;
        collect_beat <= 1'b0;
        capture <= pick_granted;
      end else if (read_valid) begin
        collect_valid <= group_left == 3'b0;
        collect_beat <= read_beat;
        capture <= group_grant;
        if (group_left != 3'b0) begin
          read_mask <= group_left;
        end else if (!read_beat) begin
          read_beat <= 1'b1;
          read_mask <= collect_need;
        end else begin
          read_valid <= 1'b0;
        end
      end else begin
        collect_valid <= 1'b0;
        capture <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      collect_op <= picked_op;
      collect_need <= picked_need;
      collect_warp <= picked_warp;
      collect_slot <= picked;
      capture_bank <= {{4{pick_granted[2]}} & (4'b0001 << picked_op[F_S2_IDX +: 2]),
                       {4{pick_granted[1]}} & (4'b0001 << picked_op[F_S1_IDX +: 2]),
                       {4{pick_granted[0]}} & (4'b0001 << picked_op[F_S0_IDX +: 2])};
    end else begin
      capture_bank <= {{4{group_grant[2]}} & group_bank_c, {4{group_grant[1]}} & group_bank_b, {4{group_grant[0]}} & group_bank_a};
    end
  end

  // The scoreboard set and the memory queue reservation land one cycle after the pick. No pick can
  // miss them, because the read stage holds beat 1 of the picked op in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      reserve_load <= 1'b0;
      reserve_store <= 1'b0;
    end else begin
      set_valid <= pick_any & (picked ? head_dest[1] : head_dest[0]);
      reserve_load <= pick_any & (picked ? head_is_load[1] : head_is_load[0]);
      reserve_store <= pick_any & (picked ? head_is_store[1] : head_is_store[0]);
    end
  end

  always_ff @(posedge clk) begin
    set_load <= picked ? head_is_load[1] : head_is_load[0];
    set_warp <= picked_warp;
    set_reg <= picked_op[F_DST +: 6];
  end

  // write queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_aged <= 1'b0;
    end else begin
      logic [1:0] stay_valid;
      stay_valid = alu_done ? {1'b0, queue_valid[1]} : queue_valid;
      queue_valid <= stay_valid | {result_write & stay_valid[0], result_write & !stay_valid[0]};
      queue_aged <= stay_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (alu_done) begin
      queue_slot[0] <= queue_slot[1];
      queue_beat[0] <= queue_beat[1];
      queue_warp[2:0] <= queue_warp[5:3];
      queue_reg[5:0] <= queue_reg[11:6];
    end
    if (result_write) begin
      if (alu_done ? !queue_valid[1] : !queue_valid[0]) begin
        queue_slot[0] <= result_slot;
        queue_beat[0] <= result_beat;
        queue_warp[2:0] <= result_warp;
        queue_reg[5:0] <= result_reg;
      end else begin
        queue_slot[1] <= result_slot;
        queue_beat[1] <= result_beat;
        queue_warp[5:3] <= result_warp;
        queue_reg[11:6] <= result_reg;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick[0] && pick[1]));
      assert (!(queue_valid[0] && queue_aged && !alu_done));
      assert (!(result_write && queue_valid[1] && !alu_done));
      assert (!(return_valid && return_aged && !return_done && !alu_last && !(queue_valid[0] && queue_aged && alu_bank == return_bank)));
    end
  end

endmodule

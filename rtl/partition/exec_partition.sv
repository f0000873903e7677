module exec_partition
  import exec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        op_valid,
  input  logic                        op_slot,
  input  logic [2:0]                  op_warp,
  input  logic [63:0]                 op_data,
  output logic [1:0]                  op_credit,

  input  logic                        act_valid,
  input  logic                        act_slot,
  input  logic [2:0]                  act_warp,
  input  logic [1:0]                  act_release,

  output logic                        swap_valid,
  output logic                        swap_slot,
  output logic [7:0]                  warp_waiting,

  output logic                        mem_valid,
  input  logic                        mem_ready,
  output logic [13:0]                 mem_tag,
  output logic [255:0]                mem_data,

  input  logic                        ret_valid,
  output logic                        ret_ready,
  input  logic [2:0]                  ret_warp,
  input  logic [5:0]                  ret_reg,
  input  logic                        ret_beat,
  input  logic [255:0]                ret_data,

  input  logic                        cfg_enable,
  input  logic [1:0]                  cfg_partition,
  output logic                        evt_issue,
  output logic                        evt_conflict,
  output logic                        evt_swap,

  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // port registers
  logic         op_valid_q;
  logic         op_slot_q;
  logic [2:0]   op_warp_q;
  logic [63:0]  op_data_q;
  logic         act_valid_q;
  logic         act_slot_q;
  logic [2:0]   act_warp_q;
  logic [1:0]   act_release_q;
  logic         cfg_enable_q;
  logic [1:0]   cfg_partition_q;

  // arriving op
  logic         op_is_load;
  logic         op_is_store;
  logic [2:0]   op_need;
  logic         op_dest;
  logic [2:0]   op_first;
  logic [3:0]   op_request;
  logic [15:0]  op_row;
  logic [7:0]   op_state;

  // slots
  logic [1:0]   ready;
  logic [1:0]   swap_request;
  logic [1:0]   release_ready;
  logic [1:0]   vacate;
  logic [1:0]   pick;
  logic [5:0]   slot_warp;
  logic [127:0] head_op;
  logic [1:0]   head_is_load;
  logic [1:0]   head_is_store;
  logic [5:0]   head_need;
  logic [1:0]   head_dest;
  logic [5:0]   head_first;
  logic [7:0]   head_request;
  logic [31:0]  head_row;

  // scoreboard events
  logic         set_valid;
  logic         set_load;
  logic [2:0]   set_warp;
  logic [5:0]   set_reg;
  logic         done_valid;
  logic         done_return;
  logic [2:0]   done_warp;
  logic [5:0]   done_reg;
  logic         return_done;
  logic [WARPS_PER_PART-1:0] warp_long;

  // memory beats
  logic         reserve_load;
  logic         reserve_store;
  logic         room_load;
  logic         room_store;
  logic         memory_push;
  logic         memory_store;
  logic [13:1]  memory_tag_first;
  logic [13:1]  memory_tag_second;

  // load returns
  logic         return_valid;
  logic         return_aged;
  logic [2:0]   return_warp;
  logic [5:0]   return_reg;
  logic         return_beat;
  logic [255:0] return_data;

  // banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [3:0]   bank_from_alu;
  logic [255:0] bank_read [4];

  // collector and lanes
  logic [2:0]   capture;
  logic [11:0]  capture_bank;
  logic         collect_valid;
  logic         collect_beat;
  logic [63:0]  collect_op;
  logic [2:0]   collect_warp;
  logic         collect_slot;
  logic [2:0]   operand_load;
  logic [2:0]   select_orf;
  logic [2:0]   select_immediate;
  logic [2:0]   select_thread;
  logic [5:0]   select_entry;
  logic [24:0]  immediate;
  logic         execute_load;
  logic         execute_slot;
  logic         execute_beat;
  logic [2:0]   execute_lrf;
  logic         execute_subtract;
  logic         execute_shift_left;
  logic         execute_shift_arith;
  logic [5:0]   execute_other;
  logic [4:0]   result_kind;
  logic [3:0]   lrf_write;
  logic [4*ORF_ENTRIES-1:0] orf_write;
  logic         result_write;
  logic         result_slot;
  logic         result_beat;
  logic [2:0]   result_warp;
  logic [5:0]   result_reg;
  logic         drain_slot;
  logic         drain_beat;
  logic [255:0] drain_data;
  logic [255:0] result_address;
  logic [255:0] result_data;
  logic         conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      act_release_q <= '0;
      cfg_enable_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      act_valid_q <= act_valid;
      act_release_q <= act_release;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    op_slot_q <= op_slot;
    op_warp_q <= op_warp;
    op_data_q <= op_data;
    act_slot_q <= act_slot;
    act_warp_q <= act_warp;
    cfg_partition_q <= cfg_partition;
  end

  // decode and scoreboard lookup as the op enters its buffer
  exec_op_decode u_decode (
    .op(op_data_q),
    .is_load(op_is_load),
    .is_store(op_is_store),
    .need(op_need),
    .dest(op_dest),
    .first(op_first),
    .request(op_request),
    .row(op_row)
  );

  exec_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .set_valid(set_valid),
    .set_load(set_load),
    .set_warp(set_warp),
    .set_reg(set_reg),
    .done_valid(done_valid),
    .done_return(done_return),
    .done_warp(done_warp),
    .done_reg(done_reg),
    .lookup_warp(op_warp_q),
    .lookup_reg({op_data_q[F_DST +: 6], op_data_q[F_S2_IDX +: 6], op_data_q[F_S1_IDX +: 6], op_data_q[F_S0_IDX +: 6]}),
    .lookup_state(op_state),
    .warp_long(warp_long)
  );

  // active slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    exec_slot u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .activate(act_valid_q & (act_slot_q == s[0])),
      .activate_warp(act_warp_q),
      .release_request(act_release_q[s]),
      .vacate(vacate[s]),
      .enable(cfg_enable_q),
      .room_load(room_load),
      .room_store(room_store),
      .pick(pick[s]),
      .op_valid(op_valid_q & (op_slot_q == s[0])),
      .op_warp(op_warp_q),
      .op(op_data_q),
      .op_is_load(op_is_load),
      .op_is_store(op_is_store),
      .op_need(op_need),
      .op_dest(op_dest),
      .op_first(op_first),
      .op_request(op_request),
      .op_row(op_row),
      .op_state(op_state),
      .set_valid(set_valid),
      .set_load(set_load),
      .set_warp(set_warp),
      .set_reg(set_reg),
      .done_valid(done_valid),
      .done_return(done_return),
      .done_warp(done_warp),
      .done_reg(done_reg),
      .warp_long(warp_long),
      .ready(ready[s]),
      .swap_request(swap_request[s]),
      .release_ready(release_ready[s]),
      .warp(slot_warp[3*s +: 3]),
      .head_op(head_op[64*s +: 64]),
      .head_is_load(head_is_load[s]),
      .head_is_store(head_is_store[s]),
      .head_need(head_need[3*s +: 3]),
      .head_dest(head_dest[s]),
      .head_first(head_first[3*s +: 3]),
      .head_request(head_request[4*s +: 4]),
      .head_row(head_row[16*s +: 16])
    );
  end

  // one slot vacated per cycle, slot 0 first
  assign vacate[0] = swap_request[0] | release_ready[0];
  assign vacate[1] = (swap_request[1] | release_ready[1]) & !vacate[0];

  // pick, bank arbiter and operand reads
  exec_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .slot_warp(slot_warp),
    .head_op(head_op),
    .head_is_load(head_is_load),
    .head_is_store(head_is_store),
    .head_need(head_need),
    .head_dest(head_dest),
    .head_first(head_first),
    .head_request(head_request),
    .head_row(head_row),
    .pick(pick),
    .result_write(result_write),
    .result_slot(result_slot),
    .result_beat(result_beat),
    .result_warp(result_warp),
    .result_reg(result_reg),
    .drain_slot(drain_slot),
    .drain_beat(drain_beat),
    .return_valid(return_valid),
    .return_aged(return_aged),
    .return_warp(return_warp),
    .return_reg(return_reg),
    .return_beat(return_beat),
    .return_done(return_done),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_from_alu(bank_from_alu),
    .capture(capture),
    .capture_bank(capture_bank),
    .collect_valid(collect_valid),
    .collect_beat(collect_beat),
    .collect_op(collect_op),
    .collect_warp(collect_warp),
    .collect_slot(collect_slot),
    .set_valid(set_valid),
    .set_load(set_load),
    .set_warp(set_warp),
    .set_reg(set_reg),
    .reserve_load(reserve_load),
    .reserve_store(reserve_store),
    .done_valid(done_valid),
    .done_return(done_return),
    .done_warp(done_warp),
    .done_reg(done_reg),
    .conflict(conflict)
  );

  // mrf banks, lanes 0 to 3 in the low macro
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [255:0] write_data;

    assign write_data = bank_from_alu[k] ? drain_data : return_data;

    mrf_ram u_low (
      .clk(clk),
      .enable(bank_enable[k]),
      .write_enable(bank_write[k]),
      .address(bank_address[8*k +: 8]),
      .write_data(write_data[127:0]),
      .read_data(bank_read[k][127:0])
    );

    mrf_ram u_high (
      .clk(clk),
      .enable(bank_enable[k]),
      .write_enable(bank_write[k]),
      .address(bank_address[8*k +: 8]),
      .write_data(write_data[255:128]),
      .read_data(bank_read[k][255:128])
    );
  end

  exec_pipeline u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .collect_valid(collect_valid),
    .collect_beat(collect_beat),
    .collect_op(collect_op),
    .collect_warp(collect_warp),
    .collect_slot(collect_slot),
    .capture(capture),
    .operand_load(operand_load),
    .select_orf(select_orf),
    .select_immediate(select_immediate),
    .select_thread(select_thread),
    .select_entry(select_entry),
    .immediate(immediate),
    .execute_load(execute_load),
    .execute_slot(execute_slot),
    .execute_beat(execute_beat),
    .execute_lrf(execute_lrf),
    .execute_subtract(execute_subtract),
    .execute_shift_left(execute_shift_left),
    .execute_shift_arith(execute_shift_arith),
    .execute_other(execute_other),
    .result_kind(result_kind),
    .lrf_write(lrf_write),
    .orf_write(orf_write),
    .result_write(result_write),
    .result_slot(result_slot),
    .result_beat(result_beat),
    .result_warp(result_warp),
    .result_reg(result_reg),
    .memory_push(memory_push),
    .memory_store(memory_store),
    .memory_tag_first(memory_tag_first),
    .memory_tag_second(memory_tag_second)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int HALF = l / 4;
    localparam int OFFSET = 32 * (l % 4);

    exec_lane #(.LANE(l)) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .bank_data({bank_read[3][128*HALF+OFFSET +: 32],
                  bank_read[2][128*HALF+OFFSET +: 32],
                  bank_read[1][128*HALF+OFFSET +: 32],
                  bank_read[0][128*HALF+OFFSET +: 32]}),
      .capture_bank(capture_bank),
      .operand_load(operand_load),
      .select_slot(collect_slot),
      .select_beat(collect_beat),
      .select_warp({cfg_partition_q, collect_warp}),
      .select_orf(select_orf),
      .select_immediate(select_immediate),
      .select_thread(select_thread),
      .select_entry(select_entry),
      .immediate(immediate),
      .execute_load(execute_load),
      .execute_slot(execute_slot),
      .execute_beat(execute_beat),
      .execute_lrf(execute_lrf),
      .execute_subtract(execute_subtract),
      .execute_shift_left(execute_shift_left),
      .execute_shift_arith(execute_shift_arith),
      .execute_other(execute_other),
      .result_kind(result_kind),
      .lrf_write(lrf_write),
      .orf_write(orf_write),
      .drain_slot(drain_slot),
      .drain_beat(drain_beat),
      .drain_data(drain_data[32*l +: 32]),
      .result_address(result_address[32*l +: 32]),
      .result_data(result_data[32*l +: 32])
    );
  end

  exec_memory_queue u_memory_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve_load(reserve_load),
    .reserve_store(reserve_store),
    .room_load(room_load),
    .room_store(room_store),
    .push(memory_push),
    .push_store(memory_store),
    .first_data(result_address),
    .first_tag(memory_tag_first),
    .second_data(result_data),
    .second_tag(memory_tag_second),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_tag(mem_tag),
    .mem_data(mem_data)
  );

  exec_return_queue u_return_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_warp(ret_warp),
    .ret_reg(ret_reg),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .done(return_done),
    .head_valid(return_valid),
    .head_aged(return_aged),
    .head_warp(return_warp),
    .head_reg(return_reg),
    .head_beat(return_beat),
    .head_data(return_data)
  );

  // registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= '0;
      evt_issue <= 1'b0;
      evt_conflict <= 1'b0;
      evt_swap <= 1'b0;
      swap_valid <= 1'b0;
      swap_slot <= 1'b0;
      warp_waiting <= '0;
    end else begin
      op_credit <= pick;
      evt_issue <= pick[0] | pick[1];
      evt_conflict <= conflict;
      evt_swap <= (vacate[0] & swap_request[0]) | (vacate[1] & swap_request[1]);
      swap_valid <= vacate[0] | vacate[1];
      swap_slot <= vacate[1];
      warp_waiting <= warp_long | ({WARPS_PER_PART{set_valid & set_load}} & (WARPS_PER_PART'(1) << set_warp));
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

module exec_cluster (
  input  logic dec0_valid,
  output logic dec0_ready,
  input  logic [4:0] dec0_warp,
  input  logic [63:0] dec0_op,
  input  logic dec1_valid,
  output logic dec1_ready,
  input  logic [4:0] dec1_warp,
  input  logic [63:0] dec1_op,
  output logic [31:0] dec_full,

  output logic ls_valid,
  input  logic ls_ready,
  output logic [15:0] ls_tag,
  output logic [255:0] ls_data,
  input  logic ld_valid,
  input  logic [15:0] ld_tag,
  input  logic [255:0] ld_data,
  output logic ld_credit,

  input  logic csr_clk,
  input  logic csr_rst_n,
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [exec_pkg::TOP_SCAN_CHAINS + 4 * exec_pkg::PART_SCAN_CHAINS - 1:0] scan_in,
  output logic [exec_pkg::TOP_SCAN_CHAINS + 4 * exec_pkg::PART_SCAN_CHAINS - 1:0] scan_out
);

  localparam int PART_SCAN_BASE = exec_pkg::TOP_SCAN_CHAINS;

  logic rst_n_sync;
  logic [3:0] part_rst_n_q;

  logic [31:0][4:0] occupancy;
  logic [3:0][7:0][4:0] part_occupancy;
  logic [3:0] write_valid;
  logic [3:0][2:0] write_warp;
  logic [3:0][63:0] write_op;
  logic load_accepted;

  logic [3:0] part_op_valid;
  logic [3:0] part_op_slot;
  logic [3:0][2:0] part_op_warp;
  logic [3:0][63:0] part_op_data;
  logic [3:0][1:0] part_op_credit;
  logic [3:0] part_act_valid;
  logic [3:0] part_act_slot;
  logic [3:0][2:0] part_act_warp;
  logic [3:0][1:0] part_act_release;
  logic [3:0] part_swap_valid;
  logic [3:0] part_swap_slot;
  logic [3:0][7:0] part_warp_waiting;
  logic [3:0] part_mem_valid;
  logic [3:0] part_mem_ready;
  logic [3:0][13:0] part_mem_tag;
  logic [3:0][255:0] part_mem_data;
  logic [3:0] part_ret_valid;
  logic [3:0] part_ret_ready;
  logic [3:0][2:0] part_ret_warp;
  logic [3:0][5:0] part_ret_reg;
  logic [3:0] part_ret_beat;
  logic [3:0][255:0] part_ret_data;
  logic [3:0] part_cfg_enable;
  logic [3:0] part_evt_issue;
  logic [3:0] part_evt_conflict;
  logic [3:0] part_evt_swap;

  logic [1:0] pair_valid;
  logic [1:0] pair_ready;
  logic [1:0][14:0] pair_tag;
  logic [1:0][255:0] pair_data;
  logic [15:0] arbiter_tag;

  logic [3:0] bus_valid;
  logic [2:0] bus_warp;
  logic [5:0] bus_reg;
  logic bus_beat;
  logic [255:0] bus_data;
  logic [3:0] ret_taken;

  // resets
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    part_rst_n_q <= {4{rst_n_sync}};
  end

  // top chains are stitched after placement
  assign scan_out[PART_SCAN_BASE - 1:0] = '0;

  // west ports and queue writes
  cluster_dec_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .dec0_valid(dec0_valid),
    .dec0_ready(dec0_ready),
    .dec0_warp(dec0_warp),
    .dec0_op(dec0_op),
    .dec1_valid(dec1_valid),
    .dec1_ready(dec1_ready),
    .dec1_warp(dec1_warp),
    .dec1_op(dec1_op),
    .dec_full(dec_full),
    .occupancy(occupancy),
    .write_valid(write_valid),
    .write_warp(write_warp),
    .write_op(write_op)
  );

  assign occupancy = part_occupancy;

  // pending-warp schedulers
  for (genvar p = 0; p < 4; p++) begin : g_sched
    cluster_warp_scheduler u_scheduler (
      .clk(clk),
      .rst_n(rst_n_sync),
      .write_valid(write_valid[p]),
      .write_warp(write_warp[p]),
      .write_op(write_op[p]),
      .occupancy(part_occupancy[p]),
      .part_op_credit(part_op_credit[p]),
      .part_swap_valid(part_swap_valid[p]),
      .part_swap_slot(part_swap_slot[p]),
      .part_warp_waiting(part_warp_waiting[p]),
      .op_valid(part_op_valid[p]),
      .op_slot(part_op_slot[p]),
      .op_warp(part_op_warp[p]),
      .op_data(part_op_data[p]),
      .act_valid(part_act_valid[p]),
      .act_slot(part_act_slot[p]),
      .act_warp(part_act_warp[p]),
      .act_release(part_act_release[p])
    );
  end

  // load and store beats, one stream for each mirrored pair, merged again at the east end
  cluster_ls_merge u_ls_pair_west (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_valid({part_mem_valid[2], part_mem_valid[0]}),
    .in_ready({part_mem_ready[2], part_mem_ready[0]}),
    .in_tag({part_mem_tag[2], part_mem_tag[0]}),
    .in_data({part_mem_data[2], part_mem_data[0]}),
    .out_valid(pair_valid[0]),
    .out_ready(pair_ready[0]),
    .out_tag(pair_tag[0]),
    .out_data(pair_data[0])
  );

  cluster_ls_merge u_ls_pair_east (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_valid({part_mem_valid[3], part_mem_valid[1]}),
    .in_ready({part_mem_ready[3], part_mem_ready[1]}),
    .in_tag({part_mem_tag[3], part_mem_tag[1]}),
    .in_data({part_mem_data[3], part_mem_data[1]}),
    .out_valid(pair_valid[1]),
    .out_ready(pair_ready[1]),
    .out_tag(pair_tag[1]),
    .out_data(pair_data[1])
  );

  cluster_ls_merge #(
    .TAG_WIDTH(15)
  ) u_ls_arbiter (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .in_valid(pair_valid),
    .in_ready(pair_ready),
    .in_tag(pair_tag),
    .in_data(pair_data),
    .out_valid(ls_valid),
    .out_ready(ls_ready),
    .out_tag(arbiter_tag),
    .out_data(ls_data)
  );

  // partition number is {member, pair}
  assign ls_tag = {arbiter_tag[14], arbiter_tag[15], arbiter_tag[13:0]};

  // load returns in, onto one bus along the spine
  cluster_ld_staging u_ld_staging (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .bus_valid(bus_valid),
    .bus_warp(bus_warp),
    .bus_reg(bus_reg),
    .bus_beat(bus_beat),
    .bus_data(bus_data),
    .taken(ret_taken),
    .load_accepted(load_accepted)
  );

  // holding registers at each partition's ret_ pins
  for (genvar p = 0; p < 4; p++) begin : g_ret_hold
    cluster_ret_hold u_hold (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .bus_valid(bus_valid[p]),
      .bus_warp(bus_warp),
      .bus_reg(bus_reg),
      .bus_beat(bus_beat),
      .bus_data(bus_data),
      .taken(ret_taken[p]),
      .ret_valid(part_ret_valid[p]),
      .ret_ready(part_ret_ready[p]),
      .ret_warp(part_ret_warp[p]),
      .ret_reg(part_ret_reg[p]),
      .ret_beat(part_ret_beat[p]),
      .ret_data(part_ret_data[p])
    );
  end

  // register port
  cluster_csr u_csr (
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .clk(clk),
    .rst_n(rst_n_sync),
    .evt_issue(part_evt_issue),
    .evt_conflict(part_evt_conflict),
    .evt_swap(part_evt_swap),
    .load_accepted(load_accepted),
    .cfg_enable(part_cfg_enable)
  );

  // partitions
  exec_partition u_part_sw (
    .clk(clk),
    .rst_n(part_rst_n_q[0]),
    .op_valid(part_op_valid[0]),
    .op_slot(part_op_slot[0]),
    .op_warp(part_op_warp[0]),
    .op_data(part_op_data[0]),
    .op_credit(part_op_credit[0]),
    .act_valid(part_act_valid[0]),
    .act_slot(part_act_slot[0]),
    .act_warp(part_act_warp[0]),
    .act_release(part_act_release[0]),
    .swap_valid(part_swap_valid[0]),
    .swap_slot(part_swap_slot[0]),
    .warp_waiting(part_warp_waiting[0]),
    .mem_valid(part_mem_valid[0]),
    .mem_ready(part_mem_ready[0]),
    .mem_tag(part_mem_tag[0]),
    .mem_data(part_mem_data[0]),
    .ret_valid(part_ret_valid[0]),
    .ret_ready(part_ret_ready[0]),
    .ret_warp(part_ret_warp[0]),
    .ret_reg(part_ret_reg[0]),
    .ret_beat(part_ret_beat[0]),
    .ret_data(part_ret_data[0]),
    .cfg_enable(part_cfg_enable[0]),
    .cfg_partition(2'd0),
    .evt_issue(part_evt_issue[0]),
    .evt_conflict(part_evt_conflict[0]),
    .evt_swap(part_evt_swap[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[PART_SCAN_BASE + 0 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_BASE + 0 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS])
  );

  exec_partition u_part_se (
    .clk(clk),
    .rst_n(part_rst_n_q[1]),
    .op_valid(part_op_valid[1]),
    .op_slot(part_op_slot[1]),
    .op_warp(part_op_warp[1]),
    .op_data(part_op_data[1]),
    .op_credit(part_op_credit[1]),
    .act_valid(part_act_valid[1]),
    .act_slot(part_act_slot[1]),
    .act_warp(part_act_warp[1]),
    .act_release(part_act_release[1]),
    .swap_valid(part_swap_valid[1]),
    .swap_slot(part_swap_slot[1]),
    .warp_waiting(part_warp_waiting[1]),
    .mem_valid(part_mem_valid[1]),
    .mem_ready(part_mem_ready[1]),
    .mem_tag(part_mem_tag[1]),
    .mem_data(part_mem_data[1]),
    .ret_valid(part_ret_valid[1]),
    .ret_ready(part_ret_ready[1]),
    .ret_warp(part_ret_warp[1]),
    .ret_reg(part_ret_reg[1]),
    .ret_beat(part_ret_beat[1]),
    .ret_data(part_ret_data[1]),
    .cfg_enable(part_cfg_enable[1]),
    .cfg_partition(2'd1),
    .evt_issue(part_evt_issue[1]),
    .evt_conflict(part_evt_conflict[1]),
    .evt_swap(part_evt_swap[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[PART_SCAN_BASE + 1 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_BASE + 1 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS])
  );

  exec_partition u_part_nw (
    .clk(clk),
    .rst_n(part_rst_n_q[2]),
    .op_valid(part_op_valid[2]),
    .op_slot(part_op_slot[2]),
    .op_warp(part_op_warp[2]),
    .op_data(part_op_data[2]),
    .op_credit(part_op_credit[2]),
    .act_valid(part_act_valid[2]),
    .act_slot(part_act_slot[2]),
    .act_warp(part_act_warp[2]),
    .act_release(part_act_release[2]),
    .swap_valid(part_swap_valid[2]),
    .swap_slot(part_swap_slot[2]),
    .warp_waiting(part_warp_waiting[2]),
    .mem_valid(part_mem_valid[2]),
    .mem_ready(part_mem_ready[2]),
    .mem_tag(part_mem_tag[2]),
    .mem_data(part_mem_data[2]),
    .ret_valid(part_ret_valid[2]),
    .ret_ready(part_ret_ready[2]),
    .ret_warp(part_ret_warp[2]),
    .ret_reg(part_ret_reg[2]),
    .ret_beat(part_ret_beat[2]),
    .ret_data(part_ret_data[2]),
    .cfg_enable(part_cfg_enable[2]),
    .cfg_partition(2'd2),
    .evt_issue(part_evt_issue[2]),
    .evt_conflict(part_evt_conflict[2]),
    .evt_swap(part_evt_swap[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[PART_SCAN_BASE + 2 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_BASE + 2 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS])
  );

  exec_partition u_part_ne (
    .clk(clk),
    .rst_n(part_rst_n_q[3]),
    .op_valid(part_op_valid[3]),
    .op_slot(part_op_slot[3]),
    .op_warp(part_op_warp[3]),
    .op_data(part_op_data[3]),
    .op_credit(part_op_credit[3]),
    .act_valid(part_act_valid[3]),
    .act_slot(part_act_slot[3]),
    .act_warp(part_act_warp[3]),
    .act_release(part_act_release[3]),
    .swap_valid(part_swap_valid[3]),
    .swap_slot(part_swap_slot[3]),
    .warp_waiting(part_warp_waiting[3]),
    .mem_valid(part_mem_valid[3]),
    .mem_ready(part_mem_ready[3]),
    .mem_tag(part_mem_tag[3]),
    .mem_data(part_mem_data[3]),
    .ret_valid(part_ret_valid[3]),
    .ret_ready(part_ret_ready[3]),
    .ret_warp(part_ret_warp[3]),
    .ret_reg(part_ret_reg[3]),
    .ret_beat(part_ret_beat[3]),
    .ret_data(part_ret_data[3]),
    .cfg_enable(part_cfg_enable[3]),
    .cfg_partition(2'd3),
    .evt_issue(part_evt_issue[3]),
    .evt_conflict(part_evt_conflict[3]),
    .evt_swap(part_evt_swap[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[PART_SCAN_BASE + 3 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_BASE + 3 * exec_pkg::PART_SCAN_CHAINS +: exec_pkg::PART_SCAN_CHAINS])
  );

endmodule

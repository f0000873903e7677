module cluster_ls_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] mem_valid,
  output logic [3:0] mem_ready,
  input  logic [3:0][13:0] mem_tag,
  input  logic [3:0][255:0] mem_data,

  output logic ls_valid,
  input  logic ls_ready,
  output logic [15:0] ls_tag,
  output logic [255:0] ls_data
);

  logic [3:0] head_valid;
  logic [3:0] head_index;
  logic [3:0] head_last;
  logic [3:0][1:0][13:0] entry_tag;
  logic [3:0][1:0][255:0] entry_data;
  logic [7:0][15:0] masked_tag;
  logic [7:0][255:0] masked_data;
  logic [3:0] pop;

  logic locked_q;
  logic [1:0] owner_q;
  logic [1:0] last_q;
  logic [1:0] pick;
  logic pick_found;
  logic [1:0] select;
  logic upstream_ready;
  logic grant_valid;
  logic [15:0] grant_tag;
  logic [255:0] grant_data;

  logic skid_valid_q;
  logic [15:0] skid_tag_q;
  logic [255:0] skid_data_q;
  logic out_load;
  logic out_clk;
  logic skid_clk;

  // boundary registers, two beats per partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    cluster_mem_skid u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(mem_valid[p]),
      .in_ready(mem_ready[p]),
      .in_tag(mem_tag[p]),
      .in_data(mem_data[p]),
      .out_valid(head_valid[p]),
      .out_index(head_index[p]),
      .entry_tag(entry_tag[p]),
      .entry_data(entry_data[p]),
      .out_pop(pop[p])
    );

    assign head_last[p] = head_index[p] ? entry_tag[p][1][exec_pkg::T_LAST] : entry_tag[p][0][exec_pkg::T_LAST];
    assign pop[p] = grant_valid && select == 2'(p);

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic source;

      assign source = pop[p] && head_index[p] == 1'(i);
      assign masked_tag[2 * p + i] = {16{source}} & {2'(p), entry_tag[p][i]};
      assign masked_data[2 * p + i] = {256{source}} & entry_data[p][i];
    end
  end

  // round robin from the partition after the last one served
  always_comb begin
    pick = last_q;
    pick_found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!pick_found && head_valid[last_q + 2'(k)]) begin
        pick = last_q + 2'(k);
        pick_found = 1'b1;
      end
    end
  end

  // beats of one instruction stay together
  assign upstream_ready = !skid_valid_q;
  assign select = locked_q ? owner_q : pick;
  assign grant_valid = upstream_ready && (locked_q ? head_valid[owner_q] : pick_found);

  // one-hot select over every boundary entry
  always_comb begin
    grant_tag = '0;
    grant_data = '0;
    for (int k = 0; k < 8; k++) begin
      grant_tag = grant_tag | masked_tag[k];
      grant_data = grant_data | masked_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      owner_q <= '0;
      last_q <= '0;
    end else if (grant_valid) begin
      locked_q <= !head_last[select];
      owner_q <= select;
      if (!locked_q)
        last_q <= select;
    end
  end

  // output register and skid, so ls_ready only steers clock enables
  assign out_load = !ls_valid || ls_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load)
        ls_valid <= skid_valid_q || grant_valid;
      skid_valid_q <= (skid_valid_q || grant_valid) && !out_load;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load && (skid_valid_q || grant_valid)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // no grant while the skid is full, so the two sources never overlap
  always_ff @(posedge out_clk) begin
    ls_tag <= grant_tag | ({16{skid_valid_q}} & skid_tag_q);
    ls_data <= grant_data | ({256{skid_valid_q}} & skid_data_q);
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(grant_valid && !out_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag_q <= grant_tag;
    skid_data_q <= grant_data;
  end

endmodule

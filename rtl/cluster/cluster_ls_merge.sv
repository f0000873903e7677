module cluster_ls_merge #(
  parameter int TAG_WIDTH = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] in_valid,
  output logic [1:0] in_ready,
  input  logic [1:0][TAG_WIDTH-1:0] in_tag,
  input  logic [1:0][255:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [TAG_WIDTH:0] out_tag,
  output logic [255:0] out_data
);

  logic [1:0] head_valid;
  logic [1:0] head_index;
  logic [1:0] head_last;
  logic [1:0] next_valid;
  logic [1:0] next_index;
  logic [1:0][1:0][TAG_WIDTH-1:0] entry_tag;
  logic [1:0][1:0][255:0] entry_data;
  logic [3:0][TAG_WIDTH:1] masked_tag;
  logic [3:0][255:0] masked_data;
  logic [1:0] pop;

  logic locked_q;
  logic owner_q;
  logic last_q;
  logic locked_next;
  logic owner_next;
  logic last_next;
  logic pick;
  logic select;
  logic pick_next;
  logic select_next;
  logic [3:0] entry_select;
  logic [3:0] entry_select_next;
  logic [3:0] entry_select_q;
  logic grant_valid;
  logic [TAG_WIDTH:1] grant_tag;
  logic [255:0] grant_data;

  logic [TAG_WIDTH:1] tag_q;
  logic skid_valid_q;
  logic [TAG_WIDTH:1] skid_tag_q;
  logic [255:0] skid_data_q;
  logic out_load;
  logic out_clk;
  logic skid_clk;

  // boundary registers, two beats per source
  for (genvar s = 0; s < 2; s++) begin : g_source
    cluster_mem_skid #(
      .TAG_WIDTH(TAG_WIDTH)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[s]),
      .in_ready(in_ready[s]),
      .in_tag(in_tag[s]),
      .in_data(in_data[s]),
      .out_valid(head_valid[s]),
      .out_index(head_index[s]),
      .entry_tag(entry_tag[s]),
      .entry_data(entry_data[s]),
      .out_pop(pop[s]),
      .next_valid(next_valid[s]),
      .next_index(next_index[s])
    );

    assign head_last[s] = head_index[s] ? entry_tag[s][1][exec_pkg::T_LAST] : entry_tag[s][0][exec_pkg::T_LAST];
    assign pop[s] = grant_valid && select == 1'(s);

    // the source number goes on top of the tag
    for (genvar i = 0; i < 2; i++) begin : g_entry
      assign entry_select[2 * s + i] = select == 1'(s) && head_index[s] == 1'(i);
      assign entry_select_next[2 * s + i] = select_next == 1'(s) && next_index[s] == 1'(i);
      assign masked_tag[2 * s + i] = {TAG_WIDTH{entry_select_q[2 * s + i]}} & {1'(s), entry_tag[s][i][TAG_WIDTH-1:1]};
      assign masked_data[2 * s + i] = {256{entry_select_q[2 * s + i]}} & entry_data[s][i];
    end
  end

  // turns between the sources, one instruction each
  assign pick = head_valid[!last_q] ? !last_q : last_q;
  assign select = locked_q ? owner_q : pick;
  assign grant_valid = !skid_valid_q && (locked_q ? head_valid[owner_q] : |head_valid);

  assign locked_next = grant_valid ? !head_last[select] : locked_q;
  assign owner_next = grant_valid ? select : owner_q;
  assign last_next = grant_valid && !locked_q ? select : last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      owner_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      locked_q <= locked_next;
      owner_q <= owner_next;
      last_q <= last_next;
    end
  end

  // The head entry of the selected source is chosen a cycle ahead, from the next state, so that the select trees of
  // the 256-bit and-or start at flops. Without it the choice took about 200 ps ahead of six buffers to the data.
  // The select does not depend on out_ready. After reset it points at entry 0 of source 0, as select does.
  assign pick_next = next_valid[!last_next] ? !last_next : last_next;
  assign select_next = locked_next ? owner_next : pick_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_select_q <= 4'b0001;
    else
      entry_select_q <= entry_select_next;
  end

  // registered select follows the head
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (entry_select_q == entry_select);
  end

  // the data of the selected head, granted or not
  assign grant_tag = masked_tag[0] | masked_tag[1] | masked_tag[2] | masked_tag[3];
  assign grant_data = masked_data[0] | masked_data[1] | masked_data[2] | masked_data[3];

  // output register and skid, so out_ready only steers clock enables
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= skid_valid_q || grant_valid;
      skid_valid_q <= (skid_valid_q || grant_valid) && !out_load;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load && (skid_valid_q || grant_valid)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // no grant while the skid is full, so the skid wins whenever it holds a beat
  always_ff @(posedge out_clk) begin
    tag_q <= skid_valid_q ? skid_tag_q : grant_tag;
    out_data <= skid_valid_q ? skid_data_q : grant_data;
  end

  assign out_tag = {tag_q, 1'b0};

  // The skid takes every granted beat and counts as full only when the output register could not take it, so its
  // gate's enable does not wait for out_ready. With out_ready in it, the gate among the 256 skid registers missed
  // setup from ls_ready at the top. No grant is made while the skid is full, so a held beat is never overwritten.
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(grant_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag_q <= grant_tag;
    skid_data_q <= grant_data;
  end

endmodule

module cluster_mem_skid #(
  parameter int TAG_WIDTH = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [255:0] in_data,

  output logic out_valid,
  output logic out_index,
  output logic [1:0][TAG_WIDTH-1:0] entry_tag,
  output logic [1:0][255:0] entry_data,
  input  logic out_pop,

  output logic next_valid,
  output logic next_index
);

  logic push;
  logic [1:0] entry_valid_q;
  logic [1:0] entry_valid_next;
  logic write_index_q;
  logic read_index_q;
  logic read_index_next;

  assign push = in_valid && in_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [TAG_WIDTH-1:1] tag_q;
    logic [255:0] data_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index_q == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= in_tag[TAG_WIDTH-1:1];
      data_q <= in_data;
    end

    // tag bit 0 is always 0, so it is not stored
    assign entry_tag[i] = {tag_q, 1'b0};
    assign entry_data[i] = data_q;

    assign entry_valid_next[i] = (entry_valid_q[i] && !(out_pop && read_index_q == 1'(i)))
                              || (push && write_index_q == 1'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_index_q <= write_index_q ^ push;
      read_index_q <= read_index_next;
      in_ready <= !(&entry_valid_next);
    end
  end

  // the reader selects the head entry itself
  assign out_valid = entry_valid_q[read_index_q];
  assign out_index = read_index_q;

  // head of the next cycle, for a reader that registers its choice
  assign read_index_next = read_index_q ^ out_pop;
  assign next_valid = entry_valid_next[read_index_next];
  assign next_index = read_index_next;

endmodule

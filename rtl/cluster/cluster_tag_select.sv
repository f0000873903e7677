(* keep_hierarchy *)
module cluster_tag_select (
  input  logic [63:0] select,
  input  logic [63:0][11:0] tags,
  output logic [11:0] tag
);

  // one-hot and-or, cheaper than a mux tree
  always_comb begin
    tag = '0;
    for (int r = 0; r < 64; r++)
      tag = tag | ({12{select[r]}} & tags[r]);
  end

endmodule

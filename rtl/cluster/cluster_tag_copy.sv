(* keep_hierarchy *)
module cluster_tag_copy (
  input  logic clk,
  input  logic [11:0] tag_in,
  output logic [11:0] tag
);

  always_ff @(posedge clk) begin
    tag <= tag_in;
  end

endmodule

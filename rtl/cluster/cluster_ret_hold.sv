module cluster_ret_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bus_valid,
  input  logic [2:0] bus_warp,
  input  logic [5:0] bus_reg,
  input  logic bus_beat,
  input  logic [255:0] bus_data,
  output logic taken,

  output logic ret_valid,
  input  logic ret_ready,
  output logic [2:0] ret_warp,
  output logic [5:0] ret_reg,
  output logic ret_beat,
  output logic [255:0] ret_data
);

  logic hold_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(bus_valid),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    ret_warp <= bus_warp;
    ret_reg <= bus_reg;
    ret_beat <= bus_beat;
    ret_data <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= bus_valid || (ret_valid && !ret_ready);
  end

  assign taken = ret_valid && ret_ready;

  // the staging drains to this register only once its last beat has been taken
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(bus_valid && ret_valid));
  end

endmodule

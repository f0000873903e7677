module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;

  // plain flops, since no scan flop of the kit has an asynchronous clear;
  // the clock runs during reset, so assertion reaches the domain in two cycles
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    rst_n_sync <= meta;
  end

endmodule

module exec_return_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [2:0]   ret_warp,
  input  logic [5:0]   ret_reg,
  input  logic         ret_beat,
  input  logic [255:0] ret_data,

  input  logic         done,
  output logic         head_valid,
  output logic         head_aged,
  output logic [2:0]   head_warp,
  output logic [5:0]   head_reg,
  output logic         head_beat,
  output logic [255:0] head_data
);

  logic [1:0]   valid;
  logic [1:0]   valid_after;
  logic         accept;
  logic         to_head;
  logic         to_second;
  logic [265:0] port;
  logic [265:0] head;
  logic [265:0] second;

  // the port is written straight into the queue, ready counts the free entries
  assign accept = ret_valid & ret_ready;
  assign valid_after = done ? {1'b0, valid[1]} : valid;
  assign to_head = !valid[0] | done;
  assign to_second = valid[0] & !valid[1] & !done;
  assign port = {ret_warp, ret_reg, ret_beat, ret_data};

  exec_gated_register #(.WIDTH(266)) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(to_head),
    .d(valid[1] ? second : port),
    .q(head)
  );

  exec_gated_register #(.WIDTH(266)) u_second (
    .clk(clk),
    .scan_en(scan_en),
    .enable(to_second),
    .d(port),
    .q(second)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head_aged <= 1'b0;
      ret_ready <= 1'b0;
    end else begin
      valid <= valid_after | {accept & valid_after[0], accept & !valid_after[0]};
      head_aged <= valid_after[0];
      ret_ready <= !(valid_after[0] & (valid_after[1] | accept));
    end
  end

  assign head_valid = valid[0];
  assign {head_warp, head_reg, head_beat, head_data} = head;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(done && !valid[0]));
      assert (!(accept && valid_after == 2'b11));
    end
  end

endmodule

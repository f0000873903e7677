`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 24;
  parameter int CYCLES = 512;
  parameter string EXPECTED = "expected.hex";

  localparam real PERIOD = 10.0;
  localparam int PREFIX_CYCLES = 64;
  localparam int SHORTEST_MATCH = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS - 1:0] scan_in = '0;
  wire  [CHAINS - 1:0] scan_out;

  // functional inputs are left open, since shift must not depend on them
`ifdef SCAN_CLUSTER
  exec_cluster dut (
    .clk(clk),
    .csr_clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  exec_partition dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = !clk;

  // 0011 first, which every flop sees with both values and both transitions, then random bits that fix the length
  logic [CYCLES - 1:0] pattern [CHAINS];
  logic [CYCLES - 1:0] observed [CHAINS];
  logic [31:0] expected [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < CYCLES; k++)
        pattern[c][k] = k < PREFIX_CYCLES ? 1'((k + c) / 2 % 2) : 1'($urandom % 2);
      observed[c] = 'x;
      expected[c] = 'x;
    end
    $readmemh(EXPECTED, expected);
  end

  // scan_out is sampled and scan_in driven at the falling edge
  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end
    check();
  end

  // measured length: the smallest delay at which scan_out follows scan_in, true or inverted, with no X
  task automatic check();
    int mismatches;
    mismatches = 0;
    $display("scan: chain expected measured polarity");
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverted;
      string polarity;
      length = -1;
      inverted = 0;
      for (int d = 0; d <= CYCLES - SHORTEST_MATCH && length < 0; d++) begin
        logic [CYCLES - 1:0] mask;
        logic [CYCLES - 1:0] shifted;
        mask = {CYCLES{1'b1}} >> d;
        shifted = observed[c] >> d;
        if (((shifted ^ pattern[c]) & mask) === '0) begin
          length = d;
          inverted = 0;
        end else if (((shifted ^ ~pattern[c]) & mask) === '0) begin
          length = d;
          inverted = 1;
        end
      end
      polarity = length < 0 ? "none" : (inverted ? "inverted" : "true");

      // every scan flop inverts, so a chain of odd length returns its input inverted
      if ($isunknown(expected[c]) || length != int'(expected[c]) || inverted != expected[c][0]) begin
        mismatches++;
        $display("scan: %0d %0d %0d %s MISMATCH", c, expected[c], length, polarity);
      end else begin
        $display("scan: %0d %0d %0d %s", c, expected[c], length, polarity);
      end
    end
    if (mismatches != 0) begin
      $display("scan: FAIL, %0d of %0d chains", mismatches, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  endtask

endmodule

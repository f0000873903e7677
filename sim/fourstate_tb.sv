`timescale 1ns/1ps

module fourstate_tb;
  import exec_pkg::*;

  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * PART_SCAN_CHAINS;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 900;
  localparam int WARPS = 8;
  localparam int OPS_PER_WARP = 5;
  localparam int OPS = WARPS * OPS_PER_WARP;
  localparam int LOADS = WARPS;
  localparam int STORES = WARPS;
  localparam int LS_BEATS = 2 * LOADS + 4 * STORES;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n;
  logic csr_rst_n;
  logic scan_en;
  logic [SCAN_CHAINS - 1:0] scan_in;
  wire  [SCAN_CHAINS - 1:0] scan_out;

  logic dec0_valid;
  wire  dec0_ready;
  logic [4:0] dec0_warp;
  logic [63:0] dec0_op;
  logic dec1_valid;
  wire  dec1_ready;
  logic [4:0] dec1_warp;
  logic [63:0] dec1_op;
  wire  [31:0] dec_full;

  wire  ls_valid;
  logic ls_ready;
  wire  [15:0] ls_tag;
  wire  [255:0] ls_data;
  logic ld_valid;
  logic [15:0] ld_tag;
  logic [255:0] ld_data;
  wire  ld_credit;

  logic csr_req;
  wire  csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  wire  [31:0] csr_rdata;

  exec_cluster dut (
    .dec0_valid(dec0_valid),
    .dec0_ready(dec0_ready),
    .dec0_warp(dec0_warp),
    .dec0_op(dec0_op),
    .dec1_valid(dec1_valid),
    .dec1_ready(dec1_ready),
    .dec1_warp(dec1_warp),
    .dec1_op(dec1_op),
    .dec_full(dec_full),
    .ls_valid(ls_valid),
    .ls_ready(ls_ready),
    .ls_tag(ls_tag),
    .ls_data(ls_data),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, csr_clk at an offset that never meets a clk edge
  always #0.5 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 csr_clk = !csr_clk;
  end

  // cycle counts
  int clk_cycle = 0;
  int csr_cycle = 0;
  int release_cycle = -1;
  int csr_release_cycle = -1;
  bit traffic_on = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge csr_clk) csr_cycle <= csr_cycle + 1;

  // checks at mid-cycle, with the first failure of each output printed
  // ls_data is data, and ls_tag and csr_rdata are checked only while ls_valid and csr_ack qualify them
  localparam int CHECKED = 9;
  int failures [CHECKED];
  int failure_total = 0;

  function automatic string checked_name(input int index);
    case (index)
      0: return "dec0_ready";
      1: return "dec1_ready";
      2: return "dec_full";
      3: return "ls_valid";
      4: return "ls_tag";
      5: return "ld_credit";
      6: return "csr_ack";
      7: return "csr_rdata";
      default: return "scan_out";
    endcase
  endfunction

  initial
    for (int k = 0; k < CHECKED; k++)
      failures[k] = 0;

  task automatic flag(input int index, input string what);
    failures[index]++;
    failure_total++;
    if (failures[index] == 1)
      $display("fourstate: cycle %0d: %s", clk_cycle, what);
  endtask

  always @(negedge clk) begin
    if (clk_cycle >= 3 && (release_cycle < 0 || clk_cycle - release_cycle < 3)) begin
      if (dec0_ready !== 1'b0) flag(0, $sformatf("dec0_ready is %b in the reset window", dec0_ready));
      if (dec1_ready !== 1'b0) flag(1, $sformatf("dec1_ready is %b in the reset window", dec1_ready));
      if (dec_full !== '0) flag(2, $sformatf("dec_full is %h in the reset window", dec_full));
      if (ls_valid !== 1'b0) flag(3, $sformatf("ls_valid is %b in the reset window", ls_valid));
      if (ld_credit !== 1'b0) flag(5, $sformatf("ld_credit is %b in the reset window", ld_credit));
    end

    if (csr_release_cycle < 0 && csr_cycle >= 3 && csr_ack !== 1'b0)
      flag(6, $sformatf("csr_ack is %b in the reset window", csr_ack));

    if (release_cycle >= 0 && clk_cycle - release_cycle >= 3) begin
      if ($isunknown(dec0_ready)) flag(0, $sformatf("dec0_ready is %b", dec0_ready));
      if ($isunknown(dec1_ready)) flag(1, $sformatf("dec1_ready is %b", dec1_ready));
      if ($isunknown(dec_full)) flag(2, $sformatf("dec_full is %h", dec_full));
      if ($isunknown(ls_valid)) flag(3, $sformatf("ls_valid is %b", ls_valid));
      if (ls_valid === 1'b1 && $isunknown(ls_tag)) flag(4, $sformatf("ls_tag is %h with ls_valid", ls_tag));
      if ($isunknown(ld_credit)) flag(5, $sformatf("ld_credit is %b", ld_credit));
      if ($isunknown(csr_ack)) flag(6, $sformatf("csr_ack is %b", csr_ack));
      if (csr_ack === 1'b1 && $isunknown(csr_rdata)) flag(7, $sformatf("csr_rdata is %h with csr_ack", csr_rdata));
      if ($isunknown(scan_out)) flag(8, $sformatf("scan_out is %h", scan_out));
    end
  end

  // op words
  function automatic logic [63:0] make_op(input logic [3:0] opcode, input bit eos, input bit wmrf,
                                          input logic [5:0] dst,
                                          input logic [1:0] s0_loc, input logic [5:0] s0_idx,
                                          input logic [1:0] s1_loc, input logic [5:0] s1_idx,
                                          input logic [1:0] s2_loc, input logic [5:0] s2_idx,
                                          input logic [24:0] imm);
    logic [63:0] op;
    op = '0;
    op[63:60] = opcode;
    op[F_EOS] = eos;
    op[F_WMRF] = wmrf;
    op[F_DST +: 6] = dst;
    op[F_S0_LOC +: 2] = s0_loc;
    op[F_S0_IDX +: 6] = s0_idx;
    op[F_S1_LOC +: 2] = s1_loc;
    op[F_S1_IDX +: 6] = s1_idx;
    op[F_S2_LOC +: 2] = s2_loc;
    op[F_S2_IDX +: 6] = s2_idx;
    op[F_IMM +: 25] = imm;
    return op;
  endfunction

  localparam logic [5:0] THREAD_ID = 6'b100000;

  // two warps a partition, each: add, store, load, add on the loaded value, xor
  logic [4:0] program_warp [OPS];
  logic [63:0] program_op [OPS];

  initial begin
    for (int w = 0; w < WARPS; w++) begin
      logic [4:0] warp;
      warp = 5'(8 * (w / 2) + 3 * (w % 2));
      for (int k = 0; k < OPS_PER_WARP; k++)
        program_warp[OPS_PER_WARP * w + k] = warp;
      program_op[OPS_PER_WARP * w + 0] = make_op(OP_ADD, 0, 1, 6'd1, LOC_IMM, 6'd0, LOC_IMM, THREAD_ID, LOC_MRF, 6'd0,
                                                 25'(32'h100 * warp));
      program_op[OPS_PER_WARP * w + 1] = make_op(OP_ST, 0, 0, 6'd0, LOC_MRF, 6'd1, LOC_IMM, 6'd0, LOC_LRF, 6'd0,
                                                 25'h40);
      program_op[OPS_PER_WARP * w + 2] = make_op(OP_LD, 1, 0, 6'd2, LOC_MRF, 6'd1, LOC_IMM, 6'd0, LOC_MRF, 6'd0,
                                                 25'h8);
      program_op[OPS_PER_WARP * w + 3] = make_op(OP_ADD, 0, 1, 6'd3, LOC_MRF, 6'd2, LOC_IMM, 6'd0, LOC_MRF, 6'd0,
                                                 25'd1);
      program_op[OPS_PER_WARP * w + 4] = make_op(OP_XOR, 1, 1, 6'd4, LOC_LRF, 6'd0, LOC_IMM, THREAD_ID, LOC_MRF, 6'd0,
                                                 25'd0);
    end
  end

  // front end: ops in program order, two a cycle, only for warps whose dec_full is clear
  int accepted = 0;

  always @(posedge clk) begin
    if (traffic_on) begin
      bit moved;
      int next;
      moved = dec0_valid === 1'b1 && dec0_ready === 1'b1;
      if (moved)
        accepted = accepted + 1 + int'(dec1_valid === 1'b1);
      #0.1;
      if (moved || dec0_valid !== 1'b1) begin
        next = accepted;
        dec0_valid = 1'b0;
        dec1_valid = 1'b0;
        dec0_warp = 'x;
        dec0_op = 'x;
        dec1_warp = 'x;
        dec1_op = 'x;
        if (next < OPS && !dec_full[program_warp[next]]) begin
          dec0_valid = 1'b1;
          dec0_warp = program_warp[next];
          dec0_op = program_op[next];
          if (next + 1 < OPS && !dec_full[program_warp[next + 1]]) begin
            dec1_valid = 1'b1;
            dec1_warp = program_warp[next + 1];
            dec1_op = program_op[next + 1];
          end
        end
      end
    end
  end

  // load-store unit: random back pressure, load returns in order, one credit a beat
  int credits = 0;
  int ls_beats = 0;
  int returned = 0;
  logic [15:0] pending_tag [LS_BEATS];
  int pending_head = 0;
  int pending_tail = 0;

  always @(posedge clk) begin
    if (traffic_on) begin
      if (ld_credit === 1'b1)
        credits++;
      if (ls_valid === 1'b1 && ls_ready === 1'b1) begin
        ls_beats++;
        if (!ls_tag[T_STORE]) begin
          pending_tag[pending_tail] = ls_tag;
          pending_tail++;
        end
      end
      #0.1;
      ls_ready = ($urandom % 4) != 0;
      ld_valid = 1'b0;
      ld_tag = 'x;
      ld_data = 'x;
      if (pending_head < pending_tail && credits > 0 && ($urandom % 2) == 0) begin
        ld_valid = 1'b1;
        ld_tag = pending_tag[pending_head];
        ld_data = {8{$urandom}};
        pending_head++;
        credits--;
        returned++;
      end
    end
  end

  // register port requester
  int csr_accesses = 0;
  logic [31:0] issued_total = 0;

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge csr_clk);
    #0.1;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 'x;
    do @(posedge csr_clk); while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    #0.1;
    csr_req = 1'b0;
    csr_write = 'x;
    csr_addr = 'x;
    csr_wdata = 'x;
    do @(posedge csr_clk); while (csr_ack !== 1'b0);
    csr_accesses++;
  endtask

  // reset with every other input unknown, scan_en held at its functional value
  logic [31:0] read_data;

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    dec0_valid = 'x;
    dec0_warp = 'x;
    dec0_op = 'x;
    dec1_valid = 'x;
    dec1_warp = 'x;
    dec1_op = 'x;
    ls_ready = 'x;
    ld_valid = 'x;
    ld_tag = 'x;
    ld_data = 'x;
    csr_req = 'x;
    csr_write = 'x;
    csr_addr = 'x;
    csr_wdata = 'x;

    repeat (RESET_CYCLES) @(posedge clk);

    // both resets released between edges, the register port first
    #0.23;
    csr_rst_n = 1'b1;
    csr_req = 1'b0;
    csr_release_cycle = csr_cycle;
    repeat (3) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    dec0_valid = 1'b0;
    dec1_valid = 1'b0;
    ls_ready = 1'b1;
    ld_valid = 1'b0;
    traffic_on = 1;

    repeat (20) @(posedge csr_clk);
    csr_access(1, 8'h00, 32'h0000_00f1, read_data);
    csr_access(0, 8'h01, 'x, read_data);
    $display("fourstate: CYCLES read %0d", read_data);
    repeat (60) @(posedge csr_clk);
    for (int p = 0; p < 4; p++) begin
      csr_access(0, 8'(8'h02 + p), 'x, read_data);
      issued_total = issued_total + read_data;
    end
    csr_access(0, 8'h08, 'x, read_data);
    $display("fourstate: LOADS read %0d", read_data);
  end

  // closing lines
  initial begin
    bit complete;
    wait (release_cycle >= 0);
    wait (clk_cycle >= release_cycle + RUN_CYCLES);
    #0.2;
    $display("fourstate: %0d ops accepted, %0d load-store beats, %0d load returns, %0d register accesses, %0d issued",
             accepted, ls_beats, returned, csr_accesses, issued_total);
    for (int k = 0; k < CHECKED; k++)
      if (failures[k] != 0)
        $display("fourstate: %s wrong or unknown in %0d samples", checked_name(k), failures[k]);
    complete = accepted == OPS && ls_beats == LS_BEATS && returned == 2 * LOADS && csr_accesses == 7
            && issued_total == OPS;
    if (!complete)
      $display("fourstate: the traffic did not complete");
    if (failure_total != 0 || !complete) begin
      $display("fourstate: FAIL");
      $fatal(1);
    end
    $display("fourstate: PASS, no control output unknown over %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule

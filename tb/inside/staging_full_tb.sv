`timescale 1ns/1ps

module staging_full_tb;

  import exec_pkg::*;
  import exec_model::*;

  localparam int WARPS = PARTITIONS * WARPS_PER_PART;
  localparam int SE_WARP = WARPS_PER_PART;
  localparam int LOADS_PER_WARP = 8;
  localparam int MACRO_ROWS = STAGING_ENTRIES / 2;

  logic clk = 0;
  logic csr_clk = 0;
  logic rst_n = 0;
  logic csr_rst_n = 0;

  logic dec_valid = 0;
  logic [1:0] dec_ready;
  logic [4:0] dec_warp = 0;
  logic [63:0] dec_op = 0;
  logic [31:0] dec_full;

  logic ls_valid;
  logic ls_ready = 1;
  logic [15:0] ls_tag;
  logic [255:0] ls_data;
  logic ld_valid = 0;
  logic [15:0] ld_tag = 0;
  logic [255:0] ld_data = 0;
  logic ld_credit;

  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [TOP_SCAN_CHAINS + PARTITIONS * PART_SCAN_CHAINS - 1:0] scan_out;

  exec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec0_valid(dec_valid),
    .dec0_ready(dec_ready[0]),
    .dec0_warp(dec_warp),
    .dec0_op(dec_op),
    .dec1_valid(1'b0),
    .dec1_ready(dec_ready[1]),
    .dec1_warp(5'd0),
    .dec1_op(64'd0),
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
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 csr_clk = ~csr_clk;

  typedef struct {
    logic [15:0] tag;
    logic [255:0] data;
  } return_t;

  warp_model models [WARPS];
  longint cycle;
  int errors;
  int credits;
  int credits_seen;
  int beats_seen;
  return_t taken [$];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // load-store unit: every beat taken, returns only when the test sends them
  always @(posedge clk) begin
    if (rst_n) begin
      if (ld_credit) begin
        credits++;
        credits_seen++;
      end
      if (ls_valid && ls_ready) begin
        int warp;
        beat_t beat;
        warp = {ls_tag[15:14], ls_tag[13:11]};
        beats_seen++;
        if (models[warp].expected.size() == 0) begin
          fail($sformatf("unexpected beat tag %h", ls_tag));
        end else begin
          beat = models[warp].expected.pop_front();
          if (ls_tag !== beat.tag || ls_data !== beat.data)
            fail($sformatf("warp %0d op %0d tag %h, expected %h, or its data differs", warp, beat.op_index, ls_tag,
                           beat.tag));
        end
        if (!ls_tag[T_STORE]) begin
          logic [255:0] data;
          for (int lane = 0; lane < LANES; lane++)
            data[32 * lane +: 32] = load_word(ls_data[32 * lane +: 32]);
          taken.push_back('{ls_tag, data});
        end
      end
    end
  end

  // west port 0 alone, one op at a time
  task automatic send_op(input int warp, input op_t op);
    @(negedge clk);
    dec_valid = 1;
    dec_warp = 5'(warp);
    dec_op = op;
    do
      @(posedge clk);
    while (!dec_ready[0]);
    models[warp].execute(op);
    @(negedge clk);
    dec_valid = 0;
  endtask

  // one return beat of a taken load, on a credit
  task automatic send_return(input int partition, input int beat);
    int index;
    index = -1;
    foreach (taken[i])
      if (index < 0 && taken[i].tag[15:14] == 2'(partition) && (beat < 0 || taken[i].tag[T_BEAT] == 1'(beat)))
        index = i;
    if (index < 0) begin
      fail($sformatf("no return left for partition %0d", partition));
      return;
    end
    if (credits == 0)
      fail("return sent without a credit");
    @(negedge clk);
    ld_valid = 1;
    ld_tag = taken[index].tag;
    ld_data = taken[index].data;
    credits--;
    taken.delete(index);
    @(negedge clk);
    ld_valid = 0;
    ld_tag = 16'($urandom);
    ld_data = {8{$urandom}};
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic int expected_left();
    int left;
    left = 0;
    foreach (models[warp])
      left += models[warp].expected.size();
    return left;
  endfunction

  // SW's holding register blocks the head of macro 0, SE's the head of macro 1, until SE's is let go in the
  // cycle before the last credited beat reaches the staging input register
  task automatic fill_round(input int offset);
    int expected_loads;
    longint start;

    // one SE load and eight loads on each SW warp, all taken before any return
    send_op(SE_WARP, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(offset * 4096 + 77), 1));
    send_op(SE_WARP, make_load(10, mrf(1), immediate(), 25'h40, 1));
    for (int warp = 0; warp < WARPS_PER_PART; warp++) begin
      send_op(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(offset * 4096 + warp * 256), 1));
      for (int i = 0; i < LOADS_PER_WARP; i++)
        send_op(warp, make_load(16 + i, mrf(1), immediate(), 25'(i * 64), i == LOADS_PER_WARP - 1));
    end
    expected_loads = 2 * (1 + WARPS_PER_PART * LOADS_PER_WARP);
    start = cycle;
    while (taken.size() < expected_loads && cycle - start < 5000)
      @(posedge clk);
    if (taken.size() != expected_loads)
      fail($sformatf("%0d of %0d load beats taken", taken.size(), expected_loads));
    while (credits < STAGING_ENTRIES && cycle - start < 6000)
      @(posedge clk);

    force dut.u_part_sw.u_return_queue.ret_ready = 1'b0;
    force dut.u_part_se.u_return_queue.ret_ready = 1'b0;

    // one beat for each blocked holding register, then macro 0 filled with SW beats
    send_return(1, 0);
    wait_cycles(8);
    send_return(0, -1);
    wait_cycles(8);
    repeat (MACRO_ROWS)
      send_return(0, -1);

    // SE's second beat heads macro 1, then SW beats up to 127 entries
    send_return(1, 1);
    repeat (MACRO_ROWS - 2)
      send_return(0, -1);
    wait_cycles(8);
    if (credits != 1)
      fail($sformatf("%0d credits held with 127 entries staged, expected 1", credits));

    // the last credited beat against a drain read of macro 1
    fork
      begin
        wait_cycles(2 + offset);
        @(negedge clk);
        release dut.u_part_se.u_return_queue.ret_ready;
      end
      begin
        wait_cycles(3);
        send_return(0, -1);
      end
    join
    wait_cycles(8);
    release dut.u_part_sw.u_return_queue.ret_ready;

    // every loaded register stored back, so a lost or misplaced beat shows in the data or stops the warp
    send_op(SE_WARP, make_store(mrf(1), immediate(), mrf(10), 25'h100, 1));
    for (int warp = 0; warp < WARPS_PER_PART; warp++)
      for (int i = 0; i < LOADS_PER_WARP; i++)
        send_op(warp, make_store(mrf(1), immediate(), mrf(16 + i), 25'(i * 4 + 2048), i == LOADS_PER_WARP - 1));
    start = cycle;
    while ((expected_left() > 0 || credits < STAGING_ENTRIES) && cycle - start < 5000)
      @(posedge clk);
    if (expected_left() > 0 || credits != STAGING_ENTRIES)
      fail($sformatf("release at %0d: %0d beats owed, %0d credits", offset, expected_left(), credits));
    $display("staging full: release at %0d, drained at cycle %0d", offset, cycle);
  endtask

  initial begin
    errors = 0;
    credits = 0;
    foreach (models[warp])
      models[warp] = new(warp);
    repeat (20)
      @(posedge clk);
    #0.3;
    rst_n = 1;
    csr_rst_n = 1;

    // the release is swept around the cycle that meets the last beat
    for (int offset = -2; offset <= 2 && errors == 0; offset++)
      fill_round(offset);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

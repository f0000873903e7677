`timescale 1ns/1ps

module exec_cluster_tb;

  import exec_pkg::*;
  import exec_model::*;

  localparam int WARPS = PARTITIONS * WARPS_PER_PART;
  localparam int RESET_SETTLE = 3;
  localparam int READY_AFTER_RESET = 8;
  localparam int ISSUE_LAG = 8;
  localparam int CSR_TIMEOUT = 600;
  localparam int FULL_THRESHOLD = QUEUE_DEPTH - 4;

  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_CYCLES = 8'h01;
  localparam logic [7:0] A_ISSUED0 = 8'h02;
  localparam logic [7:0] A_CONFLICTS = 8'h06;
  localparam logic [7:0] A_SWAPS = 8'h07;
  localparam logic [7:0] A_LOADS = 8'h08;

  string test_name;
  int seed;
  real period_ns;
  real csr_period_ns;
  real csr_phase_ns;
  int errors;

  logic clk;
  logic csr_clk;
  logic rst_n;
  logic csr_rst_n;

  logic [1:0] dec_valid;
  logic [1:0] dec_ready;
  logic [1:0][4:0] dec_warp;
  logic [1:0][63:0] dec_op;
  logic [31:0] dec_full;

  logic ls_valid;
  logic ls_ready;
  logic [15:0] ls_tag;
  logic [255:0] ls_data;
  logic ld_valid;
  logic [15:0] ld_tag;
  logic [255:0] ld_data;
  logic ld_credit;

  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  logic scan_en;
  logic [exec_pkg::TOP_SCAN_CHAINS + 4 * exec_pkg::PART_SCAN_CHAINS - 1:0] scan_in;
  logic [exec_pkg::TOP_SCAN_CHAINS + 4 * exec_pkg::PART_SCAN_CHAINS - 1:0] scan_out;

  exec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec0_valid(dec_valid[0]),
    .dec0_ready(dec_ready[0]),
    .dec0_warp(dec_warp[0]),
    .dec0_op(dec_op[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_ready(dec_ready[1]),
    .dec1_warp(dec_warp[1]),
    .dec1_op(dec_op[1]),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // load-store unit
  int lsu_ready_percent;
  int lsu_return_percent;
  int lsu_latency_min;
  int lsu_latency_max;
  int lsu_second_delay;
  int lsu_burst;
  logic lsu_hold;
  logic lsu_noise;
  logic lsu_stall_stores;
  logic lsu_stall_loads;
  int lsu_ready_pattern;
  int lsu_credits;
  int lsu_returned;
  int lsu_pending;
  int lsu_credit_floor;
  int lsu_loads;
  int lsu_canceled_returns;
  int lsu_canceled_partial;
  int lsu_favour;
  int lsu_overrun_warp;
  int lsu_uncredited;

  exec_lsu lsu (
    .clk(clk),
    .rst_n(rst_n),
    .ls_valid(ls_valid),
    .ls_ready(ls_ready),
    .ls_tag(ls_tag),
    .ls_data(ls_data),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .ready_percent(lsu_ready_percent),
    .return_percent(lsu_return_percent),
    .latency_min(lsu_latency_min),
    .latency_max(lsu_latency_max),
    .second_beat_delay(lsu_second_delay),
    .burst_size(lsu_burst),
    .hold(lsu_hold),
    .noise_in_reset(lsu_noise),
    .stall_stores(lsu_stall_stores),
    .stall_loads(lsu_stall_loads),
    .ready_pattern(lsu_ready_pattern),
    .favour_partition(lsu_favour),
    .overrun_warp(lsu_overrun_warp),
    .credits(lsu_credits),
    .returned(lsu_returned),
    .pending_count(lsu_pending),
    .credit_floor(lsu_credit_floor),
    .loads_taken(lsu_loads),
    .canceled_returns(lsu_canceled_returns),
    .canceled_partial(lsu_canceled_partial),
    .uncredited(lsu_uncredited)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    csr_period_ns = 5.0 * (1.0 + 0.0011 * ((seed % 9) - 4));
    csr_phase_ns = 0.137 + 0.283 * (seed % 17);
    clk = 0;
    csr_clk = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(csr_phase_ns);
        forever #(csr_period_ns / 2.0) csr_clk = ~csr_clk;
      end
    join_none
  end

  longint cycle;
  longint release_cycle;
  int reset_low_cycles;
  bit reset_settled;
  bit reset_acted;
  int since_release;
  logic [1:0] ready_seen;

  always @(posedge clk)
    cycle <= cycle + 1;

  // bench state
  warp_model models [WARPS];
  program_generator generator;
  op_t program_ops [WARPS][$];
  bit program_pairs [WARPS][$];
  int budget [WARPS];
  op_t taken_ops [WARPS][$];
  int known_issued [WARPS];
  longint issue_due [$];
  int issue_warp [$];
  int issue_count [$];
  logic [31:0] issued_expect [PARTITIONS];
  logic [31:0] loads_offset;
  bit issued_unknown [PARTITIONS];
  bit loads_unknown;
  bit frozen [PARTITIONS];
  int frozen_base [WARPS];
  bit full_need [2][WARPS];
  int ls_beats [PARTITIONS];
  longint last_progress;

  // west front end
  bit front_enabled;
  bit obey_full;
  bit check_ready;
  int pair_percent;
  int idle_percent;
  int alternate_warp;
  int ignore_warp;
  int port0_warp;
  bit spread;
  bit natural;
  bit port_busy [2];
  int port_warp [2];
  int port_sequence [2];
  int presented [WARPS];
  longint taken_at [WARPS];
  int op_spacing [WARPS];
  int in_port [WARPS];
  bit newest_in_port [WARPS];
  int newest_port [WARPS];
  int next_port [WARPS];
  int ready_low [2];
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint accepted_total;

  function automatic int partition_of(input int warp);
    return warp / WARPS_PER_PART;
  endfunction

  function automatic void refill(input int warp);
    op_t op;
    bit pair;
    while (program_ops[warp].size() < 2 && budget[warp] > 0) begin
      op = generator.next_op(warp, pair, budget[warp] == 1);
      program_ops[warp].push_back(op);
      program_pairs[warp].push_back(pair);
      budget[warp]--;
    end
  endfunction

  function automatic void push(input int warp, input op_t op);
    generator.advance(warp, op);
    program_ops[warp].push_back(op);
    program_pairs[warp].push_back(0);
  endfunction

  function automatic bit front_idle();
    for (int warp = 0; warp < WARPS; warp++)
      if (program_ops[warp].size() > 0 || budget[warp] > 0)
        return 0;
    return !port_busy[0] && !port_busy[1];
  endfunction

  function automatic int choose_warp(input int port);
    int candidates [$];
    int preferred [$];
    int other;
    other = 1 - port;
    for (int warp = 0; warp < WARPS; warp++) begin
      refill(warp);
      if (program_ops[warp].size() == 0)
        continue;
      if (obey_full && dec_full[warp] && warp != ignore_warp)
        continue;
      // the warp that ignores dec_full is held to port 0, so port 1 stays free for others
      if (warp == ignore_warp && port != 0)
        continue;
      if (port == 0 && port0_warp >= 0 && warp != port0_warp)
        continue;
      if (cycle < taken_at[warp] + op_spacing[warp])
        continue;
      if (warp == alternate_warp) begin
        if (next_port[warp] != port || in_port[warp] > 0)
          continue;
      end else if (in_port[warp] > 0) begin
        // the next op may join its predecessor only when either order is legal
        if (!(in_port[warp] == 1 && newest_in_port[warp] && program_pairs[warp][0] &&
              $urandom_range(99) < pair_percent))
          continue;
      end
      candidates.push_back(warp);
      if (!port_busy[other] || partition_of(port_warp[other]) != partition_of(warp))
        preferred.push_back(warp);
      if (warp == alternate_warp && $urandom_range(9) < 8)
        return warp;
    end
    if (spread && preferred.size() > 0)
      return preferred[$urandom_range(preferred.size() - 1)];
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // a plain front end keeps each warp's ops in order and a port's op until taken, and with both ports free it puts
  // the older op on port 0. It never checks which port holds the warp's older op.
  function automatic int choose_natural(input int port);
    int candidates [$];
    int other;
    other = 1 - port;
    if (port == 1 && port_busy[other] && $urandom_range(99) < pair_percent) begin
      refill(port_warp[other]);
      if (program_ops[port_warp[other]].size() > 0 && !(obey_full && dec_full[port_warp[other]]))
        return port_warp[other];
    end
    for (int warp = 0; warp < WARPS; warp++) begin
      refill(warp);
      if (program_ops[warp].size() == 0 || (obey_full && dec_full[warp]))
        continue;
      candidates.push_back(warp);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // ops are presented mid-cycle, so the choice sees this cycle's dec_full
  always @(negedge clk) begin
    int first;
    int warp;
    bit both_free;
    first = natural ? 0 : $urandom_range(1);
    both_free = !port_busy[0] && !port_busy[1];
    for (int i = 0; i < 2; i++) begin
      int port;
      port = i ^ first;
      if (!port_busy[port]) begin
        if (!front_enabled || $urandom_range(99) < idle_percent || (natural && port == 1 && both_free && !port_busy[0]))
          warp = -1;
        else if (natural)
          warp = choose_natural(port);
        else
          warp = choose_warp(port);
        if (warp >= 0) begin
          dec_valid[port] <= 1;
          dec_warp[port] <= 5'(warp);
          dec_op[port] <= program_ops[warp].pop_front();
          void'(program_pairs[warp].pop_front());
          port_busy[port] = 1;
          port_warp[port] = warp;
          port_sequence[port] = presented[warp]++;
          in_port[warp]++;
          newest_in_port[warp] = 1;
          newest_port[warp] = port;
          next_port[warp] = 1 - port;
        end else begin
          dec_valid[port] <= 0;
          dec_warp[port] <= 5'($urandom);
          dec_op[port] <= {$urandom, $urandom};
        end
      end
    end
  end

  task automatic accept(input int port);
    int warp;
    warp = port_warp[port];
    if (natural && port_sequence[port] != int'(models[warp].accepted))
      fail($sformatf("warp %0d op %0d of the front end taken as op %0d on port %0d", warp, port_sequence[port],
                     models[warp].accepted, port));
    models[warp].execute(op_t'(dec_op[port]));
    taken_ops[warp].push_back(op_t'(dec_op[port]));
    taken_at[warp] = cycle;
    issued_expect[partition_of(warp)]++;
    port_busy[port] = 0;
    in_port[warp]--;
    if (newest_port[warp] == port)
      newest_in_port[warp] = 0;
    if (accepted_total == 0)
      first_accept_cycle = cycle;
    accepted_total++;
    last_accept_cycle = cycle;
    last_progress = cycle;
  endtask

  // west port checks, then transfers, port 0 first
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      since_release = 0;
      ready_seen = 2'b00;
      if (reset_low_cycles > RESET_SETTLE)
        reset_acted = 1;
    end else begin
      if (reset_low_cycles > 0) begin
        release_cycle = cycle;
        reset_settled = reset_low_cycles > RESET_SETTLE;
      end
      reset_low_cycles = 0;
      since_release++;
    end

    // one ready for both ports in every cycle
    if (reset_acted && dec_ready[0] !== dec_ready[1])
      fail($sformatf("dec0_ready %b and dec1_ready %b differ", dec_ready[0], dec_ready[1]));

    // outputs stay quiet until the synchronizer and the output registers let go
    if (reset_low_cycles > RESET_SETTLE || (rst_n && reset_settled && since_release <= 2)) begin
      if (dec_ready != 2'b00)
        fail($sformatf("dec_ready %b in reset", dec_ready));
      if (dec_full != 0)
        fail($sformatf("dec_full %h in reset", dec_full));
      if (ls_valid)
        fail("ls_valid in reset");
      if (ld_credit)
        fail("ld_credit in reset");
    end

    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (since_release > READY_AFTER_RESET && check_ready && !dec_ready[port]) begin
          ready_low[port]++;
          if (ready_low[port] == 4)
            fail($sformatf("dec%0d_ready low for four cycles with dec_full obeyed", port));
        end else begin
          ready_low[port] = 0;
        end
      end
      // ops presented from the first cycle may hold a port low, so each port must only have risen
      ready_seen |= dec_ready;
      if (since_release == READY_AFTER_RESET && ready_seen != 2'b11)
        fail($sformatf("dec_ready %b not risen %0d cycles after reset", ready_seen, READY_AFTER_RESET));

      while (issue_due.size() > 0 && issue_due[0] <= cycle) begin
        if (issue_count[0] > known_issued[issue_warp[0]])
          known_issued[issue_warp[0]] = issue_count[0];
        void'(issue_due.pop_front());
        void'(issue_warp.pop_front());
        void'(issue_count.pop_front());
      end

      // dec_full against what is known of each queue
      for (int warp = 0; warp < WARPS; warp++) begin
        int upper;
        upper = models[warp].accepted - known_issued[warp];
        if (dec_full[warp] && upper < FULL_THRESHOLD && since_release > RESET_SETTLE)
          fail($sformatf("dec_full[%0d] with at most %0d ops queued", warp, upper));
        if (full_need[1][warp] && !dec_full[warp])
          fail($sformatf("dec_full[%0d] low with %0d ops queued and issue stopped", warp,
                         models[warp].accepted - frozen_base[warp]));
        full_need[1][warp] = full_need[0][warp];
        full_need[0][warp] = frozen[partition_of(warp)] &&
                             models[warp].accepted - frozen_base[warp] >= FULL_THRESHOLD;
      end

      for (int port = 0; port < 2; port++)
        if (dec_valid[port] && dec_ready[port] && port_busy[port])
          accept(port);
    end
  end

  // port activity for debugging, +trace_from=N +trace_to=M in clk cycles
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
  end

  always @(posedge clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("%0d: dec %b/%b w%0d w%0d full %h ls %b/%b %h ld %b %h credit %b csr %b/%b", cycle, dec_valid,
               dec_ready, dec_warp[0], dec_warp[1], dec_full, ls_valid, ls_ready, ls_tag, ld_valid, ld_tag,
               ld_credit, csr_req, csr_ack);

  // ls_ beats against the model, per warp in program order
  bit group_open;
  int group_warp;
  bit ls_held;
  logic [15:0] held_tag;
  logic [255:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      group_open = 0;
      ls_held = 0;
    end else begin
      if (ls_held && (!ls_valid || ls_tag != held_tag || ls_data != held_data))
        fail("ls_ beat changed before it was taken");
      ls_held = ls_valid && !ls_ready;
      held_tag = ls_tag;
      held_data = ls_data;

      if (ls_valid && ls_ready) begin
        int warp;
        beat_t beat;
        warp = {ls_tag[15:14], ls_tag[13:11]};
        last_progress = cycle;
        if (group_open && warp != group_warp)
          fail($sformatf("beat of warp %0d inside an instruction of warp %0d", warp, group_warp));
        if (models[warp].expected.size() == 0) begin
          fail($sformatf("unexpected beat tag %h from warp %0d", ls_tag, warp));
        end else begin
          beat = models[warp].expected.pop_front();
          if (ls_tag !== beat.tag)
            fail($sformatf("warp %0d op %0d tag %h, expected %h", warp, beat.op_index, ls_tag, beat.tag));
          else if (ls_data !== beat.data) begin
            int lane;
            lane = 0;
            while (lane < LANES - 1 && ls_data[32 * lane +: 32] === beat.data[32 * lane +: 32])
              lane++;
            fail($sformatf("warp %0d op %0d (%s) tag %h, thread %0d %h, expected %h; data\n  %h\n expected\n  %h",
                           warp, beat.op_index, describe(taken_ops[warp][beat.op_index]), ls_tag,
                           LANES * ls_tag[T_BEAT] + lane, ls_data[32 * lane +: 32], beat.data[32 * lane +: 32],
                           ls_data, beat.data));
          end
          issue_due.push_back(cycle + ISSUE_LAG);
          issue_warp.push_back(warp);
          issue_count.push_back(beat.op_index + 1);
          ls_beats[partition_of(warp)]++;
        end
        group_open = !ls_tag[T_LAST];
        group_warp = warp;
      end
    end
  end

  // every load return spends a credit, except the beats that a test allows without one
  int port_credits;
  int credit_edges;
  int uncredited_allowed;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_credits = 0;
      credit_edges = 0;
    end else begin
      credit_edges++;
      // ld_valid in the first cycle after release is left over from reset, and the block ignores it
      if (ld_valid && credit_edges > 1) begin
        if (port_credits <= 0 && uncredited_allowed > 0)
          uncredited_allowed--;
        else if (port_credits <= 0)
          fail($sformatf("return tag %h sent without a credit", ld_tag));
        port_credits--;
      end
      if (ld_credit)
        port_credits++;
    end
  end

  // register port host
  int csr_reset_low;
  bit csr_previous_ack;
  bit csr_previous_req;
  bit csr_read_held;
  logic [31:0] csr_held_data;
  bit csr_is_read;
  longint csr_request_cycle;
  longint csr_ack_cycle;

  // the host acts on the falling edge, so it never races the block's own edge
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = 'x;
    @(negedge csr_clk);
    while (csr_ack && csr_rst_n)
      @(negedge csr_clk);
    if (!csr_rst_n)
      return;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_is_read = !write;
    csr_request_cycle = cycle;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (!csr_ack && csr_rst_n && (waited < CSR_TIMEOUT || !rst_n));
    if (!csr_rst_n) begin
      csr_req = 0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for address %h", address));
      csr_req = 0;
      return;
    end
    csr_ack_cycle = cycle;
    rdata = csr_rdata;
    csr_req = 0;
    csr_write = 1'($urandom);
    csr_addr = 8'($urandom);
    csr_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack && csr_rst_n && waited < CSR_TIMEOUT);
    if (csr_ack && csr_rst_n)
      fail("csr_ack stays high after the request fell");
    done = csr_rst_n;
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    csr_access(0, address, 0, data, done);
    if (!done)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    csr_access(1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of %h abandoned", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, data, value));
  endtask

  // four-phase handshake rules at the port
  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      csr_reset_low++;
      if (csr_reset_low > RESET_SETTLE && csr_ack)
        fail("csr_ack high in csr_rst_n");
      csr_previous_ack = 0;
      csr_previous_req = 0;
      csr_read_held = 0;
    end else begin
      csr_reset_low = 0;
      if (csr_ack && !csr_previous_ack && !csr_previous_req)
        fail("csr_ack rose without a request");
      if (!csr_ack && csr_previous_ack && csr_previous_req)
        fail("csr_ack fell while the request was high");
      if (csr_read_held && csr_ack && csr_rdata !== csr_held_data)
        fail($sformatf("csr_rdata moved from %h to %h while csr_ack was high", csr_held_data, csr_rdata));
      if (csr_ack && !csr_previous_ack) begin
        csr_read_held = csr_is_read;
        csr_held_data = csr_rdata;
      end
      if (!csr_ack)
        csr_read_held = 0;
      csr_previous_ack = csr_ack;
      csr_previous_req = csr_req;
    end
  end

  // cycle counter bounds, from the cycles seen by the bench
  logic [31:0] cycles_base;
  longint cycles_base_early;
  longint cycles_base_late;

  task automatic check_cycles(input string where);
    logic [31:0] data;
    longint low;
    longint high;
    longint value;
    logic [31:0] difference;
    csr_read(A_CYCLES, data);
    difference = data - cycles_base;
    value = longint'(difference);
    low = csr_request_cycle - cycles_base_late - 2;
    high = csr_ack_cycle - cycles_base_early;
    if (value < low || value > high)
      fail($sformatf("%s: CYCLES %0d past its base, expected %0d to %0d", where, value, low, high));
  endtask

  task automatic write_cycles(input logic [31:0] value);
    csr_write_register(A_CYCLES, value);
    cycles_base = value;
    cycles_base_early = csr_request_cycle;
    cycles_base_late = csr_ack_cycle;
  endtask

  // counters at rest
  logic [31:0] conflicts_seen;
  logic [31:0] swaps_seen;

  task automatic check_counters(input string where);
    logic [31:0] data;
    for (int p = 0; p < PARTITIONS; p++)
      expect_register(A_ISSUED0 + 8'(p), issued_expect[p], where);
    expect_register(A_LOADS, lsu_returned + loads_offset, where);
    csr_read(A_CONFLICTS, conflicts_seen);
    csr_read(A_SWAPS, swaps_seen);
  endtask

  task automatic set_issued(input int partition, input logic [31:0] value);
    csr_write_register(A_ISSUED0 + 8'(partition), value);
    issued_expect[partition] = value;
  endtask

  task automatic set_loads(input logic [31:0] value);
    csr_write_register(A_LOADS, value);
    loads_offset = value - lsu_returned;
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    csr_write_register(A_CTRL, value);
  endtask

  function automatic string describe_source(input logic [1:0] loc, input logic [5:0] idx);
    case (loc)
      LOC_MRF: return $sformatf("r%0d", idx);
      LOC_ORF: return $sformatf("o%0d", idx[1:0]);
      LOC_LRF: return "lrf";
      default: return idx[5] ? "tid" : "imm";
    endcase
  endfunction

  function automatic string describe(input op_t op);
    string names [16] = '{"add", "sub", "and", "or", "xor", "sll", "srl", "sra", "slt", "sltu", "seq", "sel",
                          "ld", "st", "op14", "op15"};
    string text;
    text = $sformatf("%s %s %s", names[op.opcode], describe_source(op.s0_loc, op.s0_idx),
                     describe_source(op.s1_loc, op.s1_idx));
    if (uses_c(op.opcode))
      text = {text, " ", describe_source(op.s2_loc, op.s2_idx)};
    if (op.opcode == OP_LD || (is_alu(op.opcode) && op.wmrf))
      text = {text, $sformatf(" -> r%0d", op.dst)};
    if (is_alu(op.opcode) && op.worf)
      text = {text, $sformatf(" -> o%0d", op.orf_dst)};
    if (op.eos)
      text = {text, " eos"};
    return text;
  endfunction

  // bench state follows the block through rst_n
  function automatic void clear_state();
    front_enabled = 0;
    for (int port = 0; port < 2; port++)
      port_busy[port] = 0;
    for (int warp = 0; warp < WARPS; warp++) begin
      models[warp].clear();
      taken_ops[warp].delete();
      program_ops[warp].delete();
      program_pairs[warp].delete();
      budget[warp] = 0;
      known_issued[warp] = 0;
      in_port[warp] = 0;
      presented[warp] = 0;
      taken_at[warp] = 0;
      op_spacing[warp] = 0;
      newest_in_port[warp] = 0;
      next_port[warp] = 0;
      full_need[0][warp] = 0;
      full_need[1][warp] = 0;
      frozen_base[warp] = 0;
    end
    generator.reset_all();
    issue_due.delete();
    issue_warp.delete();
    issue_count.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      issued_expect[p] = 0;
      issued_unknown[p] = 0;
      frozen[p] = 0;
    end
    loads_offset = 0;
    loads_unknown = 0;
    cycles_base = 0;
  endfunction

  task automatic assert_reset();
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 0;
    front_enabled = 0;
    repeat (RESET_SETTLE + 1)
      @(posedge clk);
    clear_state();
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles)
      @(posedge clk);
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 1;
    @(posedge clk);
    cycles_base_early = cycle;
    cycles_base_late = cycle + RESET_SETTLE;
  endtask

  task automatic reset_block(input int cycles);
    assert_reset();
    release_reset(cycles);
  endtask

  task automatic pulse_csr_reset(input int cycles);
    #(csr_period_ns * $urandom_range(99) / 100.0);
    csr_rst_n = 0;
    repeat (cycles)
      @(posedge csr_clk);
    #(csr_period_ns * $urandom_range(99) / 100.0);
    csr_rst_n = 1;
  endtask

  // load-store unit settings
  task automatic lsu_mode(input int ready, input int latency_min, input int latency_max);
    lsu_ready_percent = ready;
    lsu_return_percent = 100;
    lsu_latency_min = latency_min;
    lsu_latency_max = latency_max;
    lsu_second_delay = 0;
    lsu_burst = 0;
    lsu_hold = 0;
    lsu_stall_stores = 0;
    lsu_stall_loads = 0;
    lsu_ready_pattern = 0;
    lsu_favour = -1;
    lsu_overrun_warp = -1;
  endtask

  function automatic mix_t default_mix();
    mix_t mix;
    mix.load_percent = 10;
    mix.store_percent = 12;
    mix.strand_min = 3;
    mix.strand_max = 12;
    mix.load_ends_strand_percent = 70;
    mix.lrf_weight = 30;
    mix.orf_weight = 20;
    mix.mrf_weight = 35;
    mix.immediate_weight = 15;
    mix.wmrf_percent = 60;
    mix.worf_percent = 40;
    mix.register_count = REGS;
    mix.fresh_load_percent = 50;
    mix.corner_percent = 20;
    mix.load_overwrite_percent = 3;
    mix.register_free = 0;
    return mix;
  endfunction

  function automatic void front_mode(input bit obey, input int pairs, input int idle);
    obey_full = obey;
    check_ready = obey;
    pair_percent = pairs;
    idle_percent = idle;
    alternate_warp = -1;
    ignore_warp = -1;
    port0_warp = -1;
    spread = 0;
    natural = 0;
  endfunction

  // ends each warp's current strand, so no strand is left open
  function automatic void close_strands();
    for (int warp = 0; warp < WARPS; warp++) begin
      budget[warp] = 0;
      while (generator.strand_length[warp] != 0) begin
        op_t op;
        bit pair;
        op = generator.next_op(warp, pair, budget[warp] == 1);
        program_ops[warp].push_back(op);
        program_pairs[warp].push_back(pair);
      end
    end
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  function automatic int expected_left();
    int left;
    left = 0;
    for (int warp = 0; warp < WARPS; warp++)
      left += models[warp].expected.size();
    return left;
  endfunction

  // everything sent, every beat seen, every credit back, every op counted
  task automatic drain(input string where, input int limit = 60000);
    longint start;
    logic [31:0] data;
    bit counted;
    start = cycle;
    while (!(front_idle() && expected_left() == 0 && lsu_pending == 0 && lsu_credits == STAGING_ENTRIES &&
             !ls_valid)) begin
      @(posedge clk);
      if (cycle - start > limit || cycle - last_progress > 8000) begin
        fail($sformatf("%s: no drain, %0d beats and %0d returns outstanding, %0d credits", where,
                       expected_left(), lsu_pending, lsu_credits));
        for (int warp = 0; warp < WARPS; warp++)
          if (models[warp].expected.size() > 0 || program_ops[warp].size() > 0) begin
            $display("  warp %0d: %0d ops taken, %0d known issued, %0d beats owed, %0d ops unsent", warp,
                     models[warp].accepted, known_issued[warp], models[warp].expected.size(),
                     program_ops[warp].size());
            for (int i = known_issued[warp]; i < taken_ops[warp].size() && i < known_issued[warp] + 6; i++)
              $display("    op %0d: %s", i, describe(taken_ops[warp][i]));
          end
        $display("  %0d ops taken, last progress at cycle %0d, dec_full %h, dec_ready %b", accepted_total,
                 last_progress, dec_full, dec_ready);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // trailing ALU ops show only in ISSUEDp
    for (int p = 0; p < PARTITIONS; p++) begin
      counted = 0;
      for (int attempt = 0; attempt < 8 && !counted; attempt++) begin
        wait_cycles(20);
        csr_read(A_ISSUED0 + 8'(p), data);
        counted = data == issued_expect[p];
      end
      if (issued_unknown[p]) begin
        issued_expect[p] = data;
        issued_unknown[p] = 0;
      end else if (!counted) begin
        fail($sformatf("%s: ISSUED%0d reads %0d, %0d ops were taken", where, p, data, issued_expect[p]));
      end
    end
    if (loads_unknown) begin
      csr_read(A_LOADS, data);
      loads_offset = data - lsu_returned;
      loads_unknown = 0;
    end
    check_counters(where);
    for (int warp = 0; warp < WARPS; warp++)
      known_issued[warp] = models[warp].accepted;
    if (dec_full != 0)
      fail($sformatf("%s: dec_full %h at rest", where, dec_full));
    $display("%s: drained at cycle %0d, %0d ops so far, conflicts %0d, swaps %0d", where, cycle,
             accepted_total, conflicts_seen, swaps_seen);
  endtask

  function automatic void give_all(input int ops);
    for (int warp = 0; warp < WARPS; warp++)
      budget[warp] += ops;
  endfunction

  // register setup from thread ID and immediates, so later reads see defined values
  function automatic void init_registers(input int warp, input int first, input int count);
    for (int r = first; r < first + count; r++)
      push(warp, make_alu(r % 3 == 0 ? OP_XOR : OP_ADD, thread_id(), immediate(), r, -1,
                          25'($urandom), r == first + count - 1));
  endfunction

  // tests
  task automatic test_workload();
    mix_t mix;
    logic [31:0] start_issued [PARTITIONS];
    logic [31:0] end_issued [PARTITIONS];
    longint start_at [PARTITIONS];
    longint end_at [PARTITIONS];
    longint start_accepted;
    longint start_cycle;
    real lane_ops;
    real accepted_rate;

    mix = default_mix();
    mix.load_percent = 8;
    mix.store_percent = 6;
    mix.strand_min = 6;
    mix.strand_max = 14;
    mix.load_ends_strand_percent = 90;
    mix.lrf_weight = 30;
    mix.orf_weight = 25;
    mix.mrf_weight = 30;
    mix.immediate_weight = 15;
    mix.wmrf_percent = 45;
    mix.worf_percent = 35;
    mix.register_count = 32;
    mix.fresh_load_percent = 60;
    mix.corner_percent = 10;
    mix.load_overwrite_percent = 0;
    generator.mix = mix;
    lsu_mode(95, 40, 120);
    front_mode(1, 10, 0);
    spread = 1;
    give_all(1 << 30);
    front_enabled = 1;

    wait_cycles(3000);
    for (int p = 0; p < PARTITIONS; p++) begin
      csr_read(A_ISSUED0 + 8'(p), start_issued[p]);
      start_at[p] = csr_ack_cycle;
    end
    start_accepted = accepted_total;
    start_cycle = cycle;
    wait_cycles(12000);
    for (int p = 0; p < PARTITIONS; p++) begin
      csr_read(A_ISSUED0 + 8'(p), end_issued[p]);
      end_at[p] = csr_ack_cycle;
    end
    accepted_rate = real'(accepted_total - start_accepted) / real'(cycle - start_cycle);

    lane_ops = 0.0;
    for (int p = 0; p < PARTITIONS; p++)
      lane_ops += THREADS * real'(end_issued[p] - start_issued[p]) / real'(end_at[p] - start_at[p]);
    $display("FIGURE lane_ops_per_cycle %0.2f", lane_ops);
    $display("workload: ops taken per cycle %0.3f, loads %0d", accepted_rate, lsu_loads);
    if (lane_ops < 27.2)
      fail($sformatf("sustained workload at %0.2f lane ops per cycle, below 27.2", lane_ops));

    close_strands();
    drain("workload");
  endtask

  task automatic test_random();
    mix_t mix;
    int variant;

    // short latency, every location, both ports pairing
    generator.mix = default_mix();
    lsu_mode(70, 1, 10);
    front_mode(1, 30, 10);
    give_all(120);
    front_enabled = 1;
    drain("random short latency");

    // long latency, swaps with ops in flight
    mix = default_mix();
    mix.load_percent = 18;
    mix.fresh_load_percent = 70;
    generator.mix = mix;
    lsu_mode(80, 60, 300);
    give_all(80);
    drain("random long latency");

    // few registers, read after write through the banks
    mix = default_mix();
    mix.register_count = 8;
    mix.mrf_weight = 70;
    mix.lrf_weight = 10;
    mix.orf_weight = 10;
    mix.immediate_weight = 10;
    mix.wmrf_percent = 90;
    mix.load_overwrite_percent = 20;
    generator.mix = mix;
    lsu_mode(50, 1, 40);
    front_mode(1, 30, 0);
    give_all(100);
    drain("random register pressure");

    // latency spread wide, counters read under traffic
    variant = seed % 3;
    mix = default_mix();
    mix.load_percent = 5 + 5 * variant;
    mix.store_percent = 20 - 5 * variant;
    mix.strand_min = 1;
    mix.strand_max = 4 + 8 * variant;
    generator.mix = mix;
    lsu_mode(30 + 30 * variant, 0, 150);
    lsu_return_percent = 50;
    give_all(100);
    fork
      drain("random mixed");
      begin
        logic [31:0] previous [9];
        logic [31:0] data;
        for (int a = 1; a < 9; a++)
          csr_read(8'(a), previous[a]);
        repeat (3) begin
          for (int a = 1; a < 9; a++) begin
            csr_read(8'(a), data);
            if (data < previous[a])
              fail($sformatf("counter %0d fell from %0d to %0d", a, previous[a], data));
            previous[a] = data;
          end
        end
      end
    join
  endtask


  // waits for a partition's own work, with the rest of the block left as it is
  task automatic wait_partition(input int partition, input string where);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      for (int warp = partition * WARPS_PER_PART; warp < (partition + 1) * WARPS_PER_PART; warp++)
        if (program_ops[warp].size() > 0 || budget[warp] > 0 || in_port[warp] > 0 ||
            models[warp].expected.size() > 0)
          done = 0;
      if (cycle - start > 20000) begin
        fail($sformatf("%s: partition %0d does not finish", where, partition));
        done = 1;
      end
    end while (!done);
  endtask

  // waits for every beat owed, without the register reads of a full drain
  task automatic settle(input string where);
    longint start;
    start = cycle;
    while (!(front_idle() && expected_left() == 0 && lsu_pending == 0)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: beats still owed", where));
        break;
      end
    end
  endtask

  function automatic void freeze(input int partition, input bit stopped);
    frozen[partition] = stopped;
    for (int warp = partition * WARPS_PER_PART; warp < (partition + 1) * WARPS_PER_PART; warp++) begin
      frozen_base[warp] = models[warp].accepted;
      full_need[0][warp] = 0;
      full_need[1][warp] = 0;
    end
  endfunction

  task automatic expect_issued_now(input int partition, input logic [31:0] value, input string where);
    expect_register(A_ISSUED0 + 8'(partition), value, where);
  endtask

  task automatic test_backpressure();
    mix_t mix;
    int beats_before [PARTITIONS];
    int taken;
    logic [31:0] issued_stopped [PARTITIONS];

    // ready backpressure with dec_full ignored, two warps per partition keep their slots
    generator.mix = default_mix();
    lsu_mode(60, 2, 60);
    front_mode(0, 30, 0);
    for (int warp = 0; warp < WARPS; warp++)
      budget[warp] = warp % WARPS_PER_PART < 2 ? 150 : 0;
    front_enabled = 1;
    drain("dec_full ignored");

    // issue stopped, dec_full follows the queue exactly
    front_mode(1, 20, 0);
    set_ctrl(32'h0000_00f0);
    for (int p = 0; p < PARTITIONS; p++) begin
      freeze(p, 1);
      issued_stopped[p] = issued_expect[p];
      beats_before[p] = ls_beats[p];
    end
    for (int warp = 0; warp < WARPS; warp++)
      budget[warp] = partition_of(warp) % 2 == 0 ? 20 : 0;
    wait_cycles(300);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_issued_now(p, issued_stopped[p], "issue stopped");
      if (ls_beats[p] != beats_before[p])
        fail($sformatf("partition %0d sent beats with issue stopped", p));
    end
    for (int warp = 0; warp < WARPS; warp++)
      if (partition_of(warp) % 2 == 0 && !dec_full[warp])
        fail($sformatf("dec_full[%0d] low with %0d ops queued and issue stopped", warp,
                       models[warp].accepted - frozen_base[warp]));

    // one warp ignores dec_full until its queue is full and one more of its ops waits in port 0. Ops of its own
    // partition and of another still pass on port 1, since a full queue holds back only its own warp.
    check_ready = 0;
    pair_percent = 0;
    ignore_warp = 9;
    port0_warp = 9;
    budget[9] = QUEUE_DEPTH + 1;
    wait_cycles(200);
    taken = models[9].accepted - frozen_base[9];
    if (taken != QUEUE_DEPTH + 1)
      fail($sformatf("warp 9 took %0d of %0d ops with issue stopped, its queue holds %0d", taken, QUEUE_DEPTH + 1,
                     QUEUE_DEPTH));
    budget[10] = 4;
    budget[25] = 6;
    wait_cycles(100);
    if (models[10].accepted - frozen_base[10] != 4)
      fail($sformatf("warp 10 got %0d of 4 ops past warp 9 of its partition", models[10].accepted - frozen_base[10]));
    if (models[25].accepted - frozen_base[25] != 6)
      fail($sformatf("warp 25 got %0d of 6 ops past an op held by a full queue", models[25].accepted - frozen_base[25]));

    // a second op of the warp fills port 0, and the shared ready then holds port 1 as well
    budget[9] = 1;
    wait_cycles(20);
    budget[25] = 2;
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (dec_ready != 2'b00) begin
        fail($sformatf("dec_ready %b with port 0 holding two ops of a full queue", dec_ready));
        break;
      end
    end
    taken = models[9].accepted - frozen_base[9];
    if (taken != QUEUE_DEPTH + 2)
      fail($sformatf("warp 9 took %0d of %0d ops with port 0 full", taken, QUEUE_DEPTH + 2));
    if (models[25].accepted - frozen_base[25] != 6 || in_port[25] != 1)
      fail("warp 25 not held on port 1 behind a full port 0");
    $display("issue stopped: warp 9 took %0d ops", taken);

    // issue restarts
    for (int p = 0; p < PARTITIONS; p++)
      freeze(p, 0);
    set_ctrl(32'h0000_00f1);
    drain("issue restarted");
    ignore_warp = -1;
    port0_warp = -1;
    check_ready = 1;

    // each partition enable alone, then the global enable
    set_ctrl(32'h0000_0001);
    for (int p = 0; p < PARTITIONS; p++) begin
      freeze(p, 1);
      issued_stopped[p] = issued_expect[p];
      beats_before[p] = ls_beats[p];
    end
    give_all(10);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] enables;
      enables = 32'h1;
      for (int q = 0; q <= p; q++)
        enables[4 + q] = 1;
      freeze(p, 0);
      set_ctrl(enables);
      wait_partition(p, "partition enable");
      for (int q = p + 1; q < PARTITIONS; q++) begin
        expect_issued_now(q, issued_stopped[q], $sformatf("partition %0d enabled alone", p));
        if (ls_beats[q] != beats_before[q])
          fail($sformatf("partition %0d sent beats before its enable", q));
      end
    end
    drain("partition enables");

    // returns still come back with issue stopped
    mix = default_mix();
    mix.load_percent = 30;
    generator.mix = mix;
    lsu_mode(90, 1, 10);
    lsu_hold = 1;
    give_all(20);
    wait_cycles(400);
    set_ctrl(32'h0000_00f0);
    wait_cycles(40);
    lsu_hold = 0;
    wait_cycles(400);
    if (lsu_pending != 0 || lsu_credits != STAGING_ENTRIES)
      fail($sformatf("returns with issue stopped: %0d pending, %0d credits", lsu_pending, lsu_credits));
    set_ctrl(32'h0000_00f1);
    drain("returns with issue stopped");

    // loads and stores of every warp at once while ls_ready toggles every cycle, then in random runs
    lsu_mode(100, 1, 30);
    front_mode(1, 0, 0);
    for (int pattern = 1; pattern <= 2; pattern++) begin
      lsu_ready_pattern = pattern;
      for (int warp = 0; warp < WARPS; warp++) begin
        push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(warp * 32)));
        push(warp, make_alu(OP_XOR, thread_id(), immediate(), 2, -1, 25'h3c3, 1));
        for (int i = 0; i < 4; i++) begin
          push(warp, make_load(8 + i, mrf(1), immediate(), 25'(i * 8)));
          push(warp, make_store(mrf(1), immediate(), mrf(2), 25'(i * 8 + 4), i == 3));
        end
        for (int i = 0; i < 4; i++)
          push(warp, make_store(mrf(2), immediate(), mrf(8 + i), 25'(i), i == 3));
      end
      drain(pattern == 1 ? "ls_ready toggling" : "ls_ready in random runs");
    end
  endtask

  task automatic test_registers();
    logic [31:0] patterns [5] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0001, 32'h0000_0000};
    logic [7:0] unmapped [14] = '{8'h09, 8'h0a, 8'h0f, 8'h10, 8'h11, 8'h20, 8'h40, 8'h7f, 8'h80, 8'h81,
                                  8'h82, 8'h88, 8'hc0, 8'hff};
    logic [31:0] value;
    logic [31:0] data;
    mix_t mix;

    // reset values
    check_cycles("reset value");
    for (int p = 0; p < PARTITIONS; p++)
      expect_register(A_ISSUED0 + 8'(p), 0, "reset value");
    expect_register(A_CONFLICTS, 0, "reset value");
    expect_register(A_SWAPS, 0, "reset value");
    expect_register(A_LOADS, 0, "reset value");

    // every register, every pattern
    foreach (patterns[i]) begin
      set_ctrl(patterns[i]);
      expect_register(A_CTRL, patterns[i] & 32'h0000_00f1, "CTRL pattern");
      write_cycles(patterns[i]);
      for (int a = 2; a < 9; a++)
        csr_write_register(8'(a), patterns[i] ^ (32'h0101_0101 * a));
      check_cycles("CYCLES pattern");
      for (int a = 2; a < 9; a++)
        expect_register(8'(a), patterns[i] ^ (32'h0101_0101 * a), "counter pattern");
    end
    for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
      csr_write_register(A_SWAPS, 32'h1 << bit_index);
      expect_register(A_SWAPS, 32'h1 << bit_index, "walking one");
    end
    set_ctrl(32'h0000_00f1);
    for (int p = 0; p < PARTITIONS; p++)
      set_issued(p, 32'h1000 * p);
    set_loads(32'h0000_0777);
    csr_write_register(A_CONFLICTS, 32'h0000_0333);
    csr_write_register(A_SWAPS, 32'h0000_0555);

    // unmapped addresses read 0 and change nothing
    for (int i = 0; i < 18; i++) begin
      logic [7:0] address;
      address = i < 14 ? unmapped[i] : 8'($urandom_range(255, 9));
      csr_write_register(address, 32'hdead_beef ^ address);
      expect_register(address, 0, "unmapped address");
    end
    expect_register(A_CTRL, 32'h0000_00f1, "after unmapped writes");
    for (int p = 0; p < PARTITIONS; p++)
      expect_register(A_ISSUED0 + 8'(p), 32'h1000 * p, "after unmapped writes");
    expect_register(A_CONFLICTS, 32'h0000_0333, "after unmapped writes");
    expect_register(A_SWAPS, 32'h0000_0555, "after unmapped writes");
    expect_register(A_LOADS, 32'h0000_0777, "after unmapped writes");
    check_cycles("after unmapped writes");

    // a write wins over an event in the same cycle
    mix = default_mix();
    mix.load_percent = 25;
    generator.mix = mix;
    lsu_mode(90, 1, 8);
    front_mode(1, 20, 0);
    give_all(60);
    front_enabled = 1;
    wait_cycles(300);
    write_cycles(32'h8000_0000);
    check_cycles("CYCLES written under count");
    for (int p = 0; p < PARTITIONS; p++) begin
      csr_write_register(A_ISSUED0 + 8'(p), 32'h4000_0000);
      issued_unknown[p] = 1;
      csr_read(A_ISSUED0 + 8'(p), data);
      if (data < 32'h4000_0000 || data > 32'h4000_0000 + 400)
        fail($sformatf("ISSUED%0d written under traffic reads %h", p, data));
    end
    csr_write_register(A_LOADS, 32'h2000_0000);
    loads_unknown = 1;
    csr_read(A_LOADS, data);
    if (data < 32'h2000_0000 || data > 32'h2000_0000 + 200)
      fail($sformatf("LOADS written under traffic reads %h", data));
    drain("counters written under traffic");

    // wrap at 2^32
    for (int p = 0; p < PARTITIONS; p++)
      set_issued(p, 32'hffff_fff0 + p);
    set_loads(32'hffff_fff8);
    write_cycles(32'hffff_ff00);
    give_all(12);
    drain("counters wrap");
    check_cycles("CYCLES wrap");
  endtask

  // rst_n with returns staged, and with a store half sent
  task automatic reset_under_load(input bit half_store, input string where);
    mix_t mix;
    longint start;
    mix = default_mix();
    mix.load_percent = 30;
    mix.store_percent = half_store ? 30 : 10;
    generator.mix = mix;
    lsu_mode(90, 1, 4);
    lsu_hold = !half_store;
    give_all(200);
    front_enabled = 1;
    start = cycle;
    if (half_store) begin
      lsu_stall_stores = 1;
      wait_cycles(200);
    end else begin
      while (lsu_loads < 40 && cycle - start < 5000)
        @(posedge clk);
      lsu_hold = 0;
      while (lsu_credits > 96 && cycle - start < 6000)
        @(posedge clk);
      $display("%s: reset with %0d credits out", where, STAGING_ENTRIES - lsu_credits);
    end
    assert_reset();
    lsu_mode(80, 1, 20);
  endtask

  // loads taken by the load-store unit and never returned, then rst_n. The new work writes the same registers with
  // alu ops and loads them again, so a return or a scoreboard bit of an old load would show in its stores.
  task automatic reset_with_loads_open(input bit partial, input string where);
    longint start;
    int loads_before;
    lsu_mode(100, 1, 4);
    lsu_hold = 1;
    front_mode(1, 0, 0);
    for (int warp = 0; warp < WARPS; warp++) begin
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(warp * 16)));
      push(warp, make_alu(OP_XOR, thread_id(), immediate(), 2, -1, 25'h2a5, 1));
      push(warp, make_load(10, mrf(1), immediate(), 25'h40));
      push(warp, make_load(11, mrf(2), mrf(1), 25'h0, 1));
      push(warp, make_store(mrf(1), immediate(), mrf(10), 25'h80, 1));
    end
    front_enabled = 1;
    start = cycle;
    loads_before = lsu_loads;
    while (lsu_loads - loads_before < (partial ? 12 : 2 * WARPS) && cycle - start < 4000)
      @(posedge clk);
    if (partial) begin
      lsu_stall_loads = 1;
      wait_cycles(100);
    end
    assert_reset();
    @(posedge clk);
    if (lsu_canceled_returns < (partial ? 25 : 4 * WARPS) || lsu_canceled_partial != int'(partial))
      fail($sformatf("%s: load-store unit canceled %0d return beats and %0d partial loads", where,
                     lsu_canceled_returns, lsu_canceled_partial));
    $display("%s: %0d return beats canceled, %0d partial load", where, lsu_canceled_returns, lsu_canceled_partial);

    lsu_mode(80, 1, 20);
    for (int warp = 0; warp < WARPS; warp++) begin
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), 10, -1, 25'(warp * 3 + 1)));
      push(warp, make_alu(OP_SUB, immediate(), thread_id(), 11, -1, 25'h1c3));
      push(warp, make_alu(OP_XOR, mrf(10), mrf(11), 12, -1, 25'h0, 1));
      push(warp, make_store(mrf(10), immediate(), mrf(11), 25'h200, 1));
      push(warp, make_load(10, mrf(12), immediate(), 25'h10, 1));
      push(warp, make_store(mrf(11), immediate(), mrf(10), 25'h300, 1));
    end
    front_enabled = 1;
    release_reset(10);
    drain(where);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit done;
    mix_t mix;

    // staged returns, then a half-sent store, each followed by traffic from the first cycle
    for (int round = 0; round < 2; round++) begin
      set_ctrl(32'h0000_0071);
      reset_under_load(round == 1, round == 1 ? "reset inside a store" : "reset with returns staged");
      generator.mix = default_mix();
      give_all(40);
      front_enabled = 1;
      fork
        begin
          // a read that starts in reset waits for its end
          csr_read(A_CTRL, data);
          if (csr_ack_cycle < release_cycle)
            fail("register read performed during rst_n");
          if (data !== 32'h0000_00f1)
            fail($sformatf("CTRL reads %h after rst_n", data));
        end
        release_reset(20);
      join
      check_cycles("first access after rst_n");
      drain(round == 1 ? "after reset inside a store" : "after reset with returns staged");
    end

    // loads taken and not returned at rst_n, with both address beats and with address beat 0 alone
    reset_with_loads_open(0, "after reset with loads taken");
    reset_with_loads_open(1, "after reset with a load half taken");

    // a write that starts in reset is performed after it
    assert_reset();
    fork
      csr_write_register(A_ISSUED0 + 8'd1, 32'h0000_1234);
      release_reset(10);
    join
    expect_register(A_ISSUED0 + 8'd1, 32'h0000_1234, "write held through rst_n");
    issued_expect[1] = 32'h0000_1234;
    for (int p = 0; p < PARTITIONS; p += 2)
      expect_register(A_ISSUED0 + 8'(p), 0, "after rst_n");
    expect_register(A_LOADS, 0, "after rst_n");
    expect_register(A_SWAPS, 0, "after rst_n");
    expect_register(A_CONFLICTS, 0, "after rst_n");

    // rst_n at each point of a register read
    for (int delay = 0; delay < 40; delay += 3) begin
      set_ctrl(32'h0000_0051);
      fork
        begin
          csr_access(0, A_CTRL, 0, data, done);
          if (!done || (data !== 32'h0000_0051 && data !== 32'h0000_00f1))
            fail($sformatf("CTRL read across rst_n reads %h", data));
        end
        begin
          wait (csr_req);
          wait_cycles(delay);
          reset_block(6);
        end
      join
      check_cycles($sformatf("first access after rst_n at %0d", delay));
    end

    // csr_rst_n at each point of a write, the clk side runs on
    mix = default_mix();
    mix.register_free = 1;
    generator.mix = mix;
    give_all(60);
    front_enabled = 1;
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] old_value;
      old_value = 32'h0000_0100 * delay;
      csr_write_register(A_CONFLICTS, old_value);
      fork
        begin
          csr_access(1, A_CONFLICTS, 32'h00ab_0000 + delay, data, done);
        end
        begin
          wait (csr_req);
          repeat (delay)
            @(posedge csr_clk);
          pulse_csr_reset(5);
        end
      join
      // the first access after csr_rst_n ends
      csr_read(A_CONFLICTS, data);
      if (data !== old_value && data !== 32'h00ab_0000 + delay)
        fail($sformatf("CONFLICTS reads %h after csr_rst_n in a write", data));
      expect_register(A_CTRL, 32'h0000_00f1, "CTRL kept through csr_rst_n");
    end
    drain("csr_rst_n under traffic");

    // rst_n alone in mid-traffic, registers back to reset values
    generator.mix = default_mix();
    set_ctrl(32'h0000_0031);
    give_all(100);
    front_enabled = 1;
    wait_cycles(400);
    reset_block(8);
    expect_register(A_CTRL, 32'h0000_00f1, "after rst_n in traffic");
    check_cycles("after rst_n in traffic");
    for (int p = 0; p < PARTITIONS; p++)
      expect_register(A_ISSUED0 + 8'(p), 0, "after rst_n in traffic");
    expect_register(A_LOADS, 0, "after rst_n in traffic");
    give_all(30);
    front_enabled = 1;
    drain("after rst_n in traffic");
  endtask

  // per warp: init r1 r2, one load, then a strand that consumes it
  function automatic void load_then_use(input int warp, input int dst);
    push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'h40));
    push(warp, make_alu(OP_SLL, thread_id(), immediate(), 2, -1, 25'd3, 1));
    push(warp, make_load(dst, mrf(1), immediate(), 25'($urandom), 1));
    push(warp, make_alu(OP_XOR, mrf(dst), mrf(2), dst + 1));
    push(warp, make_store(mrf(1), immediate(), lrf(), 25'h100, 1));
  endfunction

  task automatic test_loads();
    mix_t mix;
    logic [31:0] swaps_before;
    logic [31:0] issued_held;
    logic [31:0] data;

    // every warp of a partition waits on a load, then all resume
    lsu_mode(90, 1, 4);
    front_mode(1, 0, 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      csr_read(A_SWAPS, swaps_before);
      lsu_hold = 1;
      for (int warp = p * WARPS_PER_PART; warp < (p + 1) * WARPS_PER_PART; warp++)
        load_then_use(warp, 10);
      front_enabled = 1;
      while (lsu_loads < WARPS_PER_PART * (p + 1))
        @(posedge clk);
      wait_cycles(50);
      csr_read(A_ISSUED0 + 8'(p), issued_held);
      wait_cycles(100);
      expect_issued_now(p, issued_held, "all warps waiting");
      lsu_hold = 0;
      wait_partition(p, "all warps waiting");
      csr_read(A_SWAPS, data);
      if (data == swaps_before)
        fail($sformatf("no swap counted in partition %0d with every warp waiting", p));
    end
    drain("all warps waiting");

    // return beats around the swap cycle, either beat late
    for (int delay = -24; delay <= 24; delay += 2) begin
      lsu_mode(100, 26, 26);
      lsu_second_delay = delay;
      load_then_use(3, 20);
      for (int i = 0; i < 6; i++)
        push(4, make_alu(OP_ADD, thread_id(), immediate(), -1, -1, 25'(i), i == 5));
      settle($sformatf("return at %0d", delay));
    end
    drain("returns around the swap");

    // a load ends a strand and the next strand's first op is taken 1 to 12 cycles after it, by one warp a
    // partition at a time while a second warp holds the other slot. SWAPS must count one vacated slot for each load.
    for (int warp = 0; warp < WARPS; warp++)
      if (warp % WARPS_PER_PART == 1 || warp % WARPS_PER_PART == 2)
        push(warp, make_store(thread_id(), immediate(), thread_id(), 25'h30, 1));
    settle("slots for the load sweep");
    lsu_mode(100, 40, 40);
    for (int spacing = 1; spacing <= 12; spacing++) begin
      for (int local_warp = 1; local_warp <= 2; local_warp++) begin
        csr_read(A_SWAPS, swaps_before);
        for (int p = 0; p < PARTITIONS; p++) begin
          op_spacing[8 * p + local_warp] = spacing;
          push(8 * p + local_warp, make_load(20, thread_id(), immediate(), 25'(spacing * 64), 1));
          push(8 * p + local_warp, make_alu(OP_ADD, thread_id(), immediate(), 21, -1, 25'(spacing), 1));
        end
        settle($sformatf("op %0d cycles after a load", spacing));
        csr_read(A_SWAPS, data);
        if (data - swaps_before != PARTITIONS)
          fail($sformatf("SWAPS counted %0d for %0d loads at a strand end, next op %0d cycles after", data - swaps_before,
                         PARTITIONS, spacing));
        for (int p = 0; p < PARTITIONS; p++)
          op_spacing[8 * p + local_warp] = 0;
      end
    end
    drain("next strand after a load");

    // loads consumed in the next strand after ORF-producing ops, short then long latency
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        lsu_mode(80, 1, 6);
      else
        lsu_mode(80, 40, 300);
      for (int warp = 0; warp < WARPS; warp++) begin
        push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(warp * 64)));
        push(warp, make_alu(OP_XOR, thread_id(), immediate(), 2, -1, 25'h1555, 1));
        for (int i = 0; i < 4; i++) begin
          push(warp, make_alu(OP_ADD, mrf(1), immediate(), -1, 0, 25'(i * 4)));
          push(warp, make_alu(OP_XOR, orf(0), mrf(2), -1, ORF_ENTRIES - 1));
          push(warp, make_load(3, orf(ORF_ENTRIES - 1), immediate(), 25'h20));
          push(warp, make_load(4, mrf(2), orf(0), 25'h0, 1));
          push(warp, make_alu(OP_ADD, mrf(3), immediate(), 1, 0, 25'd1));
          push(warp, make_alu(OP_SUB, mrf(4), orf(0), 2, ORF_ENTRIES - 1));
          push(warp, make_store(orf(0), immediate(), orf(ORF_ENTRIES - 1), 25'h0, 1));
        end
      end
      drain(round == 0 ? "loads in the next strand, short" : "loads in the next strand, long");
    end

    // A strand reads its own load in operand A, B or C, which breaks the load rule. The op waits in place for both
    // return beats and its result stays in the LRF, where it is undefined, so only the stores around it are checked.
    lsu_mode(90, 20, 60);
    for (int warp = 0; warp < WARPS; warp++) begin
      models[warp].own_load_reads = 1;
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(warp * 64)));
      push(warp, make_alu(OP_XOR, thread_id(), immediate(), 2, -1, 25'h0aaa, 1));
      for (int position = 0; position < 3; position++) begin
        push(warp, make_load(20, mrf(1), immediate(), 25'(position * 32)));
        case (position)
          0: push(warp, make_alu(OP_ADD, mrf(20), mrf(2)));
          1: push(warp, make_alu(OP_SUB, mrf(2), mrf(20)));
          default: push(warp, make_alu(OP_SEL, mrf(2), mrf(1), -1, -1, 25'd0, 0, mrf(20)));
        endcase
        push(warp, make_store(mrf(1), immediate(), mrf(2), 25'(position * 16), 1));
        push(warp, make_store(mrf(20), immediate(), mrf(1), 25'h40, 1));
      end
    end
    drain("a strand reading its own load");
    for (int warp = 0; warp < WARPS; warp++)
      models[warp].own_load_reads = 0;

    // credit-limited burst, returns held until most loads are out
    for (int warp = 0; warp < WARPS; warp++) begin
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'h300, 1));
      for (int i = 0; i < 6; i++)
        push(warp, make_load(16 + i, mrf(1), immediate(), 25'(i * 64), i == 5));
      for (int i = 0; i < 6; i++)
        push(warp, make_store(mrf(1), immediate(), mrf(16 + i), 25'(i), i == 5));
    end
    lsu_mode(100, 1, 1);
    lsu_burst = WARPS * 12 - 8;
    drain("credit-limited burst");
    $display("FIGURE staging_peak_entries %0d", STAGING_ENTRIES - lsu_credit_floor);

    // swaps with ops in flight, random
    mix = default_mix();
    mix.load_percent = 30;
    mix.strand_min = 1;
    mix.strand_max = 4;
    mix.load_ends_strand_percent = 100;
    mix.fresh_load_percent = 80;
    generator.mix = mix;
    lsu_mode(80, 2, 40);
    front_mode(1, 20, 0);
    give_all(80);
    drain("swaps with ops in flight");
  endtask

  // The uncredited load has a warp of its own, because a warp that loses a beat never resumes and could not store
  // its other loads.
  task automatic test_overrun();
    localparam int FIRST = 3 * WARPS_PER_PART;
    localparam int OVERRUN = FIRST + 6;
    localparam int LOADS = 16;
    localparam int NE_BEATS = 2 * (6 * LOADS + 1);
    int beats_before;
    longint start;
    int lost;
    int waiting;

    // ordinary traffic elsewhere, 16 loads on each of warps 24 to 29 and one on warp 30
    lsu_mode(100, 1, 4);
    front_mode(1, 20, 0);
    lsu_hold = 1;
    lsu_overrun_warp = OVERRUN;
    generator.mix = default_mix();
    for (int warp = 0; warp < FIRST; warp++)
      budget[warp] = 40;
    for (int warp = FIRST; warp <= OVERRUN; warp++) begin
      int count;
      count = warp == OVERRUN ? 1 : LOADS;
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'(warp * 4096 + 12), 1));
      for (int i = 0; i < count; i++)
        push(warp, make_load(8 + i, mrf(1), immediate(), 25'(i * 64), i == count - 1));
      for (int i = 0; i < count; i++)
        push(warp, make_store(mrf(1), immediate(), mrf(8 + i), 25'(i * 64 + 2048), i == count - 1));
    end
    beats_before = ls_beats[3];
    front_enabled = 1;
    start = cycle;
    while (ls_beats[3] - beats_before < NE_BEATS && cycle - start < 5000)
      @(posedge clk);
    if (ls_beats[3] - beats_before != NE_BEATS)
      fail($sformatf("overrun: %0d of %0d NE load beats taken", ls_beats[3] - beats_before, NE_BEATS));

    // NE returns first and as fast as the credits allow, so the staging memory fills
    uncredited_allowed = 2;
    lsu_favour = 3;
    lsu_hold = 0;
    start = cycle;
    while (!(front_idle() && expected_left() == models[OVERRUN].expected.size() && lsu_pending == 0 &&
             !ls_valid)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("overrun: %0d beats and %0d returns outstanding, %0d credits, %0d sent without one",
                       expected_left(), lsu_pending, lsu_credits, lsu_uncredited));
        for (int warp = 0; warp < WARPS; warp++)
          if (models[warp].expected.size() > 0)
            $display("  warp %0d: %0d beats owed", warp, models[warp].expected.size());
        break;
      end
    end

    // A beat lost to the overrun leaves its credit short, and then only warp 30's store may wait. No credit short
    // means that the uncredited beats found room, so the case was not reached, or were written over held entries.
    wait_cycles(300);
    lost = STAGING_ENTRIES - lsu_credits;
    waiting = models[OVERRUN].expected.size();
    $display("overrun: %0d beats sent without a credit, %0d lost, %0d beats of warp %0d left", lsu_uncredited, lost,
             waiting, OVERRUN);
    if (lsu_uncredited != 2 || uncredited_allowed != 0)
      fail($sformatf("overrun: %0d beats sent without a credit, %0d left unseen", lsu_uncredited, uncredited_allowed));
    if (lost == 0)
      fail("overrun: no credit short, so the uncredited beats came before the staging memory was full or it took them");
    else if (lost > 2)
      fail($sformatf("overrun: %0d beats lost, only 2 were sent without a credit", lost));
    else if (waiting != 4)
      fail($sformatf("overrun: warp %0d owes %0d beats with %0d lost, only its store should wait", OVERRUN, waiting,
                     lost));
    for (int p = 0; p < PARTITIONS; p++)
      expect_issued_now(p, issued_expect[p] - (p == 3 && waiting > 0 ? 1 : 0), "overrun");
    expect_register(A_LOADS, lsu_returned + loads_offset, "overrun");

    // rst_n clears the waiting warp, then the block runs as before
    assert_reset();
    lsu_mode(80, 1, 20);
    release_reset(10);
    generator.mix = default_mix();
    give_all(20);
    front_enabled = 1;
    drain("after the overrun");
  endtask

  // results of one warp's ALU corners, each stored
  function automatic void corner_program(input int warp);
    op_t ops [$];
    push(warp, make_alu(OP_SLL, immediate(), immediate(), 1, -1, 25'd1));
    push(warp, make_alu(OP_SLL, mrf(1), immediate(), 1, -1, 25'd31));
    push(warp, make_alu(OP_SRL, immediate(), immediate(), 2, -1, 25'h1ff_ffff));
    push(warp, make_alu(OP_SRL, mrf(2), immediate(), 2, -1, 25'd1));
    push(warp, make_alu(OP_SLL, immediate(), thread_id(), 3, -1, 25'd1));
    push(warp, make_alu(OP_SUB, mrf(3), immediate(), 4, -1, 25'd1));
    push(warp, make_alu(OP_XOR, mrf(4), mrf(1), 5, -1, 25'd0, 1));
    ops = '{
      make_alu(OP_SRA, mrf(1), thread_id()),
      make_alu(OP_SRL, mrf(1), thread_id()),
      make_alu(OP_SRA, mrf(5), thread_id()),
      make_alu(OP_SLL, mrf(5), thread_id()),
      make_alu(OP_SRA, mrf(2), immediate(), -1, -1, 25'd31),
      make_alu(OP_SRA, mrf(1), immediate(), -1, -1, 25'd32),
      make_alu(OP_SLT, mrf(1), mrf(2)),
      make_alu(OP_SLTU, mrf(1), mrf(2)),
      make_alu(OP_SLT, mrf(2), mrf(1)),
      make_alu(OP_SLTU, mrf(2), mrf(1)),
      make_alu(OP_SLT, mrf(5), mrf(4)),
      make_alu(OP_SLTU, mrf(5), mrf(4)),
      make_alu(OP_SLT, mrf(4), mrf(4)),
      make_alu(OP_SLT, immediate(), mrf(4), -1, -1, 25'h1ff_ffff),
      make_alu(OP_SLTU, immediate(), mrf(4), -1, -1, 25'h1ff_ffff),
      make_alu(OP_SEQ, mrf(4), mrf(3)),
      make_alu(OP_SEQ, mrf(3), mrf(3)),
      make_alu(OP_SEL, mrf(4), mrf(1), -1, -1, 25'd0, 0, mrf(2)),
      make_alu(OP_SEL, immediate(), mrf(1), -1, -1, 25'd0, 0, mrf(2)),
      make_alu(OP_SEL, mrf(1), immediate(), -1, -1, 25'h155_5555, 0, mrf(5)),
      make_alu(OP_SUB, mrf(1), immediate(), -1, -1, 25'd1),
      make_alu(OP_ADD, mrf(2), immediate(), -1, -1, 25'd1),
      make_alu(OP_SUB, immediate(), mrf(5), -1, -1, 25'h100_0000),
      make_alu(OP_AND, mrf(5), immediate(), -1, -1, 25'h0f0_f0f0),
      make_alu(OP_OR, mrf(4), immediate(), -1, -1, 25'h100_0001)
    };
    foreach (ops[i]) begin
      push(warp, ops[i]);
      push(warp, make_store(thread_id(), immediate(), lrf(), 25'(i * 16), i % 4 == 3));
    end
    push(warp, make_alu(OP_ADD, immediate(), immediate(), -1, -1, 25'd0, 1));
  endfunction

  // read after write through the banks, every register of one bank pair
  function automatic void bank_program(input int warp, input int rounds);
    push(warp, make_alu(OP_ADD, thread_id(), immediate(), 0, -1, 25'h11));
    push(warp, make_alu(OP_XOR, thread_id(), immediate(), 4, -1, 25'h1234));
    push(warp, make_alu(OP_SUB, immediate(), thread_id(), 8, -1, 25'h777));
    push(warp, make_alu(OP_ADD, thread_id(), thread_id(), 12, -1, 25'h0, 1));
    for (int i = 0; i < rounds; i++) begin
      push(warp, make_alu(OP_ADD, mrf(0), mrf(8), 4));
      push(warp, make_alu(OP_XOR, mrf(4), mrf(0), 12));
      push(warp, make_alu(OP_SUB, mrf(12), mrf(4), 0));
      push(warp, make_alu(OP_SLL, mrf(0), mrf(12), 8, -1, 25'd0, 0));
      push(warp, make_load(16, mrf(8), mrf(4)));
      push(warp, make_store(mrf(12), mrf(0), mrf(8), 25'd0, 1));
      push(warp, make_alu(OP_ADD, mrf(16), mrf(12), 12, -1, 25'd0, 1));
    end
  endfunction

  // 96 alu ops in strands of eight and a closing store, which keep a slot busy for about 200 cycles
  function automatic void long_stream(input int warp);
    for (int i = 0; i < 96; i++)
      push(warp, make_alu(i % 2 == 0 ? OP_ADD : OP_XOR, i % 8 == 0 ? thread_id() : lrf(), immediate(), -1, -1,
                          25'(i), i % 8 == 7));
    push(warp, make_store(thread_id(), immediate(), thread_id(), 25'h60, 1));
  endfunction

  // orf entries written and read by the next op of the warp, directly, past an lrf read, past a bank conflict,
  // with the consumer's own reads in conflict, and in each operand position
  function automatic void orf_program(input int warp);
    push(warp, make_alu(OP_ADD, thread_id(), immediate(), 1, -1, 25'h1234));
    push(warp, make_alu(OP_XOR, thread_id(), immediate(), 5, -1, 25'h0f0f));
    push(warp, make_alu(OP_AND, thread_id(), immediate(), 13, -1, 25'h1, 1));
    for (int e = 0; e < ORF_ENTRIES; e++) begin
      for (int variant = 0; variant < 6; variant++) begin
        logic [24:0] value;
        value = 25'(variant * 97 + e * 13 + warp * 5);
        push(warp, make_alu(variant == 5 ? OP_XOR : OP_ADD, thread_id(), immediate(), variant == 2 ? 3 : -1, e, value));
        case (variant)
          0: push(warp, make_alu(OP_XOR, orf(e), immediate(), -1, -1, 25'h155_5555));
          1: begin
            push(warp, make_alu(OP_SLL, lrf(), immediate(), -1, -1, 25'd3));
            push(warp, make_alu(OP_SUB, orf(e), lrf()));
          end
          2: push(warp, make_alu(OP_SEL, mrf(13), mrf(1), -1, -1, 25'd0, 0, orf(e)));
          3: begin
            push(warp, make_alu(OP_ADD, mrf(1), mrf(5)));
            push(warp, make_alu(OP_ADD, immediate(), orf(e), -1, -1, 25'h40));
          end
          4: push(warp, make_store(orf(e), immediate(), orf(e), 25'h20, 1));
          default: push(warp, make_alu(OP_ADD, orf(e), orf(e)));
        endcase
        if (variant != 4)
          push(warp, make_store(thread_id(), immediate(), lrf(), 25'(variant * 16), 1));
      end
    end
  endfunction

  task automatic test_kernels();
    mix_t mix;
    logic [31:0] conflicts_before;
    logic [31:0] swaps_before;
    logic [31:0] data;
    longint accepted_at;
    longint latency;
    longint chain_latency;

    // latency of a lone store, and of a dependent chain through the LRF before it
    lsu_mode(100, 1, 1);
    front_mode(1, 0, 0);
    front_enabled = 1;
    for (int chain = 0; chain <= 8; chain += 8) begin
      for (int i = 0; i < chain; i++)
        push(0, make_alu(i == 0 ? OP_ADD : OP_XOR, i == 0 ? thread_id() : lrf(), immediate(), -1, -1, 25'(i)));
      push(0, make_store(thread_id(), immediate(), chain > 0 ? lrf() : thread_id(), 25'h10, 1));
      while (models[0].expected.size() == 0)
        @(posedge clk);
      accepted_at = last_accept_cycle - chain;
      while (models[0].expected.size() == 4)
        @(posedge clk);
      latency = cycle - last_accept_cycle;
      if (chain == 0) begin
        $display("FIGURE store_latency_cycles %0d", latency);
        if (latency > 24)
          fail($sformatf("lone store took %0d cycles from dec_ to ls_", latency));
      end else begin
        chain_latency = latency;
        $display("latency: store after %0d dependent ops %0d cycles", chain, latency);
      end
      settle("latency");
    end

    // a slot is released by a warp that has run out of ops
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int warp = p * WARPS_PER_PART; warp < p * WARPS_PER_PART + 2; warp++)
        push(warp, make_store(thread_id(), immediate(), thread_id(), 25'h40, 1));
      settle("slots taken");
      push(p * WARPS_PER_PART + 5, make_store(thread_id(), immediate(), thread_id(), 25'h80, 1));
      settle("slot released");
    end
    drain("slot release");

    // alu-only kernel, more than 16 ops per warp, no register file traffic
    csr_read(A_CONFLICTS, conflicts_before);
    csr_read(A_SWAPS, swaps_before);
    mix = default_mix();
    mix.register_free = 1;
    mix.store_percent = 15;
    generator.mix = mix;
    lsu_mode(90, 1, 4);
    front_mode(1, 20, 0);
    give_all(48);
    drain("alu-only kernel");
    if (conflicts_seen != conflicts_before)
      fail($sformatf("CONFLICTS moved from %0d to %0d with no register file access", conflicts_before, conflicts_seen));
    if (swaps_seen != swaps_before)
      fail($sformatf("SWAPS moved from %0d to %0d with no loads", swaps_before, swaps_seen));

    // one warp a partition reading two banks at a time and writing none, so no access is ever refused
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < 4; r++)
        push(8 * p + 3, make_alu(OP_ADD, thread_id(), immediate(), r, -1, 25'(r * 5), r == 3));
      push(8 * p + 3, make_store(thread_id(), immediate(), thread_id(), 25'h10, 1));
    end
    settle("registers for one warp");
    wait_cycles(20);
    csr_read(A_CONFLICTS, conflicts_before);
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 40; i++) begin
        if (i % 8 == 7)
          push(8 * p + 3, make_store(thread_id(), immediate(), lrf(), 25'(i), 1));
        else
          push(8 * p + 3, make_alu(i % 2 == 0 ? OP_XOR : OP_SUB, mrf(i % 2), mrf(i % 2 + 2), -1, -1, 25'd0));
      end
    drain("one warp without conflicts");
    if (conflicts_seen != conflicts_before)
      fail($sformatf("CONFLICTS moved from %0d to %0d with every read in its own bank", conflicts_before,
                     conflicts_seen));

    // one warp a partition writing every bank and reading none, so no write is ever refused
    conflicts_before = conflicts_seen;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 32; i++) begin
        if (i % 8 == 7)
          push(8 * p + 3, make_store(thread_id(), immediate(), lrf(), 25'(i), 1));
        else
          push(8 * p + 3, make_alu(i % 2 == 0 ? OP_ADD : OP_XOR, i % 8 == 0 ? thread_id() : lrf(), immediate(), i % 8,
                                   -1, 25'(i * 3)));
      end
    drain("writes without reads");
    if (conflicts_seen != conflicts_before)
      fail($sformatf("CONFLICTS moved from %0d to %0d with no register read", conflicts_before, conflicts_seen));

    // a slot is released while the other slot's warp still has ops, in each of the two slots
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int warp = 8 * p; warp < 8 * p + 2; warp++)
        push(warp, make_store(thread_id(), immediate(), thread_id(), 25'h40, 1));
    end
    settle("idle slots");
    // each round keeps an active warp busy and sends a store to an idle warp, so the idle warp's slot must be
    // released; the second round's busy warp holds the slot that the first round freed
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PARTITIONS; p++)
        long_stream(round == 0 ? 8 * p + 1 : 8 * p + 4);
      wait_cycles(20);
      for (int p = 0; p < PARTITIONS; p++)
        push(8 * p + 4 + round, make_store(thread_id(), immediate(), thread_id(), 25'h80, 1));
      for (int p = 0; p < PARTITIONS; p++) begin
        int waiter;
        int busy;
        waiter = 8 * p + 4 + round;
        busy = round == 0 ? 8 * p + 1 : 8 * p + 4;
        while (program_ops[waiter].size() > 0 || in_port[waiter] > 0 || models[waiter].expected.size() > 0)
          @(posedge clk);
        if (program_ops[busy].size() == 0 && in_port[busy] == 0 && models[busy].expected.size() == 0)
          fail($sformatf("partition %0d released no slot while warp %0d was busy", p, busy));
      end
      settle("release beside a busy slot");
    end
    drain("release beside a busy slot");

    // an ORF entry read by the next op of the warp, while the write is still in flight
    for (int p = 0; p < PARTITIONS; p++) begin
      int warp;
      warp = 8 * p + 6;
      push(warp, make_alu(OP_ADD, thread_id(), immediate(), -1, 0, 25'h111));
      for (int i = 0; i < 6; i++) begin
        push(warp, make_alu(OP_XOR, thread_id(), immediate(), -1, 0, 25'(i * 4 + 3)));
        push(warp, make_alu(OP_ADD, orf(0), immediate(), -1, -1, 25'h5));
        push(warp, make_store(thread_id(), immediate(), lrf(), 25'h20, i == 5));
      end
    end
    drain("orf read after write");

    // orf producer and consumer back to back, one warp a partition at the full issue rate, then two warps, one in
    // each slot, so the other slot's orf writes pass between them
    for (int p = 0; p < PARTITIONS; p++)
      orf_program(8 * p + 6);
    drain("orf producer and consumer");
    for (int p = 0; p < PARTITIONS; p++) begin
      orf_program(8 * p + 6);
      orf_program(8 * p + 7);
    end
    drain("orf producer and consumer in both slots");

    // one warp alternates over both ports while the other port streams to the same partition
    generator.mix = default_mix();
    front_mode(1, 0, 0);
    alternate_warp = 1;
    for (int warp = 0; warp < WARPS_PER_PART; warp++)
      budget[warp] = warp == 1 ? 160 : 60;
    drain("alternating ports");
    alternate_warp = -1;

    // a plain front end with a warp's consecutive ops split over both ports, nearly all into one partition
    front_mode(1, 70, 10);
    natural = 1;
    for (int warp = 0; warp < WARPS; warp++)
      budget[warp] = warp < 2 ? 40 : partition_of(warp) == 1 ? 60 : 0;
    drain("plain front end");
    front_mode(1, 0, 0);

    // bank conflicts counted in each partition, results still in program order
    lsu_mode(80, 1, 12);
    for (int p = 0; p < PARTITIONS; p++) begin
      csr_read(A_CONFLICTS, conflicts_before);
      for (int warp = p * WARPS_PER_PART; warp < (p + 1) * WARPS_PER_PART; warp++)
        bank_program(warp, 6);
      wait_partition(p, "bank contention");
      csr_read(A_CONFLICTS, data);
      if (data == conflicts_before)
        fail($sformatf("no bank conflict counted in partition %0d", p));
    end
    drain("bank contention");

    // ALU corners
    for (int warp = 0; warp < WARPS; warp++)
      corner_program(warp);
    drain("alu corners");
  endtask



  initial begin
    // Netlists start from random or all-ones state, and the reset synchronizers need two edges to pass the reset
    // on, so the design's own assertions are switched on only once the first reset has acted.
    $assertoff;
    errors = 0;
    uncredited_allowed = 0;
    rst_n = 0;
    csr_rst_n = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    dec_valid = 0;
    dec_warp = 0;
    dec_op = 0;
    scan_en = 0;
    scan_in = 0;
    lsu_noise = 1;
    lsu_mode(80, 1, 20);
    accepted_total = 0;
    last_progress = 0;
    reset_low_cycles = 0;
    generator = new();
    for (int warp = 0; warp < WARPS; warp++)
      models[warp] = new(warp);
    clear_state();
    front_mode(1, 20, 0);

    // both resets at the start, csr_clk needs a few of its own cycles
    repeat (40)
      @(posedge clk);
    $asserton;
    fork
      release_reset(0);
      begin
        #(csr_period_ns * $urandom_range(99) / 100.0);
        csr_rst_n = 1;
      end
    join
    expect_register(A_CTRL, 32'h0000_00f1, "after reset");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "loads": test_loads();
      "kernels": test_kernels();
      "overrun": test_overrun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0 && expected_left() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(3_000_000.0 * 1.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule

// Bound into exec_partition. Apart from the op port it reads the partition's own pick, scoreboard, bank and result
// signals, so a change of the partition's pipeline must be followed here.
module nine_cycle_check
  import exec_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         op_valid,
  input logic         op_slot,
  input logic [2:0]   op_warp,
  input logic [63:0]  op_data,
  input logic         act_valid,
  input logic         act_slot,
  input logic [2:0]   act_warp,
  input logic         cfg_enable,

  input logic [1:0]   vacate,
  input logic [5:0]   slot_warp,
  input logic [127:0] head_op,
  input logic [1:0]   pick,
  input logic [7:0]   op_state,
  input logic         set_valid,
  input logic [2:0]   set_warp,
  input logic [5:0]   set_reg,
  input logic         conflict,
  input logic [3:0]   lrf_write,
  input logic         memory_push,
  input logic         result_beat,
  input logic [3:0]   bank_from_alu,
  input logic         drain_beat
);

  localparam int LIMIT = 9;

  typedef struct {
    longint accepted;
    longint picked_at;
    longint executed_at;
    logic [63:0] op;
    logic [2:0] warp;
    bit counted;
    bit pending;
    bit stopped;
    bit conflicted;
  } record_t;

  record_t buffer [2][$];
  record_t picked [$];
  record_t writing [$];

  longint edge_count;
  bit port_valid;
  bit port_slot;
  logic [2:0] port_warp;
  logic [63:0] port_op;
  bit act_seen;
  bit act_slot_seen;
  logic [2:0] act_warp_seen;
  bit enable_seen;
  bit [1:0] slot_valid;

  int worst;
  longint measured;
  longint skipped_queue;
  longint skipped_pending;
  longint skipped_stopped;
  longint skipped_conflict;
  longint skipped_flush;
  longint skipped_memory;
  int mismatches;
  int detail;

  // +nine_detail=N lists every measured op of N cycles or more
  initial
    if (!$value$plusargs("nine_detail=%d", detail))
      detail = 0;

  function automatic bit uses_register(input logic [63:0] op, input logic [5:0] register);
    logic [3:0] opcode;
    opcode = op[F_OPCODE +: 4];
    if (op[F_S0_LOC +: 2] == LOC_MRF && op[F_S0_IDX +: 6] == register)
      return 1;
    if (op[F_S1_LOC +: 2] == LOC_MRF && op[F_S1_IDX +: 6] == register)
      return 1;
    if ((opcode == OP_SEL || opcode == OP_ST) && op[F_S2_LOC +: 2] == LOC_MRF && op[F_S2_IDX +: 6] == register)
      return 1;
    return ((opcode <= OP_SEL && op[F_WMRF]) || opcode == OP_LD) && op[F_DST +: 6] == register;
  endfunction

  // registers of the op that are marked in the lookup, in {dst, c, b, a} order
  function automatic bit found_pending(input logic [63:0] op, input logic [7:0] state);
    logic [3:0] opcode;
    logic [3:0] used;
    opcode = op[F_OPCODE +: 4];
    used[0] = op[F_S0_LOC +: 2] == LOC_MRF;
    used[1] = op[F_S1_LOC +: 2] == LOC_MRF;
    used[2] = (opcode == OP_SEL || opcode == OP_ST) && op[F_S2_LOC +: 2] == LOC_MRF;
    used[3] = (opcode <= OP_SEL && op[F_WMRF]) || opcode == OP_LD;
    for (int x = 0; x < 4; x++)
      if (used[x] && state[2 * x +: 2] != 2'b00)
        return 1;
    return 0;
  endfunction

  function automatic void finish(input record_t record);
    int latency;
    latency = int'(edge_count - record.accepted);
    if (record.conflicted) begin
      skipped_conflict++;
      return;
    end
    measured++;
    if (detail && latency >= detail)
      $display("nine cycles: %m op %h warp %0d accepted %0d picked +%0d e2 +%0d written +%0d", record.op, record.warp,
               record.accepted, record.picked_at - record.accepted, record.executed_at - record.accepted, latency);
    if (latency > worst)
      worst = latency;
    assert (latency <= LIMIT)
    else $error("nine cycles: %m op %h of local warp %0d accepted at edge %0d wrote its first result beat %0d cycles later",
                record.op, record.warp, record.accepted, latency);
  endfunction

  always @(posedge clk) begin
    bit [1:0] activate;
    bit [1:0] write;
    logic [2:0] next_warp [2];

    edge_count++;

    if (!rst_n) begin
      for (int s = 0; s < 2; s++)
        buffer[s].delete();
      picked.delete();
      writing.delete();
      slot_valid = '0;
      port_valid = 0;
      act_seen = 0;
      enable_seen = 0;
    end else begin
      // the op and activation held in the port registers this cycle
      for (int s = 0; s < 2; s++) begin
        activate[s] = act_seen && act_slot_seen == 1'(s);
        next_warp[s] = activate[s] ? act_warp_seen : slot_warp[3 * s +: 3];
        write[s] = port_valid && port_slot == 1'(s) && (activate[s] || slot_valid[s]) && !vacate[s] &&
                   port_warp == next_warp[s];
      end

      // ops waiting in a buffer see the cycle's conflict, enable and scoreboard sets
      for (int s = 0; s < 2; s++)
        foreach (buffer[s][i]) begin
          if (conflict)
            buffer[s][i].conflicted = 1;
          if (!enable_seen)
            buffer[s][i].stopped = 1;
          if (set_valid && set_warp == buffer[s][i].warp && uses_register(buffer[s][i].op, set_reg))
            buffer[s][i].pending = 1;
        end
      foreach (picked[i])
        if (conflict)
          picked[i].conflicted = 1;
      foreach (writing[i])
        if (conflict)
          writing[i].conflicted = 1;

      // results: beat 0 of an mrf write reaches its bank, and beat 0 of a newer op leaves e2
      if (|bank_from_alu && !drain_beat) begin
        if (writing.size() == 0)
          mismatches++;
        else if (writing[0].counted)
          finish(writing.pop_front());
        else
          void'(writing.pop_front());
      end
      if (lrf_write[0] || lrf_write[2] || (memory_push && !result_beat)) begin
        if (picked.size() == 0) begin
          mismatches++;
        end else begin
          record_t record;
          record = picked.pop_front();
          record.executed_at = edge_count;
          if (record.op[F_OPCODE +: 4] > OP_SEL) begin
            if (record.counted)
              skipped_memory++;
          end else if (record.op[F_WMRF]) begin
            writing.push_back(record);
          end else if (record.counted) begin
            finish(record);
          end
        end
      end

      // picks leave the head of a buffer
      for (int s = 0; s < 2; s++)
        if (pick[s]) begin
          if (buffer[s].size() == 0 || buffer[s][0].op !== head_op[64 * s +: 64]) begin
            mismatches++;
            picked.push_back('{edge_count, edge_count, 0, head_op[64 * s +: 64], 3'd0, 0, 0, 0, 0});
            if (buffer[s].size() > 0)
              void'(buffer[s].pop_front());
          end else begin
            record_t record;
            record = buffer[s].pop_front();
            record.picked_at = edge_count;
            if (record.counted && (record.pending || record.stopped)) begin
              if (record.pending)
                skipped_pending++;
              else
                skipped_stopped++;
              record.counted = 0;
            end
            picked.push_back(record);
          end
        end

      // activation or vacate flushes the buffer, then the arriving op is written
      for (int s = 0; s < 2; s++) begin
        if (activate[s] || vacate[s]) begin
          foreach (buffer[s][i])
            if (buffer[s][i].counted)
              skipped_flush++;
          buffer[s].delete();
        end
        if (activate[s])
          slot_valid[s] = 1;
        else if (vacate[s])
          slot_valid[s] = 0;
        if (write[s]) begin
          record_t record;
          record = '{edge_count - 1, 0, 0, port_op, port_warp, 1, 0, 0, conflict};
          if (buffer[s].size() > 0) begin
            record.counted = 0;
            skipped_queue++;
          end else if (found_pending(port_op, op_state) ||
                       (set_valid && set_warp == port_warp && uses_register(port_op, set_reg))) begin
            record.pending = 1;
          end
          record.stopped = !enable_seen;
          buffer[s].push_back(record);
        end
      end

      port_valid = op_valid;
      port_slot = op_slot;
      port_warp = op_warp;
      port_op = op_data;
      act_seen = act_valid;
      act_slot_seen = act_slot;
      act_warp_seen = act_warp;
      enable_seen = cfg_enable;
    end
  end

  final begin
    $display("nine cycles: %m worst %0d over %0d ops; not counted: %0d behind an older op, %0d with a register pending, %0d with issue stopped, %0d with a bank conflict, %0d flushed, %0d loads and stores",
             worst, measured, skipped_queue, skipped_pending, skipped_stopped, skipped_conflict, skipped_flush,
             skipped_memory);
    if (mismatches > 0)
      $display("nine cycles: %m lost track of %0d picks or results", mismatches);
  end

endmodule

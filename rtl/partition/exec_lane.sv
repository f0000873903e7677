module exec_lane
  import exec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [127:0] bank_data,
  input  logic [11:0]  capture_bank,

  input  logic [2:0]   operand_load,
  input  logic         select_slot,
  input  logic         select_beat,
  input  logic [4:0]   select_warp,
  input  logic [2:0]   select_orf,
  input  logic [2:0]   select_immediate,
  input  logic [2:0]   select_thread,
  input  logic [5:0]   select_entry,
  input  logic [24:0]  immediate,

  input  logic         execute_load,
  input  logic         execute_slot,
  input  logic         execute_beat,
  input  logic [2:0]   execute_lrf,
  input  logic         execute_subtract,
  input  logic         execute_shift_left,
  input  logic         execute_shift_arith,
  input  logic [5:0]   execute_other,

  input  logic [4:0]   result_kind,
  input  logic [3:0]   lrf_write,
  input  logic [4*ORF_ENTRIES-1:0] orf_write,

  input  logic         drain_slot,
  input  logic         drain_beat,
  output logic [31:0]  drain_data,
  output logic [31:0]  result_address,
  output logic [31:0]  result_data
);

  localparam int ORF_WORDS = 4 * ORF_ENTRIES;
  localparam logic [2:0] LANE_INDEX = LANE[2:0];

  logic [95:0]  crossbar;
  logic [95:0]  operand;
  logic [95:0]  orf_read;
  logic [32*ORF_ENTRIES-1:0] orf_current;
  logic [31:0]  immediate_value;
  logic [31:0]  thread_id;
  logic [31:0]  a_in;
  logic [31:0]  b_in;
  logic [31:0]  c_in;
  logic [127:0] lrf;
  logic [32*ORF_WORDS-1:0] orf;

  logic [31:0]  lrf_value;
  logic [31:0]  a;
  logic [31:0]  b;
  logic [31:0]  c;
  logic [32:0]  sum_full;
  logic [31:0]  a_reversed;
  logic [31:0]  shift_source;
  logic [32:0]  shift_wide;
  logic [31:0]  shift_reversed;
  logic [31:0]  shift_result;
  logic [31:0]  select_result;
  logic [31:0]  other;

  logic [31:0]  sum;
  logic         carry;
  logic         a_sign;
  logic         b_sign;
  logic [31:0]  other_q;
  logic         less;
  logic [31:0]  result;

  // bank crossbar, zero unless a read of the operand returns this cycle
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      crossbar[32*x +: 32] = '0;
      for (int k = 0; k < 4; k++) begin
        crossbar[32*x +: 32] = crossbar[32*x +: 32] | ({32{capture_bank[4*x+k]}} & bank_data[32*k +: 32]);
      end
    end
  end

  // orf words of the current slot and beat, then one entry per read port
  for (genvar e = 0; e < ORF_ENTRIES; e++) begin : g_orf_current
    assign orf_current[32*e +: 32] = orf[32*({select_slot, select_beat}*ORF_ENTRIES+e) +: 32];
  end

  for (genvar x = 0; x < 3; x++) begin : g_orf_port
    logic [ORF_ENTRIES-1:0] hit;

    for (genvar e = 0; e < ORF_ENTRIES; e++) begin : g_entry
      assign hit[e] = select_entry[2*x +: 2] == 2'(e);
    end

    for (genvar j = 0; j < 32; j++) begin : g_bit
      logic [ORF_ENTRIES-1:0] column;

      for (genvar e = 0; e < ORF_ENTRIES; e++) begin : g_entry
        assign column[e] = orf_current[32*e+j];
      end

      assign orf_read[32*x+j] = |(hit & column);
    end
  end

  // operand registers, written by each returning bank read or else from the orf or the immediate
  assign immediate_value = {{7{immediate[24]}}, immediate};
  assign thread_id = {23'b0, select_warp, select_beat, LANE_INDEX};

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      operand[32*x +: 32] = crossbar[32*x +: 32]
                          | ({32{select_orf[x]}} & orf_read[32*x +: 32])
                          | ({32{select_immediate[x]}} & immediate_value)
                          | ({32{select_thread[x]}} & thread_id);
    end
  end

  exec_gated_register #(.WIDTH(32)) u_a_in (
    .clk(clk),
    .scan_en(scan_en),
    .enable(operand_load[0]),
    .d(operand[31:0]),
    .q(a_in)
  );

  exec_gated_register #(.WIDTH(32)) u_b_in (
    .clk(clk),
    .scan_en(scan_en),
    .enable(operand_load[1]),
    .d(operand[63:32]),
    .q(b_in)
  );

  exec_gated_register #(.WIDTH(32)) u_c_in (
    .clk(clk),
    .scan_en(scan_en),
    .enable(operand_load[2]),
    .d(operand[95:64]),
    .q(c_in)
  );

  // e1, the lrf entry being read is the result register of the op before
  assign lrf_value = lrf[32*{execute_slot, execute_beat} +: 32];
  assign a = execute_lrf[0] ? lrf_value : a_in;
  assign b = execute_lrf[1] ? lrf_value : b_in;
  assign c = execute_lrf[2] ? lrf_value : c_in;

  assign sum_full = {1'b0, a} + {1'b0, b ^ {32{execute_subtract}}} + {32'b0, execute_subtract};

  // left shifts run through the right shifter bit-reversed
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      a_reversed[i] = a[31-i];
      shift_reversed[i] = shift_wide[31-i];
    end
  end

  assign shift_source = execute_shift_left ? a_reversed : a;
  assign shift_wide = $signed({execute_shift_arith & a[31], shift_source}) >>> b[4:0];
  assign shift_result = execute_shift_left ? shift_reversed : shift_wide[31:0];

  assign select_result = (a != 32'b0) ? b : c;

  assign other = ({32{execute_other[0]}} & (a & b))
               | ({32{execute_other[1]}} & (a | b))
               | ({32{execute_other[2]}} & (a ^ b))
               | ({32{execute_other[3]}} & shift_result)
               | ({32{execute_other[4]}} & select_result)
               | ({32{execute_other[5]}} & c);

  exec_gated_register #(.WIDTH(67)) u_e2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(execute_load),
    .d({other, b[31], a[31], sum_full}),
    .q({other_q, b_sign, a_sign, carry, sum})
  );

  // e2
  assign less = (a_sign ^ b_sign) ? a_sign : sum[31];

  assign result = ({32{result_kind[0]}} & sum)
                | ({32{result_kind[1]}} & {31'b0, less})
                | ({32{result_kind[2]}} & {31'b0, !carry})
                | ({32{result_kind[3]}} & {31'b0, sum == 32'b0})
                | ({32{result_kind[4]}} & other_q);

  assign result_address = sum;
  assign result_data = other_q;

  // lrf, one entry per slot and beat
  for (genvar i = 0; i < 4; i++) begin : g_lrf
    exec_gated_register #(.WIDTH(32)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(lrf_write[i]),
      .d(result),
      .q(lrf[32*i +: 32])
    );
  end

  assign drain_data = lrf[32*{drain_slot, drain_beat} +: 32];

  // orf, indexed by slot, beat and entry
  for (genvar i = 0; i < ORF_WORDS; i++) begin : g_orf
    exec_gated_register #(.WIDTH(32)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(orf_write[i]),
      .d(result),
      .q(orf[32*i +: 32])
    );
  end

endmodule

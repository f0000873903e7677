module exec_lsu (
  input  logic clk,
  input  logic rst_n,
  input  logic ls_valid,
  output logic ls_ready,
  input  logic [15:0] ls_tag,
  input  logic [255:0] ls_data,
  output logic ld_valid,
  output logic [15:0] ld_tag,
  output logic [255:0] ld_data,
  input  logic ld_credit,
  input  int ready_percent,
  input  int return_percent,
  input  int latency_min,
  input  int latency_max,
  input  int second_beat_delay,
  input  int burst_size,
  input  logic hold,
  input  logic noise_in_reset,
  input  logic stall_stores,
  input  logic stall_loads,
  input  int ready_pattern,
  input  int favour_partition,
  input  int overrun_warp,
  output int credits,
  output int returned,
  output int pending_count,
  output int credit_floor,
  output int loads_taken,
  output int canceled_returns,
  output int canceled_partial,
  output int uncredited
);

  import exec_pkg::*;
  import exec_model::*;

  localparam int CREDITS = STAGING_ENTRIES;

  typedef struct {
    logic [15:0] tag;
    logic [255:0] data;
    longint due;
  } return_t;

  return_t pending [$];
  longint cycle;
  int credits_granted;
  int release_cycles;
  int first_credit_cycle;
  int credit_run;
  bit initial_run_done;
  bit bursting;
  bit store_stalled;
  bit load_stalled;
  bit partial_load;
  bit ready_phase;
  int ready_run;
  bit ready_level;
  bit ready_draw;
  int reset_cycles;
  bit starved;
  bit overrunning;

  function automatic logic [255:0] load_data(input logic [255:0] addresses);
    logic [255:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[32 * lane +: 32] = load_word(addresses[32 * lane +: 32]);
    return data;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // every accepted load is canceled, also one with only address beat 0 taken
      if (reset_cycles == 0) begin
        canceled_returns <= pending.size();
        canceled_partial <= int'(partial_load);
      end
      reset_cycles <= reset_cycles + 1;
      pending.delete();
      partial_load <= 0;
      credits <= 0;
      credits_granted <= 0;
      returned <= 0;
      loads_taken <= 0;
      release_cycles <= 0;
      first_credit_cycle <= -1;
      credit_run <= 0;
      initial_run_done <= 0;
      credit_floor <= CREDITS;
      bursting <= 0;
      starved <= 0;
      overrunning <= 0;
      uncredited <= 0;
      store_stalled <= 0;
      load_stalled <= 0;
      ls_ready <= $urandom_range(99) < ready_percent;
      // the block ignores ld_valid from the third cycle of rst_n, and a beat before that would have no credit
      ld_valid <= noise_in_reset && reset_cycles >= 1 && $urandom_range(3) == 0;
      ld_tag <= 16'($urandom);
      ld_data <= {8{$urandom}};
    end else begin
      int spend;
      int index;
      int eligible [$];
      int favoured [$];
      int held [$];

      eligible.delete();
      favoured.delete();
      held.delete();
      reset_cycles <= 0;

      release_cycles <= release_cycles + 1;

      // credits after reset come one a cycle
      if (ld_credit) begin
        credits_granted <= credits_granted + 1;
        if (first_credit_cycle < 0)
          first_credit_cycle <= release_cycles;
      end
      if (!initial_run_done) begin
        if (ld_credit)
          credit_run <= credit_run + 1;
        if (credit_run >= CREDITS) begin
          initial_run_done <= 1;
        end else if (first_credit_cycle >= 0 && !ld_credit) begin
          $error("lsu: ld_credit fell after %0d of the %0d credits after reset", credit_run, CREDITS);
          initial_run_done <= 1;
        end else if (first_credit_cycle < 0 && release_cycles > 12) begin
          $error("lsu: no credit within 12 cycles of reset release");
          initial_run_done <= 1;
        end
      end

      // taken beats, loads get their returns scheduled
      if (ls_valid && ls_ready && !ls_tag[T_STORE]) begin
        int latency;
        latency = $urandom_range(latency_max, latency_min) + (ls_tag[T_BEAT] ? second_beat_delay : 0);
        pending.push_back('{ls_tag, load_data(ls_data), cycle + latency});
        partial_load <= !ls_tag[T_LAST];
        if (ls_tag[T_LAST])
          loads_taken <= loads_taken + 1;
      end

      // one return a cycle on credit, in any order
      spend = 0;
      if (burst_size > 0 && pending.size() >= burst_size)
        bursting <= 1;
      if (pending.size() == 0)
        bursting <= 0;
      foreach (pending[i]) begin
        if (int'({pending[i].tag[15:14], pending[i].tag[13:11]}) == overrun_warp)
          held.push_back(i);
        else if (pending[i].due <= cycle)
          eligible.push_back(i);
      end
      foreach (eligible[i])
        if (int'(pending[eligible[i]].tag[15:14]) == favour_partition)
          favoured.push_back(eligible[i]);
      if (favoured.size() > 0)
        eligible = favoured;

      // The overrun warp's beats wait until the credits have run out. Once a credited beat leaves the count at 0,
      // they follow it in the next cycles without a credit, and the count goes below 0 since every beat spends one.
      if (overrunning && held.size() > 0) begin
        index = held[0];
        ld_valid <= 1;
        ld_tag <= pending[index].tag;
        ld_data <= pending[index].data;
        pending.delete(index);
        returned <= returned + 1;
        uncredited <= uncredited + 1;
        spend = 1;
      end else if (credits > 0 && eligible.size() > 0 && !hold && (burst_size == 0 || bursting) &&
                   $urandom_range(99) < return_percent) begin
        index = eligible[$urandom_range(eligible.size() - 1)];
        ld_valid <= 1;
        ld_tag <= pending[index].tag;
        ld_data <= pending[index].data;
        pending.delete(index);
        returned <= returned + 1;
        spend = 1;
        if (starved && held.size() > 0 && credits + int'(ld_credit) == 1)
          overrunning <= 1;
      end else begin
        ld_valid <= 0;
        ld_tag <= 16'($urandom);
        ld_data <= {8{$urandom}};
      end

      if (credits <= 0 && eligible.size() > 0 && !hold)
        starved <= 1;

      credits <= credits + int'(ld_credit) - spend;
      if (credits + int'(ld_credit) > CREDITS)
        $error("lsu: %0d credits held, over the %0d staging entries", credits + int'(ld_credit), CREDITS);
      if (pending.size() > 0 && credits + int'(ld_credit) - spend < credit_floor)
        credit_floor <= credits + int'(ld_credit) - spend;

      // a store left half sent, or a load with only address beat 0 taken
      if (ls_valid && ls_ready && ls_tag[T_STORE] && !ls_tag[T_LAST] && stall_stores)
        store_stalled <= 1;
      if (!stall_stores)
        store_stalled <= 0;
      if (ls_valid && ls_ready && !ls_tag[T_STORE] && !ls_tag[T_LAST] && stall_loads)
        load_stalled <= 1;
      if (!stall_loads)
        load_stalled <= 0;

      // ready patterns: random, toggling every cycle, random runs of 1 to 6 cycles
      ready_phase <= !ready_phase;
      case (ready_pattern)
        1: ready_draw = !ready_phase;
        2: begin
          if (ready_run == 0) begin
            ready_run = $urandom_range(6, 1);
            ready_level = $urandom_range(1);
          end
          ready_run--;
          ready_draw = ready_level;
        end
        default: ready_draw = $urandom_range(99) < ready_percent;
      endcase
      ls_ready <= !(store_stalled || (ls_valid && ls_ready && ls_tag[T_STORE] && !ls_tag[T_LAST] && stall_stores)) &&
                  !(load_stalled || (ls_valid && ls_ready && !ls_tag[T_STORE] && !ls_tag[T_LAST] && stall_loads)) &&
                  ready_draw;
    end

    pending_count <= pending.size();
  end

endmodule

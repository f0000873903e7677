module exec_memory_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve_load,
  input  logic         reserve_store,
  output logic         room_load,
  output logic         room_store,

  input  logic         push,
  input  logic         push_store,
  input  logic [255:0] first_data,
  input  logic [13:1]  first_tag,
  input  logic [255:0] second_data,
  input  logic [13:1]  second_tag,

  output logic         mem_valid,
  input  logic         mem_ready,
  output logic [13:0]  mem_tag,
  output logic [255:0] mem_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] valid_after_pop;
  logic [ENTRIES-1:0] valid_next;
  logic [2:0]         reserved;
  logic [2:0]         reserved_next;
  logic               pop;
  logic [ENTRIES-1:0] shift_in;
  logic [ENTRIES-1:0] first_here;
  logic [ENTRIES-1:0] second_here;
  logic [268:0]       entry [ENTRIES];
  logic [12:0]        head_tag;

  assign pop = valid[0] & mem_ready;
  assign valid_after_pop = pop ? {1'b0, valid[ENTRIES-1:1]} : valid;

  // head stays at entry 0, beats shift down as the top takes them
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift_in[i] = (i + 1 < ENTRIES) ? (pop & valid[(i + 1) % ENTRIES]) : 1'b0;
      first_here[i] = push & !valid_after_pop[i] & ((i == 0) ? 1'b1 : valid_after_pop[(i + ENTRIES - 1) % ENTRIES]);
      second_here[i] = (i == 0) ? 1'b0 : (push_store & first_here[(i + ENTRIES - 1) % ENTRIES]);
    end
  end

  assign valid_next = valid_after_pop | first_here | second_here;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [268:0] d;

    logic [268:0] shifted;

    if (i + 1 < ENTRIES) begin : g_shift
      assign shifted = {269{shift_in[i]}} & entry[i+1];
    end else begin : g_last
      assign shifted = '0;
    end

    assign d = shifted
             | ({269{first_here[i]}} & {first_tag, first_data})
             | ({269{second_here[i]}} & {second_tag, second_data});

    exec_gated_register #(.WIDTH(269)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(shift_in[i] | first_here[i] | second_here[i]),
      .d(d),
      .q(entry[i])
    );
  end

  // beats reserved at the pick and not yet taken by the top
  assign reserved_next = reserved + (reserve_load ? 3'd2 : 3'd0) + (reserve_store ? 3'd4 : 3'd0) - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      reserved <= '0;
      room_load <= 1'b1;
      room_store <= 1'b1;
      head_tag <= '0;
    end else begin
      valid <= valid_next;
      reserved <= reserved_next;
      room_load <= reserved_next <= 3'd2;
      room_store <= reserved_next == 3'd0;
      if (shift_in[0] | first_here[0]) begin
        head_tag <= shift_in[0] ? entry[1][268:256] : first_tag;
      end
    end
  end

  assign mem_valid = valid[0];
  assign mem_data = entry[0][255:0];
  assign mem_tag = {head_tag, 1'b0};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && first_here == '0));
      assert (!(push && push_store && second_here == '0));
      assert (!(reserve_load && reserve_store));
      assert (!(reserve_load && reserved > 3'd2));
      assert (!(reserve_store && reserved != 3'd0));
    end
  end

endmodule

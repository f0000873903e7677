module cluster_ld_staging (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ld_valid,
  input  logic [15:0] ld_tag,
  input  logic [255:0] ld_data,
  output logic ld_credit,

  output logic [3:0] bus_valid,
  output logic [2:0] bus_warp,
  output logic [5:0] bus_reg,
  output logic bus_beat,
  output logic [255:0] bus_data,
  input  logic [3:0] taken,

  output logic load_accepted
);

  localparam logic [7:0] RESET_CREDITS = 8'(exec_pkg::STAGING_ENTRIES);

  // staged tag is ld_tag[15:4]: partition, warp, register, beat
  logic input_valid_q;
  logic [255:0] input_data_q;
  logic input_clk;

  logic [1:0][6:0] count_q;
  logic [1:0][5:0] write_index_q;
  logic [1:0][5:0] read_index_q;
  logic [1:0][11:0] head_tag_q;
  logic [1:0][255:0] read_data;

  logic [1:0] room;
  logic [1:0] want;
  logic [1:0] available;
  logic [1:0] write;
  logic [1:0] read;
  logic prefer_second_q;
  logic drain;
  logic [11:0] drain_tag;

  logic landing_valid_q;
  logic landing_macro_q;
  logic [11:0] landing_tag_q;
  logic [255:0] landing_data;
  logic bus_clk;
  logic [3:0] busy_q;

  logic [7:0] owed_q;
  logic credit_now;

  // input register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= ld_valid;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(ld_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= ld_data;
  end

  assign load_accepted = input_valid_q;

  // A holding register is busy from the drain read until the partition takes the beat. The holding registers
  // stand at the partitions' pins, so the status is kept here and cleared by their taken pulses.
  for (genvar p = 0; p < 4; p++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n)
        busy_q[p] <= 1'b0;
      else
        busy_q[p] <= (busy_q[p] && !taken[p]) || (drain && drain_tag[11:10] == 2'(p));
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_room
    assign room[m] = !count_q[m][6];
    assign want[m] = count_q[m] != '0 && !busy_q[head_tag_q[m][11:10]];
  end

  // The arriving beat takes a macro first, and the drain uses the other one. A beat sent without a credit can find
  // both macros full, and it is dropped then, because a write at a full macro's write index overwrites its head row.
  assign write[1] = input_valid_q && room[1] && (!room[0] || (want[0] && !want[1]));
  assign write[0] = input_valid_q && room[0] && !write[1];
  assign available = want & ~write;
  assign read[0] = available[0] && (!available[1] || !prefer_second_q);
  assign read[1] = available[1] && !read[0];
  assign drain = |read;
  assign drain_tag = head_tag_q[read[1]];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [63:0][11:0] row_tag;
    logic [63:0] read_row;
    logic [63:0] next_row;
    logic [11:0] next_tag;
    logic [11:0] input_tag;

    staging_ram u_staging (
      .clk(clk),
      .chip_enable(write[m] || read[m]),
      .write_enable(write[m]),
      .address(write[m] ? write_index_q[m] : read_index_q[m]),
      .write_data(input_data_q),
      .read_data(read_data[m])
    );

    // The arriving tag is registered again for each macro, beside its rows, on the free clock. It is read only in
    // the cycle of a write, when it holds the tag of the beat in the input register. One tag register at the pins
    // missed setup at the 128 rows by about 85 ps, and a copy on the data's gated clock made the gate's enable late.
    cluster_tag_copy u_input_tag (
      .clk(clk),
      .tag_in(ld_tag[15:4]),
      .tag(input_tag)
    );

    for (genvar r = 0; r < 64; r++) begin : g_row
      logic row_clk;
      logic [11:0] row_tag_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(write[m] && write_index_q[m] == 6'(r)),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_tag_q <= input_tag;
      end

      assign row_tag[r] = row_tag_q;
    end

    // The tag of the row after the head is selected in a module that synthesis keeps whole (keep_hierarchy).
    // Flattened, the late read choice was folded into the and-or, and the head register missed setup by 694 ps
    // after placement.
    assign read_row = 64'd1 << read_index_q[m];
    assign next_row = {read_row[62:0], read_row[63]};

    cluster_tag_select u_next_tag (
      .select(next_row),
      .tags(row_tag),
      .tag(next_tag)
    );

    // The head tag is held in a register so that the drain choice starts at a flop. A read moves it to the next
    // row, and a write into an empty macro lands on the head row, so that tag comes from the input register.
    always_ff @(posedge clk) begin
      if (read[m])
        head_tag_q[m] <= next_tag;
      else if (write[m] && count_q[m] == '0)
        head_tag_q[m] <= input_tag;
    end

    // head register holds the head row's tag
    always_ff @(posedge clk) begin
      if (rst_n)
        assert (count_q[m] == '0 || head_tag_q[m] == row_tag[read_index_q[m]]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[m] <= '0;
        write_index_q[m] <= '0;
        read_index_q[m] <= '0;
      end else begin
        count_q[m] <= count_q[m] + 7'(write[m]) - 7'(read[m]);
        write_index_q[m] <= write_index_q[m] + 6'(write[m]);
        read_index_q[m] <= read_index_q[m] + 6'(read[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_second_q <= 1'b0;
      landing_valid_q <= 1'b0;
    end else begin
      if (drain)
        prefer_second_q <= read[0];
      landing_valid_q <= drain;
    end
  end

  always_ff @(posedge clk) begin
    landing_macro_q <= read[1];
    landing_tag_q <= drain_tag;
  end

  // return bus register, shared by the four holding registers
  assign landing_data = ({256{landing_macro_q}} & read_data[1]) | ({256{!landing_macro_q}} & read_data[0]);

  for (genvar p = 0; p < 4; p++) begin : g_bus
    always_ff @(posedge clk) begin
      if (!rst_n)
        bus_valid[p] <= 1'b0;
      else
        bus_valid[p] <= landing_valid_q && landing_tag_q[11:10] == 2'(p);
    end
  end

  clock_gate u_bus_gate (
    .clk(clk),
    .enable(landing_valid_q),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_warp <= landing_tag_q[9:7];
    bus_reg <= landing_tag_q[6:1];
    bus_beat <= landing_tag_q[0];
    bus_data <= landing_data;
  end

  // writes only into a macro with room, and only a busy holding register is taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write & ~room) == '0);
      assert ((taken & ~busy_q) == '0);
      assert (owed_q <= RESET_CREDITS);
    end
  end

  // credits: 128 after reset, then one per drained entry
  assign credit_now = owed_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= RESET_CREDITS;
      ld_credit <= 1'b0;
    end else begin
      owed_q <= owed_q + 8'(drain) - 8'(credit_now);
      ld_credit <= credit_now;
    end
  end

endmodule

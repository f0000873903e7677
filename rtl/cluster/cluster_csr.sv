module cluster_csr (
  input  logic csr_clk,
  input  logic csr_rst_n,
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] evt_issue,
  input  logic [3:0] evt_conflict,
  input  logic [3:0] evt_swap,
  input  logic load_accepted,
  output logic [3:0] cfg_enable
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CYCLES = 8'h01;
  localparam logic [7:0] ADDR_ISSUED = 8'h02;
  localparam logic [7:0] ADDR_CONFLICTS = 8'h06;
  localparam logic [7:0] ADDR_SWAPS = 8'h07;
  localparam logic [7:0] ADDR_LOADS = 8'h08;

  logic front_rst_n;
  logic request_q;
  logic ack_seen;
  logic write_q;
  logic [7:0] address_q;
  logic [31:0] wdata_q;

  logic handshake_rst_n;
  logic request_seen;
  logic ack_level_q;
  logic [31:0] read_hold_q;
  logic access;
  logic register_write;
  logic [31:0] read_value;

  logic enable_q;
  logic [3:0] part_enable_q;
  logic [31:0] cycles_q;
  logic [3:0][31:0] issued_q;
  logic [31:0] conflicts_q;
  logic [31:0] swaps_q;
  logic [31:0] loads_q;

  logic [3:0] issue_q;
  logic [3:0] conflict_q;
  logic [3:0] swap_q;
  logic [2:0] conflict_count;
  logic [2:0] swap_count;

  // front end in csr_clk
  reset_sync u_front_reset (
    .clk(csr_clk),
    .rst_n_async(csr_rst_n),
    .rst_n_sync(front_rst_n)
  );

  sync_2ff u_ack_sync (
    .clk(csr_clk),
    .rst_n(front_rst_n),
    .d(ack_level_q),
    .q(ack_seen)
  );

  always_ff @(posedge csr_clk) begin
    if (csr_req && !request_q && !csr_ack) begin
      write_q <= csr_write;
      address_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!front_rst_n) begin
      request_q <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      if (csr_req && !request_q && !csr_ack)
        request_q <= 1'b1;
      else if (csr_ack && !csr_req)
        request_q <= 1'b0;

      if (request_q && ack_seen && !csr_ack) begin
        csr_ack <= 1'b1;
        csr_rdata <= read_hold_q;
      end else if (csr_ack && !request_q && !ack_seen) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // clk side of the handshake, reset by csr_rst_n only
  reset_sync u_handshake_reset (
    .clk(clk),
    .rst_n_async(csr_rst_n),
    .rst_n_sync(handshake_rst_n)
  );

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(request_q),
    .q(request_seen)
  );

  // an access waits while rst_n holds the registers
  assign access = request_seen && !ack_level_q && rst_n;
  assign register_write = access && write_q;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_level_q <= 1'b0;
      read_hold_q <= '0;
    end else if (access) begin
      ack_level_q <= 1'b1;
      read_hold_q <= read_value;
    end else if (!request_seen) begin
      ack_level_q <= 1'b0;
    end
  end

  assign read_value = ({32{address_q == ADDR_CTRL}} & {24'd0, part_enable_q, 3'd0, enable_q})
                    | ({32{address_q == ADDR_CYCLES}} & cycles_q)
                    | ({32{address_q == ADDR_ISSUED}} & issued_q[0])
                    | ({32{address_q == ADDR_ISSUED + 8'd1}} & issued_q[1])
                    | ({32{address_q == ADDR_ISSUED + 8'd2}} & issued_q[2])
                    | ({32{address_q == ADDR_ISSUED + 8'd3}} & issued_q[3])
                    | ({32{address_q == ADDR_CONFLICTS}} & conflicts_q)
                    | ({32{address_q == ADDR_SWAPS}} & swaps_q)
                    | ({32{address_q == ADDR_LOADS}} & loads_q);

  // partition events at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      conflict_q <= '0;
      swap_q <= '0;
    end else begin
      issue_q <= evt_issue;
      conflict_q <= evt_conflict;
      swap_q <= evt_swap;
    end
  end

  assign conflict_count = 3'(conflict_q[0]) + 3'(conflict_q[1]) + 3'(conflict_q[2]) + 3'(conflict_q[3]);
  assign swap_count = 3'(swap_q[0]) + 3'(swap_q[1]) + 3'(swap_q[2]) + 3'(swap_q[3]);

  // registers, a write wins over an event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      part_enable_q <= 4'hf;
      cycles_q <= '0;
      conflicts_q <= '0;
      swaps_q <= '0;
      loads_q <= '0;
    end else begin
      if (register_write && address_q == ADDR_CTRL) begin
        enable_q <= wdata_q[0];
        part_enable_q <= wdata_q[7:4];
      end

      if (register_write && address_q == ADDR_CYCLES)
        cycles_q <= wdata_q;
      else
        cycles_q <= cycles_q + 32'd1;

      if (register_write && address_q == ADDR_CONFLICTS)
        conflicts_q <= wdata_q;
      else
        conflicts_q <= conflicts_q + 32'(conflict_count);

      if (register_write && address_q == ADDR_SWAPS)
        swaps_q <= wdata_q;
      else
        swaps_q <= swaps_q + 32'(swap_count);

      if (register_write && address_q == ADDR_LOADS)
        loads_q <= wdata_q;
      else
        loads_q <= loads_q + 32'(load_accepted);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n)
        issued_q[p] <= '0;
      else if (register_write && address_q == ADDR_ISSUED + 8'(p))
        issued_q[p] <= wdata_q;
      else
        issued_q[p] <= issued_q[p] + 32'(issue_q[p]);
    end

    always_ff @(posedge clk) begin
      cfg_enable[p] <= enable_q && part_enable_q[p];
    end
  end

endmodule

// ============================================================================
// dsr_ring.sv
// Register ring node, registers and counters
// ============================================================================

module dsr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_early,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        ev_wave,
  input  logic        ev_beat,
  input  logic [4:0]  ev_conflict_beats,
  input  logic        ev_write_slot,
  input  logic        ev_credit_stall,
  input  logic        ev_plane_wave,
  input  logic        ev_none_read,
  input  logic [6:0]  rb_entries,
  output logic        bypass_en,
  output logic [6:0]  credit_init
);

  localparam logic [31:0] ID_VALUE = 32'h4453_5200 + 32'(dsr_pkg::NUM_EVAL);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_CREDIT_INIT   = 8'h02;
  localparam logic [7:0] ADDR_COUNTER_FIRST = 8'h10;
  localparam logic [7:0] ADDR_HIGH_WATER    = 8'h17;

  localparam int COUNTERS = 7;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [47:0] in_data;
  logic        in_clk;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  dsr_clock_gate u_gate_in (
    .clk       (ring_clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic        in_done;
  logic [5:0]  in_hop;
  logic        for_node;
  logic        pass;
  logic [47:0] pass_word;

  assign in_done   = in_data[47];
  assign in_hop    = in_data[46:41];
  assign for_node  = in_valid & ~in_done & (in_hop == 6'd0);
  assign pass      = in_valid & ~for_node;
  assign pass_word = in_done ? in_data : {1'b0, in_hop - 6'd1, in_data[40:0]};

  // --------------------------------------------------------------------------
  // Node handshake
  // --------------------------------------------------------------------------

  logic busy;
  logic request;
  logic ack_sync;
  logic capture;
  logic raise;
  logic complete;

  // A word for this node that arrives while it is busy is dropped, because
  // the ring master keeps only one access outstanding.
  assign capture  = for_node & ~busy;
  assign raise    = (capture | busy) & ~request & ~ack_sync;
  assign complete = busy & request & ack_sync & ~pass;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (raise) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
    end
  end

  // Held access, stable while the request is up
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        held_clk;

  dsr_clock_gate u_gate_held (
    .clk       (ring_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= in_data[40];
    held_address <= in_data[39:32];
    held_data    <= in_data[31:0];
  end

  logic acknowledge;

  dsr_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (acknowledge),
    .sync_out (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [31:0] read_hold;
  logic [31:0] response_data;
  logic [47:0] response_word;
  logic        out_clk;

  // Writes echo the written data, so only reads take the core value
  assign response_data = held_write ? held_data : read_hold;
  assign response_word = {1'b1, 6'd0, held_write, held_address, response_data};

  always_ff @(posedge ring_clk) begin
    if (ring_rst_early) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass | complete;
    end
  end

  dsr_clock_gate u_gate_out (
    .clk       (ring_clk),
    .enable    (pass | complete),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= complete ? response_word : pass_word;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  logic request_sync;
  logic access_capture;
  logic access_pending;

  dsr_sync u_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access_capture = request_sync & ~acknowledge & ~access_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_pending <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
      access_pending <= access_capture;
      if (access_pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Core copy of the held access
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_clk;

  dsr_clock_gate u_gate_access (
    .clk       (core_clk),
    .enable    (access_capture),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_data    <= held_data;
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic write_strobe;
  logic write_ctrl;
  logic write_credit_init;
  logic write_high_water;

  assign write_strobe      = access_pending & access_write;
  assign write_ctrl        = write_strobe & (access_address == ADDR_CTRL);
  assign write_credit_init = write_strobe & (access_address == ADDR_CREDIT_INIT);
  assign write_high_water  = write_strobe & (access_address == ADDR_HIGH_WATER);

  logic [1:0] ctrl;
  logic [6:0] high_water;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctrl        <= 2'b11;
      credit_init <= 7'd16;
      high_water  <= 7'd0;
    end else begin
      if (write_ctrl) begin
        ctrl <= access_data[1:0];
      end
      if (write_credit_init) begin
        credit_init <= access_data[6:0];
      end
      if (write_high_water) begin
        high_water <= access_data[6:0];
      end else if (rb_entries > high_water) begin
        high_water <= rb_entries;
      end
    end
  end

  assign bypass_en = ctrl[1];

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] increment [COUNTERS];

  assign increment[0] = {31'd0, ev_wave};
  assign increment[1] = {31'd0, ev_beat};
  assign increment[2] = {27'd0, ev_conflict_beats};
  assign increment[3] = {31'd0, ev_write_slot};
  assign increment[4] = {31'd0, ev_credit_stall};
  assign increment[5] = {31'd0, ev_plane_wave};
  assign increment[6] = {31'd0, ev_none_read};

  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        write_hit;
    logic        count;
    logic        counter_clk;
    logic [31:0] value;

    assign write_hit = write_strobe & (access_address == ADDR_COUNTER_FIRST + 8'(i));
    assign count     = ctrl[0] & (increment[i] != 32'd0);

    // Reset is part of the enable so that the counter clears behind its gate
    dsr_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (core_rst | write_hit | count),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        value <= 32'd0;
      end else if (write_hit) begin
        value <= access_data;
      end else begin
        value <= value + increment[i];
      end
    end

    assign counter[i] = value;
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = 32'd0;
    if (access_address == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (access_address == ADDR_CTRL) begin
      read_value = {30'd0, ctrl};
    end
    if (access_address == ADDR_CREDIT_INIT) begin
      read_value = {25'd0, credit_init};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_address == ADDR_COUNTER_FIRST + 8'(i)) begin
        read_value = counter[i];
      end
    end
    if (access_address == ADDR_HIGH_WATER) begin
      read_value = {25'd0, high_water};
    end
  end

  dsr_clock_gate u_gate_read (
    .clk       (core_clk),
    .enable    (access_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule

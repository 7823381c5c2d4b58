`timescale 1ns/1ps
// =============================================================================
// tb_reset_x.sv    Port controls after a minimum reset from X
// =============================================================================

module tb_reset_x;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  // Ring edges fall between core edges. Both reset pins are low for exactly
  // 40 ns, which holds 16 core cycles and 8 ring cycles.
  localparam realtime CORE_HALF    = 0.5;
  localparam realtime RING_HALF    = 2.5;
  localparam realtime RING_FIRST   = 2.25;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int      WAIT_LIMIT   = 200;
  localparam int      RING_OPEN    = 12;
  localparam int      RUN_CYCLES   = 400;

  localparam logic [5:0]  WAVE_ID   = 6'h2A;
  localparam logic [23:0] ID_PREFIX = 24'h445352;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         core_clk        = 0;
  logic         core_rst_n      = 0;
  logic         ring_clk        = 0;
  logic         ring_rst_n      = 0;
  logic         req_valid       = 0;
  wire          req_ready;
  logic [5:0]   req_wave        = '0;
  logic [7:0]   req_tile        = '0;
  logic [15:0]  req_lane_mask   = '0;
  logic [95:0]  req_lane_pixel  = '0;
  logic [31:0]  req_lane_sample = '0;
  wire          res_valid;
  wire  [5:0]   res_wave;
  wire  [511:0] res_depth;
  wire  [127:0] res_stencil;
  logic         res_credit      = 0;
  logic         wr_valid        = 0;
  wire          wr_ready;
  logic [2:0]   wr_bank         = '0;
  logic [7:0]   wr_row          = '0;
  logic [127:0] wr_data         = '0;
  logic         ring_in_valid   = 0;
  logic [47:0]  ring_in_data    = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic [7:0]   scan_in         = '0;
  wire  [7:0]   scan_out;
  logic         scan_en         = 0;
  logic         test_mode       = 0;

  sueca_dsr dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_wave        (req_wave),
    .req_tile        (req_tile),
    .req_lane_mask   (req_lane_mask),
    .req_lane_pixel  (req_lane_pixel),
    .req_lane_sample (req_lane_sample),
    .res_valid       (res_valid),
    .res_wave        (res_wave),
    .res_depth       (res_depth),
    .res_stencil     (res_stencil),
    .res_credit      (res_credit),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RING_FIRST);
    forever begin
      ring_clk = 1;
      #(RING_HALF);
      ring_clk = 0;
      #(RING_HALF);
    end
  end

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1;
    ring_rst_n = 1;
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, away from the zero-delay flops
  // of a netlist. A sample after rising edge n is the cycle after edge n.
  int          core_edges   = 0;
  int          ring_edges   = 0;
  int          errors       = 0;
  int          core_samples = 0;
  int          ring_samples = 0;
  bit          result_seen  = 0;
  bit          stitched     = $test$plusargs("stitched");
  bit          answer_seen  = 0;
  logic [47:0] answer       = '0;

  initial $timeformat(-9, 3, "", 0);

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns core edge %0d ring edge %0d: %s", $realtime, core_edges, ring_edges, message);
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      core_samples++;
      if ($isunknown({req_ready, wr_ready}))
        fail($sformatf("req_ready %b wr_ready %b", req_ready, wr_ready));
      // On a stitched netlist scan_out is the last flop of a chain, a data
      // register with no reset, so it is judged only where it is tied.
      if (!stitched && $isunknown(scan_out))
        fail($sformatf("scan_out %b", scan_out));
      if (!core_rst_n && (req_ready !== 1'b0 || wr_ready !== 1'b0))
        fail("a ready is not 0 during the reset");
    end
    if (core_edges >= 4) begin
      if ($isunknown(res_valid))
        fail($sformatf("res_valid %b", res_valid));
      if (!core_rst_n && res_valid !== 1'b0)
        fail("res_valid is not 0 during the reset");
      if (res_valid === 1'b1) begin
        if ($isunknown(res_wave))
          fail($sformatf("res_wave %b with res_valid", res_wave));
        else if (res_wave !== WAVE_ID)
          fail($sformatf("result of wave %0d, expected %0d", res_wave, WAVE_ID));
        result_seen = 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid %b", ring_out_valid));
      if (!ring_rst_n && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 during the reset");
      if (ring_out_valid === 1'b1) begin
        answer      = ring_out_data;
        answer_seen = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic after the reset
  // ---------------------------------------------------------------------------

  initial begin
    wait (core_rst_n);

    // A write to a reserved bank
    @(negedge core_clk);
    wr_valid = 1;
    wr_bank  = 3'd5;
    for (int waited = 0; wr_ready !== 1'b1 && waited < WAIT_LIMIT; waited++)
      @(negedge core_clk);
    if (wr_ready !== 1'b1)
      fail("wr_ready never rose");
    @(negedge core_clk);
    wr_valid = 0;

    // A wave on a tile that reads as NONE after the reset
    req_valid     = 1;
    req_wave      = WAVE_ID;
    req_lane_mask = 16'hFFFF;
    for (int waited = 0; req_ready !== 1'b1 && waited < WAIT_LIMIT; waited++)
      @(negedge core_clk);
    if (req_ready !== 1'b1)
      fail("req_ready never rose");
    @(negedge core_clk);
    req_valid = 0;
    for (int waited = 0; !result_seen && waited < WAIT_LIMIT; waited++)
      @(negedge core_clk);
    if (!result_seen)
      fail("no result");

    // A read of the ID register. Eight ring edges fall in the reset, and the
    // node takes words from the fourth edge after it.
    while (ring_edges < RING_OPEN)
      @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data  = {1'b0, 6'd0, 1'b0, 8'h00, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 0;
    for (int waited = 0; !answer_seen && waited < WAIT_LIMIT; waited++)
      @(negedge ring_clk);
    if (!answer_seen)
      fail("no ring answer");
    else if (answer[47] !== 1'b1 || answer[31:8] !== ID_PREFIX)
      fail($sformatf("ring answer %012h", answer));

    while (core_edges < RUN_CYCLES)
      @(negedge core_clk);
    $display("reset-x: checked %0d core cycles and %0d ring cycles, %0d errors", core_samples, ring_samples, errors);
    if (errors > 0)
      $error("reset-x: FAIL");
    else
      $display("reset-x: PASS");
    $finish;
  end

endmodule

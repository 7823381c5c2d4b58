`timescale 1ns/1ps
// =============================================================================
// tb_scan_shift.sv    Shift through every scan chain of the netlist
// =============================================================================

module tb_scan_shift;

  localparam int      CHAINS       = 8;
  localparam int      MAX_LENGTH   = 4096;
  localparam int      PATTERN_BITS = 128;
  localparam realtime SHIFT_HALF   = 5.0;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         core_clk        = 0;
  logic         core_rst_n      = 1;
  logic         ring_clk        = 0;
  logic         ring_rst_n      = 1;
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
  logic         scan_en         = 1;
  logic         test_mode       = 1;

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
  // Listed chains
  // ---------------------------------------------------------------------------

  int length [CHAINS];

  function automatic int read_chains(string path);
    int    file;
    int    found;
    int    chain;
    int    flops;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      return 0;
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %d", chain, flops) == 2 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain gets its own maximal-length sequence, so a wrong length, a
  // crossed chain or a missing inversion cannot match by chance.
  bit [MAX_LENGTH+PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic void make_patterns();
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  initial begin : run
    string path;
    int    longest;
    int    errors;
    int    first_known [CHAINS];
    int    mismatches [CHAINS];
    bit    expected;

    if (!$value$plusargs("chains=%s", path))
      path = "build/layout/scan_chains.txt";
    if (read_chains(path) != CHAINS) begin
      $error("scan-shift: %s does not list %0d chains", path, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("scan-shift: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
      mismatches[chain]  = 0;
    end
    make_patterns();

    // Bit k enters at rising edge k + 1. Every stage inverts, so after rising
    // edge e the output shows bit e - length, inverted for an odd length.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      #(SHIFT_HALF) core_clk = 1;
      #(SHIFT_HALF) core_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        if (edge_count >= length[chain] && edge_count < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain][edge_count - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // The flops start unknown, so the first known output gives the length
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] || mismatches[chain] != 0) begin
        errors++;
        $display("ERROR chain %0d: listed %0d flops, first known output after %0d edges, %0d of %0d bits wrong",
                 chain, length[chain], first_known[chain], mismatches[chain], PATTERN_BITS);
      end else begin
        $display("chain %0d: %0d flops, %s output, %0d bits shifted through",
                 chain, length[chain], length[chain][0] ? "inverted" : "true", PATTERN_BITS);
      end
    end
    if (errors > 0)
      $error("scan-shift: FAIL, %0d of %0d chains", errors, CHAINS);
    else
      $display("scan-shift: PASS");
    $finish;
  end

endmodule

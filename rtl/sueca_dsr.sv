// ============================================================================
// sueca_dsr.sv
// Depth and stencil attachment reader, top level
// ============================================================================

module sueca_dsr
  import dsr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_wave,
  input  logic [7:0]   req_tile,
  input  logic [15:0]  req_lane_mask,
  input  logic [95:0]  req_lane_pixel,
  input  logic [31:0]  req_lane_sample,

  output logic         res_valid,
  output logic [5:0]   res_wave,
  output logic [511:0] res_depth,
  output logic [127:0] res_stencil,
  input  logic         res_credit,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic rst;
  logic rst_early;
  logic ring_clock;
  logic ring_rst;
  logic ring_rst_early;

  dsr_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_early   (rst_early),
    .rst         (rst)
  );

  // One shift clock drives every chain in the scan modes
  dsr_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  dsr_reset_sync u_ring_reset (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_early   (ring_rst_early),
    .rst         (ring_rst)
  );

  // ==========================================================================
  // Intake and tile writes
  // ==========================================================================

  logic                 intake_valid;
  logic [WAVE_BITS-1:0] intake_wave;
  logic [TILE_BITS-1:0] intake_tile;
  logic [LANES-1:0]     intake_mask;
  logic [6*LANES-1:0]   intake_pixel;
  logic [2*LANES-1:0]   intake_sample;
  logic [2:0]           intake_mode;
  logic                 new_beats_ge2;
  logic                 new_beats_ge3;
  logic                 left_zero;
  logic                 left_le1;
  logic                 left_le2;
  logic                 write_pending;
  logic                 write_issue;
  logic [2:0]           write_bank;
  logic [7:0]           write_row;
  logic [127:0]         write_data;
  logic [127:0]         payload_data;
  logic [6:0]           rb_entries;
  logic                 rb_drain_hold;
  logic                 fin_valid;

  dsr_intake u_intake (
    .clk             (core_clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_wave        (req_wave),
    .req_tile        (req_tile),
    .req_lane_mask   (req_lane_mask),
    .req_lane_pixel  (req_lane_pixel),
    .req_lane_sample (req_lane_sample),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .intake_valid    (intake_valid),
    .intake_wave     (intake_wave),
    .intake_tile     (intake_tile),
    .intake_mask     (intake_mask),
    .intake_pixel    (intake_pixel),
    .intake_sample   (intake_sample),
    .new_beats_ge2   (new_beats_ge2),
    .new_beats_ge3   (new_beats_ge3),
    .left_zero       (left_zero),
    .left_le1        (left_le1),
    .left_le2        (left_le2),
    .write_pending   (write_pending),
    .write_issue     (write_issue),
    .rb_entries      (rb_entries),
    .rb_drain_hold   (rb_drain_hold),
    .fin_valid       (fin_valid)
  );

  dsr_mode_table u_mode_table (
    .clk          (core_clk),
    .rst          (rst),
    .write_enable (write_issue & (write_bank == BANK_HEADER)),
    .write_tile   (write_row),
    .write_mode   (write_data[2:0]),
    .read_tile    (intake_tile),
    .read_mode    (intake_mode)
  );

  dsr_write_port u_write_port (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .write_issue   (write_issue),
    .write_pending (write_pending),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .payload_data  (payload_data)
  );

  // ==========================================================================
  // Lane decode and beat issue
  // ==========================================================================

  logic                      header_read;
  logic [TILE_BITS-1:0]      header_tile;
  logic                      beat_valid;
  logic                      beat_write;
  logic [2:0]                beat_write_bank;
  logic [7:0]                beat_write_row;
  logic                      beat_slot;
  logic                      beat_first;
  logic                      beat_last;
  logic [2:0]                beat_mode;
  logic [WAVE_BITS-1:0]      beat_wave;
  logic [BANKS*ROW_BITS-1:0] beat_row;
  logic [BANKS-1:0]          beat_bank_valid;
  logic [LANES-1:0]          beat_mask;
  logic [6*LANES-1:0]        beat_pixel;
  logic [2*LANES-1:0]        beat_sample;
  logic                      ev_plane_wave;
  logic                      ev_none_read;
  logic [4:0]                ev_conflict_beats;

  dsr_lane_decode u_lane_decode (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .intake_valid      (intake_valid),
    .intake_wave       (intake_wave),
    .intake_tile       (intake_tile),
    .intake_mask       (intake_mask),
    .intake_pixel      (intake_pixel),
    .intake_sample     (intake_sample),
    .intake_mode       (intake_mode),
    .write_pending     (write_pending),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .new_beats_ge2     (new_beats_ge2),
    .new_beats_ge3     (new_beats_ge3),
    .left_zero         (left_zero),
    .left_le1          (left_le1),
    .left_le2          (left_le2),
    .write_issue       (write_issue),
    .header_read       (header_read),
    .header_tile       (header_tile),
    .beat_valid        (beat_valid),
    .beat_write        (beat_write),
    .beat_write_bank   (beat_write_bank),
    .beat_write_row    (beat_write_row),
    .beat_slot         (beat_slot),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_mode         (beat_mode),
    .beat_wave         (beat_wave),
    .beat_row          (beat_row),
    .beat_bank_valid   (beat_bank_valid),
    .beat_mask         (beat_mask),
    .beat_pixel        (beat_pixel),
    .beat_sample       (beat_sample),
    .ev_plane_wave     (ev_plane_wave),
    .ev_none_read      (ev_none_read),
    .ev_conflict_beats (ev_conflict_beats)
  );

  // ==========================================================================
  // Header and payload banks
  // ==========================================================================

  logic                      header_ce;
  logic                      header_we;
  logic [7:0]                header_addr;
  logic [127:0]              header_wdata;
  logic [127:0]              header_rdata;
  logic                      stage1_valid;
  logic [2:0]                stage1_mode;
  logic [BANKS*ROW_BITS-1:0] stage1_row;
  logic [BANKS-1:0]          stage1_bank_valid;
  logic                      stage1_write;
  logic [2:0]                stage1_write_bank;
  logic [7:0]                stage1_write_row;
  logic [BANKS-1:0]          bank_ce;
  logic [BANKS-1:0]          bank_we;
  logic [BANKS*8-1:0]        bank_addr;
  logic [127:0]              bank_wdata;
  logic [BANKS*128-1:0]      bank_rdata;
  logic [BANKS-1:0]          bank_read;
  logic [7:0]                tile_stencil;
  logic [31:0]               tile_word;
  logic [23:0]               tile_dzdx;
  logic [23:0]               tile_dzdy;

  dsr_header_path u_header_path (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .header_read      (header_read),
    .header_tile      (header_tile),
    .write_issue      (write_issue),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .header_ce        (header_ce),
    .header_we        (header_we),
    .header_addr      (header_addr),
    .header_wdata     (header_wdata),
    .header_rdata     (header_rdata),
    .header_loaded    (beat_valid),
    .stage_valid      (stage1_valid),
    .stage_mode       (stage1_mode),
    .stage_row        (stage1_row),
    .stage_bank_valid (stage1_bank_valid),
    .stage_write      (stage1_write),
    .stage_write_bank (stage1_write_bank),
    .stage_write_row  (stage1_write_row),
    .payload_data     (payload_data),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_read        (bank_read),
    .tile_stencil     (tile_stencil),
    .tile_word        (tile_word),
    .tile_dzdx        (tile_dzdx),
    .tile_dzdy        (tile_dzdy)
  );

  dsr_sram_256x128 u_bank_header (
    .clk   (core_clk),
    .ce    (header_ce),
    .we    (header_we),
    .addr  (header_addr),
    .wdata (header_wdata),
    .rdata (header_rdata)
  );

  dsr_sram_256x128 u_bank_0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[127:0])
  );

  dsr_sram_256x128 u_bank_1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[255:128])
  );

  dsr_sram_256x128 u_bank_2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[383:256])
  );

  dsr_sram_256x128 u_bank_3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[511:384])
  );

  // ==========================================================================
  // Beat pipeline and plane evaluators
  // ==========================================================================

  logic                   plane_valid;
  logic [7*NUM_EVAL-1:0]  plane_dx;
  logic [7*NUM_EVAL-1:0]  plane_dy;
  logic [32*NUM_EVAL-1:0] plane_depth;
  logic                   select_valid;
  logic                   select_wide;
  logic                   select_stencil_row;
  logic [2*LANES-1:0]     select_bank;
  logic [2*LANES-1:0]     select_word;
  logic [2*LANES-1:0]     select_byte;
  logic [LANES-1:0]       select_half;
  logic                   field_valid;
  logic [31:0]            field_base;
  logic                   merge_valid;
  logic                   merge_slot;
  logic                   merge_first;
  logic                   merge_last;
  logic [2:0]             merge_mode;
  logic [WAVE_BITS-1:0]   merge_wave;
  logic [LANES-1:0]       merge_hit_depth;
  logic [LANES-1:0]       merge_hit_stencil;
  logic [7:0]             merge_stencil;

  dsr_beat_pipe u_beat_pipe (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_write         (beat_write),
    .beat_write_bank    (beat_write_bank),
    .beat_write_row     (beat_write_row),
    .beat_slot          (beat_slot),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_mode          (beat_mode),
    .beat_wave          (beat_wave),
    .beat_row           (beat_row),
    .beat_bank_valid    (beat_bank_valid),
    .beat_mask          (beat_mask),
    .beat_pixel         (beat_pixel),
    .beat_sample        (beat_sample),
    .tile_stencil       (tile_stencil),
    .tile_word          (tile_word),
    .stage1_valid       (stage1_valid),
    .stage1_mode        (stage1_mode),
    .stage1_row         (stage1_row),
    .stage1_bank_valid  (stage1_bank_valid),
    .stage1_write       (stage1_write),
    .stage1_write_bank  (stage1_write_bank),
    .stage1_write_row   (stage1_write_row),
    .plane_valid        (plane_valid),
    .plane_dx           (plane_dx),
    .plane_dy           (plane_dy),
    .select_valid       (select_valid),
    .select_wide        (select_wide),
    .select_stencil_row (select_stencil_row),
    .select_bank        (select_bank),
    .select_word        (select_word),
    .select_byte        (select_byte),
    .select_half        (select_half),
    .field_valid        (field_valid),
    .field_base         (field_base),
    .merge_valid        (merge_valid),
    .merge_slot         (merge_slot),
    .merge_first        (merge_first),
    .merge_last         (merge_last),
    .merge_mode         (merge_mode),
    .merge_wave         (merge_wave),
    .merge_hit_depth    (merge_hit_depth),
    .merge_hit_stencil  (merge_hit_stencil),
    .merge_stencil      (merge_stencil)
  );

  for (genvar j = 0; j < NUM_EVAL; j++) begin : g_eval
    dsr_plane_eval u_eval (
      .clk      (core_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (plane_valid),
      .z0       (tile_word),
      .dzdx     (tile_dzdx),
      .dzdy     (tile_dzdy),
      .dx       (plane_dx[7*j +: 7]),
      .dy       (plane_dy[7*j +: 7]),
      .depth    (plane_depth[32*j +: 32])
    );
  end

  // ==========================================================================
  // Crossbar, merge and collector
  // ==========================================================================

  logic [32*LANES-1:0]  lane_field;
  logic [8*LANES-1:0]   lane_byte;
  logic [32*LANES-1:0]  lane_depth;
  logic [8*LANES-1:0]   lane_stencil;
  logic [WAVE_BITS-1:0] fin_wave;
  logic [32*LANES-1:0]  fin_depth;
  logic [8*LANES-1:0]   fin_stencil;

  dsr_crossbar u_crossbar (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .bank_rdata         (bank_rdata),
    .bank_read          (bank_read),
    .select_valid       (select_valid),
    .select_wide        (select_wide),
    .select_stencil_row (select_stencil_row),
    .lane_bank          (select_bank),
    .lane_word          (select_word),
    .lane_byte          (select_byte),
    .lane_half          (select_half),
    .field_valid        (field_valid),
    .field_base         (field_base),
    .lane_field         (lane_field),
    .lane_stencil       (lane_byte)
  );

  dsr_merge u_merge (
    .mode         (merge_mode),
    .tile_stencil (merge_stencil),
    .hit_depth    (merge_hit_depth),
    .hit_stencil  (merge_hit_stencil),
    .lane_field   (lane_field),
    .lane_byte    (lane_byte),
    .plane_depth  (plane_depth),
    .lane_depth   (lane_depth),
    .lane_stencil (lane_stencil)
  );

  dsr_collector u_collector (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (merge_valid),
    .beat_slot    (merge_slot),
    .beat_first   (merge_first),
    .beat_last    (merge_last),
    .beat_wave    (merge_wave),
    .hit_depth    (merge_hit_depth),
    .hit_stencil  (merge_hit_stencil),
    .lane_depth   (lane_depth),
    .lane_stencil (lane_stencil),
    .fin_valid    (fin_valid),
    .fin_wave     (fin_wave),
    .fin_depth    (fin_depth),
    .fin_stencil  (fin_stencil)
  );

  // ==========================================================================
  // Return path and register ring
  // ==========================================================================

  logic [6:0] credit_init;
  logic       bypass_en;
  logic       ev_credit_stall;

  dsr_return u_return (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fin_valid       (fin_valid),
    .fin_wave        (fin_wave),
    .fin_depth       (fin_depth),
    .fin_stencil     (fin_stencil),
    .credit_init     (credit_init),
    .bypass_en       (bypass_en),
    .res_credit      (res_credit),
    .res_valid       (res_valid),
    .res_wave        (res_wave),
    .res_depth       (res_depth),
    .res_stencil     (res_stencil),
    .rb_entries      (rb_entries),
    .rb_drain_hold   (rb_drain_hold),
    .ev_credit_stall (ev_credit_stall)
  );

  dsr_ring u_ring (
    .ring_clk          (ring_clock),
    .ring_rst          (ring_rst),
    .ring_rst_early    (ring_rst_early),
    .core_clk          (core_clk),
    .core_rst          (rst),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ev_wave           (intake_valid),
    .ev_beat           (beat_valid),
    .ev_conflict_beats (ev_conflict_beats),
    .ev_write_slot     (beat_write),
    .ev_credit_stall   (ev_credit_stall),
    .ev_plane_wave     (ev_plane_wave),
    .ev_none_read      (ev_none_read),
    .rb_entries        (rb_entries),
    .bypass_en         (bypass_en),
    .credit_init       (credit_init)
  );

endmodule

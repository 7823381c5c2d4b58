// ============================================================================
// dsr_crossbar.sv
// Payload data register and two-stage lane crossbar
// ============================================================================

module dsr_crossbar
  import dsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [BANKS*128-1:0] bank_rdata,
  input  logic [BANKS-1:0]     bank_read,

  input  logic                 select_valid,
  input  logic                 select_wide,
  input  logic                 select_stencil_row,
  input  logic [2*LANES-1:0]   lane_bank,
  input  logic [2*LANES-1:0]   lane_word,
  input  logic [2*LANES-1:0]   lane_byte,
  input  logic [LANES-1:0]     lane_half,

  input  logic                 field_valid,
  input  logic [31:0]          field_base,

  output logic [32*LANES-1:0]  lane_field,
  output logic [8*LANES-1:0]   lane_stencil
);

  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = LANES / GROUPS;

  // --------------------------------------------------------------------------
  // Payload data register
  // --------------------------------------------------------------------------

  // One register per bank, placed in the channel beside its macro
  logic [BANKS*128-1:0] payload;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         data_clk;
    logic [127:0] data_q;

    dsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_read[b]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= bank_rdata[128*b +: 128];
    end

    assign payload[128*b +: 128] = data_q;
  end

  // Word view indexed {bank, word}. The DELTA_S stencil bytes sit at bytes
  // 8, 10, 12 and 14 of a row and are indexed {bank, place}.
  logic [4*BANKS-1:0][31:0] payload_word;
  logic [4*BANKS-1:0][7:0]  payload_delta_stencil;

  assign payload_word = payload;

  for (genvar b = 0; b < BANKS; b++) begin : g_view
    for (genvar p = 0; p < 4; p++) begin : g_place
      assign payload_delta_stencil[4*b+p] = payload[128*b + 64 + 16*p +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: bank and word select
  // --------------------------------------------------------------------------

  // A RAW_S stencil byte lies in the word that the lane selects for its
  // depth, so it is taken from that word in stage 2.
  logic [LANES-1:0][31:0] word_q;
  logic [LANES-1:0][7:0]  delta_stencil_q;
  logic [LANES-1:0][1:0]  byte_q;
  logic [LANES-1:0]       half_q;
  logic                   wide_q;
  logic                   stencil_row_q;
  logic [GROUPS-1:0]      select_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    dsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (select_valid),
      .scan_en   (scan_en),
      .gated_clk (select_clk[g])
    );

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_lane
      localparam int L = g * GROUP_SIZE + j;

      logic [3:0]  word_index;
      logic [3:0]  stencil_index;
      logic [31:0] word_reg;
      logic [7:0]  stencil_reg;
      logic [1:0]  byte_reg;
      logic        half_reg;

      assign word_index    = {lane_bank[2*L +: 2], lane_word[2*L +: 2]};
      assign stencil_index = {lane_bank[2*L +: 2], lane_byte[2*L +: 2]};

      always_ff @(posedge select_clk[g]) begin
        word_reg    <= payload_word[word_index];
        stencil_reg <= payload_delta_stencil[stencil_index];
        byte_reg    <= lane_byte[2*L +: 2];
        half_reg    <= lane_half[L];
      end

      assign word_q[L]          = word_reg;
      assign delta_stencil_q[L] = stencil_reg;
      assign byte_q[L]          = byte_reg;
      assign half_q[L]          = half_reg;
    end
  end

  always_ff @(posedge select_clk[0]) begin
    wide_q        <= select_wide;
    stencil_row_q <= select_stencil_row;
  end

  // --------------------------------------------------------------------------
  // Stage 2: field select
  // --------------------------------------------------------------------------

  // A 16-bit delta is added to the tile minimum here, which leaves the merge
  // stage with the result select alone.
  logic [LANES-1:0][31:0] field_q;
  logic [LANES-1:0][7:0]  stencil_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_field
    logic field_clk;

    dsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (field_valid),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_lane
      localparam int L = g * GROUP_SIZE + j;

      logic [15:0] half;
      logic [31:0] field;
      logic [7:0]  stencil;
      logic [31:0] field_reg;
      logic [7:0]  stencil_reg;

      assign half    = half_q[L] ? word_q[L][31:16] : word_q[L][15:0];
      assign field   = wide_q ? word_q[L] : field_base + {16'd0, half};
      assign stencil = stencil_row_q ? word_q[L][8*byte_q[L] +: 8] : delta_stencil_q[L];

      always_ff @(posedge field_clk) begin
        field_reg   <= field;
        stencil_reg <= stencil;
      end

      assign field_q[L]   = field_reg;
      assign stencil_q[L] = stencil_reg;
    end
  end

  assign lane_field   = field_q;
  assign lane_stencil = stencil_q;

endmodule

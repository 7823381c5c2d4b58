// ============================================================================
// dsr_collector.sv
// Wave assembly over beats and finished wave release
// ============================================================================

module dsr_collector
  import dsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic                   beat_slot,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [WAVE_BITS-1:0]   beat_wave,
  input  logic [LANES-1:0]       hit_depth,
  input  logic [LANES-1:0]       hit_stencil,
  input  logic [32*LANES-1:0]    lane_depth,
  input  logic [8*LANES-1:0]     lane_stencil,

  output logic                   fin_valid,
  output logic [WAVE_BITS-1:0]   fin_wave,
  output logic [32*LANES-1:0]    fin_depth,
  output logic [8*LANES-1:0]     fin_stencil
);

  // --------------------------------------------------------------------------
  // Assembly registers
  // --------------------------------------------------------------------------

  // One register per wave slot. The first beat writes every lane, so lanes
  // that no beat carries end as zero, and later beats write their own lanes.
  // A slot is reused one edge after its last beat issues, which brings the
  // next wave here just as the finished one leaves.
  logic [SLOTS-1:0][WAVE_BITS-1:0] assembly_wave;
  logic [SLOTS-1:0][32*LANES-1:0]  assembly_depth;
  logic [SLOTS-1:0][8*LANES-1:0]   assembly_stencil;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic here;

    assign here = beat_valid & (beat_slot == s);

    always_ff @(posedge clk) begin
      if (here && beat_first) begin
        assembly_wave[s] <= beat_wave;
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic        depth_clk;
      logic [31:0] depth_reg;

      dsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (here & (beat_first | hit_depth[i])),
        .scan_en   (scan_en),
        .gated_clk (depth_clk)
      );

      always_ff @(posedge depth_clk) begin
        depth_reg <= lane_depth[32*i +: 32];
      end

      assign assembly_depth[s][32*i +: 32] = depth_reg;

      always_ff @(posedge clk) begin
        if (here && (beat_first || hit_stencil[i])) begin
          assembly_stencil[s][8*i +: 8] <= lane_stencil[8*i +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic fin_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      fin_slot <= beat_slot;
    end
  end

  assign fin_wave    = assembly_wave[fin_slot];
  assign fin_depth   = assembly_depth[fin_slot];
  assign fin_stencil = assembly_stencil[fin_slot];

endmodule

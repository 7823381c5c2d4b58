// ============================================================================
// dsr_merge.sv
// Per-lane result select
// ============================================================================

module dsr_merge
  import dsr_pkg::*;
(
  input  logic [2:0]             mode,
  input  logic [7:0]             tile_stencil,
  input  logic [LANES-1:0]       hit_depth,
  input  logic [LANES-1:0]       hit_stencil,
  input  logic [32*LANES-1:0]    lane_field,
  input  logic [8*LANES-1:0]     lane_byte,
  input  logic [32*NUM_EVAL-1:0] plane_depth,

  output logic [32*LANES-1:0]    lane_depth,
  output logic [8*LANES-1:0]     lane_stencil
);

  // A lane that the beat does not carry gets zero. That is the result of an
  // inactive lane, and any other lane is written again by its own beat.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] field;
    logic [31:0] depth;
    logic [7:0]  stencil;

    assign field = lane_field[32*i +: 32];

    always_comb begin
      case (mode)
        MODE_PLANE: begin
          depth   = plane_depth[32*(i % NUM_EVAL) +: 32];
          stencil = tile_stencil;
        end
        MODE_DELTA, MODE_RAW: begin
          depth   = field;
          stencil = tile_stencil;
        end
        MODE_DELTA_S, MODE_RAW_S: begin
          depth   = field;
          stencil = lane_byte[8*i +: 8];
        end
        default: begin
          depth   = DEPTH_ONE;
          stencil = 8'd0;
        end
      endcase
    end

    assign lane_depth[32*i +: 32] = hit_depth[i] ? depth : 32'd0;
    assign lane_stencil[8*i +: 8] = hit_stencil[i] ? stencil : 8'd0;
  end

endmodule

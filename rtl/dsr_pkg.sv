// ============================================================================
// dsr_pkg.sv
// Shared sizes and tile mode codes
// ============================================================================

package dsr_pkg;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Plane evaluators, 2, 4 or 8 so that a plane wave takes 16 / NUM_EVAL beats
  localparam int NUM_EVAL    = 8;
  localparam int PLANE_BEATS = 16 / NUM_EVAL;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES     = 16;
  localparam int BANKS     = 4;
  localparam int ROWS      = 20;
  localparam int ROW_BITS  = 5;
  localparam int SLOTS     = 2;
  localparam int WAVE_BITS = 6;
  localparam int TILE_BITS = 8;

  // --------------------------------------------------------------------------
  // Tile modes
  // --------------------------------------------------------------------------

  localparam logic [2:0] MODE_NONE    = 3'd0;
  localparam logic [2:0] MODE_PLANE   = 3'd1;
  localparam logic [2:0] MODE_DELTA   = 3'd2;
  localparam logic [2:0] MODE_DELTA_S = 3'd3;
  localparam logic [2:0] MODE_RAW     = 3'd4;
  localparam logic [2:0] MODE_RAW_S   = 3'd5;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] DEPTH_ONE   = 32'h3F80_0000;
  localparam logic [2:0]  BANK_HEADER = 3'd4;

endpackage

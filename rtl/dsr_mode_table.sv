// ============================================================================
// dsr_mode_table.sv
// Tile mode table in flip-flops
// ============================================================================

module dsr_mode_table
  import dsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write_enable,
  input  logic [TILE_BITS-1:0] write_tile,
  input  logic [2:0]           write_mode,

  input  logic [TILE_BITS-1:0] read_tile,
  output logic [2:0]           read_mode
);

  localparam int TILES = 1 << TILE_BITS;

  logic [TILES-1:0][2:0] mode_entry;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The reset rides on the load enable and clears every entry to NONE, so
  // each bit costs one flop and one mux.
  logic [2:0] load_mode;

  assign load_mode = rst ? MODE_NONE : write_mode;

  for (genvar t = 0; t < TILES; t++) begin : g_entry
    logic load;

    assign load = rst | (write_enable & (write_tile == t));

    always_ff @(posedge clk) begin
      if (load) begin
        mode_entry[t] <= load_mode;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  assign read_mode = mode_entry[read_tile];

endmodule

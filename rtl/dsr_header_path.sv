// ============================================================================
// dsr_header_path.sv
// Header bank access and payload bank addressing
// ============================================================================

module dsr_header_path
  import dsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      header_read,
  input  logic [TILE_BITS-1:0]      header_tile,
  input  logic                      write_issue,
  input  logic [2:0]                write_bank,
  input  logic [7:0]                write_row,
  input  logic [127:0]              write_data,

  output logic                      header_ce,
  output logic                      header_we,
  output logic [7:0]                header_addr,
  output logic [127:0]              header_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]              header_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      header_loaded,

  input  logic                      stage_valid,
  input  logic [2:0]                stage_mode,
  input  logic [BANKS*ROW_BITS-1:0] stage_row,
  input  logic [BANKS-1:0]          stage_bank_valid,
  input  logic                      stage_write,
  input  logic [2:0]                stage_write_bank,
  input  logic [7:0]                stage_write_row,
  input  logic [127:0]              payload_data,

  output logic [BANKS-1:0]          bank_ce,
  output logic [BANKS-1:0]          bank_we,
  output logic [BANKS*8-1:0]        bank_addr,
  output logic [127:0]              bank_wdata,
  output logic [BANKS-1:0]          bank_read,

  output logic [7:0]                tile_stencil,
  output logic [31:0]               tile_word,
  output logic [23:0]               tile_dzdx,
  output logic [23:0]               tile_dzdy
);

  // --------------------------------------------------------------------------
  // Header bank
  // --------------------------------------------------------------------------

  // Every beat reads the header of its tile. A header write takes its slot
  // at the same edge, so beats before it never see it.
  logic header_write;

  assign header_write = write_issue & (write_bank == BANK_HEADER);

  assign header_ce    = header_read | header_write;
  assign header_we    = header_write;
  assign header_addr  = header_write ? write_row : header_tile;
  assign header_wdata = write_data;

  // --------------------------------------------------------------------------
  // Header register
  // --------------------------------------------------------------------------

  logic       header_clk;
  logic [7:0] tile_pointer;

  dsr_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_loaded),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    tile_pointer <= header_rdata[15:8];
    tile_stencil <= header_rdata[23:16];
    tile_word    <= header_rdata[63:32];
    tile_dzdx    <= header_rdata[87:64];
    tile_dzdy    <= header_rdata[119:96];
  end

  // --------------------------------------------------------------------------
  // Payload banks
  // --------------------------------------------------------------------------

  logic payload_mode;

  assign payload_mode = (stage_mode >= MODE_DELTA) & (stage_mode <= MODE_RAW_S);
  assign bank_wdata   = payload_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] row_address;

    assign write_here  = stage_write & (stage_write_bank == 3'(b));
    assign read_here   = stage_valid & payload_mode & stage_bank_valid[b];
    assign row_address = tile_pointer + {3'd0, stage_row[ROW_BITS*b +: ROW_BITS]};

    assign bank_ce[b]          = read_here | write_here;
    assign bank_we[b]          = write_here;
    assign bank_addr[8*b +: 8] = write_here ? stage_write_row : row_address;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_read[b] <= 1'b0;
      end else begin
        bank_read[b] <= read_here;
      end
    end
  end

endmodule

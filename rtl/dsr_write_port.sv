// ============================================================================
// dsr_write_port.sv
// Tile write buffer and payload write data
// ============================================================================

module dsr_write_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  input  logic         write_issue,

  output logic         write_pending,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  output logic [127:0] payload_data
);

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  // Loaded at every edge where wr_ready is 1, as the intake register is
  logic buffer_clk;

  dsr_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (wr_ready),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    write_bank <= wr_bank;
    write_row  <= wr_row;
    write_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (wr_valid && wr_ready) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Payload write data
  // --------------------------------------------------------------------------

  // A payload bank is written two edges after the slot, when the buffer may
  // already hold the next write, so the data moves here at the slot.
  logic payload_clk;

  dsr_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (write_issue & ~write_bank[2]),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_data <= write_data;
  end

endmodule

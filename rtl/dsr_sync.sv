// ============================================================================
// dsr_sync.sv
// Two-flop synchronizer
// ============================================================================

module dsr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage;

  // First stage is left without reset so that nothing but the foreign signal
  // reaches its input. The output stage alone is cleared.
  always_ff @(posedge clk) begin
    sync_stage <= async_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_out <= '0;
    end else begin
      sync_out <= sync_stage;
    end
  end

endmodule

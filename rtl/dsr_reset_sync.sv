// ============================================================================
// dsr_reset_sync.sv
// Reset synchronizer with early and late outputs
// ============================================================================

module dsr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic sync_stage;
  logic early_stage;
  logic late_stage;

  // Assert and release at clock edges only, because the kit has no scan flop
  // with an asynchronous reset and no output may change between edges.
  always_ff @(posedge clk) begin
    sync_stage  <= ~rst_n_async;
    early_stage <= sync_stage;
    late_stage  <= early_stage;
  end

  // Held inactive in scan modes
  assign rst_early = early_stage & ~test_mode;
  assign rst       = late_stage & ~test_mode;

endmodule

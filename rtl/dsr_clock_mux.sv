// ============================================================================
// dsr_clock_mux.sv
// Clock select between functional and test clocks
// ============================================================================

module dsr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Kit cells, not inferred logic: synthesis folded an inferred mux into an
  // OA222 whose shared term passed both clocks, which case analysis on the
  // select could not cut.
  logic select_func;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule

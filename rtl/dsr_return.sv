// ============================================================================
// dsr_return.sv
// Return buffer, credits and result output register
// ============================================================================

module dsr_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fin_valid,
  input  logic [5:0]   fin_wave,
  input  logic [511:0] fin_depth,
  input  logic [127:0] fin_stencil,
  input  logic [6:0]   credit_init,
  input  logic         bypass_en,
  input  logic         res_credit,
  output logic         res_valid,
  output logic [5:0]   res_wave,
  output logic [511:0] res_depth,
  output logic [127:0] res_stencil,
  output logic [6:0]   rb_entries,
  output logic         rb_drain_hold,
  output logic         ev_credit_stall
);

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  logic [6:0] entries;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       read_issued;
  logic       read_data_valid;
  logic [6:0] outstanding;
  logic [7:0] credits_spent;
  logic       buffer_busy;

  // --------------------------------------------------------------------------
  // Port and bypass decision
  // --------------------------------------------------------------------------

  // Reads in flight count as spent credits and as buffer entries, so that a
  // bypassed wave never meets the last read at the output register.
  logic credit_held;
  logic bypass;
  logic buffer_write;
  logic read_issue;
  logic present;
  logic credit_return;

  assign credit_held   = credits_spent < {1'b0, credit_init};
  assign bypass        = fin_valid & bypass_en & credit_held & ~buffer_busy;
  assign buffer_write  = fin_valid & ~bypass;
  assign read_issue    = (entries != 7'd0) & credit_held & ~buffer_write;
  assign present       = bypass | read_data_valid;
  assign credit_return = res_credit & (outstanding != 7'd0);

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [6:0] entries_next;
  logic [6:0] outstanding_next;
  logic [7:0] spent_next;
  logic       busy_next;

  always_comb begin
    entries_next = entries;
    if (buffer_write) begin
      entries_next = entries + 7'd1;
    end else if (read_issue) begin
      entries_next = entries - 7'd1;
    end
  end

  always_comb begin
    outstanding_next = outstanding;
    if (present && !credit_return) begin
      outstanding_next = outstanding + 7'd1;
    end else if (!present && credit_return) begin
      outstanding_next = outstanding - 7'd1;
    end
  end

  // Spent credits are outstanding results plus reads in flight. A read that
  // reaches the output register moves between the two and leaves the sum.
  always_comb begin
    spent_next = credits_spent;
    if ((bypass || read_issue) && !credit_return) begin
      spent_next = credits_spent + 8'd1;
    end else if (!(bypass || read_issue) && credit_return) begin
      spent_next = credits_spent - 8'd1;
    end
  end

  assign busy_next = (entries_next != 7'd0) | read_issue | read_issued;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entries         <= 7'd0;
      write_pointer   <= 6'd0;
      read_pointer    <= 6'd0;
      read_issued     <= 1'b0;
      read_data_valid <= 1'b0;
      outstanding     <= 7'd0;
      credits_spent   <= 8'd0;
      buffer_busy     <= 1'b0;
      res_valid       <= 1'b0;
      rb_drain_hold   <= 1'b0;
      ev_credit_stall <= 1'b0;
    end else begin
      entries         <= entries_next;
      write_pointer   <= write_pointer + {5'd0, buffer_write};
      read_pointer    <= read_pointer + {5'd0, read_issue};
      read_issued     <= read_issue;
      read_data_valid <= read_issued;
      outstanding     <= outstanding_next;
      credits_spent   <= spent_next;
      buffer_busy     <= busy_next;
      res_valid       <= present;
      rb_drain_hold   <= busy_next & (spent_next < {1'b0, credit_init});
      ev_credit_stall <= (fin_valid | (entries != 7'd0)) & ~credit_held;
    end
  end

  assign rb_entries = entries;

  // --------------------------------------------------------------------------
  // Buffer macros
  // --------------------------------------------------------------------------

  // Entry layout: wave in bits 5:0, depth in 517:6, stencil in 645:518
  logic [767:0] write_word;
  logic         macro_enable;
  logic [5:0]   macro_address;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [767:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word    = {122'd0, fin_stencil, fin_depth, fin_wave};
  assign macro_enable  = ~rst & (buffer_write | read_issue);
  assign macro_address = buffer_write ? write_pointer : read_pointer;

  dsr_sram_64x256 u_rb0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (buffer_write),
    .addr  (macro_address),
    .wdata (write_word[255:0]),
    .rdata (read_word[255:0])
  );

  dsr_sram_64x256 u_rb1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (buffer_write),
    .addr  (macro_address),
    .wdata (write_word[511:256]),
    .rdata (read_word[511:256])
  );

  dsr_sram_64x256 u_rb2 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (buffer_write),
    .addr  (macro_address),
    .wdata (write_word[767:512]),
    .rdata (read_word[767:512])
  );

  // --------------------------------------------------------------------------
  // Read data register beside the macros
  // --------------------------------------------------------------------------

  logic [255:0] read_data_0;
  logic [255:0] read_data_1;
  logic [133:0] read_data_2;
  logic [2:0]   read_clk;

  for (genvar m = 0; m < 3; m++) begin : g_read_gate
    dsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_issued),
      .scan_en   (scan_en),
      .gated_clk (read_clk[m])
    );
  end

  always_ff @(posedge read_clk[0]) begin
    read_data_0 <= read_word[255:0];
  end

  always_ff @(posedge read_clk[1]) begin
    read_data_1 <= read_word[511:256];
  end

  always_ff @(posedge read_clk[2]) begin
    read_data_2 <= read_word[645:512];
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // One gate per four lanes. The wave field rides with the first group.
  logic [645:0] result_word;
  logic [3:0]   output_clk;

  assign result_word = read_data_valid ? {read_data_2, read_data_1, read_data_0} : write_word[645:0];

  for (genvar g = 0; g < 4; g++) begin : g_output
    logic [127:0] depth_group;
    logic [31:0]  stencil_group;

    dsr_clock_gate u_gate (
      .clk       (clk),
      .enable    (present),
      .scan_en   (scan_en),
      .gated_clk (output_clk[g])
    );

    always_ff @(posedge output_clk[g]) begin
      depth_group   <= result_word[6 + 128 * g +: 128];
      stencil_group <= result_word[518 + 32 * g +: 32];
    end

    assign res_depth[128 * g +: 128] = depth_group;
    assign res_stencil[32 * g +: 32] = stencil_group;
  end

  always_ff @(posedge output_clk[0]) begin
    res_wave <= result_word[5:0];
  end

endmodule

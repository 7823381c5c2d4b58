// ============================================================================
// dsr_plane_eval.sv
// Plane depth evaluator with FP32 conversion
// ============================================================================

module dsr_plane_eval (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] z0,
  input  logic [23:0] dzdx,
  input  logic [23:0] dzdy,
  input  logic [6:0]  dx,
  input  logic [6:0]  dy,
  output logic [31:0] depth
);

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------

  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  dsr_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  dsr_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  dsr_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  dsr_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (clk_4)
  );

  // --------------------------------------------------------------------------
  // Stage 1: partial products and carry-save tree
  // --------------------------------------------------------------------------

  // Each signed row is written with its sign bit inverted, and the sum of
  // the resulting -2^(23+i) corrections, 2^34 - 2^31 + 2^24, is folded into
  // free bits of the first dx row and of the z0 row.
  logic [33:0] rows [0:14];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rows[i] = '0;
      rows[i][i +: 23] = dzdx[22:0] & {23{dx[i]}};
      rows[i][i + 23] = ~(dzdx[23] & dx[i]);
      rows[i + 7] = '0;
      rows[i + 7][i +: 23] = dzdy[22:0] & {23{dy[i]}};
      rows[i + 7][i + 23] = ~(dzdy[23] & dy[i]);
    end
    rows[0][24] = 1'b1;
    rows[0][31] = 1'b1;
    rows[14] = {2'b11, z0};
  end

  function automatic logic [33:0] csa_sum(
    input logic [33:0] a,
    input logic [33:0] b,
    input logic [33:0] c
  );
    return a ^ b ^ c;
  endfunction

  // Carry out of bits 32:0, which is worth twice its place
  function automatic logic [32:0] csa_majority(
    input logic [32:0] a,
    input logic [32:0] b,
    input logic [32:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // 15 rows to 10
  logic [33:0] level_1 [0:9];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level_1[2 * g] = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level_1[2 * g + 1] = {csa_majority(rows[3 * g][32:0], rows[3 * g + 1][32:0], rows[3 * g + 2][32:0]), 1'b0};
    end
  end

  // 10 rows to 7
  logic [33:0] level_2 [0:6];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level_2[2 * g] = csa_sum(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
      level_2[2 * g + 1] = {csa_majority(level_1[3 * g][32:0], level_1[3 * g + 1][32:0], level_1[3 * g + 2][32:0]), 1'b0};
    end
    level_2[6] = level_1[9];
  end

  // 7 rows to 5
  logic [33:0] level_3 [0:4];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_3[2 * g] = csa_sum(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
      level_3[2 * g + 1] = {csa_majority(level_2[3 * g][32:0], level_2[3 * g + 1][32:0], level_2[3 * g + 2][32:0]), 1'b0};
    end
    level_3[4] = level_2[6];
  end

  // 5 rows to 4, 4 to 3, 3 to 2
  logic [33:0] level_4 [0:3];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] level_5 [0:2];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [32:0] tree_sum;
  logic [29:0] tree_majority;

  always_comb begin
    level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = {csa_majority(level_3[0][32:0], level_3[1][32:0], level_3[2][32:0]), 1'b0};
    level_4[2] = level_3[3];
    level_4[3] = level_3[4];
    level_5[0] = csa_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = {csa_majority(level_4[0][32:0], level_4[1][32:0], level_4[2][32:0]), 1'b0};
    level_5[2] = level_4[3];
    tree_sum = level_5[0][32:0] ^ level_5[1][32:0] ^ level_5[2][32:0];
    tree_majority = 30'(csa_majority(level_5[0][32:0], level_5[1][32:0], level_5[2][32:0]) >> 2);
  end

  // Bit 33 of the final sum row always equals bit 32, and the carries out of
  // bits 0, 1 and 32 are always 0, so those register bits are left out.
  logic [32:0] sum_1;
  logic [32:3] carry_1;

  always_ff @(posedge clk_1) begin
    sum_1   <= tree_sum;
    carry_1 <= tree_majority;
  end

  // --------------------------------------------------------------------------
  // Stage 2: 34-bit signed sum
  // --------------------------------------------------------------------------

  logic [33:0] plane_sum;

  always_ff @(posedge clk_2) begin
    plane_sum <= {sum_1[32], sum_1} + {1'b0, carry_1, 3'd0};
  end

  // --------------------------------------------------------------------------
  // Stage 3: classify, count leading zeros, normalize
  // --------------------------------------------------------------------------

  logic [4:0]  leading_zeros;
  logic [30:0] normalized;
  logic        is_negative;
  logic        is_saturated;
  logic        is_zero;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (plane_sum[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign normalized   = plane_sum[30:0] << leading_zeros;
  assign is_negative  = plane_sum[33];
  assign is_saturated = ~plane_sum[33] & plane_sum[32];
  assign is_zero      = plane_sum[33:0] == 34'd0;

  logic        force_zero_3;
  logic        force_one_3;
  logic [5:0]  exponent_3;
  logic [22:0] mantissa_3;
  logic        round_up_3;

  always_ff @(posedge clk_3) begin
    force_zero_3 <= is_negative | is_zero;
    force_one_3  <= is_saturated;
    exponent_3   <= 6'd62 - {1'b0, leading_zeros};
    mantissa_3   <= normalized[30:8];
    round_up_3   <= normalized[7] & (normalized[8] | (normalized[6:0] != 7'd0));
  end

  // --------------------------------------------------------------------------
  // Stage 4: round to nearest even and clamp
  // --------------------------------------------------------------------------

  // The exponent field lies between 95 and 126, so its top bits are 01. A
  // carry out of the mantissa moves into the exponent field, which turns the
  // largest sum below 2^32 into exactly 1.0.
  logic [30:0] rounded;
  logic [30:0] magnitude;

  assign rounded = {2'b01, exponent_3, mantissa_3} + {30'd0, round_up_3};

  always_ff @(posedge clk_4) begin
    if (force_one_3) begin
      magnitude <= 31'h3F80_0000;
    end else if (force_zero_3) begin
      magnitude <= 31'd0;
    end else begin
      magnitude <= rounded;
    end
  end

  assign depth = {1'b0, magnitude};

endmodule

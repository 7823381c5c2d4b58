// ============================================================================
// dsr_beat_pipe.sv
// Beat fields and lane controls down the pipeline
// ============================================================================

module dsr_beat_pipe
  import dsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic                      beat_write,
  input  logic [2:0]                beat_write_bank,
  input  logic [7:0]                beat_write_row,
  input  logic                      beat_slot,
  input  logic                      beat_first,
  input  logic                      beat_last,
  input  logic [2:0]                beat_mode,
  input  logic [WAVE_BITS-1:0]      beat_wave,
  input  logic [BANKS*ROW_BITS-1:0] beat_row,
  input  logic [BANKS-1:0]          beat_bank_valid,
  input  logic [LANES-1:0]          beat_mask,
  input  logic [6*LANES-1:0]        beat_pixel,
  input  logic [2*LANES-1:0]        beat_sample,

  input  logic [7:0]                tile_stencil,
  input  logic [31:0]               tile_word,

  output logic                      stage1_valid,
  output logic [2:0]                stage1_mode,
  output logic [BANKS*ROW_BITS-1:0] stage1_row,
  output logic [BANKS-1:0]          stage1_bank_valid,
  output logic                      stage1_write,
  output logic [2:0]                stage1_write_bank,
  output logic [7:0]                stage1_write_row,

  output logic                      plane_valid,
  output logic [7*NUM_EVAL-1:0]     plane_dx,
  output logic [7*NUM_EVAL-1:0]     plane_dy,

  output logic                      select_valid,
  output logic                      select_wide,
  output logic                      select_stencil_row,
  output logic [2*LANES-1:0]        select_bank,
  output logic [2*LANES-1:0]        select_word,
  output logic [2*LANES-1:0]        select_byte,
  output logic [LANES-1:0]          select_half,

  output logic                      field_valid,
  output logic [31:0]               field_base,

  output logic                      merge_valid,
  output logic                      merge_slot,
  output logic                      merge_first,
  output logic                      merge_last,
  output logic [2:0]                merge_mode,
  output logic [WAVE_BITS-1:0]      merge_wave,
  output logic [LANES-1:0]          merge_hit_depth,
  output logic [LANES-1:0]          merge_hit_stencil,
  output logic [7:0]                merge_stencil
);

  function automatic logic payload_mode(input logic [2:0] mode);
    return (mode >= MODE_DELTA) & (mode <= MODE_RAW_S);
  endfunction

  // ==========================================================================
  // Lane controls, in the cycle after issue
  // ==========================================================================

  logic [LANES-1:0][1:0] lane_bank;
  logic [LANES-1:0][1:0] lane_word;
  logic [LANES-1:0][1:0] lane_byte;
  logic [LANES-1:0]      lane_half;
  logic [LANES-1:0]      lane_hit_depth;
  logic [LANES-1:0]      lane_hit_stencil;

  logic [BANKS-1:0][ROW_BITS-1:0] row_of_bank;

  assign row_of_bank = beat_row;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0]          pixel;
    logic [1:0]          sample;
    logic [1:0]          quad;
    logic [1:0]          place;
    logic [ROW_BITS-1:0] bank_row;
    logic                bank_on;
    logic [ROW_BITS-1:0] depth_row;
    logic [ROW_BITS-1:0] stencil_row;
    logic                depth_hit;
    logic                stencil_hit;
    logic                plane_hit;

    assign pixel  = beat_pixel[6*i +: 6];
    assign sample = beat_sample[2*i +: 2];
    assign quad   = {pixel[5], pixel[2]};
    assign place  = {pixel[3], pixel[0]};

    assign lane_bank[i] = {pixel[4], pixel[1]};
    assign bank_row     = row_of_bank[lane_bank[i]];
    assign bank_on      = beat_bank_valid[lane_bank[i]];

    assign depth_row   = (beat_mode == MODE_DELTA) ? {2'd0, quad, sample[1]} : {1'b0, quad, sample};
    assign stencil_row = {3'b100, quad};
    assign depth_hit   = beat_mask[i] & bank_on & (bank_row == depth_row);
    assign stencil_hit = beat_mask[i] & bank_on & (bank_row == stencil_row);

    // A plane beat carries its index as the row of bank 0
    assign plane_hit = beat_mask[i] & (row_of_bank[0] == ROW_BITS'(i / NUM_EVAL));

    always_comb begin
      case (beat_mode)
        MODE_PLANE: begin
          lane_hit_depth[i]   = plane_hit;
          lane_hit_stencil[i] = plane_hit;
        end
        MODE_DELTA, MODE_DELTA_S, MODE_RAW: begin
          lane_hit_depth[i]   = depth_hit;
          lane_hit_stencil[i] = depth_hit;
        end
        MODE_RAW_S: begin
          lane_hit_depth[i]   = depth_hit;
          lane_hit_stencil[i] = stencil_hit;
        end
        default: begin
          lane_hit_depth[i]   = beat_mask[i];
          lane_hit_stencil[i] = beat_mask[i];
        end
      endcase
    end

    // Field positions within the row. The byte select is the place for a
    // DELTA_S stencil and the sample for a RAW_S stencil byte in its word.
    assign lane_word[i] = (beat_mode == MODE_DELTA_S) ? {1'b0, place[1]} : place;
    assign lane_byte[i] = (beat_mode == MODE_DELTA_S) ? place : sample;
    assign lane_half[i] = (beat_mode == MODE_DELTA) ? sample[0] : place[0];
  end

  // --------------------------------------------------------------------------
  // Plane sample positions
  // --------------------------------------------------------------------------

  // Evaluator j takes lane (beat * NUM_EVAL + j). Offsets in 1/16 pixel:
  // sx = {s[0], ~s[1], 1, 0} and sy = {s[1], s[0], 1, 0}.
  logic [NUM_EVAL-1:0][6:0] eval_dx;
  logic [NUM_EVAL-1:0][6:0] eval_dy;

  for (genvar j = 0; j < NUM_EVAL; j++) begin : g_eval
    logic [5:0] pixel;
    logic [1:0] sample;

    always_comb begin
      pixel  = beat_pixel[6*j +: 6];
      sample = beat_sample[2*j +: 2];
      for (int k = 1; k < PLANE_BEATS; k++) begin
        if (row_of_bank[0] == ROW_BITS'(k)) begin
          pixel  = beat_pixel[6*(k*NUM_EVAL+j) +: 6];
          sample = beat_sample[2*(k*NUM_EVAL+j) +: 2];
        end
      end
    end

    assign eval_dx[j] = {pixel[2:0], sample[0], ~sample[1], 2'b10};
    assign eval_dy[j] = {pixel[5:3], sample[1], sample[0], 2'b10};
  end

  // ==========================================================================
  // Stage 1: payload address and evaluator inputs
  // ==========================================================================

  logic [LANES-1:0][1:0] bank_1;
  logic [LANES-1:0][1:0] word_1;
  logic [LANES-1:0][1:0] byte_1;
  logic [LANES-1:0]      half_1;
  logic [LANES-1:0]      hit_depth_1;
  logic [LANES-1:0]      hit_stencil_1;
  logic                  slot_1;
  logic                  first_1;
  logic                  last_1;
  logic [WAVE_BITS-1:0]  wave_1;
  logic                  stage1_clk;

  dsr_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (beat_valid | beat_write),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      stage1_write <= beat_write;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_mode       <= beat_mode;
    stage1_row        <= beat_row;
    stage1_bank_valid <= beat_bank_valid;
    stage1_write_bank <= beat_write_bank;
    stage1_write_row  <= beat_write_row;
    slot_1            <= beat_slot;
    first_1           <= beat_first;
    last_1            <= beat_last;
    wave_1            <= beat_wave;
    bank_1            <= lane_bank;
    word_1            <= lane_word;
    byte_1            <= lane_byte;
    half_1            <= lane_half;
    hit_depth_1       <= lane_hit_depth;
    hit_stencil_1     <= lane_hit_stencil;
    plane_dx          <= eval_dx;
    plane_dy          <= eval_dy;
  end

  assign plane_valid = stage1_valid & (stage1_mode == MODE_PLANE);

  // ==========================================================================
  // Stage 2: payload read
  // ==========================================================================

  // The tile stencil and minimum ride from here, where the header register
  // holds this beat's header.
  logic                  valid_2;
  logic [2:0]            mode_2;
  logic                  slot_2;
  logic                  first_2;
  logic                  last_2;
  logic [WAVE_BITS-1:0]  wave_2;
  logic [7:0]            stencil_2;
  logic [31:0]           word_2;
  logic [LANES-1:0][1:0] bank_2;
  logic [LANES-1:0][1:0] word_select_2;
  logic [LANES-1:0][1:0] byte_2;
  logic [LANES-1:0]      half_2;
  logic [LANES-1:0]      hit_depth_2;
  logic [LANES-1:0]      hit_stencil_2;
  logic                  stage2_clk;

  dsr_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    mode_2        <= stage1_mode;
    slot_2        <= slot_1;
    first_2       <= first_1;
    last_2        <= last_1;
    wave_2        <= wave_1;
    stencil_2     <= tile_stencil;
    word_2        <= tile_word;
    bank_2        <= bank_1;
    word_select_2 <= word_1;
    byte_2        <= byte_1;
    half_2        <= half_1;
    hit_depth_2   <= hit_depth_1;
    hit_stencil_2 <= hit_stencil_1;
  end

  // ==========================================================================
  // Stage 3: payload data register
  // ==========================================================================

  logic                  valid_3;
  logic [2:0]            mode_3;
  logic                  slot_3;
  logic                  first_3;
  logic                  last_3;
  logic [WAVE_BITS-1:0]  wave_3;
  logic [7:0]            stencil_3;
  logic [31:0]           word_3;
  logic [LANES-1:0][1:0] bank_3;
  logic [LANES-1:0][1:0] word_select_3;
  logic [LANES-1:0][1:0] byte_3;
  logic [LANES-1:0]      half_3;
  logic [LANES-1:0]      hit_depth_3;
  logic [LANES-1:0]      hit_stencil_3;
  logic                  stage3_clk;

  dsr_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge stage3_clk) begin
    mode_3        <= mode_2;
    slot_3        <= slot_2;
    first_3       <= first_2;
    last_3        <= last_2;
    wave_3        <= wave_2;
    stencil_3     <= stencil_2;
    word_3        <= word_2;
    bank_3        <= bank_2;
    word_select_3 <= word_select_2;
    byte_3        <= byte_2;
    half_3        <= half_2;
    hit_depth_3   <= hit_depth_2;
    hit_stencil_3 <= hit_stencil_2;
  end

  assign select_valid       = valid_3 & payload_mode(mode_3);
  assign select_wide        = (mode_3 == MODE_RAW) | (mode_3 == MODE_RAW_S);
  assign select_stencil_row = (mode_3 == MODE_RAW_S);
  assign select_bank        = bank_3;
  assign select_word        = word_select_3;
  assign select_byte        = byte_3;
  assign select_half        = half_3;

  // ==========================================================================
  // Stage 4: crossbar 1
  // ==========================================================================

  logic                 valid_4;
  logic [2:0]           mode_4;
  logic                 slot_4;
  logic                 first_4;
  logic                 last_4;
  logic [WAVE_BITS-1:0] wave_4;
  logic [7:0]           stencil_4;
  logic [31:0]          word_4;
  logic [LANES-1:0]     hit_depth_4;
  logic [LANES-1:0]     hit_stencil_4;
  logic                 stage4_clk;

  dsr_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge stage4_clk) begin
    mode_4        <= mode_3;
    slot_4        <= slot_3;
    first_4       <= first_3;
    last_4        <= last_3;
    wave_4        <= wave_3;
    stencil_4     <= stencil_3;
    word_4        <= word_3;
    hit_depth_4   <= hit_depth_3;
    hit_stencil_4 <= hit_stencil_3;
  end

  assign field_valid = valid_4 & payload_mode(mode_4);
  assign field_base  = word_4;

  // ==========================================================================
  // Stage 5: crossbar 2
  // ==========================================================================

  logic stage5_clk;

  dsr_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (valid_4),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= valid_4;
    end
  end

  always_ff @(posedge stage5_clk) begin
    merge_mode        <= mode_4;
    merge_slot        <= slot_4;
    merge_first       <= first_4;
    merge_last        <= last_4;
    merge_wave        <= wave_4;
    merge_stencil     <= stencil_4;
    merge_hit_depth   <= hit_depth_4;
    merge_hit_stencil <= hit_stencil_4;
  end

endmodule

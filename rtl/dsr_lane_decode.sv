// ============================================================================
// dsr_lane_decode.sv
// Lane decode, wave slots and beat issue
// ============================================================================

module dsr_lane_decode
  import dsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       intake_valid,
  input  logic [WAVE_BITS-1:0]       intake_wave,
  input  logic [TILE_BITS-1:0]       intake_tile,
  input  logic [LANES-1:0]           intake_mask,
  input  logic [6*LANES-1:0]         intake_pixel,
  input  logic [2*LANES-1:0]         intake_sample,
  input  logic [2:0]                 intake_mode,

  input  logic                       write_pending,
  input  logic [2:0]                 write_bank,
  input  logic [7:0]                 write_row,

  output logic                       new_beats_ge2,
  output logic                       new_beats_ge3,
  output logic                       left_zero,
  output logic                       left_le1,
  output logic                       left_le2,

  output logic                       write_issue,
  output logic                       header_read,
  output logic [TILE_BITS-1:0]       header_tile,

  output logic                       beat_valid,
  output logic                       beat_write,
  output logic [2:0]                 beat_write_bank,
  output logic [7:0]                 beat_write_row,
  output logic                       beat_slot,
  output logic                       beat_first,
  output logic                       beat_last,
  output logic [2:0]                 beat_mode,
  output logic [WAVE_BITS-1:0]       beat_wave,
  output logic [BANKS*ROW_BITS-1:0]  beat_row,
  output logic [BANKS-1:0]           beat_bank_valid,
  output logic [LANES-1:0]           beat_mask,
  output logic [6*LANES-1:0]         beat_pixel,
  output logic [2*LANES-1:0]         beat_sample,

  output logic                       ev_plane_wave,
  output logic                       ev_none_read,
  output logic [4:0]                 ev_conflict_beats
);

  // --------------------------------------------------------------------------
  // Row set helpers
  // --------------------------------------------------------------------------

  function automatic logic [ROWS-1:0] lowest_row(input logic [ROWS-1:0] rows);
    logic [ROWS-1:0] below;
    below[0] = 1'b0;
    for (int r = 1; r < ROWS; r++) begin
      below[r] = below[r-1] | rows[r-1];
    end
    return rows & ~below;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_index(input logic [ROWS-1:0] onehot);
    logic [ROW_BITS-1:0] index;
    index = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (onehot[r]) begin
        index = index | ROW_BITS'(r);
      end
    end
    return index;
  endfunction

  // Rows taken at least once, twice and three times, as {three, two, one}.
  // Written as a tree of gates and not of adders, for the ready path.
  function automatic logic [2:0] row_classes(input logic [15:0] rows);
    logic [15:0][2:0] level;
    logic [2:0]       a;
    logic [2:0]       b;
    for (int k = 0; k < 16; k++) begin
      level[k] = {2'b00, rows[k]};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        a        = level[2*k];
        b        = level[2*k+1];
        level[k] = {a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]), a[1] | b[1] | (a[0] & b[0]), a[0] | b[0]};
      end
    end
    return level[0];
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] rows);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = {1'b0, rows[2*k]} + {1'b0, rows[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // ==========================================================================
  // Newcomer decode
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Lane cells
  // --------------------------------------------------------------------------

  // Cell {bank, quad, sample} addresses the 16 depth rows of the four banks
  // in the RAW numbering (row 4q + s). The other modes are folded from it.
  logic [LANES-1:0][63:0] lane_cell;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0] cell_index;

    assign cell_index   = {intake_pixel[6*i+4], intake_pixel[6*i+1], intake_pixel[6*i+5], intake_pixel[6*i+2], intake_sample[2*i +: 2]};
    assign lane_cell[i] = {63'd0, intake_mask[i]} << cell_index;
  end

  logic [63:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < LANES; i++) begin
      occupied = occupied | lane_cell[i];
    end
  end

  // --------------------------------------------------------------------------
  // Per bank rows and counts
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]               new_any;
  logic [BANKS-1:0]               raw_ge2;
  logic [BANKS-1:0]               raw_ge3;
  logic [BANKS-1:0]               delta_ge2;
  logic [BANKS-1:0]               delta_ge3;
  logic [BANKS-1:0][ROW_BITS-1:0] new_row;
  logic [BANKS-1:0][ROWS-1:0]     new_rest;
  logic [BANKS-1:0][4:0]          new_raw_count;
  logic [BANKS-1:0][3:0]          new_delta_count;
  logic [BANKS-1:0][4:0]          new_raw_s_count;
  logic [BANKS-1:0]               new_bank_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [15:0]         raw_rows;
    logic [7:0]          delta_rows;
    logic [3:0]          stencil_rows;
    logic [15:0]         raw_low;
    logic [7:0]          delta_low;
    logic [3:0]          low_index;
    logic [2:0]          raw_class;
    logic [4:0]          raw_count;
    logic [3:0]          delta_count;
    logic [2:0]          stencil_count;
    logic [ROWS-1:0]     raw_low_wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]          delta_class;
    logic [ROW_BITS-1:0] raw_index;
    /* verilator lint_on UNUSEDSIGNAL */

    assign raw_rows = occupied[16*b +: 16];

    // DELTA row 2q + s[1] holds RAW rows 4q + s with s[0] either way
    for (genvar r = 0; r < 8; r++) begin : g_delta
      assign delta_rows[r] = raw_rows[2*r] | raw_rows[2*r+1];
      assign delta_low[r]  = raw_low[2*r] | raw_low[2*r+1];
    end

    for (genvar q = 0; q < 4; q++) begin : g_stencil
      assign stencil_rows[q] = |raw_rows[4*q +: 4];
    end

    assign raw_low_wide = lowest_row({4'd0, raw_rows});
    assign raw_low      = raw_low_wide[15:0];
    assign raw_index    = row_index(raw_low_wide);
    assign low_index    = raw_index[3:0];

    assign raw_class     = row_classes(raw_rows);
    assign delta_class   = row_classes({8'd0, delta_rows});
    assign raw_count     = popcount16(raw_rows);
    assign delta_count   = 4'(popcount16({8'd0, delta_rows}));
    assign stencil_count = {2'd0, stencil_rows[0]} + {2'd0, stencil_rows[1]} + {2'd0, stencil_rows[2]} + {2'd0, stencil_rows[3]};

    // Counts leave without the mode and are chosen a cycle later
    assign new_raw_count[b]   = raw_count;
    assign new_delta_count[b] = delta_count;
    assign new_raw_s_count[b] = raw_count + {2'd0, stencil_count};

    assign new_any[b]   = raw_class[0];
    assign raw_ge2[b]   = raw_class[1];
    assign raw_ge3[b]   = raw_class[2];
    assign delta_ge2[b] = delta_class[1];
    assign delta_ge3[b] = delta_class[2];

    // Mode last, because the table lookup settles late
    always_comb begin
      new_row[b]        = {1'b0, low_index};
      new_rest[b]       = {4'd0, raw_rows & ~raw_low};
      new_bank_valid[b] = new_any[b];
      case (intake_mode)
        MODE_PLANE: begin
          new_row[b]        = '0;
          new_rest[b]       = (b == 0) ? ROWS'((1 << PLANE_BEATS) - 2) : '0;
          new_bank_valid[b] = (b == 0);
        end
        MODE_DELTA: begin
          new_row[b]  = {2'd0, low_index[3:1]};
          new_rest[b] = {12'd0, delta_rows & ~delta_low};
        end
        MODE_DELTA_S, MODE_RAW: begin
        end
        MODE_RAW_S: begin
          new_rest[b] = {stencil_rows, raw_rows & ~raw_low};
        end
        default: begin
          new_rest[b]       = '0;
          new_bank_valid[b] = 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Beat count class
  // --------------------------------------------------------------------------

  // A RAW_S lane needs its depth row and a stencil row behind all depth rows
  // of its bank, so two stencil rows in one bank imply two depth rows.
  always_comb begin
    case (intake_mode)
      MODE_PLANE: begin
        new_beats_ge2 = 1'b1;
        new_beats_ge3 = (PLANE_BEATS >= 3);
      end
      MODE_DELTA: begin
        new_beats_ge2 = |delta_ge2;
        new_beats_ge3 = |delta_ge3;
      end
      MODE_DELTA_S, MODE_RAW: begin
        new_beats_ge2 = |raw_ge2;
        new_beats_ge3 = |raw_ge3;
      end
      MODE_RAW_S: begin
        new_beats_ge2 = |new_any;
        new_beats_ge3 = |raw_ge2;
      end
      default: begin
        new_beats_ge2 = 1'b0;
        new_beats_ge3 = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Wave slots
  // ==========================================================================

  // Beats left per slot are kept as a thermometer (bit k set while more than
  // k beats are left), so that the issue order and the ready flags are a few
  // gates deep. The slot loaded at the last edge is fresh: its count is
  // formed in this cycle from the per-bank counts of the decode.
  logic                            fresh;
  logic                            fresh_slot;
  logic                            older_slot;
  logic [3:0]                      fresh_class;
  logic [BANKS-1:0][4:0]           fresh_raw_count;
  logic [BANKS-1:0][3:0]           fresh_delta_count;
  logic [BANKS-1:0][4:0]           fresh_raw_s_count;
  logic [SLOTS-1:0][ROWS-1:0]      left_q;
  logic [SLOTS-1:0][LANES-1:0]     slot_mask;
  logic [SLOTS-1:0][6*LANES-1:0]   slot_pixel;
  logic [SLOTS-1:0][2*LANES-1:0]   slot_sample;
  logic [SLOTS-1:0][2:0]           slot_mode;
  logic [SLOTS-1:0][TILE_BITS-1:0] slot_tile;

  // --------------------------------------------------------------------------
  // Fresh slot count
  // --------------------------------------------------------------------------

  // Class bits {RAW_S, DELTA_S or RAW, DELTA, PLANE}; NONE has none
  logic [3:0] new_class;

  assign new_class[0] = (intake_mode == MODE_PLANE);
  assign new_class[1] = (intake_mode == MODE_DELTA);
  assign new_class[2] = (intake_mode == MODE_DELTA_S) | (intake_mode == MODE_RAW);
  assign new_class[3] = (intake_mode == MODE_RAW_S);

  logic [BANKS-1:0][4:0] fresh_count;
  logic [ROWS-1:0]       fresh_left;

  for (genvar b = 0; b < BANKS; b++) begin : g_fresh
    localparam logic [4:0] PLANE_COUNT = (b == 0) ? 5'(PLANE_BEATS) : 5'd0;

    assign fresh_count[b] = ({5{fresh_class[0]}} & PLANE_COUNT) | ({5{fresh_class[1]}} & {1'b0, fresh_delta_count[b]}) | ({5{fresh_class[2]}} & fresh_raw_count[b]) | ({5{fresh_class[3]}} & fresh_raw_s_count[b]);
  end

  // More than k beats are left after the first when a bank needs k + 2
  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      fresh_left[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fresh_left[k] = fresh_left[k] | ({1'b0, fresh_count[b]} >= 6'(k + 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beats left per slot
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][ROWS-1:0] left;
  logic [SLOTS-1:0]           has_beats;
  logic [SLOTS-1:0]           le1;
  logic [SLOTS-1:0]           le2;

  for (genvar s = 0; s < SLOTS; s++) begin : g_left
    assign left[s]      = (fresh && (fresh_slot == s)) ? fresh_left : left_q[s];
    assign has_beats[s] = left[s][0];
    assign le1[s]       = ~left[s][1];
    assign le2[s]       = ~left[s][2];
  end

  assign left_zero = ~has_beats[0] & ~has_beats[1];
  assign left_le1  = (~has_beats[0] & le1[1]) | (le1[0] & ~has_beats[1]);
  assign left_le2  = (~has_beats[0] & le2[1]) | (le1[0] & le1[1]) | (le2[0] & ~has_beats[1]);

  // --------------------------------------------------------------------------
  // Issue order
  // --------------------------------------------------------------------------

  // The newcomer takes the next slot. Otherwise the slot with fewer beats
  // left goes first, the older one on a tie, and a waiting tile write takes
  // a slot only when no wave has beats left.
  logic             younger_first;
  logic             first_slot;
  logic             slot_pick;
  logic             new_slot;
  logic [SLOTS-1:0] issue_slot;
  logic [SLOTS-1:0] load_slot;
  logic             issue_any;

  assign younger_first = |(left[older_slot] & ~left[~older_slot]);
  assign first_slot    = younger_first ? ~older_slot : older_slot;
  assign slot_pick     = has_beats[1] & (~has_beats[0] | first_slot);
  assign new_slot      = has_beats[0];

  assign issue_slot[0] = ~intake_valid & has_beats[0] & ~slot_pick;
  assign issue_slot[1] = ~intake_valid & slot_pick;
  assign load_slot[0]  = intake_valid & ~new_slot;
  assign load_slot[1]  = intake_valid & new_slot;
  assign issue_any     = intake_valid | (|issue_slot);
  assign write_issue   = ~intake_valid & left_zero & write_pending;

  assign header_read = issue_any;
  assign header_tile = intake_valid ? intake_tile : slot_tile[slot_pick];

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][BANKS-1:0][ROWS-1:0]     pick_low;
  logic [SLOTS-1:0][BANKS-1:0][ROW_BITS-1:0] pick_row;
  logic [SLOTS-1:0][BANKS-1:0]               pick_valid;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                       lane_clk;
    logic                       rows_clk;
    logic [LANES-1:0]           mask_reg;
    logic [6*LANES-1:0]         pixel_reg;
    logic [2*LANES-1:0]         sample_reg;
    logic [2:0]                 mode_reg;
    logic [TILE_BITS-1:0]       tile_reg;
    logic [BANKS-1:0][ROWS-1:0] rows_reg;

    // Lowest row left per bank, found for both slots ahead of the pick
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign pick_low[s][b]   = lowest_row(rows_reg[b]);
      assign pick_row[s][b]   = row_index(pick_low[s][b]);
      assign pick_valid[s][b] = |rows_reg[b];
    end

    dsr_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (load_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      mask_reg   <= intake_mask;
      pixel_reg  <= intake_pixel;
      sample_reg <= intake_sample;
      mode_reg   <= intake_mode;
      tile_reg   <= intake_tile;
    end

    dsr_clock_gate u_rows_gate (
      .clk       (clk),
      .enable    (load_slot[s] | issue_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      for (int b = 0; b < BANKS; b++) begin
        rows_reg[b] <= load_slot[s] ? new_rest[b] : (rows_reg[b] & ~pick_low[s][b]);
      end
    end

    assign slot_mask[s]   = mask_reg;
    assign slot_pixel[s]  = pixel_reg;
    assign slot_sample[s] = sample_reg;
    assign slot_mode[s]   = mode_reg;
    assign slot_tile[s]   = tile_reg;

    // One beat issued shifts the thermometer down by one
    always_ff @(posedge clk) begin
      if (rst) begin
        left_q[s] <= '0;
      end else if (load_slot[s]) begin
        left_q[s] <= '0;
      end else if (issue_slot[s]) begin
        left_q[s] <= {1'b0, left[s][ROWS-1:1]};
      end else begin
        left_q[s] <= left[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh      <= 1'b0;
      fresh_slot <= 1'b0;
      older_slot <= 1'b0;
    end else begin
      fresh <= intake_valid;
      if (intake_valid) begin
        fresh_slot <= new_slot;
        older_slot <= ~new_slot;
      end
    end
  end

  logic fresh_clk;

  dsr_clock_gate u_fresh_gate (
    .clk       (clk),
    .enable    (intake_valid),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_class       <= new_class;
    fresh_raw_count   <= new_raw_count;
    fresh_delta_count <= new_delta_count;
    fresh_raw_s_count <= new_raw_s_count;
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic beat_clk;

  dsr_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (issue_any | write_issue),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_write <= 1'b0;
    end else begin
      beat_valid <= issue_any;
      beat_write <= write_issue;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_write_bank <= write_bank;
    beat_write_row  <= write_row;
    beat_slot       <= intake_valid ? new_slot : slot_pick;
    beat_first      <= intake_valid;
    beat_last       <= intake_valid ? ~new_beats_ge2 : ~left[slot_pick][1];
    beat_mode       <= intake_valid ? intake_mode : slot_mode[slot_pick];
    beat_wave       <= intake_wave;
    beat_row        <= intake_valid ? new_row : pick_row[slot_pick];
    beat_bank_valid <= intake_valid ? new_bank_valid : pick_valid[slot_pick];
  end

  // Lanes of the beat, read from its slot in the cycle after issue
  assign beat_mask   = slot_mask[beat_slot];
  assign beat_pixel  = slot_pixel[beat_slot];
  assign beat_sample = slot_sample[beat_slot];

  // ==========================================================================
  // Events
  // ==========================================================================

  // Beats beyond the minimum, counted once per wave from the fresh count.
  // The thermometer holds beats - 1, which is the excess over one beat.
  logic [ROWS-1:0] excess;
  logic [4:0]      conflict_beats;

  assign excess         = fresh_class[3] ? {1'b0, fresh_left[ROWS-1:1]} : fresh_left;
  assign conflict_beats = (fresh_class[0] ? 5'd0 : popcount16(excess[15:0])) + {2'd0, {2'd0, excess[16]} + {2'd0, excess[17]} + {2'd0, excess[18]} + {2'd0, excess[19]}};

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_plane_wave     <= 1'b0;
      ev_none_read      <= 1'b0;
      ev_conflict_beats <= 5'd0;
    end else begin
      ev_plane_wave     <= intake_valid & new_class[0];
      ev_none_read      <= intake_valid & ~(|new_class);
      ev_conflict_beats <= fresh ? conflict_beats : 5'd0;
    end
  end

endmodule

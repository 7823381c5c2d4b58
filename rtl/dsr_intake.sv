// ============================================================================
// dsr_intake.sv
// Request intake register and port ready flops
// ============================================================================

module dsr_intake
  import dsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [WAVE_BITS-1:0]   req_wave,
  input  logic [TILE_BITS-1:0]   req_tile,
  input  logic [LANES-1:0]       req_lane_mask,
  input  logic [6*LANES-1:0]     req_lane_pixel,
  input  logic [2*LANES-1:0]     req_lane_sample,

  input  logic                   wr_valid,
  output logic                   wr_ready,

  output logic                   intake_valid,
  output logic [WAVE_BITS-1:0]   intake_wave,
  output logic [TILE_BITS-1:0]   intake_tile,
  output logic [LANES-1:0]       intake_mask,
  output logic [6*LANES-1:0]     intake_pixel,
  output logic [2*LANES-1:0]     intake_sample,

  input  logic                   new_beats_ge2,
  input  logic                   new_beats_ge3,
  input  logic                   left_zero,
  input  logic                   left_le1,
  input  logic                   left_le2,

  input  logic                   write_pending,
  input  logic                   write_issue,

  input  logic [6:0]             rb_entries,
  input  logic                   rb_drain_hold,
  input  logic                   fin_valid
);

  // --------------------------------------------------------------------------
  // Intake register
  // --------------------------------------------------------------------------

  // Loaded at every edge where req_ready is 1, so the gate enable comes
  // straight from a flop and not from the late req_valid pin.
  logic intake_clk;

  dsr_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (req_ready),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_wave   <= req_wave;
    intake_tile   <= req_tile;
    intake_mask   <= req_lane_mask;
    intake_pixel  <= req_lane_pixel;
    intake_sample <= req_lane_sample;
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  logic       request_accept;
  logic       write_accept;
  logic       last_was_write;
  logic [6:0] in_flight;

  assign request_accept = req_valid & req_ready;
  assign write_accept   = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid   <= 1'b0;
      last_was_write <= 1'b0;
      in_flight      <= 7'd0;
    end else begin
      intake_valid <= request_accept;
      if (request_accept) begin
        last_was_write <= 1'b0;
      end else if (write_accept) begin
        last_was_write <= 1'b1;
      end
      in_flight <= in_flight + {6'd0, intake_valid} - {6'd0, fin_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance rules
  // --------------------------------------------------------------------------

  // Beats left after this edge. A newcomer in the intake register issues at
  // this edge, otherwise one slot beat does.
  logic beats_accept;
  logic beats_idle;

  assign beats_accept = intake_valid ? (~new_beats_ge2 & left_zero) : left_le1;
  assign beats_idle   = intake_valid ? ((~new_beats_ge2 & left_le1) | (~new_beats_ge3 & left_zero)) : left_le2;

  // Buffer room. The entry count is one edge old, and a wave written at this
  // edge is still counted in flight, so the sum never underestimates. The
  // count takes a wave in flight from the intake register, one edge after
  // acceptance, which keeps req_valid out of the adder.
  logic [7:0] room_used;
  logic       room_accept;
  logic       room_idle;

  assign room_used   = {1'b0, rb_entries} + {1'b0, in_flight} + {7'd0, intake_valid};
  assign room_accept = room_used <= 8'd62;
  assign room_idle   = room_used <= 8'd63;

  logic write_empty;

  assign write_empty = write_pending ? write_issue : ~write_accept;

  // Rules a, c and d, for a request accepted at this edge or not. Rule e is
  // the reset of the ready flops themselves.
  logic open_accept;
  logic open_idle;

  assign open_accept = beats_accept & room_accept & ~rb_drain_hold;
  assign open_idle   = beats_idle & room_idle & ~rb_drain_hold;

  // --------------------------------------------------------------------------
  // Port turns
  // --------------------------------------------------------------------------

  // After a write the waiting request has the turn if it can be accepted.
  // After a request, or when none can be accepted, a valid write has it.
  logic write_offer;
  logic request_turn;
  logic wr_ready_next;
  logic req_ready_next;

  assign write_offer  = write_empty & wr_valid;
  assign request_turn = open_idle & last_was_write;

  // req_valid is the latest input, so it selects last
  always_comb begin
    if (!req_valid) begin
      wr_ready_next  = write_offer;
      req_ready_next = open_idle & write_empty & ~write_offer;
    end else if (req_ready) begin
      wr_ready_next  = write_offer;
      req_ready_next = open_accept & write_empty & ~write_offer;
    end else begin
      wr_ready_next  = write_offer & ~request_turn;
      req_ready_next = open_idle & write_empty & ~wr_ready_next;
    end
  end

  // Cleared by the early reset stage, with no gate after the flop
  always_ff @(posedge clk) begin
    if (rst_early) begin
      req_ready <= 1'b0;
      wr_ready  <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
      wr_ready  <= wr_ready_next;
    end
  end

endmodule

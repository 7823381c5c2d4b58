`timescale 1ns/100fs
// =============================================================================
// tb_sueca_dsr.sv    Self-checking testbench of sueca_dsr
// =============================================================================

module tb_sueca_dsr;

  import dsr_model_pkg::*;
  import dsr_stim_pkg::*;

  localparam int NUM_EVAL = dsr_pkg::NUM_EVAL;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string       test_name      = "workload";
  int          seed           = 1;
  real         core_period    = 1.0;
  real         ring_period    = 5.04;
  real         ring_offset    = 0.31;
  real         reset_length   = 40.32;
  longint      watchdog_limit = 300000;
  int          error_limit    = 200;
  int          error_printed  = 40;
  longint      trace_first    = -1;
  longint      trace_last     = -1;
  bit          options_ready  = 0;
  dsr_random   rng;
  dsr_random   drive_rng;
  dsr_report   report;
  dsr_model    model;
  dsr_stimulus stim;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_wave;
  logic [7:0]   req_tile;
  logic [15:0]  req_lane_mask;
  logic [95:0]  req_lane_pixel;
  logic [31:0]  req_lane_sample;
  logic         res_valid;
  logic [5:0]   res_wave;
  logic [511:0] res_depth;
  logic [127:0] res_stencil;
  logic         res_credit;
  logic         wr_valid;
  logic         wr_ready;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [127:0] wr_data;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;

  // Every port connects to the signal of its own name above
  sueca_dsr dut (.*);

  // Defined inputs from time 0
  initial begin : inputs
    core_clk        = 0;
    ring_clk        = 0;
    core_rst_n      = 0;
    ring_rst_n      = 0;
    req_valid       = 0;
    req_wave        = '0;
    req_tile        = '0;
    req_lane_mask   = '0;
    req_lane_pixel  = '0;
    req_lane_sample = '0;
    res_credit      = 0;
    wr_valid        = 0;
    wr_bank         = '0;
    wr_row          = '0;
    wr_data         = '0;
    ring_in_valid   = 0;
    ring_in_data    = '0;
    scan_in         = '0;
    scan_en         = 0;
    test_mode       = 0;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each clock has a period of its own, and every edge falls on a whole step
  // of the time precision, 0.1 ps, so that each clock runs at exactly its
  // period: 909 ps is two half periods of 4,545 steps. The ring clock starts
  // half a lattice step away from the edges that the two clocks could share,
  // so no ring edge ever meets a core edge, which keeps the order of sampling
  // at the ports well defined.
  localparam real STEP_NS = 0.0001;

  longint core_half_steps = 5000;
  longint ring_half_steps = 25200;

  initial begin : core_clock
    wait (options_ready);
    forever #(real'(core_half_steps) * STEP_NS) core_clk = ~core_clk;
  end

  initial begin : ring_clock
    wait (options_ready);
    #(ring_offset);
    forever begin
      ring_clk = 1;
      #(real'(ring_half_steps) * STEP_NS);
      ring_clk = 0;
      #(real'(ring_half_steps) * STEP_NS);
    end
  end

  // Every rising edge of each clock comes exactly one period after the last
  realtime core_rise = -1.0;
  realtime ring_rise = -1.0;

  function automatic void check_period(string name, realtime last, longint half_steps, real period);
    if (last >= 0.0 && longint'(($realtime - last) / STEP_NS) != 2 * half_steps)
      report.fail($sformatf("testbench: %s rose %0.4f ns after its last edge, period %0.4f ns",
                            name, $realtime - last, period));
  endfunction

  always @(posedge core_clk) begin
    check_period("core_clk", core_rise, core_half_steps, core_period);
    core_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    check_period("ring_clk", ring_rise, ring_half_steps, ring_period);
    ring_rise = $realtime;
  end

  // Half a period in steps of the time precision, 0 if it is not a whole
  // number of them
  function automatic longint half_period_steps(real period);
    longint steps = longint'(period / STEP_NS / 2.0);
    if (steps <= 0 || (real'(2 * steps) * STEP_NS - period) > 1.0e-9 ||
        (period - real'(2 * steps) * STEP_NS) > 1.0e-9)
      return 0;
    return steps;
  endfunction

  function automatic longint common_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint   cycle              = 0;
  longint   ring_cycle         = 0;
  string    waiting_for        = "";

  // Waves accepted and not yet returned, by wave ID
  dsr_wave  pending [64][$];
  int       id_users [64];
  int       next_id            = 0;
  int       next_seq           = 0;
  int       waves_returned     = 0;
  int       lanes_unchecked    = 0;

  // Predictions for the cycle after the last core edge
  bit       expect_valid       = 0;
  bit       expect_req_ready   = 0;
  bit       expect_wr_ready    = 0;
  bit       expect_ports_zero  = 0;
  dsr_wave  expect_result      = null;
  int       ready_grace        = 0;
  bit       result_seen        = 0;
  logic [5:0]   held_wave;
  logic [511:0] held_depth;
  logic [127:0] held_stencil;
  bit       core_checks_on     = 0;
  bit       quiet_now          = 0;
  bit       all_accepted       = 0;

  // Reset tracking. The pins are not counted while test_mode is 1, because the
  // design then holds its resets inactive.
  bit       reset_ignored      = 0;
  int       core_low_edges     = 0;
  int       core_high_edges    = 0;
  bit       core_reset_seen    = 0;
  int       core_resets        = 0;
  int       write_low_edges    = -1;

  // Throughput and latency
  bit       phase_on           = 0;
  longint   phase_valid_cycles = 0;
  longint   phase_accepts      = 0;
  bit       latency_on         = 0;
  int       latency_max        = 0;
  int       latency_waves      = 0;
  int       latency_histogram [32];

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (report.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", report.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk)
    if (report.errors > error_limit || cycle > watchdog_limit) begin
      if (cycle > watchdog_limit)
        report.fail($sformatf("watchdog: the run did not end, waiting for %s", waiting_for));
      finish_run();
    end

  // ---------------------------------------------------------------------------
  // Request, write and credit drivers
  // ---------------------------------------------------------------------------

  typedef enum int {CREDIT_AT_ONCE, CREDIT_HOLD, CREDIT_RANDOM} credit_policy_t;

  int             request_gap      = 0;
  int             write_gap        = 0;
  bit             last_req_fire    = 0;
  bit             last_wr_fire     = 0;
  credit_policy_t credit_policy    = CREDIT_AT_ONCE;
  int             credit_percent   = 100;
  bit             credit_spurious  = 0;
  bit             credit_in_reset  = 0;
  int             credits_owed     = 0;

  // IDs stay unique among the waves in flight. Every ID is in use only when the
  // return buffer is full, and the request then waits with a reused one.
  function automatic logic [5:0] allocate_id();
    int candidate;
    for (int i = 0; i < 64; i++) begin
      candidate = (next_id + i) % 64;
      if (id_users[candidate] == 0) begin
        next_id = (candidate + 1) % 64;
        id_users[candidate]++;
        return 6'(candidate);
      end
    end
    candidate = next_id;
    next_id   = (next_id + 1) % 64;
    id_users[candidate]++;
    return 6'(candidate);
  endfunction

  function automatic void present_request();
    request_t request;
    request         = stim.request_queue.pop_front();
    request.wave    = allocate_id();
    req_valid       = 1;
    req_wave        = request.wave;
    req_tile        = request.tile;
    req_lane_mask   = request.mask;
    req_lane_pixel  = request.pixel;
    req_lane_sample = request.sample;
  endfunction

  function automatic void present_write();
    tile_write_t write;
    write    = stim.write_queue.pop_front();
    wr_valid = 1;
    wr_bank  = write.bank;
    wr_row   = write.row;
    wr_data  = write.data;
  endfunction

  always @(negedge core_clk) begin : drivers
    bit running;

    running = core_rst_n || reset_ignored;
    if (req_valid && last_req_fire)
      req_valid = 0;
    if (!req_valid && stim.request_queue.size() > 0 && running && (request_gap == 0 || !drive_rng.chance(request_gap)))
      present_request();

    if (wr_valid && last_wr_fire)
      wr_valid = 0;
    if (!wr_valid && stim.write_queue.size() > 0 && running && (write_gap == 0 || !drive_rng.chance(write_gap)))
      present_write();

    // The consumer is reset with core_rst_n
    if (!running) begin
      credits_owed = 0;
      res_credit   = credit_in_reset && drive_rng.chance(50);
    end else begin
      case (credit_policy)
        CREDIT_AT_ONCE: res_credit = credits_owed > 0;
        CREDIT_RANDOM:  res_credit = credits_owed > 0 && drive_rng.chance(credit_percent);
        default:        res_credit = 0;
      endcase
      if (res_credit)
        credits_owed--;
      else if (credit_spurious && credits_owed == 0 && drive_rng.chance(40))
        res_credit = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core monitor and scoreboard
  // ---------------------------------------------------------------------------

  function automatic void check_result(dsr_wave w, logic [5:0] wave, logic [511:0] depth, logic [127:0] stencil);
    int lane_errors;
    lane_errors = 0;
    if (wave !== w.id) begin
      report.fail($sformatf("result carries wave %0d, expected wave %0d (seq %0d, tile %02h, mode %0d)",
                            wave, w.id, w.seq, w.tile, w.mode));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!w.known[lane]) begin
        lanes_unchecked++;
        continue;
      end
      if (depth[32*lane +: 32] !== w.depth[32*lane +: 32] || stencil[8*lane +: 8] !== w.stencil[8*lane +: 8]) begin
        lane_errors++;
        if (lane_errors <= 2)
          report.fail($sformatf("wave %0d (seq %0d, tile %02h, mode %0d, mask %04h) lane %0d pixel %02o sample %0d: depth %08h stencil %02h, expected %08h %02h",
                                w.id, w.seq, w.tile, w.mode, w.mask, lane, w.pixel[6*lane +: 6], w.sample[2*lane +: 2],
                                depth[32*lane +: 32], stencil[8*lane +: 8], w.depth[32*lane +: 32], w.stencil[8*lane +: 8]));
      end
    end
  endfunction

  function automatic void retire(dsr_wave w, longint present_edge);
    int latency;
    int index;
    latency = int'(present_edge - w.accept_edge);
    index   = -1;
    foreach (pending[w.id][i])
      if (pending[w.id][i] == w)
        index = i;
    if (index < 0)
      report.fail($sformatf("wave %0d (seq %0d) returned but not pending", w.id, w.seq));
    else
      pending[w.id].delete(index);
    if (id_users[w.id] > 0)
      id_users[w.id]--;
    waves_returned++;
    if (latency_on && w.latency_candidate) begin
      latency_waves++;
      if (latency > latency_max)
        latency_max = latency;
      latency_histogram[latency < 31 ? latency : 31]++;
      if (latency > 11)
        report.fail($sformatf("wave %0d (seq %0d, mode %0d, %0d beats) took %0d cycles, bound 11",
                              w.id, w.seq, w.mode, w.beats, latency));
    end
  endfunction

  function automatic void flush_pending();
    for (int id = 0; id < 64; id++) begin
      id_users[id] -= pending[id].size();
      if (id_users[id] < 0)
        id_users[id] = 0;
      pending[id].delete();
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    logic         s_rst_n;
    logic         s_req_valid;
    logic         s_req_ready;
    logic [157:0] s_request;
    logic         s_wr_valid;
    logic         s_wr_ready;
    logic [2:0]   s_wr_bank;
    logic [7:0]   s_wr_row;
    logic [127:0] s_wr_data;
    logic         s_res_valid;
    logic [5:0]   s_res_wave;
    logic [511:0] s_res_depth;
    logic [127:0] s_res_stencil;
    logic         s_credit;
    bit           req_fire;
    bit           wr_fire;
    bit           in_reset;
    dsr_wave      accepted;

    s_rst_n       = core_rst_n || reset_ignored;
    s_req_valid   = req_valid;
    s_req_ready   = req_ready;
    s_request     = {req_wave, req_tile, req_lane_mask, req_lane_pixel, req_lane_sample};
    s_wr_valid    = wr_valid;
    s_wr_ready    = wr_ready;
    s_wr_bank     = wr_bank;
    s_wr_row      = wr_row;
    s_wr_data     = wr_data;
    s_res_valid   = res_valid;
    s_res_wave    = res_wave;
    s_res_depth   = res_depth;
    s_res_stencil = res_stencil;
    s_credit      = res_credit;
    cycle++;
    report.core_edge = cycle;

    if (!s_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end

    req_fire = s_req_valid === 1'b1 && s_req_ready === 1'b1;
    wr_fire  = s_wr_valid === 1'b1 && s_wr_ready === 1'b1;

    // Ports in the cycle before this edge
    if (expect_valid) begin
      if ($isunknown({s_req_ready, s_wr_ready, s_res_valid}))
        report.fail($sformatf("unknown control output: req_ready %b wr_ready %b res_valid %b",
                              s_req_ready, s_wr_ready, s_res_valid));
      if (s_req_ready === 1'b1 && s_wr_ready === 1'b1)
        report.fail("req_ready and wr_ready are both 1");
      if (expect_ports_zero && (s_req_ready !== 1'b0 || s_wr_ready !== 1'b0))
        report.fail("a ready is 1 while the core reset holds the ports");
      if (expect_ports_zero && (req_fire || wr_fire))
        report.fail("a handshake completed while the core reset holds the ports");
      if (s_req_ready !== expect_req_ready && (s_req_ready === 1'b1 || ready_grace == 0))
        report.fail($sformatf("req_ready is %b, expected %b (beats left %0d, buffer %0d, reads %0d, in flight %0d, outstanding %0d, write waiting %0b)",
                              s_req_ready, expect_req_ready, model.beats_left(), model.buffer.size(), model.reads.size(),
                              model.in_flight, model.outstanding, model.write_waiting));
      if (s_wr_ready !== expect_wr_ready && (s_wr_ready === 1'b1 || ready_grace == 0))
        report.fail($sformatf("wr_ready is %b, expected %b", s_wr_ready, expect_wr_ready));

      // Between results the data outputs hold the last wave presented. A core
      // reset leaves them undefined until the next result.
      if (!s_rst_n)
        result_seen = 0;
      if (s_res_valid !== 1'b1 && result_seen &&
          {s_res_wave, s_res_depth, s_res_stencil} !== {held_wave, held_depth, held_stencil})
        report.fail("res_wave, res_depth or res_stencil changed while res_valid is 0");
      if (s_res_valid === 1'b1) begin
        result_seen  = 1;
        held_wave    = s_res_wave;
        held_depth   = s_res_depth;
        held_stencil = s_res_stencil;
      end

      if (s_res_valid === 1'b1) begin
        credits_owed++;
        if (expect_result == null) begin
          report.fail($sformatf("unexpected result, wave %0d (%0d waves pending under this ID)",
                                s_res_wave, pending[s_res_wave].size()));
        end else begin
          check_result(expect_result, s_res_wave, s_res_depth, s_res_stencil);
          retire(expect_result, cycle - 1);
        end
        if (credits_owed > int'(model.credit_init) && !credit_spurious)
          report.fail($sformatf("%0d results are waiting for credits, CREDIT_INIT is %0d", credits_owed, model.credit_init));
      end else if (expect_result != null) begin
        report.fail($sformatf("wave %0d (seq %0d, mode %0d) missing, expected from edge %0d",
                              expect_result.id, expect_result.seq, expect_result.mode, cycle - 1));
        retire(expect_result, cycle - 1);
      end
    end
    if (ready_grace > 0)
      ready_grace--;

    // Throughput of a sustained phase
    if (phase_on) begin
      if (s_req_valid === 1'b1)
        phase_valid_cycles++;
      if (req_fire)
        phase_accepts++;
    end

    // Model step. The design leaves reset at the third edge that samples the
    // pin high, and its ports may be ready in the cycle after that edge.
    in_reset = core_low_edges >= 4 || (core_low_edges == 0 && core_reset_seen && core_high_edges <= 2);
    if (in_reset) begin
      if (core_low_edges == 4) begin
        flush_pending();
        core_resets++;
        core_checks_on = 1;
      end
      model.core_reset(cycle);
      model.record(cycle);
      expect_req_ready  = 0;
      expect_wr_ready   = 0;
      expect_ports_zero = 1;
      expect_result     = null;
      if (core_high_edges == 2)
        ready_grace = 9;
    end else begin
      accepted = null;
      if (req_fire) begin
        accepted = new(next_seq, s_request);
        next_seq++;
        pending[accepted.id].push_back(accepted);
      end
      model.step(cycle, core_low_edges < 3, s_req_valid === 1'b1, req_fire, accepted,
                 s_wr_valid === 1'b1, wr_fire, s_wr_bank, s_wr_row, s_wr_data, s_credit === 1'b1);
      expect_req_ready  = model.ready_request;
      expect_wr_ready   = model.ready_write;
      expect_ports_zero = core_low_edges >= 3;
      expect_result     = model.presented;
    end
    expect_valid = core_checks_on;
    all_accepted = stim.request_queue.size() == 0 && stim.write_queue.size() == 0 && !req_valid && !wr_valid;
    quiet_now    = all_accepted && model.quiet() && credits_owed == 0;

    if (cycle >= trace_first && cycle <= trace_last)
      $display("TRACE %0d rst %b req %b%b wr %b%b res %b %0d credit %b | buffer %0d reads %0d flight %0d outstanding %0d held %b left %0d | next req %b wr %b result %0d",
               cycle, s_rst_n, s_req_valid, s_req_ready, s_wr_valid, s_wr_ready, s_res_valid, s_res_wave, s_credit,
               model.buffer.size(), model.reads.size(), model.in_flight, model.outstanding, model.credit_held,
               model.beats_left(), expect_req_ready, expect_wr_ready, expect_result == null ? -1 : int'(expect_result.id));

    if (wr_fire)
      write_low_edges = core_low_edges;
    last_req_fire = req_fire;
    last_wr_fire  = wr_fire;
  end

  // Outputs change only at an edge of their own clock
  realtime last_core_edge = -1.0;
  realtime last_ring_edge = -1.0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  always @(posedge ring_clk)
    last_ring_edge = $realtime;

  always @(req_ready or wr_ready or res_valid or res_wave or res_depth or res_stencil)
    if (core_checks_on && $realtime != last_core_edge)
      report.fail("a core output changed away from a core_clk edge");

  always @(ring_out_valid or ring_out_data)
    if (ring_checks_on && test_mode == 1'b0 && $realtime != last_ring_edge)
      report.fail("a ring output changed away from a ring_clk edge");

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------

  bit          ring_checks_on      = 0;
  int          ring_low_edges      = 0;
  int          ring_high_edges     = 0;
  bit          ring_reset_seen     = 0;
  bit          ring_zero_next      = 0;
  bit          ring_busy           = 0;
  bit          access_pending      = 0;
  bit          access_may_vanish   = 0;
  logic [47:0] access_word         = '0;
  longint      access_core_first   = 0;
  longint      access_ring_first   = 0;
  int          response_count      = 0;
  logic [47:0] response_word       = '0;
  longint      response_core_cycle = 0;
  longint      response_ring_cycle = 0;
  bit          pass_pending        = 0;
  logic [47:0] pass_word           = '0;
  longint      pass_edge           = 0;
  int          ring_words_passed   = 0;

  always @(posedge ring_clk) begin : ring_monitor
    logic        s_rst_n;
    logic        s_in_valid;
    logic [47:0] s_in_data;
    logic        s_out_valid;
    logic [47:0] s_out_data;
    bit          zero_now;

    s_rst_n     = ring_rst_n || reset_ignored;
    s_in_valid  = ring_in_valid;
    s_in_data   = ring_in_data;
    s_out_valid = ring_out_valid;
    s_out_data  = ring_out_data;
    ring_cycle++;
    report.ring_edge = ring_cycle;
    zero_now    = ring_zero_next;

    // A word out to or from this node may be lost in a ring reset
    if (!s_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_reset_seen = 1;
      if (ring_low_edges == 1 && (access_pending || pass_pending))
        access_may_vanish = 1;
      if (ring_low_edges == 4) begin
        ring_checks_on = 1;
        access_pending = 0;
        pass_pending   = 0;
        ring_busy      = 0;
      end
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end
    ring_zero_next = ring_low_edges >= 3 || (ring_low_edges == 0 && ring_reset_seen && ring_high_edges <= 2);

    if (ring_checks_on && test_mode == 1'b0) begin
      if ($isunknown(s_out_valid))
        report.fail("ring_out_valid is unknown");
      if (zero_now && s_out_valid !== 1'b0)
        report.fail("ring_out_valid is 1 while the ring reset holds it");
    end

    // Words leaving the node
    if (pass_pending && pass_edge == ring_cycle) begin
      pass_pending = 0;
      ring_busy    = 0;
      if (s_out_valid !== 1'b1 || s_out_data !== pass_word) begin
        if (!access_may_vanish)
          report.fail($sformatf("passed word %012h expected, ring_out %b %012h", pass_word, s_out_valid, s_out_data));
      end else begin
        ring_words_passed++;
      end
    end else if (s_out_valid === 1'b1 && ring_checks_on && !zero_now && test_mode == 1'b0) begin
      if (access_pending) begin
        response_count++;
        response_word       = s_out_data;
        response_core_cycle = cycle;
        response_ring_cycle = ring_cycle;
        access_pending      = 0;
        ring_busy           = 0;
      end else if (access_may_vanish && s_out_data[47] && s_out_data[39:32] == access_word[39:32]) begin
        response_count++;
        response_word       = s_out_data;
        response_core_cycle = cycle;
        response_ring_cycle = ring_cycle;
      end else begin
        report.fail($sformatf("unexpected ring word %012h", s_out_data));
      end
    end

    // Words entering the node. The node still runs for the first edges that
    // sample its reset pin low, and a word may then pass or be lost.
    if (s_in_valid === 1'b1 && ring_low_edges < 3) begin
      if (s_in_data[47] == 1'b0 && s_in_data[46:41] == 6'd0) begin
        access_pending    = 1;
        access_may_vanish = !s_rst_n;
        access_word       = s_in_data;
        access_core_first = cycle;
        access_ring_first = ring_cycle;
      end else begin
        pass_pending = 1;
        pass_word    = s_in_data[47] ? s_in_data : {s_in_data[47], s_in_data[46:41] - 6'd1, s_in_data[40:0]};
        pass_edge    = ring_cycle + 2;
        if (!s_rst_n)
          access_may_vanish = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  // Tests hand each word to this one agent, which keeps at most one word out
  // on the ring, waits for it to come back and checks the answer.
  bit          agent_start    = 0;
  bit          agent_idle     = 1;
  logic [47:0] agent_word     = '0;
  bit          agent_wait     = 1;
  bit          agent_check    = 1;
  logic [31:0] agent_value    = '0;
  bit          agent_answered = 0;

  initial begin : ring_agent
    int     earlier;
    int     waited;
    longint first;
    bit     write;
    logic [7:0] addr;

    forever begin
      wait (agent_start);
      agent_start = 0;
      agent_idle  = 0;
      if (ring_busy)
        report.fail("ring master sent a word while another was outstanding");
      earlier   = response_count;
      ring_busy = 1;
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = agent_word;
      @(negedge ring_clk);
      ring_in_valid = 0;
      first = access_core_first;

      waited = 0;
      while (agent_wait && ring_busy && response_count == earlier && waited < 400) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_busy && waited >= 400) begin
        report.fail($sformatf("ring word %012h never came back", agent_word));
        ring_busy      = 0;
        access_pending = 0;
      end

      agent_answered = response_count != earlier;
      agent_value    = response_word[31:0];
      write          = agent_word[40];
      addr           = agent_word[39:32];
      if (agent_answered) begin
        if (response_word[47:32] !== {1'b1, 6'd0, write, addr})
          report.fail($sformatf("ring answer %012h does not match the access %012h", response_word, agent_word));
        if (write && agent_value !== agent_word[31:0])
          report.fail($sformatf("ring write %02h echoed %08h, written %08h", addr, agent_value, agent_word[31:0]));
        if (!write && agent_check && !model.read_possible(addr, agent_value, first - 1, response_core_cycle))
          report.fail($sformatf("ring read %02h returned %08h, model has %08h", addr, agent_value, model.register_value(addr)));
      end
      agent_idle = 1;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] value, output bit answered, input bit check_value = 1);
    agent_word  = ring_word(1'b0, 6'd0, write, addr, data);
    agent_wait  = 1;
    agent_check = check_value;
    agent_idle  = 0;
    agent_start = 1;
    wait (agent_idle);
    value    = agent_value;
    answered = agent_answered;
  endtask

  // A word for another node, or another node's answer, passing through
  task automatic ring_pass(input logic [47:0] word, input bit wait_back = 1);
    agent_word  = word;
    agent_wait  = wait_back;
    agent_idle  = 0;
    agent_start = 1;
    wait (agent_idle);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    bit answered;
    ring_access(1'b0, addr, 32'd0, value, answered);
    if (!answered)
      report.fail($sformatf("ring read %02h not answered", addr));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit          answered;
    ring_access(1'b1, addr, data, value, answered);
    if (!answered)
      report.fail($sformatf("ring write %02h not answered", addr));
  endtask

  // Configuration and counters are written only while the core is quiet,
  // because the model cannot know the core cycle of the write.
  task automatic config_write(input logic [7:0] addr, input logic [31:0] data);
    if (!model.quiet())
      report.fail("testbench: register write while waves are in flight");
    ring_write(addr, data);
    model.register_write(addr, data);
  endtask

  // Accesses forked beside a reset signal their end through a flag
  bit access_done = 1;

  task automatic wait_access_done();
    waiting_for = "a forked ring access";
    wait (access_done);
    waiting_for = "";
  endtask

  task automatic wait_ring_idle();
    waiting_for = "the ring";
    wait (agent_idle && !ring_busy);
    waiting_for = "";
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic void release_core_ports();
    if (!req_valid && stim.request_queue.size() > 0)
      present_request();
    if (!wr_valid && stim.write_queue.size() > 0)
      present_write();
  endfunction

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 0;
    #(reset_length);
    @(negedge core_clk);
    core_rst_n = 1;
    release_core_ports();
  endtask

  // Returns after the third edge that samples the pin high. The next ring word
  // then enters in the first cycle after the reset ends.
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic both_reset_pulse();
    @(negedge ring_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    release_core_ports();
    repeat (3) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Waits and counter checks
  // ---------------------------------------------------------------------------

  // The monitor updates these flags at each rising edge. A wait starts at the
  // falling edge after the stimulus was queued, to avoid reading a stale flag.

  task automatic wait_core(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_queues();
    waiting_for = "requests and writes to be accepted";
    @(posedge core_clk);
    @(negedge core_clk);
    wait (all_accepted);
    waiting_for = "";
  endtask

  task automatic wait_quiet();
    waiting_for = "every wave to return";
    @(posedge core_clk);
    @(negedge core_clk);
    wait (quiet_now);
    waiting_for = "";
    wait_core(2);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    wait_quiet();
    for (int addr = ADDR_WAVES; addr <= ADDR_RB_HIGH_WATER; addr++)
      ring_read(8'(addr), value);
  endtask

  // After an access that a reset may have cut, the register holds one of two values
  task automatic read_config_back(logic [7:0] addr, logic [31:0] allowed_a, logic [31:0] allowed_b);
    logic [31:0] value;
    bit          answered;
    ring_access(1'b0, addr, 32'd0, value, answered, 0);
    if (!answered)
      report.fail($sformatf("ring read %02h not answered", addr));
    else if (value !== allowed_a && value !== allowed_b)
      report.fail($sformatf("register %02h reads %08h, expected %08h or %08h", addr, value, allowed_a, allowed_b));
    else
      model.register_write(addr, value);
  endtask

  task automatic run_phase(output real rate);
    phase_valid_cycles = 0;
    phase_accepts      = 0;
    phase_on           = 1;
    wait_queues();
    phase_on = 0;
    rate = phase_valid_cycles > 0 ? real'(phase_accepts) / real'(phase_valid_cycles) : 0.0;
    report.note($sformatf("%0d waves accepted in %0d cycles with req_valid high", phase_accepts, phase_valid_cycles));
  endtask

  // After a gap in the credits the buffer must empty at one wave per cycle,
  // and the intake must then take a wave in every cycle again.
  task automatic credit_gap(int hold_cycles, bit check_rate);
    longint start;
    int     backlog;
    int     accepted_before;

    credit_policy = CREDIT_HOLD;
    wait_core(hold_cycles);

    // Each wave in flight takes the buffer port as it finishes and costs a
    // write cycle and a read cycle. The backlog is taken at the falling edge,
    // because at the rising edge the monitor may not have stepped the model.
    credit_policy = CREDIT_AT_ONCE;
    @(negedge core_clk);
    backlog       = model.buffer.size() + model.reads.size() + 2 * model.in_flight;
    start         = cycle;
    wait_core(2);
    while (model.buffer.size() + model.reads.size() > 0 && cycle - start < 200)
      @(posedge core_clk);
    // The drain rule is registered, so one more wave may enter as the drain
    // starts. It costs its own write and read cycles and the cycle of the
    // registered view.
    if (cycle - start > longint'(backlog + 8))
      report.fail($sformatf("buffer took %0d cycles to drain, bound %0d", cycle - start, backlog + 8));
    wait_core(3);
    if (check_rate && stim.request_queue.size() > 24) begin
      accepted_before = next_seq;
      wait_core(20);
      if (next_seq - accepted_before < 20)
        report.fail($sformatf("after the drain only %0d waves were accepted in 20 cycles", next_seq - accepted_before));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload, throughput and latency
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    real delta_rate;
    real raw_rate;
    real plane_rate;

    stim.add_standard_tiles();
    wait_quiet();
    credit_policy = CREDIT_AT_ONCE;
    latency_on    = 1;

    stim.queue_stream(1000, MODE_DELTA, MODE_DELTA_S);
    run_phase(delta_rate);
    wait_quiet();

    stim.queue_stream(1000, MODE_RAW, MODE_RAW);
    run_phase(raw_rate);
    wait_quiet();

    for (int i = 0; i < 200; i++)
      stim.queue_request(stim.pick_tile(MODE_PLANE), LANES_RANDOM, rng.chance(80) ? 16'hFFFF : 16'(rng.next()));
    run_phase(plane_rate);
    wait_quiet();

    // Light waves directly behind plane, RAW_S and conflict waves
    for (int i = 0; i < 200; i++) begin
      case (rng.below(6))
        0:       stim.queue_request(stim.pick_tile(MODE_PLANE), LANES_RANDOM, 16'hFFFF);
        1:       stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_FREE, 16'hFFFF);
        2:       stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_WORST, 16'hFFFF);
        3:       stim.queue_request(stim.pick_tile(MODE_DELTA_S), LANES_ONE_BANK, 16'hFFFF);
        4: begin
          stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_FREE, 16'hFFFF);
          stim.queue_request(stim.pick_tile(MODE_PLANE), LANES_RANDOM, 16'hFFFF);
        end
        default: stim.queue_request(stim.pick_tile(MODE_RAW), LANES_RANDOM, 16'hFFFF);
      endcase
      repeat (rng.range(1, 2))
        stim.queue_light_wave();
    end
    wait_quiet();
    latency_on = 0;

    // Credit gaps in a delta stream
    stim.queue_stream(700, MODE_DELTA, MODE_DELTA);
    while (stim.request_queue.size() > 80) begin
      wait_core(40);
      credit_gap(rng.range(12, 30), 1);
    end
    wait_quiet();
    check_counters();

    for (int i = 0; i < 32; i++)
      if (latency_histogram[i] > 0)
        report.note($sformatf("latency %0d cycles: %0d waves", i, latency_histogram[i]));
    $display("FIGURE delta_waves_per_cycle %0.4f", delta_rate);
    $display("FIGURE raw_waves_per_cycle %0.4f", raw_rate);
    $display("FIGURE plane_waves_per_cycle %0.4f", plane_rate);
    $display("FIGURE plane_evaluators %0d", NUM_EVAL);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_waves == 0)
      report.fail("no wave qualified for the latency figure");
  endtask

  // ---------------------------------------------------------------------------
  // Bank conflicts and issue order
  // ---------------------------------------------------------------------------

  task automatic test_conflict();
    lanes_kind_t kind;
    logic [2:0]  mode;

    stim.add_standard_tiles();
    wait_quiet();
    credit_policy  = CREDIT_RANDOM;
    credit_percent = 85;

    for (int i = 0; i < 700; i++) begin
      case (rng.below(10))
        0, 1:    kind = LANES_WORST;
        2, 3, 4: kind = LANES_ONE_BANK;
        5:       kind = LANES_FREE;
        default: kind = LANES_RANDOM;
      endcase
      case (rng.below(9))
        0:       mode = MODE_PLANE;
        1:       mode = MODE_NONE;
        2, 3:    mode = MODE_DELTA;
        4:       mode = MODE_DELTA_S;
        5:       mode = MODE_RAW;
        default: mode = MODE_RAW_S;
      endcase
      stim.queue_request(stim.pick_tile(mode), kind, rng.chance(70) ? 16'hFFFF : stim.random_mask());
      if (rng.chance(8))
        stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_WORST, 16'hFFFF);
      if (i % 100 == 99) begin
        wait_queues();
        request_gap = rng.chance(50) ? 0 : 30;
      end
    end
    wait_quiet();
    check_counters();

    report.note($sformatf("issue order: younger wave first %0d times, older on a tie %0d times, longest wave %0d beats",
                   model.younger_first, model.tie_older_first, model.most_beats));
    if (model.most_beats != 20)
      report.fail("no 20-beat wave was issued");
    if (model.younger_first == 0 || model.tie_older_first == 0)
      report.fail("both issue-order cases must occur");
  endtask

  // ---------------------------------------------------------------------------
  // Tile writes interleaved with requests on the same tiles
  // ---------------------------------------------------------------------------

  task automatic test_writes();
    stim.add_standard_tiles();
    wait_quiet();
    credit_policy  = CREDIT_RANDOM;
    credit_percent = 90;

    for (int round = 0; round < 50; round++) begin
      request_gap = rng.chance(50) ? 0 : rng.range(10, 60);
      write_gap   = rng.chance(50) ? 0 : rng.range(10, 60);
      repeat (rng.range(5, 20))
        stim.queue_random_request();
      repeat (rng.range(3, 15))
        stim.queue_random_tile_write();
      wait_core(rng.range(0, 30));
    end
    wait_quiet();
    request_gap = 0;
    write_gap   = 0;

    // Both interfaces loaded, so requests and writes alternate
    for (int i = 0; i < 200; i++) begin
      stim.queue_request(stim.pick_tile(rng.chance(50) ? MODE_DELTA : MODE_RAW), LANES_FREE, 16'hFFFF);
      stim.queue_random_tile_write();
    end
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Credits and the return buffer
  // ---------------------------------------------------------------------------

  task automatic test_credits();
    longint      start;
    int          backlog;
    logic [31:0] value;
    int          credit_counts [$] = '{2, 3, 4, 6, 16, 3};

    stim.add_standard_tiles();
    wait_quiet();
    credit_policy = CREDIT_AT_ONCE;

    // Gaps in a stream
    stim.queue_stream(400, MODE_DELTA, MODE_RAW);
    while (stim.request_queue.size() > 60) begin
      wait_core(rng.range(10, 50));
      credit_gap(rng.range(5, 40), 1);
    end
    wait_quiet();

    // Full buffer, then a drain at one wave per cycle
    credit_policy = CREDIT_HOLD;
    stim.queue_stream(90, MODE_DELTA_S, MODE_RAW);
    start = cycle;
    while (!(model.buffer.size() == RB_ENTRIES && model.in_flight == 0) && cycle - start < 1000)
      @(posedge core_clk);
    if (model.buffer.size() != RB_ENTRIES)
      report.fail($sformatf("return buffer holds %0d waves, expected it full", model.buffer.size()));
    wait_core(30);
    if (stim.request_queue.size() == 0)
      report.fail("a request was accepted with the return buffer full");
    ring_read(ADDR_RB_HIGH_WATER, value);
    ring_read(ADDR_CREDIT_STALLS, value);
    backlog       = model.buffer.size();
    credit_policy = CREDIT_AT_ONCE;
    start         = cycle;
    while (model.buffer.size() + model.reads.size() > 0 && cycle - start < 400)
      @(posedge core_clk);
    report.note($sformatf("%0d buffered waves drained in %0d cycles", backlog, cycle - start));
    if (cycle - start > backlog + 4)
      report.fail($sformatf("%0d buffered waves took %0d cycles to drain", backlog, cycle - start));
    wait_quiet();
    check_counters();

    // Credits returned while none is outstanding are ignored
    credit_spurious = 1;
    wait_core(40);
    credit_spurious = 0;
    credit_policy   = CREDIT_HOLD;
    stim.queue_stream(30, MODE_DELTA, MODE_DELTA);
    wait_queues();
    wait_core(20);
    if (credits_owed != 16)
      report.fail($sformatf("%0d results sent without credits, expected 16", credits_owed));
    credit_policy = CREDIT_AT_ONCE;
    wait_quiet();

    // Small credit counts, where a finishing wave meets the last buffer read
    foreach (credit_counts[i]) begin
      config_write(ADDR_CREDIT_INIT, 32'(credit_counts[i]));
      credit_policy  = CREDIT_RANDOM;
      credit_percent = rng.range(30, 90);
      for (int wave = 0; wave < 150; wave++)
        case (rng.below(4))
          0:       stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_FREE, 16'hFFFF);
          1:       stim.queue_request(stim.pick_tile(MODE_PLANE), LANES_RANDOM, stim.random_mask());
          default: stim.queue_light_wave();
        endcase
      wait_quiet();
    end
    report.note($sformatf("bypass held back by a read in the macro %0d times, in the data register %0d times",
                   model.bypass_blocked_by_read[0], model.bypass_blocked_by_read[1]));
    if (model.bypass_blocked_by_read[0] == 0 || model.bypass_blocked_by_read[1] == 0)
      report.fail("the last buffer read never met a finishing wave in both stages");

    // Bypass disabled
    credit_policy = CREDIT_AT_ONCE;
    config_write(ADDR_CREDIT_INIT, 32'd16);
    config_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 120; i++)
      stim.queue_random_request();
    wait_quiet();
    config_write(ADDR_CTRL, 32'h3);

    // A consumer larger than the buffer
    config_write(ADDR_CREDIT_INIT, 32'd127);
    credit_policy = CREDIT_HOLD;
    for (int i = 0; i < 200; i++)
      stim.queue_light_wave();
    wait_core(400);
    if (credits_owed != 127)
      report.fail($sformatf("%0d results sent without credits, expected 127", credits_owed));
    credit_policy = CREDIT_AT_ONCE;
    wait_quiet();
    config_write(ADDR_CREDIT_INIT, 32'd16);

    check_counters();
    config_write(ADDR_RB_HIGH_WATER, 32'h0);
    config_write(ADDR_CREDIT_STALLS, 32'h0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Modes, inactive lanes and plane arithmetic
  // ---------------------------------------------------------------------------

  task automatic test_modes();
    logic [7:0]   tiles [$];
    logic [7:0]   tile;
    logic [2:0]   mode;
    logic [127:0] word;

    stim.add_standard_tiles();
    for (int kind = 0; kind < 12; kind++) begin
      stim.queue_header(8'h80 + 8'(kind), stim.plane_header(kind));
      tiles.push_back(8'h80 + 8'(kind));
    end
    wait_quiet();
    for (int i = 0; i < 24; i++) begin
      tile = 8'hA0 + 8'(i);
      stim.queue_header(tile, stim.usable_header(3'(i % 8)));
      tiles.push_back(tile);
    end
    foreach (stim.tiles_of_mode[mode])
      foreach (stim.tiles_of_mode[mode][i])
        tiles.push_back(stim.tiles_of_mode[mode][i]);
    wait_quiet();
    credit_policy  = CREDIT_RANDOM;
    credit_percent = 80;

    // Every mode with no lane active
    foreach (tiles[i])
      stim.queue_request(tiles[i], LANES_RANDOM, 16'h0000);
    wait_quiet();

    for (int i = 0; i < 900; i++)
      stim.queue_request(tiles[rng.below(tiles.size())], stim.random_kind(), stim.random_mask());
    wait_quiet();

    // Headers rewritten with reserved and payload modes between waves
    for (int i = 0; i < 60; i++) begin
      tile = 8'hA0 + 8'(rng.below(24));
      stim.queue_header(tile, stim.usable_header(3'(rng.below(8))));
      repeat (3)
        stim.queue_request(tile, stim.random_kind(), stim.random_mask());
    end
    wait_quiet();
    check_counters();

    // Every mode table entry, read once with each mode bit at 0 and once at 1
    credit_policy = CREDIT_AT_ONCE;
    for (int pass = 0; pass < 2; pass++) begin
      for (int entry = 0; entry < 256; entry++) begin
        mode = 3'(entry) ^ {3{pass[0]}};
        word = stim.usable_header(mode);
        if (word[2:0] != mode)
          report.fail($sformatf("testbench: no written rows for a header of mode %0d", mode));
        stim.queue_header(8'(entry), word);
      end
      wait_queues();
      for (int entry = 0; entry < 256; entry++)
        stim.queue_request(8'(entry), LANES_FREE, 16'hFFFF);
      wait_quiet();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic test_ring();
    logic [7:0]  mapped [$] = '{ADDR_ID, ADDR_CTRL, ADDR_CREDIT_INIT, ADDR_WAVES, ADDR_BEATS, ADDR_CONFLICT_BEATS,
                                ADDR_WRITE_SLOTS, ADDR_CREDIT_STALLS, ADDR_PLANE_WAVES, ADDR_NONE_READS,
                                ADDR_RB_HIGH_WATER};
    logic [7:0]  unmapped [$] = '{8'h03, 8'h04, 8'h07, 8'h08, 8'h0F, 8'h18, 8'h19, 8'h1F, 8'h20, 8'h21, 8'h40,
                                  8'h7F, 8'h80, 8'h90, 8'hC3, 8'hFE, 8'hFF};
    logic [31:0] value;
    logic [47:0] word;

    // Reset values, then every register written and read back
    foreach (mapped[i])
      ring_read(mapped[i], value);
    foreach (mapped[i]) begin
      config_write(mapped[i], rng.next());
      ring_read(mapped[i], value);
      config_write(mapped[i], 32'hFFFF_FFFF);
      ring_read(mapped[i], value);
      config_write(mapped[i], 32'h0000_0000);
      ring_read(mapped[i], value);
    end
    foreach (unmapped[i]) begin
      ring_read(unmapped[i], value);
      config_write(unmapped[i], rng.next() | 32'h1);
      ring_read(unmapped[i], value);
    end
    config_write(ADDR_CTRL, 32'h3);
    config_write(ADDR_CREDIT_INIT, 32'd16);

    // Words for other nodes and answers of other nodes
    for (int i = 0; i < 40; i++) begin
      word = {1'b0, 6'(rng.range(1, 63)), 41'({rng.next(), rng.next()})};
      ring_pass(word);
    end
    for (int i = 0; i < 20; i++) begin
      word = {1'b1, 6'(rng.below(64)), 41'({rng.next(), rng.next()})};
      ring_pass(word);
    end
    ring_pass({1'b0, 6'd1, 1'b0, ADDR_CTRL, 32'd0});
    ring_pass({1'b1, 6'd0, 1'b0, ADDR_CTRL, 32'd0});

    // Counting disabled, then enabled with reads during traffic
    stim.add_small_tiles();
    wait_quiet();
    config_write(ADDR_CTRL, 32'h2);
    credit_policy  = CREDIT_RANDOM;
    credit_percent = 50;
    for (int i = 0; i < 150; i++)
      stim.queue_random_request();
    repeat (6)
      stim.queue_random_tile_write();
    wait_quiet();
    check_counters();
    config_write(ADDR_CTRL, 32'h3);
    config_write(ADDR_WAVES, 32'hFFFF_FFFE);
    for (int i = 0; i < 300; i++)
      stim.queue_random_request();
    repeat (10)
      stim.queue_random_tile_write();
    while (stim.request_queue.size() > 0) begin
      ring_read(mapped[rng.below(mapped.size())], value);
      word = {1'b0, 6'(rng.range(1, 63)), 41'({rng.next(), rng.next()})};
      ring_pass(word);
    end
    wait_quiet();
    check_counters();
    ring_read(ADDR_WAVES, value);
    if (value > 32'd1000)
      report.fail($sformatf("WAVES did not wrap, reads %08h", value));

    // Every counter across its wrap
    for (int addr = ADDR_WAVES; addr < ADDR_RB_HIGH_WATER; addr++)
      config_write(8'(addr), 32'hFFFF_FFF0 + 32'(rng.below(8)));
    credit_policy  = CREDIT_RANDOM;
    credit_percent = 30;
    for (int i = 0; i < 100; i++)
      stim.queue_random_request();
    repeat (30)
      stim.queue_random_tile_write();
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  // A payload write accepted at edge 2 or 3 of a core reset is still in the
  // write buffer or the beat pipeline when stage 3 empties them at edge 4, so
  // its bank keeps the old row.
  localparam logic [7:0] TILE_KEPT    = 8'hE0;
  localparam logic [7:0] KEPT_POINTER = 8'd200;

  task automatic write_into_reset(int accept_edge);
    request_t     request;
    logic [127:0] lost;
    logic [127:0] kept;
    logic [7:0]   row;
    realtime      start;
    int           bank;
    int           place;
    int           sample;

    bank   = rng.below(4);
    place  = rng.below(4);
    sample = rng.below(4);
    row    = KEPT_POINTER + 8'(4 * place + sample);
    kept   = model.payload[bank][row];
    lost   = ~kept;
    if (!model.payload_known[bank][row] || !model.header_known[TILE_KEPT])
      report.fail("testbench: the row under test is not known");

    // The pin falls after edge 0, and the write is offered so that wr_ready
    // rises after edge accept_edge - 1.
    write_low_edges = -1;
    @(negedge core_clk);
    start      = $realtime;
    core_rst_n = 0;
    repeat (accept_edge - 2)
      @(negedge core_clk);
    wr_valid = 1;
    wr_bank  = 3'(bank);
    wr_row   = row;
    wr_data  = lost;
    #(reset_length - ($realtime - start));
    @(negedge core_clk);
    core_rst_n = 1;
    if (write_low_edges != accept_edge)
      report.fail($sformatf("testbench: the write was accepted at reset edge %0d, not %0d", write_low_edges, accept_edge));
    model.payload[bank][row]       = kept;
    model.payload_known[bank][row] = 1;

    // Every lane reads the row under test
    stim.queue_header(TILE_KEPT, model.header[TILE_KEPT]);
    request.wave   = '0;
    request.tile   = TILE_KEPT;
    request.mask   = 16'hFFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      request.pixel[6*lane +: 6]  = make_pixel(bank, place, lane % 4);
      request.sample[2*lane +: 2] = 2'(sample);
    end
    stim.request_queue.push_back(request);
    wait_quiet();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit          answered;
    int          lead;

    stim.add_standard_tiles();
    wait_quiet();

    for (int scenario = 0; scenario < 5; scenario++) begin
      config_write(ADDR_CREDIT_INIT, scenario == 3 ? 32'd0 : 32'd20);
      case (scenario)
        0: begin
          credit_policy  = CREDIT_RANDOM;
          credit_percent = 60;
          for (int i = 0; i < 120; i++)
            stim.queue_random_request();
          repeat (20)
            stim.queue_random_tile_write();
        end
        1: begin
          credit_policy = CREDIT_HOLD;
          for (int i = 0; i < 110; i++)
            stim.queue_light_wave();
          repeat (10)
            stim.queue_random_tile_write();
        end
        2: begin
          credit_policy = CREDIT_AT_ONCE;
          for (int i = 0; i < 60; i++) begin
            stim.queue_request(stim.pick_tile(MODE_RAW_S), LANES_WORST, 16'hFFFF);
            stim.queue_request(stim.pick_tile(MODE_PLANE), LANES_RANDOM, 16'hFFFF);
          end
        end
        3: begin
          credit_policy = CREDIT_AT_ONCE;
          for (int i = 0; i < 20; i++)
            stim.queue_light_wave();
        end
        default: begin
          credit_policy  = CREDIT_RANDOM;
          credit_percent = 80;
          for (int i = 0; i < 200; i++)
            stim.queue_random_request();
        end
      endcase
      wait_core(rng.range(40, 160));

      // A ring read that spans the reset, and credits during it
      lead = rng.range(0, 30);
      access_done = 0;
      fork
        begin
          ring_access(1'b0, ADDR_WAVES, 32'd0, value, answered);
          access_done = 1;
        end
      join_none
      wait_core(lead);
      credit_in_reset = 1;
      repeat (4)
        stim.queue_light_wave();
      stim.queue_random_tile_write();
      core_reset_pulse();
      credit_in_reset = 0;
      wait_access_done();
      if (!answered)
        report.fail("ring access across a core reset got no response");

      // Reset credit count: exactly 16 results go out without credits
      stim.request_queue.delete();
      stim.write_queue.delete();
      wait_queues();
      credit_policy = CREDIT_HOLD;
      wait_core(20);
      stim.queue_stream(30, MODE_DELTA, MODE_RAW);
      wait_queues();
      wait_core(30);
      if (credits_owed != 16)
        report.fail($sformatf("%0d results sent without credits after a core reset, expected 16", credits_owed));
      credit_policy = CREDIT_AT_ONCE;
      wait_quiet();
      ring_read(ADDR_CTRL, value);
      ring_read(ADDR_CREDIT_INIT, value);
      check_counters();
      stim.refresh_tiles();
      wait_quiet();
    end

    // Writes caught by the reset, on rows written long before it
    credit_policy = CREDIT_AT_ONCE;
    stim.add_tile(TILE_KEPT, MODE_RAW, KEPT_POINTER, 1);
    wait_quiet();
    wait_core(80);
    write_into_reset(2);
    wait_core(80);
    write_into_reset(3);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone
  // ---------------------------------------------------------------------------

  task automatic test_ring_reset();
    logic [31:0] value;
    bit          answered;
    int          lead;

    stim.add_standard_tiles();
    wait_quiet();
    config_write(ADDR_CREDIT_INIT, 32'd24);
    config_write(ADDR_CTRL, 32'h3);

    for (int round = 0; round < 6; round++) begin
      credit_policy  = CREDIT_RANDOM;
      credit_percent = rng.range(40, 100);
      for (int i = 0; i < 150; i++)
        stim.queue_random_request();
      repeat (10)
        stim.queue_random_tile_write();
      wait_core(rng.range(20, 100));

      lead = rng.range(0, 14);
      access_done = 0;
      fork
        begin
          if (round % 2 == 0)
            ring_access(1'b0, ADDR_BEATS, 32'd0, value, answered);
          else
            ring_pass({1'b0, 6'd3, 1'b1, ADDR_CTRL, 32'd0});
          access_done = 1;
        end
      join_none
      repeat (lead)
        @(posedge ring_clk);
      ring_reset_pulse();
      wait_access_done();

      // First cycle after the reset, while waves keep flowing
      ring_read(ADDR_ID, value);
      ring_read(ADDR_CREDIT_INIT, value);
      ring_read(ADDR_CTRL, value);
      ring_pass({1'b0, 6'd2, 1'b0, ADDR_ID, rng.next()});
      wait_quiet();
      check_counters();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum length in every cycle of a ring access
  // ---------------------------------------------------------------------------

  task automatic sweep_access(input int which, input int offset, input int index);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] earlier;
    logic [7:0]  addr;
    bit          answered;
    bit          write;

    // CREDIT_INIT stays at 16 or more and RB_HIGH_WATER above any occupancy
    // here. Neither write changes how the waves beside the access flow.
    write   = index % 2 == 0;
    addr    = which == 0 ? ADDR_CREDIT_INIT : ADDR_RB_HIGH_WATER;
    written = which == 0 ? 32'(20 + index % 40) : 32'(1 + index % 100);
    earlier = model.register_value(addr);
    repeat (2)
      stim.queue_request(TILE_BLANK, LANES_RANDOM, 16'hFFFF);
    stim.queue_write(3'd6, 8'(index), '0);

    access_done = 0;
    fork
      begin
        ring_access(write, write ? addr : ADDR_WAVES, written, value, answered);
        access_done = 1;
      end
    join_none
    while (!access_pending)
      @(posedge ring_clk);
    case (which)
      0: begin
        repeat (offset)
          @(negedge core_clk);
        core_reset_pulse();
      end
      1: begin
        repeat (offset)
          @(negedge ring_clk);
        ring_reset_pulse();
      end
      default: begin
        repeat (offset)
          @(negedge ring_clk);
        both_reset_pulse();
      end
    endcase
    wait_access_done();
    if (which == 0 && !answered)
      report.fail($sformatf("ring access %0d cycles into a core reset got no response", offset));

    // An access in the first cycle after the reset
    ring_read(ADDR_ID, value);
    wait_quiet();
    if (write) begin
      case (which)
        0:       read_config_back(addr, 32'd16, written);
        1:       read_config_back(addr, earlier, written);
        default: read_config_back(addr, 32'd0, written);
      endcase
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    longint      sent;
    int          ring_span;

    credit_policy = CREDIT_AT_ONCE;
    sent = ring_cycle;
    ring_read(ADDR_WAVES, value);
    ring_span = int'(ring_cycle - sent);
    report.note($sformatf("a ring access takes %0d ring cycles", ring_span));

    for (int offset = 0; offset <= int'($ceil(real'(ring_span) * ring_period / core_period)) + 5; offset++)
      sweep_access(0, offset, offset);
    for (int offset = 0; offset <= ring_span + 2; offset++)
      sweep_access(1, offset, offset);
    for (int offset = 0; offset <= ring_span + 2; offset++)
      sweep_access(2, offset, offset);

    // With test_mode at 1 both resets are held inactive
    stim.add_small_tiles();
    wait_quiet();
    for (int i = 0; i < 80; i++)
      stim.queue_random_request();
    wait_core(20);
    @(negedge ring_clk);
    test_mode   = 1;
    reset_ignored = 1;
    wait_core(5);
    @(negedge core_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_core(10);
    @(negedge ring_clk);
    test_mode = 0;
    wait_core(4);
    reset_ignored = 0;
    wait_quiet();
    ring_read(ADDR_ID, value);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Random mix
  // ---------------------------------------------------------------------------

  task automatic test_random();
    logic [31:0] value;
    int          count;

    stim.add_standard_tiles();
    wait_quiet();

    for (int segment = 0; segment < 80; segment++) begin
      case (rng.below(10))
        0, 1, 2: begin
          credit_policy  = rng.chance(30) ? CREDIT_AT_ONCE : CREDIT_RANDOM;
          credit_percent = rng.range(20, 100);
          request_gap    = rng.chance(50) ? 0 : rng.range(5, 70);
          count          = rng.range(20, 150);
          for (int i = 0; i < count; i++)
            stim.queue_random_request();
          wait_core(rng.range(0, count));
        end
        3, 4: begin
          write_gap = rng.chance(50) ? 0 : rng.range(5, 70);
          count     = rng.range(10, 80);
          for (int i = 0; i < count; i++) begin
            stim.queue_random_request();
            if (rng.chance(60))
              stim.queue_random_tile_write();
          end
        end
        5: begin
          repeat (rng.range(1, 6))
            ring_read(8'(rng.chance(80) ? rng.range(32'(ADDR_WAVES), 32'(ADDR_RB_HIGH_WATER)) : rng.below(256)), value);
          ring_pass({1'b0, 6'(rng.range(1, 63)), 41'({rng.next(), rng.next()})});
          ring_pass({1'b1, 6'(rng.below(64)), 41'({rng.next(), rng.next()})});
        end
        6: begin
          credit_policy = CREDIT_AT_ONCE;
          wait_quiet();
          config_write(ADDR_CREDIT_INIT, 32'(rng.range(2, 40)));
          config_write(ADDR_CTRL, rng.chance(70) ? 32'h3 : 32'(rng.below(4)));
        end
        7: begin
          count = rng.range(80, 200);
          for (int i = 0; i < count; i++)
            stim.queue_light_wave();
          credit_policy = CREDIT_AT_ONCE;
          wait_core(rng.range(10, 40));
          credit_gap(rng.range(5, 60), 0);
        end
        default: begin
          wait_quiet();
          check_counters();
        end
      endcase

      // A reset of each domain in mid-traffic
      if (segment == 30 || segment == 60) begin
        count = rng.range(30, 90);
        for (int i = 0; i < count; i++)
          stim.queue_random_request();
        wait_core(rng.range(10, 90));
        if (segment == 30) begin
          core_reset_pulse();
          stim.request_queue.delete();
          stim.write_queue.delete();
          wait_quiet();
          stim.refresh_tiles();
        end else begin
          wait_ring_idle();
          ring_reset_pulse();
          ring_read(ADDR_CTRL, value);
        end
      end
    end
    credit_policy = CREDIT_AT_ONCE;
    request_gap   = 0;
    write_gap     = 0;
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : run
    longint lattice;
    longint offset_steps;
    logic [31:0] value;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("error_printed=%d", error_printed));
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    rng          = new(seed);
    drive_rng    = new(seed + 1000);
    report       = new(error_printed);
    model        = new(NUM_EVAL);
    stim         = new(rng, model);

    // The ring clock starts at 2% to 40% of its own period, half a step of
    // the lattice of edges that both clocks could share away from it. Both
    // resets last the specification's minimum of 8 ring cycles and 16 core
    // cycles.
    core_half_steps = half_period_steps(core_period);
    ring_half_steps = half_period_steps(ring_period);
    if (core_half_steps == 0 || ring_half_steps == 0) begin
      report.fail($sformatf("testbench: the periods %0.6f and %0.6f ns are not whole numbers of %0.1f ps steps",
                            core_period, ring_period, 2000.0 * STEP_NS));
      core_half_steps = 5000;
      ring_half_steps = 25200;
    end
    lattice = common_divisor(core_half_steps, ring_half_steps);
    if (lattice < 2)
      report.fail("testbench: the clocks share an edge at every step of the time precision");
    offset_steps = lattice * longint'(rng.range(int'(2 * ring_half_steps / 50 / lattice) + 1,
                                                int'(2 * ring_half_steps * 2 / 5 / lattice))) + lattice / 2;
    ring_offset  = real'(offset_steps) * STEP_NS;
    reset_length = 8.0 * ring_period > 16.0 * core_period ? 8.0 * ring_period : 16.0 * core_period;
    for (int i = 0; i < 64; i++)
      id_users[i] = 0;
    for (int i = 0; i < 32; i++)
      latency_histogram[i] = 0;
    $timeformat(-9, 3, "", 0);
    $display("NOTE  test %s seed %0d core period %0.4f ns ring period %0.4f ns ring offset %0.4f ns evaluators %0d",
             test_name, seed, core_period, ring_period, ring_offset, NUM_EVAL);
    if (model.self_check() != 0)
      report.fail("reference model self-check failed");
    options_ready = 1;

    // Both resets from power-up at their minimum length, then an access on
    // each interface in the first cycle after they end
    stim.queue_request(TILE_BLANK, LANES_RANDOM, 16'hFFFF);
    stim.queue_write(3'd5, 8'd0, '0);
    #(reset_length);
    @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    release_core_ports();
    repeat (3) @(posedge ring_clk);
    ring_read(ADDR_ID, value);
    if (value !== ID_BASE + 32'(NUM_EVAL))
      report.fail($sformatf("ID reads %08h", value));
    wait_quiet();

    case (test_name)
      "workload":    test_workload();
      "conflict":    test_conflict();
      "writes":      test_writes();
      "credits":     test_credits();
      "modes":       test_modes();
      "ring":        test_ring();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      default:       report.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    wait_ring_idle();
    if (lanes_unchecked > 0)
      report.note($sformatf("%0d lanes read rows of unknown contents and were not compared", lanes_unchecked));
    report.note($sformatf("%0d waves returned, %0d core resets", waves_returned, core_resets));
    finish_run();
  end

endmodule

// =============================================================================
// dsr_model_pkg.sv    Reference model of the depth/stencil reader
// =============================================================================

package dsr_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes, codes and register map
  // ---------------------------------------------------------------------------

  localparam int LANES        = 16;
  localparam int RB_ENTRIES   = 64;
  localparam int FINISH_EDGES = 7;
  localparam int READ_EDGES   = 2;
  localparam int CONFLICT_EDGES = 3;
  localparam int HISTORY      = 2048;

  localparam logic [2:0] MODE_NONE    = 3'd0;
  localparam logic [2:0] MODE_PLANE   = 3'd1;
  localparam logic [2:0] MODE_DELTA   = 3'd2;
  localparam logic [2:0] MODE_DELTA_S = 3'd3;
  localparam logic [2:0] MODE_RAW     = 3'd4;
  localparam logic [2:0] MODE_RAW_S   = 3'd5;

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] ID_BASE  = 32'h4453_5200;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_CREDIT_INIT    = 8'h02;
  localparam logic [7:0] ADDR_WAVES          = 8'h10;
  localparam logic [7:0] ADDR_BEATS          = 8'h11;
  localparam logic [7:0] ADDR_CONFLICT_BEATS = 8'h12;
  localparam logic [7:0] ADDR_WRITE_SLOTS    = 8'h13;
  localparam logic [7:0] ADDR_CREDIT_STALLS  = 8'h14;
  localparam logic [7:0] ADDR_PLANE_WAVES    = 8'h15;
  localparam logic [7:0] ADDR_NONE_READS     = 8'h16;
  localparam logic [7:0] ADDR_RB_HIGH_WATER  = 8'h17;

  localparam int CNT_WAVES          = 0;
  localparam int CNT_BEATS          = 1;
  localparam int CNT_CONFLICT_BEATS = 2;
  localparam int CNT_WRITE_SLOTS    = 3;
  localparam int CNT_CREDIT_STALLS  = 4;
  localparam int CNT_PLANE_WAVES    = 5;
  localparam int CNT_NONE_READS     = 6;
  localparam int CNT_RB_HIGH_WATER  = 7;

  localparam logic [1:0]  CTRL_RESET        = 2'b11;
  localparam logic [6:0]  CREDIT_INIT_RESET = 7'd16;

  // ---------------------------------------------------------------------------
  // Ring word
  // ---------------------------------------------------------------------------

  function automatic logic [47:0] ring_word(logic done, logic [5:0] hop, logic write, logic [7:0] addr,
                                            logic [31:0] data);
    return {done, hop, write, addr, data};
  endfunction

  function automatic bit is_mapped(logic [7:0] addr);
    return addr inside {ADDR_ID, ADDR_CTRL, ADDR_CREDIT_INIT} || (addr >= ADDR_WAVES && addr <= ADDR_RB_HIGH_WATER);
  endfunction

  // ---------------------------------------------------------------------------
  // Positions
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] pixel_x(logic [5:0] pixel);
    return pixel[2:0];
  endfunction

  function automatic logic [2:0] pixel_y(logic [5:0] pixel);
    return pixel[5:3];
  endfunction

  function automatic int pixel_bank(logic [5:0] pixel);
    logic [2:0] x = pixel_x(pixel);
    logic [2:0] y = pixel_y(pixel);
    return int'({y[1], x[1]});
  endfunction

  function automatic int pixel_place(logic [5:0] pixel);
    logic [2:0] x = pixel_x(pixel);
    logic [2:0] y = pixel_y(pixel);
    return int'({y[2], x[2]});
  endfunction

  function automatic int pixel_in_quad(logic [5:0] pixel);
    logic [2:0] x = pixel_x(pixel);
    logic [2:0] y = pixel_y(pixel);
    return int'({y[0], x[0]});
  endfunction

  // Inverse of the three functions above
  function automatic logic [5:0] make_pixel(int bank, int place, int quad_pixel);
    logic [1:0] b = 2'(bank);
    logic [1:0] q = 2'(place);
    logic [1:0] p = 2'(quad_pixel);
    logic [2:0] x = {q[0], b[0], p[0]};
    logic [2:0] y = {q[1], b[1], p[1]};
    return {y, x};
  endfunction

  function automatic int sample_dx(logic [5:0] pixel, logic [1:0] sample);
    int offset;
    case (sample)
      2'd0:    offset = 6;
      2'd1:    offset = 14;
      2'd2:    offset = 2;
      default: offset = 10;
    endcase
    return 16 * int'(pixel_x(pixel)) + offset;
  endfunction

  function automatic int sample_dy(logic [5:0] pixel, logic [1:0] sample);
    int offset;
    case (sample)
      2'd0:    offset = 2;
      2'd1:    offset = 6;
      2'd2:    offset = 10;
      default: offset = 14;
    endcase
    return 16 * int'(pixel_y(pixel)) + offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Plane evaluation
  // ---------------------------------------------------------------------------

  function automatic longint plane_sum(logic [31:0] z0, logic [23:0] dzdx, logic [23:0] dzdy, int dx, int dy);
    longint origin    = longint'({32'd0, z0});
    longint gradient_x = longint'($signed(dzdx));
    longint gradient_y = longint'($signed(dzdy));
    return origin + gradient_x * longint'(dx) + gradient_y * longint'(dy);
  endfunction

  // Fixed point with unit 2^-32 to FP32, round to nearest even, clamped to [0, 1]
  function automatic logic [31:0] fixed_to_fp32(longint sum);
    logic [31:0] magnitude;
    logic [24:0] kept;
    logic [31:0] dropped;
    logic [31:0] half;
    int          lead;
    int          shift;
    int          exponent;

    if (sum <= 0)
      return 32'h0000_0000;
    if (sum >= 64'sh1_0000_0000)
      return FP32_ONE;

    magnitude = sum[31:0];
    lead = 31;
    while (!magnitude[lead])
      lead--;
    exponent = 95 + lead;

    if (lead <= 23)
      return {1'b0, 8'(exponent), 23'(magnitude << (23 - lead))};

    shift   = lead - 23;
    kept    = 25'(magnitude >> shift);
    dropped = magnitude & ((32'd1 << shift) - 32'd1);
    half    = 32'd1 << (shift - 1);
    if (dropped > half || (dropped == half && kept[0]))
      kept = kept + 25'd1;
    if (kept[24]) begin
      exponent++;
      kept = kept >> 1;
    end
    return {1'b0, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] plane_depth(logic [127:0] header, logic [5:0] pixel, logic [1:0] sample);
    return fixed_to_fp32(plane_sum(header[63:32], header[87:64], header[119:96],
                                   sample_dx(pixel, sample), sample_dy(pixel, sample)));
  endfunction

  // ---------------------------------------------------------------------------
  // Rows and beats
  // ---------------------------------------------------------------------------

  function automatic bit mode_reads_payload(logic [2:0] mode);
    return mode inside {MODE_DELTA, MODE_DELTA_S, MODE_RAW, MODE_RAW_S};
  endfunction

  function automatic bit mode_is_none(logic [2:0] mode);
    return !(mode inside {MODE_PLANE, MODE_DELTA, MODE_DELTA_S, MODE_RAW, MODE_RAW_S});
  endfunction

  // Relative depth row of a lane, and its stencil row (-1 when it has none)
  function automatic void lane_rows(logic [2:0] mode, logic [5:0] pixel, logic [1:0] sample,
                                    output int depth_row, output int stencil_row);
    int place = pixel_place(pixel);
    stencil_row = -1;
    if (mode == MODE_DELTA)
      depth_row = 2 * place + int'(sample[1]);
    else
      depth_row = 4 * place + int'(sample);
    if (mode == MODE_RAW_S)
      stencil_row = 16 + place;
  endfunction

  function automatic int minimum_beats(logic [2:0] mode, int num_eval);
    if (mode == MODE_PLANE)
      return 16 / num_eval;
    if (mode == MODE_RAW_S)
      return 2;
    return 1;
  endfunction

  function automatic int wave_beats(logic [2:0] mode, logic [15:0] mask, logic [95:0] pixels,
                                    logic [31:0] samples, int num_eval);
    logic [19:0] occupied [4];
    int          most;
    int          depth_row;
    int          stencil_row;
    int          bank;

    if (mode == MODE_PLANE)
      return 16 / num_eval;
    if (!mode_reads_payload(mode))
      return 1;

    for (int b = 0; b < 4; b++)
      occupied[b] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        bank = pixel_bank(pixels[6*lane +: 6]);
        lane_rows(mode, pixels[6*lane +: 6], samples[2*lane +: 2], depth_row, stencil_row);
        occupied[bank][depth_row] = 1'b1;
        if (stencil_row >= 0)
          occupied[bank][stencil_row] = 1'b1;
      end
    end
    most = 1;
    for (int b = 0; b < 4; b++)
      if ($countones(occupied[b]) > most)
        most = $countones(occupied[b]);
    return most;
  endfunction

  // ---------------------------------------------------------------------------
  // One wave through the model
  // ---------------------------------------------------------------------------

  class dsr_wave;
    int          seq;
    logic [5:0]  id;
    logic [7:0]  tile;
    logic [15:0] mask;
    logic [95:0] pixel;
    logic [31:0] sample;

    logic [2:0]   mode;
    int           beats;
    int           minimum;
    int           remaining;
    logic [511:0] depth;
    logic [127:0] stencil;
    logic [15:0]  known;

    longint accept_edge;
    longint last_beat_edge;
    longint finish_edge;
    longint present_edge;
    bit     bypassed;
    bit     latency_candidate;

    function new(int seq, logic [157:0] request);
      this.seq            = seq;
      {id, tile, mask, pixel, sample} = request;
      mode                = MODE_NONE;
      beats               = 1;
      minimum             = 1;
      remaining           = 1;
      depth               = '0;
      stencil             = '0;
      known               = '1;
      accept_edge         = 0;
      last_beat_edge      = 0;
      finish_edge         = 0;
      present_edge        = 0;
      bypassed            = 0;
      latency_candidate   = 0;
    endfunction

    function int conflict_beats();
      return (beats > minimum) ? beats - minimum : 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Block model, stepped once per core_clk rising edge
  // ---------------------------------------------------------------------------

  class dsr_model;
    int num_eval;

    // Tile storage
    logic [127:0] header [256];
    bit           header_known [256];
    logic [127:0] payload [4][256];
    bit           payload_known [4][256];
    logic [2:0]   mode_table [256];

    // Registers
    logic [1:0]  ctrl;
    logic [6:0]  credit_init;
    logic [31:0] counter [8];

    // Conflict beats of each accepted wave, added at edge e + 3
    longint      conflict_edge [$];
    int          conflict_amount [$];

    // Intake
    dsr_wave progress [$];
    dsr_wave newcomer;
    bit      write_waiting;
    bit      last_was_write;
    longint  recent_write_edge [$];
    int      recent_write_bank [$];
    int      recent_write_row [$];

    // Pipeline and return buffer
    dsr_wave finishing [$];
    int      in_flight;
    dsr_wave buffer [$];
    dsr_wave reads [$];
    int      outstanding;

    // Values for the cycle after the last edge
    bit      ready_request;
    bit      ready_write;
    bit      can_request;
    dsr_wave presented;
    bit      credit_held;
    bit      drain_open;

    // Cases that a test must reach
    int      bypass_blocked_by_read [2];
    int      younger_first;
    int      tie_older_first;
    int      most_beats;

    // Register history, one entry per edge
    longint      history_edge [HISTORY];
    logic [31:0] history_value [HISTORY][11];
    longint      last_edge;

    function new(int num_eval);
      this.num_eval = num_eval;
      for (int row = 0; row < 256; row++) begin
        header[row]       = '0;
        header_known[row] = 0;
        mode_table[row]   = MODE_NONE;
        for (int b = 0; b < 4; b++) begin
          payload[b][row]       = '0;
          payload_known[b][row] = 0;
        end
      end
      for (int i = 0; i < HISTORY; i++)
        history_edge[i] = -1;
      bypass_blocked_by_read[0] = 0;
      bypass_blocked_by_read[1] = 0;
      younger_first             = 0;
      tie_older_first           = 0;
      most_beats                = 0;
      last_edge                 = 0;
      core_reset(0);
    endfunction

    // -------------------------------------------------------------------------
    // Reset and registers
    // -------------------------------------------------------------------------

    // Writes accepted shortly before a core reset may or may not reach the
    // SRAMs. Their rows are marked unknown.
    function void core_reset(longint clock_edge);
      while (recent_write_edge.size() > 0) begin
        if (recent_write_edge[0] + 64 >= clock_edge) begin
          if (recent_write_bank[0] == 4)
            header_known[recent_write_row[0]] = 0;
          else if (recent_write_bank[0] < 4)
            payload_known[recent_write_bank[0]][recent_write_row[0]] = 0;
        end
        void'(recent_write_edge.pop_front());
        void'(recent_write_bank.pop_front());
        void'(recent_write_row.pop_front());
      end
      for (int row = 0; row < 256; row++)
        mode_table[row] = MODE_NONE;

      ctrl               = CTRL_RESET;
      credit_init        = CREDIT_INIT_RESET;
      for (int i = 0; i < 8; i++)
        counter[i] = '0;
      conflict_edge.delete();
      conflict_amount.delete();

      progress.delete();
      newcomer       = null;
      write_waiting  = 0;
      last_was_write = 0;
      finishing.delete();
      in_flight      = 0;
      buffer.delete();
      reads.delete();
      outstanding    = 0;

      ready_request   = 0;
      ready_write     = 0;
      can_request     = 0;
      presented       = null;
      credit_held     = 1;
      drain_open      = 1;
    endfunction

    function logic [31:0] register_value(logic [7:0] addr);
      case (addr)
        ADDR_ID:          return ID_BASE + 32'(num_eval);
        ADDR_CTRL:        return {30'd0, ctrl};
        ADDR_CREDIT_INIT: return {25'd0, credit_init};
        default:
          if (addr >= ADDR_WAVES && addr <= ADDR_RB_HIGH_WATER)
            return counter[addr - ADDR_WAVES];
          else
            return '0;
      endcase
    endfunction

    function void register_write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CTRL:        ctrl = data[1:0];
        ADDR_CREDIT_INIT: credit_init = data[6:0];
        ADDR_RB_HIGH_WATER: counter[CNT_RB_HIGH_WATER] = {25'd0, data[6:0]};
        default:
          if (addr >= ADDR_WAVES && addr < ADDR_RB_HIGH_WATER)
            counter[addr - ADDR_WAVES] = data;
      endcase
    endfunction

    function void record(longint clock_edge);
      int slot = int'(clock_edge % HISTORY);
      history_edge[slot] = clock_edge;
      history_value[slot][0] = register_value(ADDR_ID);
      history_value[slot][1] = register_value(ADDR_CTRL);
      history_value[slot][2] = register_value(ADDR_CREDIT_INIT);
      for (int i = 0; i < 8; i++)
        history_value[slot][3 + i] = counter[i];
      last_edge = clock_edge;
    endfunction

    // A read may be performed at any core edge between first and last, and
    // returns the value that the register held after that edge.
    function bit read_possible(logic [7:0] addr, logic [31:0] value, longint first, longint last);
      int          slot;

      if (!is_mapped(addr))
        return value == 0;
      if (first < last_edge - HISTORY + 1)
        first = last_edge - HISTORY + 1;
      for (longint clock_edge = first; clock_edge <= last; clock_edge++) begin
        if (clock_edge < 0)
          continue;
        slot = int'(clock_edge % HISTORY);
        if (history_edge[slot] != clock_edge)
          continue;
        if (addr <= ADDR_CREDIT_INIT) begin
          if (value == history_value[slot][addr])
            return 1;
        end else if (value == history_value[slot][3 + addr - ADDR_WAVES]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Tiles
    // -------------------------------------------------------------------------

    function void tile_write(logic [2:0] bank, logic [7:0] row, logic [127:0] data, longint clock_edge);
      recent_write_edge.push_back(clock_edge);
      recent_write_bank.push_back(int'(bank));
      recent_write_row.push_back(int'(row));
      while (recent_write_edge.size() > 128) begin
        void'(recent_write_edge.pop_front());
        void'(recent_write_bank.pop_front());
        void'(recent_write_row.pop_front());
      end
      if (bank == 3'd4) begin
        header[row]       = data;
        header_known[row] = 1;
        mode_table[row]   = data[2:0];
      end else if (bank < 3'd4) begin
        payload[bank][row]       = data;
        payload_known[bank][row] = 1;
      end
    endfunction

    // Expected lanes of a wave against the tile contents of this moment
    function void evaluate(dsr_wave w);
      logic [127:0] word;
      logic [127:0] row_data;
      logic [127:0] stencil_data;
      logic [5:0]   pixel;
      logic [1:0]   sample;
      logic [31:0]  minimum_depth;
      logic [31:0]  lane_depth;
      logic [7:0]   lane_stencil;
      logic [7:0]   row_address;
      int           depth_row;
      int           stencil_row;
      int           bank;
      int           quad_pixel;
      int           field;
      bit           lane_known;

      w.mode    = mode_table[w.tile];
      word      = header[w.tile];
      w.beats   = wave_beats(w.mode, w.mask, w.pixel, w.sample, num_eval);
      w.minimum = minimum_beats(w.mode, num_eval);
      w.remaining = w.beats;
      minimum_depth = word[63:32];

      for (int lane = 0; lane < LANES; lane++) begin
        pixel        = w.pixel[6*lane +: 6];
        sample       = w.sample[2*lane +: 2];
        lane_depth   = '0;
        lane_stencil = '0;
        lane_known   = 1;

        if (!w.mask[lane]) begin
          lane_depth = '0;
        end else if (mode_is_none(w.mode)) begin
          lane_depth = FP32_ONE;
        end else if (w.mode == MODE_PLANE) begin
          lane_known   = header_known[w.tile];
          lane_depth   = plane_depth(word, pixel, sample);
          lane_stencil = word[23:16];
        end else begin
          bank       = pixel_bank(pixel);
          quad_pixel = pixel_in_quad(pixel);
          lane_rows(w.mode, pixel, sample, depth_row, stencil_row);
          row_address = word[15:8] + 8'(depth_row);
          row_data    = payload[bank][row_address];
          lane_known  = header_known[w.tile] && payload_known[bank][row_address];
          case (w.mode)
            MODE_DELTA: begin
              field        = 2 * quad_pixel + int'(sample[0]);
              lane_depth   = minimum_depth + {16'd0, row_data[16*field +: 16]};
              lane_stencil = word[23:16];
            end
            MODE_DELTA_S: begin
              lane_depth   = minimum_depth + {16'd0, row_data[16*quad_pixel +: 16]};
              lane_stencil = row_data[64 + 16*quad_pixel +: 8];
            end
            MODE_RAW: begin
              lane_depth   = row_data[32*quad_pixel +: 32];
              lane_stencil = word[23:16];
            end
            default: begin
              lane_depth   = row_data[32*quad_pixel +: 32];
              row_address  = word[15:8] + 8'(stencil_row);
              stencil_data = payload[bank][row_address];
              lane_known   = lane_known && payload_known[bank][row_address];
              lane_stencil = stencil_data[8*(4*quad_pixel + int'(sample)) +: 8];
            end
          endcase
        end
        w.depth[32*lane +: 32] = lane_depth;
        w.stencil[8*lane +: 8] = lane_stencil;
        w.known[lane]          = lane_known;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle step
    // -------------------------------------------------------------------------

    function int beats_left();
      int total = 0;
      foreach (progress[i])
        total += progress[i].remaining;
      return total;
    endfunction

    function bit quiet();
      return progress.size() == 0 && newcomer == null && !write_waiting && finishing.size() == 0 &&
             in_flight == 0 && buffer.size() == 0 && reads.size() == 0;
    endfunction

    function void issue_beat(dsr_wave w, longint clock_edge);
      w.remaining--;
      if (ctrl[0])
        counter[CNT_BEATS]++;
      if (w.remaining == 0) begin
        foreach (progress[i])
          if (progress[i] == w) begin
            progress.delete(i);
            break;
          end
        w.last_beat_edge = clock_edge;
        w.finish_edge    = clock_edge + FINISH_EDGES;
        finishing.push_back(w);
      end
    endfunction

    // One rising edge of core_clk. Inputs are the values sampled at the edge,
    // active is 0 while the domain holds its ports at 0 for a reset.
    function void step(longint clock_edge, bit active,
                       bit req_valid, bit req_fire, dsr_wave accepted,
                       bit wr_valid, bit wr_fire, logic [2:0] wr_bank, logic [7:0] wr_row,
                       logic [127:0] wr_data, bit credit);
      dsr_wave chosen;
      dsr_wave fin;
      dsr_wave read;
      bit      held_before;
      bit      rule_a;
      bit      rule_c;
      bit      rule_d;
      bit      presenting;
      int      entries_before;
      int      reads_before;
      longint  newest_read;

      presented       = null;
      newest_read     = reads.size() > 0 ? reads[reads.size() - 1].present_edge : 0;

      // RB_HIGH_WATER takes the occupancy after the previous edge, whatever
      // COUNT_EN holds (interface specification, section 8)
      if (buffer.size() > counter[CNT_RB_HIGH_WATER])
        counter[CNT_RB_HIGH_WATER] = 32'(buffer.size());

      // CONFLICT_BEATS adds all conflict beats of a wave accepted at edge e at
      // edge e + 3, under COUNT_EN of the cycle that ends there
      while (conflict_edge.size() > 0 && conflict_edge[0] <= clock_edge) begin
        if (conflict_edge[0] == clock_edge && ctrl[0])
          counter[CNT_CONFLICT_BEATS] += 32'(conflict_amount[0]);
        void'(conflict_edge.pop_front());
        void'(conflict_amount.pop_front());
      end

      // Beat or write slot
      if (newcomer != null) begin
        issue_beat(newcomer, clock_edge);
      end else if (progress.size() > 0) begin
        chosen = progress[0];
        foreach (progress[i])
          if (progress[i].remaining < chosen.remaining)
            chosen = progress[i];
        if (progress.size() == 2 && chosen != progress[0])
          younger_first++;
        if (progress.size() == 2 && progress[0].remaining == progress[1].remaining)
          tie_older_first++;
        issue_beat(chosen, clock_edge);
      end else if (write_waiting) begin
        write_waiting = 0;
        if (ctrl[0])
          counter[CNT_WRITE_SLOTS]++;
      end
      newcomer = null;

      // Return path, decided on the state before this edge
      entries_before = buffer.size();
      reads_before   = reads.size();
      held_before    = outstanding + reads_before < int'(credit_init);
      fin = null;
      if (finishing.size() > 0 && finishing[0].finish_edge == clock_edge)
        fin = finishing.pop_front();

      if ((fin != null || entries_before > 0) && !held_before && ctrl[0])
        counter[CNT_CREDIT_STALLS]++;

      if (reads.size() > 0 && reads[0].present_edge == clock_edge)
        presented = reads.pop_front();

      if (fin != null) begin
        in_flight--;
        if (entries_before == 0 && reads_before == 0 && held_before && ctrl[1]) begin
          fin.bypassed     = 1;
          fin.present_edge = clock_edge;
          presented        = fin;
        end else begin
          if (entries_before == 0 && reads_before > 0 && held_before && ctrl[1])
            bypass_blocked_by_read[newest_read == clock_edge + 1 ? 0 : 1]++;
          buffer.push_back(fin);
        end
      end else if (entries_before > 0 && held_before) begin
        read = buffer.pop_front();
        read.present_edge = clock_edge + READ_EDGES;
        reads.push_back(read);
      end

      presenting = presented != null;
      if (credit && outstanding > 0)
        outstanding--;
      if (presenting)
        outstanding++;

      // Acceptances
      if (req_fire && accepted != null) begin
        evaluate(accepted);
        accepted.accept_edge = clock_edge;
        if (accepted.beats > most_beats)
          most_beats = accepted.beats;
        accepted.latency_candidate =
          ((accepted.mode inside {MODE_DELTA, MODE_DELTA_S, MODE_RAW} && accepted.beats == 1) ||
           (accepted.mode == MODE_RAW_S && accepted.beats == 2)) &&
          buffer.size() == 0 && reads.size() == 0 && !write_waiting;
        progress.push_back(accepted);
        newcomer       = accepted;
        in_flight++;
        last_was_write = 0;
        if (ctrl[0]) begin
          counter[CNT_WAVES]++;
          if (accepted.mode == MODE_PLANE)
            counter[CNT_PLANE_WAVES]++;
          if (mode_is_none(accepted.mode))
            counter[CNT_NONE_READS]++;
        end
        conflict_edge.push_back(clock_edge + CONFLICT_EDGES);
        conflict_amount.push_back(accepted.conflict_beats());
      end
      if (wr_fire) begin
        tile_write(wr_bank, wr_row, wr_data, clock_edge);
        write_waiting  = 1;
        last_was_write = 1;
        foreach (progress[i])
          progress[i].latency_candidate = 0;
      end

      // Ports for the cycle after this edge
      credit_held = outstanding + reads.size() < int'(credit_init);
      if (req_fire && accepted != null)
        rule_a = progress.size() == 1;
      else
        rule_a = beats_left() <= 1;
      rule_c = buffer.size() + in_flight + 1 <= RB_ENTRIES;
      // The drain rule is registered beside the return buffer, so it takes
      // the state after the previous edge.
      rule_d     = drain_open;
      drain_open = !((buffer.size() + reads.size()) > 0 && credit_held);
      can_request   = rule_a && rule_c && rule_d && active;
      ready_write   = active && !write_waiting && wr_valid && !(req_valid && can_request && last_was_write);
      ready_request = can_request && !write_waiting && !ready_write;

      record(clock_edge);
    endfunction

    // -------------------------------------------------------------------------
    // Self-check of the arithmetic, values worked by hand
    // -------------------------------------------------------------------------

    function int fixed_case(longint sum, logic [31:0] expected);
      if (fixed_to_fp32(sum) === expected)
        return 0;
      $display("ERROR model self-check: fixed %0d gives %08h, expected %08h", sum, fixed_to_fp32(sum), expected);
      return 1;
    endfunction

    function int self_check();
      int errors = 0;

      errors += fixed_case(64'sh0_8000_0000,  32'h3F00_0000);   // 2^31 is 0.5
      errors += fixed_case(64'sh0_FFFF_FFFF,  32'h3F80_0000);   // rounds up into 1.0
      errors += fixed_case(64'sh1_0000_0000,  32'h3F80_0000);   // clamped
      errors += fixed_case(64'sh1_7FFF_0000,  32'h3F80_0000);
      errors += fixed_case(-64'sd1,           32'h0000_0000);   // negative
      errors += fixed_case(-64'sd2000000000,  32'h0000_0000);
      errors += fixed_case(64'sd0,            32'h0000_0000);
      errors += fixed_case(64'sd1,            32'h2F80_0000);   // 2^-32, exponent 95
      errors += fixed_case(64'sh0_0080_0000,  32'h3B00_0000);   // 2^23, exact
      errors += fixed_case(64'sh0_0300_0001,  32'h3C40_0000);   // 26 bits, drops a one below half
      errors += fixed_case(64'sh0_8000_0080,  32'h3F00_0000);   // tie, even mantissa stays
      errors += fixed_case(64'sh0_8000_0180,  32'h3F00_0002);   // tie, odd mantissa rounds up
      errors += fixed_case(64'sh0_8000_0081,  32'h3F00_0001);   // above the tie
      errors += fixed_case(64'sh0_FFFF_FF80,  32'h3F80_0000);   // tie at the top, carry into the exponent

      // z0 = 0.5, dzdx = -1 per 1/16 pixel, pixel (3, 5) sample 1 is at dx 62, dy 86
      if (plane_sum(32'h8000_0000, 24'hFF_FFFF, 24'h00_0002, sample_dx(6'o53, 2'd1), sample_dy(6'o53, 2'd1))
          != 64'sh8000_0000 - 62 + 2 * 86) begin
        $display("ERROR model self-check: plane sum");
        errors++;
      end

      // Most negative gradients at the far corner
      if (plane_sum(32'd0, 24'h80_0000, 24'h80_0000, 126, 126) != -64'sd2113929216) begin
        $display("ERROR model self-check: plane sum at the far corner");
        errors++;
      end

      // Positions: pixel (5, 6) is quad (2, 3), bank {1, 0}, place {1, 1}, pixel in quad {0, 1}
      if (pixel_bank(6'o65) != 2 || pixel_place(6'o65) != 3 || pixel_in_quad(6'o65) != 1 ||
          make_pixel(2, 3, 1) != 6'o65) begin
        $display("ERROR model self-check: pixel position");
        errors++;
      end

      // Worst RAW_S wave: every lane in bank 1, each place and sample once
      begin
        logic [95:0] pixels;
        logic [31:0] samples;
        for (int lane = 0; lane < LANES; lane++) begin
          pixels[6*lane +: 6]  = make_pixel(1, lane / 4, lane % 4);
          samples[2*lane +: 2] = 2'(lane % 4);
        end
        if (wave_beats(MODE_RAW_S, 16'hFFFF, pixels, samples, 4) != 20 ||
            wave_beats(MODE_RAW, 16'hFFFF, pixels, samples, 4) != 16 ||
            wave_beats(MODE_DELTA, 16'hFFFF, pixels, samples, 4) != 8 ||
            wave_beats(MODE_RAW_S, 16'h0000, pixels, samples, 4) != 1 ||
            wave_beats(MODE_PLANE, 16'h0000, pixels, samples, 8) != 2) begin
          $display("ERROR model self-check: beat counts");
          errors++;
        end
      end
      return errors;
    endfunction
  endclass

endpackage

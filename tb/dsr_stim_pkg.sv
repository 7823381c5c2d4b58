// =============================================================================
// dsr_stim_pkg.sv    Stimulus for the depth/stencil reader testbench
// =============================================================================

package dsr_stim_pkg;

  import dsr_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, for the same stimulus from a seed in every simulator
  class dsr_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, 32'(seed)};
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Error reports
  // ---------------------------------------------------------------------------

  class dsr_report;
    int     errors;
    int     printed;
    longint core_edge;
    longint ring_edge;

    function new(int printed);
      this.printed = printed;
      errors       = 0;
      core_edge    = 0;
      ring_edge    = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= printed)
        $display("ERROR %0t ns core edge %0d ring edge %0d: %s", $realtime, core_edge, ring_edge, message);
    endfunction

    function void note(string message);
      $display("NOTE  %0t ns core edge %0d: %s", $realtime, core_edge, message);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Requests and tile writes
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]  wave;
    logic [7:0]  tile;
    logic [15:0] mask;
    logic [95:0] pixel;
    logic [31:0] sample;
  } request_t;

  typedef struct packed {
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [127:0] data;
  } tile_write_t;

  typedef enum int {
    LANES_FREE,        // one row per bank, four banks
    LANES_RANDOM,      // anything
    LANES_ONE_BANK,    // every lane in one bank
    LANES_WORST        // every row of one bank
  } lanes_kind_t;

  localparam logic [7:0] TILE_BLANK     = 8'h00;
  localparam logic [7:0] TILE_NONE      = 8'h01;
  localparam logic [7:0] TILE_PLANE_A   = 8'h11;
  localparam logic [7:0] TILE_PLANE_B   = 8'h12;
  localparam logic [7:0] TILE_PLANE_C   = 8'h13;
  localparam logic [7:0] TILE_DELTA_A   = 8'h21;
  localparam logic [7:0] TILE_DELTA_B   = 8'h22;
  localparam logic [7:0] TILE_DELTA_S_A = 8'h31;
  localparam logic [7:0] TILE_DELTA_S_B = 8'h32;
  localparam logic [7:0] TILE_RAW_A     = 8'h41;
  localparam logic [7:0] TILE_RAW_B     = 8'h42;
  localparam logic [7:0] TILE_RAW_S_A   = 8'h51;
  localparam logic [7:0] TILE_RAW_S_B   = 8'h52;
  localparam logic [7:0] TILE_MODE_6    = 8'h61;
  localparam logic [7:0] TILE_MODE_7    = 8'h71;

  function automatic logic [127:0] header_word(logic [2:0] mode, logic [7:0] pointer, logic [7:0] stencil,
                                               logic [31:0] z0_or_min, logic [31:0] dzdx_or_max,
                                               logic [23:0] dzdy, logic [31:0] filler);
    logic [127:0] word;
    word          = '0;
    word[2:0]     = mode;
    word[7:3]     = filler[4:0];
    word[15:8]    = pointer;
    word[23:16]   = stencil;
    word[31:24]   = filler[12:5];
    word[63:32]   = z0_or_min;
    word[95:64]   = dzdx_or_max;
    word[119:96]  = dzdy;
    word[127:120] = filler[20:13];
    return word;
  endfunction

  function automatic int rows_of_mode(logic [2:0] mode);
    case (mode)
      MODE_DELTA:             return 8;
      MODE_DELTA_S, MODE_RAW: return 16;
      MODE_RAW_S:             return 20;
      default:                return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Waves and tiles for the tests
  // ---------------------------------------------------------------------------

  class dsr_stimulus;
    dsr_random   rng;
    dsr_model    model;
    request_t    request_queue [$];
    tile_write_t write_queue [$];
    logic [2:0]  tile_mode [256];
    logic [7:0]  tiles_of_mode [8][$];

    function new(dsr_random rng, dsr_model model);
      this.rng   = rng;
      this.model = model;
      for (int i = 0; i < 256; i++)
        tile_mode[i] = MODE_NONE;
    endfunction

    // Lanes of one wave. LANES_FREE groups the lanes by four into four banks
    // with one row each. DELTA, DELTA_S and RAW waves then take one beat and
    // RAW_S waves two.
    function void make_lanes(logic [2:0] mode, lanes_kind_t kind, output logic [95:0] pixel,
                             output logic [31:0] sample);
      int banks [4];
      int place;
      int chosen_sample;
      int bank;
      int other;
      int swap;

      for (int i = 0; i < 4; i++)
        banks[i] = i;
      for (int i = 3; i > 0; i--) begin
        other        = rng.below(i + 1);
        swap         = banks[i];
        banks[i]     = banks[other];
        banks[other] = swap;
      end

      case (kind)
        LANES_FREE: begin
          for (int group = 0; group < 4; group++) begin
            place         = rng.below(4);
            chosen_sample = rng.below(4);
            for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
              pixel[6*lane +: 6] = make_pixel(banks[group], place, rng.below(4));
              if (mode == MODE_DELTA)
                sample[2*lane +: 2] = {chosen_sample[1], 1'(rng.below(2))};
              else
                sample[2*lane +: 2] = 2'(chosen_sample);
            end
          end
        end
        LANES_ONE_BANK: begin
          bank = rng.below(4);
          for (int lane = 0; lane < LANES; lane++) begin
            pixel[6*lane +: 6]  = make_pixel(bank, rng.below(4), rng.below(4));
            sample[2*lane +: 2] = 2'(rng.below(4));
          end
        end
        LANES_WORST: begin
          bank = rng.below(4);
          for (int lane = 0; lane < LANES; lane++) begin
            pixel[6*lane +: 6]  = make_pixel(bank, lane / 4, rng.below(4));
            sample[2*lane +: 2] = 2'(lane % 4);
          end
        end
        default: begin
          for (int lane = 0; lane < LANES; lane++) begin
            pixel[6*lane +: 6]  = 6'(rng.below(64));
            sample[2*lane +: 2] = 2'(rng.below(4));
          end
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Tiles
    // -------------------------------------------------------------------------

    function void queue_write(logic [2:0] bank, logic [7:0] row, logic [127:0] data);
      tile_write_t write;
      write.bank = bank;
      write.row  = row;
      write.data = data;
      write_queue.push_back(write);
    endfunction

    function void queue_header(logic [7:0] tile, logic [127:0] word);
      queue_write(3'd4, tile, word);
      tile_mode[tile] = word[2:0];
    endfunction

    function logic [127:0] random_header(logic [2:0] mode, logic [7:0] pointer);
      logic [31:0] minimum;
      minimum = rng.chance(20) ? (32'hFFFF_0000 | (rng.next() & 32'h0000_FFFF)) : rng.next();
      return header_word(mode, pointer, 8'(rng.next()), minimum, rng.next(), 24'(rng.next()), rng.next());
    endfunction

    function void queue_payload(logic [7:0] pointer, int rows);
      for (int row = 0; row < rows; row++)
        for (int bank = 0; bank < 4; bank++)
          queue_write(3'(bank), pointer + 8'(row), rng.wide());
    endfunction

    function void add_tile(logic [7:0] tile, logic [2:0] mode, logic [7:0] pointer, bit with_payload);
      if (with_payload && rows_of_mode(mode) > 0)
        queue_payload(pointer, rows_of_mode(mode));
      queue_header(tile, random_header(mode, pointer));
      tiles_of_mode[mode].push_back(tile);
    endfunction

    // Plane headers from random gradients to the largest magnitudes, clamps,
    // a zero sum and rounding ties
    function logic [127:0] plane_header(int kind);
      logic [31:0] z0;
      logic [23:0] dzdx;
      logic [23:0] dzdy;
      case (kind)
        0:  begin z0 = rng.next();     dzdx = 24'(rng.next());                     dzdy = 24'(rng.next()); end
        1:  begin z0 = rng.next();     dzdx = 24'(rng.range(-4000, 4000));         dzdy = 24'(rng.range(-4000, 4000)); end
        2:  begin z0 = 32'hFFFF_FFFF;  dzdx = 24'h7F_FFFF;                         dzdy = 24'h7F_FFFF; end
        3:  begin z0 = 32'h0000_0000;  dzdx = 24'h80_0000;                         dzdy = 24'h80_0000; end
        4:  begin z0 = 32'hFFFF_FFFA;  dzdx = 24'd1;                               dzdy = 24'd0; end
        5:  begin z0 = 32'd102;        dzdx = 24'hFF_FFFF;                         dzdy = 24'd0; end
        6:  begin z0 = 32'h8000_0080;  dzdx = 24'd0;                               dzdy = 24'd0; end
        7:  begin z0 = 32'h8000_0180;  dzdx = 24'd0;                               dzdy = 24'd0; end
        8:  begin z0 = 32'hFFFF_FF80;  dzdx = 24'd0;                               dzdy = 24'd0; end
        9:  begin z0 = 32'h0000_0001;  dzdx = 24'd0;                               dzdy = 24'd0; end
        10: begin z0 = 32'h7FFF_FF00;  dzdx = 24'd2;                               dzdy = 24'hFF_FFFE; end
        default: begin z0 = 32'd0;     dzdx = 24'd0;                               dzdy = 24'd0; end
      endcase
      return header_word(MODE_PLANE, 8'(rng.next()), 8'(rng.next()), z0, {8'(rng.next()), dzdx}, dzdy, rng.next());
    endfunction

    function void add_plane_tile(logic [7:0] tile, int kind);
      queue_header(tile, plane_header(kind));
      tiles_of_mode[MODE_PLANE].push_back(tile);
    endfunction

    function void add_standard_tiles();
      add_tile(TILE_DELTA_A,   MODE_DELTA,   8'd64,  1);
      add_tile(TILE_DELTA_B,   MODE_DELTA,   8'd72,  1);
      add_tile(TILE_DELTA_S_A, MODE_DELTA_S, 8'd80,  1);
      add_tile(TILE_DELTA_S_B, MODE_DELTA_S, 8'd8,   1);
      add_tile(TILE_RAW_A,     MODE_RAW,     8'd96,  1);
      add_tile(TILE_RAW_B,     MODE_RAW,     8'd112, 1);
      add_tile(TILE_RAW_S_A,   MODE_RAW_S,   8'd128, 1);
      add_tile(TILE_RAW_S_B,   MODE_RAW_S,   8'd244, 1);
      add_tile(TILE_NONE,      MODE_NONE,    8'd0,   0);
      add_tile(TILE_MODE_6,    3'd6,         8'd64,  0);
      add_tile(TILE_MODE_7,    3'd7,         8'd96,  0);
      add_plane_tile(TILE_PLANE_A, 0);
      add_plane_tile(TILE_PLANE_B, 1);
      add_plane_tile(TILE_PLANE_C, 10);
      tiles_of_mode[MODE_NONE].push_back(TILE_BLANK);
    endfunction

    function void add_small_tiles();
      add_tile(TILE_DELTA_A, MODE_DELTA, 8'd64,  1);
      add_tile(TILE_RAW_A,   MODE_RAW,   8'd96,  1);
      add_tile(TILE_RAW_S_A, MODE_RAW_S, 8'd128, 1);
      add_plane_tile(TILE_PLANE_A, 0);
      tiles_of_mode[MODE_NONE].push_back(TILE_BLANK);
    endfunction

    function bit rows_known(logic [7:0] pointer, int rows);
      for (int row = 0; row < rows; row++)
        for (int bank = 0; bank < 4; bank++)
          if (!model.payload_known[bank][pointer + 8'(row)])
            return 0;
      return 1;
    endfunction

    // A header of any mode whose payload rows are all written
    function logic [127:0] usable_header(logic [2:0] mode);
      logic [7:0] pointers [8] = '{8'd64, 8'd72, 8'd80, 8'd96, 8'd112, 8'd128, 8'd244, 8'd8};
      logic [7:0] pointer;
      if (mode == MODE_PLANE)
        return plane_header(rng.below(12));
      for (int attempt = 0; attempt < 16; attempt++) begin
        pointer = pointers[rng.below(8)];
        if (rows_known(pointer, rows_of_mode(mode)))
          return random_header(mode, pointer);
      end
      return random_header(MODE_NONE, 8'd0);
    endfunction

    // Rows and headers that a core reset may have left unknown are written again
    function void refresh_tiles();
      logic [7:0]   tiles [14] = '{TILE_DELTA_A, TILE_DELTA_B, TILE_DELTA_S_A, TILE_DELTA_S_B, TILE_RAW_A,
                                   TILE_RAW_B, TILE_RAW_S_A, TILE_RAW_S_B, TILE_NONE, TILE_MODE_6, TILE_MODE_7,
                                   TILE_PLANE_A, TILE_PLANE_B, TILE_PLANE_C};
      logic [7:0]   pointers [8] = '{8'd64, 8'd72, 8'd80, 8'd8, 8'd96, 8'd112, 8'd128, 8'd244};
      logic [127:0] word;

      foreach (pointers[i])
        for (int row = 0; row < 20; row++)
          for (int bank = 0; bank < 4; bank++)
            if (!model.payload_known[bank][pointers[i] + 8'(row)])
              queue_write(3'(bank), pointers[i] + 8'(row), rng.wide());
      foreach (tiles[i]) begin
        word = model.header[tiles[i]];
        if (!model.header_known[tiles[i]])
          word = random_header(tile_mode[tiles[i]], 8'd64);
        queue_header(tiles[i], word);
      end
    endfunction

    // Tile writes on the rows and headers that the waves are reading
    function void queue_random_tile_write();
      logic [7:0]   tiles [11] = '{TILE_DELTA_A, TILE_DELTA_B, TILE_DELTA_S_A, TILE_DELTA_S_B, TILE_RAW_A,
                                   TILE_RAW_B, TILE_RAW_S_A, TILE_RAW_S_B, TILE_PLANE_A, TILE_PLANE_B,
                                   TILE_PLANE_C};
      logic [7:0]   tile;
      logic [127:0] word;
      int           rows;

      tile = tiles[rng.below(11)];
      word = model.header[tile];
      case (rng.below(10))
        0, 1, 2, 3: begin
          rows = rows_of_mode(tile_mode[tile]);
          if (rows == 0)
            rows = 20;
          queue_write(3'(rng.below(4)), word[15:8] + 8'(rng.below(rows)), rng.wide());
        end
        4, 5: queue_header(tile, usable_header(random_mode()));
        6, 7: begin
          word[23:16]  = 8'(rng.next());
          word[63:32]  = rng.next();
          word[127:96] = rng.next();
          queue_header(tile, word);
        end
        default: queue_write(3'(rng.range(5, 7)), 8'(rng.next()), rng.wide());
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Waves
    // -------------------------------------------------------------------------

    function logic [7:0] pick_tile(logic [2:0] mode);
      if (tiles_of_mode[mode].size() == 0)
        return TILE_BLANK;
      return tiles_of_mode[mode][rng.below(tiles_of_mode[mode].size())];
    endfunction

    function logic [15:0] random_mask();
      case (rng.below(8))
        0:       return 16'h0000;
        1:       return 16'(1) << rng.below(16);
        2, 3:    return 16'(rng.next());
        default: return 16'hFFFF;
      endcase
    endfunction

    function lanes_kind_t random_kind();
      case (rng.below(10))
        0, 1, 2: return LANES_FREE;
        3:       return LANES_ONE_BANK;
        4:       return LANES_WORST;
        default: return LANES_RANDOM;
      endcase
    endfunction

    function logic [2:0] random_mode();
      case (rng.below(12))
        0:       return MODE_NONE;
        1, 2:    return MODE_PLANE;
        3, 4:    return MODE_DELTA;
        5, 6:    return MODE_DELTA_S;
        7, 8:    return MODE_RAW;
        9, 10:   return MODE_RAW_S;
        default: return rng.chance(50) ? 3'd6 : 3'd7;
      endcase
    endfunction

    function void queue_request(logic [7:0] tile, lanes_kind_t kind, logic [15:0] mask);
      request_t request;
      request.wave = '0;
      request.tile = tile;
      request.mask = mask;
      make_lanes(tile_mode[tile], kind, request.pixel, request.sample);
      request_queue.push_back(request);
    endfunction

    function void queue_random_request();
      queue_request(pick_tile(random_mode()), random_kind(), random_mask());
    endfunction

    // One-beat DELTA, DELTA_S and RAW waves and two-beat RAW_S waves
    function void queue_light_wave();
      case (rng.below(4))
        0:       queue_request(pick_tile(MODE_DELTA), LANES_FREE, 16'hFFFF);
        1:       queue_request(pick_tile(MODE_DELTA_S), LANES_FREE, 16'hFFFF);
        2:       queue_request(pick_tile(MODE_RAW), LANES_FREE, 16'hFFFF);
        default: queue_request(pick_tile(MODE_RAW_S), LANES_FREE, 16'hFFFF);
      endcase
    endfunction

    function void queue_stream(int count, logic [2:0] mode_a, logic [2:0] mode_b);
      for (int i = 0; i < count; i++)
        queue_request(pick_tile(rng.chance(50) ? mode_a : mode_b), LANES_FREE, 16'hFFFF);
    endfunction
  endclass

endpackage

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=ring_reset",
       "+test=reset_sweep",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=stalls"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/dsr_model_pkg.sv b/model/dsr_model_pkg.sv
--- a/model/dsr_model_pkg.sv
+++ b/model/dsr_model_pkg.sv
@@ -36,6 +36,8 @@
   localparam logic [7:0] ADDR_PLANE_WAVES    = 8'h15;
   localparam logic [7:0] ADDR_NONE_READS     = 8'h16;
   localparam logic [7:0] ADDR_RB_HIGH_WATER  = 8'h17;
+  localparam logic [7:0] ADDR_REQ_STALLS     = 8'h18;
+  localparam logic [7:0] ADDR_WR_STALLS      = 8'h19;
 
   localparam int CNT_WAVES          = 0;
   localparam int CNT_BEATS          = 1;
@@ -45,6 +47,12 @@
   localparam int CNT_PLANE_WAVES    = 5;
   localparam int CNT_NONE_READS     = 6;
   localparam int CNT_RB_HIGH_WATER  = 7;
+  localparam int CNT_REQ_STALLS     = 8;
+  localparam int CNT_WR_STALLS      = 9;
+  localparam int COUNTERS           = 10;
+
+  // History columns: ID, CTRL, CREDIT_INIT and the counters
+  localparam int COLUMNS            = 3 + COUNTERS;
 
   localparam logic [1:0]  CTRL_RESET        = 2'b11;
   localparam logic [6:0]  CREDIT_INIT_RESET = 7'd16;
@@ -59,7 +67,7 @@
   endfunction
 
   function automatic bit is_mapped(logic [7:0] addr);
-    return addr inside {ADDR_ID, ADDR_CTRL, ADDR_CREDIT_INIT} || (addr >= ADDR_WAVES && addr <= ADDR_RB_HIGH_WATER);
+    return addr inside {ADDR_ID, ADDR_CTRL, ADDR_CREDIT_INIT} || (addr >= ADDR_WAVES && addr <= ADDR_WR_STALLS);
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -308,12 +316,27 @@
     // Registers
     logic [1:0]  ctrl;
     logic [6:0]  credit_init;
-    logic [31:0] counter [8];
+    logic [31:0] counter [COUNTERS];
 
     // Conflict beats of each accepted wave, added at edge e + 3
     longint      conflict_edge [$];
     int          conflict_amount [$];
 
+    // Events counted at the next edge and at the one after it
+    int          due_next [COUNTERS];
+    int          due_later [COUNTERS];
+
+    // Stalls of the cycle that ended at the last edge
+    bit          request_stalled;
+    bit          write_stalled;
+    bit          stalls_armed;
+
+    // Ring writes placed at the core edge that ends their access cycle
+    longint      timed_edge [$];
+    logic [7:0]  timed_addr [$];
+    logic [31:0] timed_data [$];
+    int          timed_late;
+
     // Intake
     dsr_wave progress [$];
     dsr_wave newcomer;
@@ -343,10 +366,17 @@
     int      younger_first;
     int      tie_older_first;
     int      most_beats;
+    int      write_met_stall [2];
+    int      enable_met_stall [2];
+    int      write_lost_turn;
+    int      enable_met_conflict [2];
+    int      write_met_conflict;
+    int      write_met_rise;
+    int      rise_uncounted;
 
     // Register history, one entry per edge
     longint      history_edge [HISTORY];
-    logic [31:0] history_value [HISTORY][11];
+    logic [31:0] history_value [HISTORY][COLUMNS];
     longint      last_edge;
 
     function new(int num_eval);
@@ -367,6 +397,17 @@
       younger_first             = 0;
       tie_older_first           = 0;
       most_beats                = 0;
+      write_met_stall[0]        = 0;
+      write_met_stall[1]        = 0;
+      enable_met_stall[0]       = 0;
+      enable_met_stall[1]       = 0;
+      write_lost_turn           = 0;
+      enable_met_conflict[0]    = 0;
+      enable_met_conflict[1]    = 0;
+      write_met_conflict        = 0;
+      write_met_rise            = 0;
+      rise_uncounted            = 0;
+      timed_late                = 0;
       last_edge                 = 0;
       core_reset(0);
     endfunction
@@ -394,10 +435,17 @@
 
       ctrl               = CTRL_RESET;
       credit_init        = CREDIT_INIT_RESET;
-      for (int i = 0; i < 8; i++)
+      for (int i = 0; i < COUNTERS; i++)
         counter[i] = '0;
       conflict_edge.delete();
       conflict_amount.delete();
+      for (int i = 0; i < COUNTERS; i++) begin
+        due_next[i]  = 0;
+        due_later[i] = 0;
+      end
+      request_stalled        = 0;
+      write_stalled          = 0;
+      stalls_armed           = 0;
 
       progress.delete();
       newcomer       = null;
@@ -423,7 +471,7 @@
         ADDR_CTRL:        return {30'd0, ctrl};
         ADDR_CREDIT_INIT: return {25'd0, credit_init};
         default:
-          if (addr >= ADDR_WAVES && addr <= ADDR_RB_HIGH_WATER)
+          if (addr >= ADDR_WAVES && addr <= ADDR_WR_STALLS)
             return counter[addr - ADDR_WAVES];
           else
             return '0;
@@ -436,7 +484,7 @@
         ADDR_CREDIT_INIT: credit_init = data[6:0];
         ADDR_RB_HIGH_WATER: counter[CNT_RB_HIGH_WATER] = {25'd0, data[6:0]};
         default:
-          if (addr >= ADDR_WAVES && addr < ADDR_RB_HIGH_WATER)
+          if (addr >= ADDR_WAVES && addr <= ADDR_WR_STALLS)
             counter[addr - ADDR_WAVES] = data;
       endcase
     endfunction
@@ -447,11 +495,30 @@
       history_value[slot][0] = register_value(ADDR_ID);
       history_value[slot][1] = register_value(ADDR_CTRL);
       history_value[slot][2] = register_value(ADDR_CREDIT_INIT);
-      for (int i = 0; i < 8; i++)
+      for (int i = 0; i < COUNTERS; i++)
         history_value[slot][3 + i] = counter[i];
       last_edge = clock_edge;
     endfunction
 
+    // Value that a read performed in the cycle after the edge returns, X when
+    // the edge is no longer held
+    function logic [31:0] value_at(logic [7:0] addr, longint clock_edge);
+      int slot = int'(clock_edge % HISTORY);
+      if (clock_edge < 0 || history_edge[slot] != clock_edge)
+        return 'x;
+      if (!is_mapped(addr))
+        return '0;
+      if (addr <= ADDR_CREDIT_INIT)
+        return history_value[slot][addr];
+      return history_value[slot][3 + addr - ADDR_WAVES];
+    endfunction
+
+    function void schedule_write(longint clock_edge, logic [7:0] addr, logic [31:0] data);
+      timed_edge.push_back(clock_edge);
+      timed_addr.push_back(addr);
+      timed_data.push_back(data);
+    endfunction
+
     // A read may be performed at any core edge between first and last, and
     // returns the value that the register held after that edge.
     function bit read_possible(logic [7:0] addr, logic [31:0] value, longint first, longint last);
@@ -594,8 +661,7 @@
 
     function void issue_beat(dsr_wave w, longint clock_edge);
       w.remaining--;
-      if (ctrl[0])
-        counter[CNT_BEATS]++;
+      due_next[CNT_BEATS]++;
       if (w.remaining == 0) begin
         foreach (progress[i])
           if (progress[i] == w) begin
@@ -622,6 +688,11 @@
       bit      rule_c;
       bit      rule_d;
       bit      presenting;
+      bit      request_counted;
+      bit      write_counted;
+      bit      high_water_rose;
+      bit      conflict_now;
+      bit      conflict_next;
       int      entries_before;
       int      reads_before;
       longint  newest_read;
@@ -629,19 +700,52 @@
       presented       = null;
       newest_read     = reads.size() > 0 ? reads[reads.size() - 1].present_edge : 0;
 
+      // Events counted at this edge, under COUNT_EN of the cycle that ends
+      // here. Ring writes of that cycle are applied last and win.
+      request_counted = due_next[CNT_REQ_STALLS] > 0 && ctrl[0];
+      write_counted   = due_next[CNT_WR_STALLS] > 0 && ctrl[0];
+      if (ctrl[0]) begin
+        for (int i = 0; i < COUNTERS; i++)
+          counter[i] += 32'(due_next[i]);
+      end
+      for (int i = 0; i < COUNTERS; i++) begin
+        due_next[i]  = due_later[i];
+        due_later[i] = 0;
+      end
+
       // RB_HIGH_WATER takes the occupancy after the previous edge, whatever
       // COUNT_EN holds (interface specification, section 8)
-      if (buffer.size() > counter[CNT_RB_HIGH_WATER])
+      high_water_rose = buffer.size() > counter[CNT_RB_HIGH_WATER];
+      if (high_water_rose)
         counter[CNT_RB_HIGH_WATER] = 32'(buffer.size());
+      if (high_water_rose && !ctrl[0])
+        rise_uncounted++;
 
       // CONFLICT_BEATS adds all conflict beats of a wave accepted at edge e at
       // edge e + 3, under COUNT_EN of the cycle that ends there
+      conflict_now  = 0;
+      conflict_next = 0;
       while (conflict_edge.size() > 0 && conflict_edge[0] <= clock_edge) begin
-        if (conflict_edge[0] == clock_edge && ctrl[0])
-          counter[CNT_CONFLICT_BEATS] += 32'(conflict_amount[0]);
+        if (conflict_edge[0] == clock_edge) begin
+          conflict_now = conflict_amount[0] > 0;
+          if (ctrl[0])
+            counter[CNT_CONFLICT_BEATS] += 32'(conflict_amount[0]);
+        end
         void'(conflict_edge.pop_front());
         void'(conflict_amount.pop_front());
       end
+      if (conflict_edge.size() > 0 && conflict_edge[0] == clock_edge + 1)
+        conflict_next = conflict_amount[0] > 0;
+
+      // Stalls of the cycle that ends here. At the first edge out of reset
+      // that cycle is still in the reset, so its stall is dropped.
+      request_stalled = stalls_armed && req_valid && !req_fire;
+      write_stalled   = stalls_armed && wr_valid && !wr_fire;
+      stalls_armed    = 1;
+      if (request_stalled)
+        due_next[CNT_REQ_STALLS]++;
+      if (write_stalled)
+        due_next[CNT_WR_STALLS]++;
 
       // Beat or write slot
       if (newcomer != null) begin
@@ -658,8 +762,7 @@
         issue_beat(chosen, clock_edge);
       end else if (write_waiting) begin
         write_waiting = 0;
-        if (ctrl[0])
-          counter[CNT_WRITE_SLOTS]++;
+        due_next[CNT_WRITE_SLOTS]++;
       end
       newcomer = null;
 
@@ -671,8 +774,8 @@
       if (finishing.size() > 0 && finishing[0].finish_edge == clock_edge)
         fin = finishing.pop_front();
 
-      if ((fin != null || entries_before > 0) && !held_before && ctrl[0])
-        counter[CNT_CREDIT_STALLS]++;
+      if ((fin != null || entries_before > 0) && !held_before)
+        due_next[CNT_CREDIT_STALLS]++;
 
       if (reads.size() > 0 && reads[0].present_edge == clock_edge)
         presented = reads.pop_front();
@@ -714,13 +817,14 @@
         newcomer       = accepted;
         in_flight++;
         last_was_write = 0;
-        if (ctrl[0]) begin
-          counter[CNT_WAVES]++;
-          if (accepted.mode == MODE_PLANE)
-            counter[CNT_PLANE_WAVES]++;
-          if (mode_is_none(accepted.mode))
-            counter[CNT_NONE_READS]++;
-        end
+
+        // WAVES counts at the next edge, PLANE_WAVES and NONE_READS at the
+        // one after it
+        due_next[CNT_WAVES]++;
+        if (accepted.mode == MODE_PLANE)
+          due_later[CNT_PLANE_WAVES]++;
+        if (mode_is_none(accepted.mode))
+          due_later[CNT_NONE_READS]++;
         conflict_edge.push_back(clock_edge + CONFLICT_EDGES);
         conflict_amount.push_back(accepted.conflict_beats());
       end
@@ -745,8 +849,42 @@
       drain_open = !((buffer.size() + reads.size()) > 0 && credit_held);
       can_request   = rule_a && rule_c && rule_d && active;
       ready_write   = active && !write_waiting && wr_valid && !(req_valid && can_request && last_was_write);
+      if (active && !write_waiting && wr_valid && !ready_write)
+        write_lost_turn++;
       ready_request = can_request && !write_waiting && !ready_write;
 
+      // Ring writes performed in the cycle that ends at this edge. A change
+      // of COUNT_EN acts from the next cycle on, so the stalls and the
+      // conflict beats counted at this edge follow the old value and those
+      // counted at the next edge the new one. A counter's write wins over
+      // its event at this edge.
+      while (timed_edge.size() > 0 && timed_edge[0] <= clock_edge) begin
+        if (timed_edge[0] < clock_edge)
+          timed_late++;
+        if (timed_addr[0] == ADDR_REQ_STALLS && request_counted)
+          write_met_stall[0]++;
+        if (timed_addr[0] == ADDR_WR_STALLS && write_counted)
+          write_met_stall[1]++;
+        if (timed_addr[0] == ADDR_CTRL && timed_data[0][0] != ctrl[0]) begin
+          if (request_stalled)
+            enable_met_stall[0]++;
+          if (write_stalled)
+            enable_met_stall[1]++;
+          if (conflict_now)
+            enable_met_conflict[0]++;
+          if (conflict_next)
+            enable_met_conflict[1]++;
+        end
+        if (timed_addr[0] == ADDR_CONFLICT_BEATS && conflict_now && ctrl[0])
+          write_met_conflict++;
+        if (timed_addr[0] == ADDR_RB_HIGH_WATER && high_water_rose)
+          write_met_rise++;
+        register_write(timed_addr[0], timed_data[0]);
+        void'(timed_edge.pop_front());
+        void'(timed_addr.pop_front());
+        void'(timed_data.pop_front());
+      end
+
       record(clock_edge);
     endfunction
 
diff -ruN a/tb/dsr_stim_pkg.sv b/tb/dsr_stim_pkg.sv
--- a/tb/dsr_stim_pkg.sv
+++ b/tb/dsr_stim_pkg.sv
@@ -443,6 +443,15 @@
       endcase
     endfunction
 
+    // Waves of many beats, which hold off both interfaces
+    function void queue_conflict_wave();
+      case (rng.below(4))
+        0, 1:    queue_request(pick_tile(MODE_RAW_S), LANES_WORST, 16'hFFFF);
+        2:       queue_request(pick_tile(MODE_RAW), LANES_ONE_BANK, 16'hFFFF);
+        default: queue_request(pick_tile(MODE_DELTA_S), LANES_ONE_BANK, 16'hFFFF);
+      endcase
+    endfunction
+
     function void queue_stream(int count, logic [2:0] mode_a, logic [2:0] mode_b);
       for (int i = 0; i < count; i++)
         queue_request(pick_tile(rng.chance(50) ? mode_a : mode_b), LANES_FREE, 16'hFFFF);
diff -ruN a/tb/tb_sueca_dsr.sv b/tb/tb_sueca_dsr.sv
--- a/tb/tb_sueca_dsr.sv
+++ b/tb/tb_sueca_dsr.sv
@@ -546,6 +546,14 @@
   always @(posedge ring_clk)
     last_ring_edge = $realtime;
 
+  // Picoseconds after the last core edge, for an instant now or later
+  function automatic int core_phase(realtime at);
+    realtime since;
+    since = at - last_core_edge;
+    since = since - core_period * $floor(since / core_period);
+    return int'(since * 1000.0) % int'(core_period * 1000.0);
+  endfunction
+
   always @(req_ready or wr_ready or res_valid or res_wave or res_depth or res_stencil)
     if (core_checks_on && $realtime != last_core_edge)
       report.fail("a core output changed away from a core_clk edge");
@@ -569,6 +577,7 @@
   logic [47:0] access_word         = '0;
   longint      access_core_first   = 0;
   longint      access_ring_first   = 0;
+  int          access_phase        = 0;
   int          response_count      = 0;
   logic [47:0] response_word       = '0;
   longint      response_core_cycle = 0;
@@ -659,6 +668,7 @@
         access_word       = s_in_data;
         access_core_first = cycle;
         access_ring_first = ring_cycle;
+        access_phase      = core_phase($realtime);
       end else begin
         pass_pending = 1;
         pass_word    = s_in_data[47] ? s_in_data : {s_in_data[47], s_in_data[46:41] - 6'd1, s_in_data[40:0]};
@@ -732,13 +742,18 @@
     end
   end
 
-  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
-                             output logic [31:0] value, output bit answered, input bit check_value = 1);
-    agent_word  = ring_word(1'b0, 6'd0, write, addr, data);
+  // Hands a word to the agent and returns at once
+  task automatic ring_send(input logic [47:0] word, input bit check_value);
+    agent_word  = word;
     agent_wait  = 1;
     agent_check = check_value;
     agent_idle  = 0;
     agent_start = 1;
+  endtask
+
+  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
+                             output logic [31:0] value, output bit answered, input bit check_value = 1);
+    ring_send(ring_word(1'b0, 6'd0, write, addr, data), check_value);
     wait (agent_idle);
     value    = agent_value;
     answered = agent_answered;
@@ -864,7 +879,7 @@
   task automatic check_counters();
     logic [31:0] value;
     wait_quiet();
-    for (int addr = ADDR_WAVES; addr <= ADDR_RB_HIGH_WATER; addr++)
+    for (int addr = ADDR_WAVES; addr <= ADDR_WR_STALLS; addr++)
       ring_read(8'(addr), value);
   endtask
 
@@ -1106,6 +1121,7 @@
       report.fail("a request was accepted with the return buffer full");
     ring_read(ADDR_RB_HIGH_WATER, value);
     ring_read(ADDR_CREDIT_STALLS, value);
+    ring_read(ADDR_REQ_STALLS, value);
     backlog       = model.buffer.size();
     credit_policy = CREDIT_AT_ONCE;
     start         = cycle;
@@ -1247,8 +1263,8 @@
   task automatic test_ring();
     logic [7:0]  mapped [$] = '{ADDR_ID, ADDR_CTRL, ADDR_CREDIT_INIT, ADDR_WAVES, ADDR_BEATS, ADDR_CONFLICT_BEATS,
                                 ADDR_WRITE_SLOTS, ADDR_CREDIT_STALLS, ADDR_PLANE_WAVES, ADDR_NONE_READS,
-                                ADDR_RB_HIGH_WATER};
-    logic [7:0]  unmapped [$] = '{8'h03, 8'h04, 8'h07, 8'h08, 8'h0F, 8'h18, 8'h19, 8'h1F, 8'h20, 8'h21, 8'h40,
+                                ADDR_RB_HIGH_WATER, ADDR_REQ_STALLS, ADDR_WR_STALLS};
+    logic [7:0]  unmapped [$] = '{8'h03, 8'h04, 8'h07, 8'h08, 8'h0F, 8'h1A, 8'h1B, 8'h1F, 8'h20, 8'h21, 8'h40,
                                   8'h7F, 8'h80, 8'h90, 8'hC3, 8'hFE, 8'hFF};
     logic [31:0] value;
     logic [47:0] word;
@@ -1314,8 +1330,9 @@
       report.fail($sformatf("WAVES did not wrap, reads %08h", value));
 
     // Every counter across its wrap
-    for (int addr = ADDR_WAVES; addr < ADDR_RB_HIGH_WATER; addr++)
-      config_write(8'(addr), 32'hFFFF_FFF0 + 32'(rng.below(8)));
+    for (int addr = ADDR_WAVES; addr <= ADDR_WR_STALLS; addr++)
+      if (addr != ADDR_RB_HIGH_WATER)
+        config_write(8'(addr), 32'hFFFF_FFF0 + 32'(rng.below(8)));
     credit_policy  = CREDIT_RANDOM;
     credit_percent = 30;
     for (int i = 0; i < 100; i++)
@@ -1440,7 +1457,11 @@
       access_done = 0;
       fork
         begin
-          ring_access(1'b0, ADDR_WAVES, 32'd0, value, answered);
+          case (scenario % 3)
+            0:       ring_access(1'b0, ADDR_WAVES, 32'd0, value, answered);
+            1:       ring_access(1'b0, ADDR_REQ_STALLS, 32'd0, value, answered);
+            default: ring_access(1'b0, ADDR_WR_STALLS, 32'd0, value, answered);
+          endcase
           access_done = 1;
         end
       join_none
@@ -1529,6 +1550,8 @@
       ring_read(ADDR_ID, value);
       ring_read(ADDR_CREDIT_INIT, value);
       ring_read(ADDR_CTRL, value);
+      ring_read(ADDR_REQ_STALLS, value);
+      ring_read(ADDR_WR_STALLS, value);
       ring_pass({1'b0, 6'd2, 1'b0, ADDR_ID, rng.next()});
       wait_quiet();
       check_counters();
@@ -1645,6 +1668,404 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Ring timing
+  // ---------------------------------------------------------------------------
+
+  // The core cycle of an access follows from where its word's ring edge falls
+  // within the core cycle, once the node is idle. The delay from that edge is
+  // measured for each phase on reads of WAVES, a release 1.0 counter that
+  // rises at every edge under a stream of one-beat waves. The read value then
+  // names exactly the cycle in which the read was performed.
+  localparam int RING_GAP = 6;
+
+  int ring_delay [int];
+  int timed_accesses = 0;
+
+  // Timed reads performed in the cycle right after the register changed, by
+  // address: a count one edge late would return the earlier value
+  int read_after_change [int];
+
+  function automatic int edge_phase(longint ring_edge);
+    return core_phase(last_ring_edge + real'(ring_edge - ring_cycle) * ring_period);
+  endfunction
+
+  function automatic bit phase_unmeasured_ahead();
+    for (longint ring_edge = ring_cycle + 2; ring_edge < ring_cycle + 200; ring_edge++)
+      if (!ring_delay.exists(edge_phase(ring_edge)))
+        return 1;
+    return 0;
+  endfunction
+
+  // Sends the word after a quiet gap on the ring, on the first edge whose
+  // phase has a measured delay (or has none, to measure it). With no gap the
+  // word goes out at once. Returns when the node has taken the word.
+  task automatic send_on_phase(input logic [47:0] word, input int gap, input bit measured);
+    int waited;
+    wait_ring_idle();
+    if (gap > 0) begin
+      repeat (gap) @(negedge ring_clk);
+      waited = 0;
+      while (ring_delay.exists(edge_phase(ring_cycle + 2)) != measured && waited < 200) begin
+        @(negedge ring_clk);
+        waited++;
+      end
+    end
+    ring_send(word, 1);
+    wait (access_pending || agent_idle);
+  endtask
+
+  task automatic calibrate_ring();
+    longint found;
+    int     hits;
+    int     delay;
+    int     shortest;
+    int     longest;
+
+    shortest = 1000;
+    longest  = 0;
+    credit_policy = CREDIT_AT_ONCE;
+    stim.queue_stream(400, MODE_DELTA, MODE_RAW);
+    wait_core(30);
+    for (int attempt = 0; attempt < 300 && phase_unmeasured_ahead(); attempt++) begin
+      if (stim.request_queue.size() < 200)
+        stim.queue_stream(200, MODE_DELTA, MODE_RAW);
+      send_on_phase(ring_word(1'b0, 6'd0, 1'b0, ADDR_WAVES, 32'd0), RING_GAP, 0);
+      wait (agent_idle);
+      hits = 0;
+      for (longint clock_edge = access_core_first - 1; clock_edge <= response_core_cycle; clock_edge++)
+        if (model.value_at(ADDR_WAVES, clock_edge) === agent_value) begin
+          found = clock_edge;
+          hits++;
+        end
+      if (!agent_answered || hits != 1)
+        continue;
+      delay = int'(found - access_core_first);
+      if (ring_delay.exists(access_phase) && ring_delay[access_phase] != delay)
+        report.fail($sformatf("ring access at phase %0d ps took %0d core cycles, earlier %0d",
+                              access_phase, delay, ring_delay[access_phase]));
+      ring_delay[access_phase] = delay;
+      if (delay < shortest)
+        shortest = delay;
+      if (delay > longest)
+        longest = delay;
+    end
+    stim.request_queue.delete();
+    wait_quiet();
+    report.note($sformatf("ring delay measured at %0d phases, %0d to %0d core cycles", ring_delay.num(), shortest, longest));
+    if (phase_unmeasured_ahead())
+      report.fail("testbench: the ring delay is not measured at every phase");
+  endtask
+
+  // A ring access whose core cycle is known. A write is placed in the model at
+  // the edge that ends that cycle, and a read must return exactly the value
+  // of that cycle.
+  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] data, input int gap);
+    longint access_edge;
+    logic [31:0] expected;
+
+    send_on_phase(ring_word(1'b0, 6'd0, write, addr, data), gap, 1);
+    if (!access_pending || !ring_delay.exists(access_phase)) begin
+      report.fail($sformatf("testbench: ring word for %02h not taken at a measured phase (%0d ps)", addr, access_phase));
+      wait (agent_idle);
+      return;
+    end
+    access_edge = access_core_first + ring_delay[access_phase];
+    if (write) begin
+      if (access_edge < cycle)
+        report.fail("testbench: a timed write reached the model after its cycle");
+      model.schedule_write(access_edge + 1, addr, data);
+    end
+    wait (agent_idle);
+    timed_accesses++;
+    expected = model.value_at(addr, access_edge);
+    if (!agent_answered)
+      report.fail($sformatf("timed ring access to %02h not answered", addr));
+    else if (!write && agent_value !== expected)
+      report.fail($sformatf("ring read %02h in the cycle after core edge %0d returned %08h, model has %08h",
+                            addr, access_edge, agent_value, expected));
+    if (!write && expected !== model.value_at(addr, access_edge - 1))
+      read_after_change[int'(addr)] = read_after_change.exists(int'(addr)) ? read_after_change[int'(addr)] + 1 : 1;
+  endtask
+
+  function automatic int reads_after_change(logic [7:0] addr);
+    return read_after_change.exists(int'(addr)) ? read_after_change[int'(addr)] : 0;
+  endfunction
+
+  task automatic timed_read(input logic [7:0] addr);
+    timed_access(1'b0, addr, 32'd0, RING_GAP);
+  endtask
+
+  task automatic timed_write(input logic [7:0] addr, input logic [31:0] data);
+    timed_access(1'b1, addr, data, RING_GAP);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Stall counters
+  // ---------------------------------------------------------------------------
+
+  function automatic logic [31:0] stall_value();
+    return rng.chance(30) ? 32'hFFFF_FFFF - 32'(rng.below(3)) : rng.next();
+  endfunction
+
+  function automatic void feed_writes();
+    while (stim.write_queue.size() < 100)
+      stim.queue_write(3'(rng.range(5, 7)), 8'(rng.next()), rng.wide());
+  endfunction
+
+  // COUNT_EN off and on beside stalls of both counters
+  task automatic count_enable_toggle();
+    feed_writes();
+    timed_write(ADDR_CTRL, 32'h2);
+    feed_writes();
+    timed_read(ADDR_REQ_STALLS);
+    feed_writes();
+    timed_read(ADDR_WR_STALLS);
+    feed_writes();
+    timed_write(ADDR_CTRL, 32'h3);
+    feed_writes();
+    timed_read(rng.chance(50) ? ADDR_REQ_STALLS : ADDR_WR_STALLS);
+  endtask
+
+  // Counter accesses in traffic, in turn
+  task automatic stall_probe(int step);
+    case (step % 4)
+      0:       timed_write(ADDR_REQ_STALLS, stall_value());
+      1:       timed_read(ADDR_REQ_STALLS);
+      2:       timed_write(ADDR_WR_STALLS, stall_value());
+      default: timed_read(ADDR_WR_STALLS);
+    endcase
+  endtask
+
+  // The word is sent while the core is held in reset, so the core performs
+  // the read after the reset ends and it must return a value of that time.
+  task automatic read_over_core_reset(input logic [7:0] addr);
+    realtime start;
+    longint  released;
+
+    credit_in_reset = 1;
+    @(negedge core_clk);
+    start      = $realtime;
+    core_rst_n = 0;
+    wait_core(6);
+    ring_send(ring_word(1'b0, 6'd0, 1'b0, addr, 32'd0), 0);
+    #(reset_length - ($realtime - start));
+    @(negedge core_clk);
+    core_rst_n = 1;
+    release_core_ports();
+    released        = cycle + 3;
+    credit_in_reset = 0;
+    wait (agent_idle);
+    if (!agent_answered)
+      report.fail($sformatf("ring read %02h held over a core reset got no response", addr));
+    else if (!model.read_possible(addr, agent_value, released, response_core_cycle))
+      report.fail($sformatf("ring read %02h held over a core reset returned %08h, model has %08h after the reset",
+                            addr, agent_value, model.value_at(addr, released)));
+  endtask
+
+  task automatic test_stalls();
+    logic [7:0] event_counters [$] = '{ADDR_WAVES, ADDR_BEATS, ADDR_CONFLICT_BEATS, ADDR_WRITE_SLOTS,
+                                       ADDR_CREDIT_STALLS, ADDR_PLANE_WAVES, ADDR_NONE_READS, ADDR_RB_HIGH_WATER,
+                                       ADDR_REQ_STALLS, ADDR_WR_STALLS};
+    int probes;
+
+    stim.add_standard_tiles();
+    wait_quiet();
+    calibrate_ring();
+    check_counters();
+
+    // RB_HIGH_WATER while it rises. With credits withheld, a stream of
+    // one-beat waves fills the return buffer by one entry a cycle, and the
+    // register takes each occupancy one edge after it. It is read in the fill,
+    // or written there in the cycle of a rise, and the third fill runs with
+    // COUNT_EN at 0, which does not stop the register.
+    for (int round = 0; round < 4; round++) begin
+      config_write(ADDR_RB_HIGH_WATER, 32'd0);
+      config_write(ADDR_CTRL, round == 2 ? 32'h2 : 32'h3);
+      credit_policy = CREDIT_HOLD;
+      stim.queue_stream(80, MODE_DELTA, MODE_RAW);
+      while (model.buffer.size() == 0)
+        @(posedge core_clk);
+      timed_access(round % 2 == 1, ADDR_RB_HIGH_WATER, 32'(rng.below(8)), 2);
+      credit_policy = CREDIT_AT_ONCE;
+      wait_quiet();
+      check_counters();
+    end
+
+    // Credits withheld and the return buffer full. Requests stall in every
+    // cycle, and tile writes, which then always have the turn, in every
+    // other cycle.
+    credit_policy = CREDIT_HOLD;
+    for (int i = 0; i < 120; i++)
+      stim.queue_light_wave();
+    wait_core(200);
+    if (!model.request_stalled)
+      report.fail("testbench: requests do not stall with the return buffer full");
+    repeat (6)
+      timed_read(ADDR_REQ_STALLS);
+    timed_write(ADDR_REQ_STALLS, rng.next());
+    timed_read(ADDR_REQ_STALLS);
+    feed_writes();
+    repeat (2)
+      timed_read(ADDR_WR_STALLS);
+    repeat (3) begin
+      feed_writes();
+      timed_write(ADDR_WR_STALLS, rng.next());
+      feed_writes();
+      timed_read(ADDR_WR_STALLS);
+    end
+    repeat (3)
+      count_enable_toggle();
+    feed_writes();
+    timed_write(ADDR_REQ_STALLS, 32'hFFFF_FFFF);
+    feed_writes();
+    timed_write(ADDR_WR_STALLS, 32'hFFFF_FFFF);
+    feed_writes();
+    timed_read(ADDR_REQ_STALLS);
+    feed_writes();
+    timed_read(ADDR_WR_STALLS);
+    stim.write_queue.delete();
+
+    // Ring reset alone, then a read in the first ring cycle after it
+    wait_ring_idle();
+    ring_reset_pulse();
+    timed_access(1'b0, ADDR_REQ_STALLS, 32'd0, 0);
+    timed_read(ADDR_WR_STALLS);
+    timed_read(ADDR_REQ_STALLS);
+    credit_policy = CREDIT_AT_ONCE;
+    wait_quiet();
+    check_counters();
+
+    // Bank conflicts, and tile writes that lose their turn to requests, with
+    // each counter written while its stalls go on
+    probes = 0;
+    for (int round = 0; round < 4; round++) begin
+      credit_policy  = round < 2 ? CREDIT_AT_ONCE : CREDIT_RANDOM;
+      credit_percent = 60;
+      for (int i = 0; i < (round % 2 == 0 ? 40 : 200); i++) begin
+        if (round % 2 == 0)
+          stim.queue_conflict_wave();
+        else
+          stim.queue_light_wave();
+        if (rng.chance(round % 2 == 0 ? 90 : 70)) begin
+          if (rng.chance(60))
+            stim.queue_write(3'(rng.range(5, 7)), 8'(rng.next()), rng.wide());
+          else
+            stim.queue_random_tile_write();
+        end
+      end
+      wait_core(20);
+      while (stim.request_queue.size() > 8) begin
+        stall_probe(probes);
+        probes++;
+      end
+      wait_quiet();
+      check_counters();
+    end
+
+    // Every event counter read at its edge, and COUNT_EN changed while waves
+    // are in progress, in streams of NONE and PLANE waves and in a mix
+    for (int part = 0; part < 3; part++) begin
+      credit_policy  = part < 2 ? CREDIT_AT_ONCE : CREDIT_RANDOM;
+      credit_percent = 70;
+      case (part)
+        0:       stim.queue_stream(800, MODE_NONE, MODE_DELTA);
+        1:       stim.queue_stream(500, MODE_PLANE, MODE_NONE);
+        default:
+          for (int i = 0; i < 500; i++) begin
+            stim.queue_random_request();
+            if (rng.chance(40))
+              stim.queue_write(3'(rng.range(5, 7)), 8'(rng.next()), rng.wide());
+          end
+      endcase
+      wait_core(20);
+      while (stim.request_queue.size() > 8) begin
+        if (probes % 3 == 0)
+          timed_write(ADDR_CTRL, model.ctrl[0] ? 32'h2 : 32'h3);
+        else
+          timed_read(event_counters[rng.below(event_counters.size())]);
+        probes++;
+      end
+      if (!model.ctrl[0])
+        timed_write(ADDR_CTRL, 32'h3);
+      wait_quiet();
+      check_counters();
+    end
+
+    // CONFLICT_BEATS in a stream of two-lane waves in one bank, which take one
+    // or two beats, so that most edges add a wave's conflict beat, three
+    // edges after its acceptance. It is read and written in turn, and
+    // COUNT_EN is changed beside the additions.
+    credit_policy = CREDIT_AT_ONCE;
+    for (int i = 0; i < 3000; i++)
+      stim.queue_request(stim.pick_tile(rng.chance(50) ? MODE_DELTA : MODE_RAW), LANES_ONE_BANK, 16'h0003);
+    wait_core(20);
+    while (stim.request_queue.size() > 8) begin
+      case (probes % 4)
+        0:       timed_write(ADDR_CONFLICT_BEATS, rng.next());
+        2:       timed_write(ADDR_CTRL, model.ctrl[0] ? 32'h2 : 32'h3);
+        default: timed_read(ADDR_CONFLICT_BEATS);
+      endcase
+      probes++;
+    end
+    if (!model.ctrl[0])
+      timed_write(ADDR_CTRL, 32'h3);
+    wait_quiet();
+    check_counters();
+
+    // Core reset alone in mid-traffic
+    credit_policy  = CREDIT_RANDOM;
+    credit_percent = 70;
+    for (int i = 0; i < 100; i++) begin
+      if (rng.chance(50))
+        stim.queue_conflict_wave();
+      else
+        stim.queue_light_wave();
+      if (rng.chance(70))
+        stim.queue_write(3'(rng.range(5, 7)), 8'(rng.next()), rng.wide());
+    end
+    wait_core(rng.range(60, 160));
+    wait_ring_idle();
+    read_over_core_reset(ADDR_REQ_STALLS);
+    timed_read(ADDR_WR_STALLS);
+    timed_read(ADDR_REQ_STALLS);
+    wait_quiet();
+    stim.refresh_tiles();
+    wait_quiet();
+    check_counters();
+
+    report.note($sformatf("%0d timed ring accesses. Counter writes met a stall of their counter %0d times (REQ_STALLS) and %0d times (WR_STALLS), COUNT_EN changed beside a stall %0d and %0d times, a write lost its turn %0d times",
+                          timed_accesses, model.write_met_stall[0], model.write_met_stall[1],
+                          model.enable_met_stall[0], model.enable_met_stall[1], model.write_lost_turn));
+    report.note($sformatf("CONFLICT_BEATS: COUNT_EN changed in the cycle of an addition %0d times and in the cycle before it %0d times, a write met an addition %0d times; RB_HIGH_WATER: a write met a rise %0d times, it rose with COUNT_EN at 0 %0d times",
+                          model.enable_met_conflict[0], model.enable_met_conflict[1], model.write_met_conflict,
+                          model.write_met_rise, model.rise_uncounted));
+    report.note($sformatf("timed reads in the cycle right after a change: CONFLICT_BEATS %0d, RB_HIGH_WATER %0d, REQ_STALLS %0d, WR_STALLS %0d, other counters %0d",
+                          reads_after_change(ADDR_CONFLICT_BEATS), reads_after_change(ADDR_RB_HIGH_WATER),
+                          reads_after_change(ADDR_REQ_STALLS), reads_after_change(ADDR_WR_STALLS),
+                          reads_after_change(ADDR_WAVES) + reads_after_change(ADDR_BEATS) +
+                          reads_after_change(ADDR_WRITE_SLOTS) + reads_after_change(ADDR_CREDIT_STALLS) +
+                          reads_after_change(ADDR_PLANE_WAVES) + reads_after_change(ADDR_NONE_READS)));
+    if (model.enable_met_conflict[0] == 0 || model.enable_met_conflict[1] == 0)
+      report.fail("COUNT_EN must change in the cycle of a CONFLICT_BEATS addition and in the cycle before it");
+    if (model.write_met_conflict == 0)
+      report.fail("a write of CONFLICT_BEATS must meet an addition");
+    if (model.write_met_rise == 0)
+      report.fail("a write of RB_HIGH_WATER must meet a rise");
+    if (model.rise_uncounted == 0)
+      report.fail("RB_HIGH_WATER must rise while COUNT_EN is 0");
+    if (reads_after_change(ADDR_CONFLICT_BEATS) == 0 || reads_after_change(ADDR_RB_HIGH_WATER) == 0)
+      report.fail("CONFLICT_BEATS and RB_HIGH_WATER must each be read in the cycle right after a change");
+    if (model.write_met_stall[0] == 0 || model.write_met_stall[1] == 0)
+      report.fail("a write of each stall counter must meet a stall of that counter");
+    if (model.enable_met_stall[0] == 0 || model.enable_met_stall[1] == 0)
+      report.fail("COUNT_EN must change beside a stall of each counter");
+    if (model.write_lost_turn == 0)
+      report.fail("no tile write lost its turn to a request");
+    if (model.timed_late > 0)
+      report.fail($sformatf("testbench: %0d timed writes reached the model late", model.timed_late));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Random mix
   // ---------------------------------------------------------------------------
 
@@ -1677,7 +2098,7 @@
         end
         5: begin
           repeat (rng.range(1, 6))
-            ring_read(8'(rng.chance(80) ? rng.range(32'(ADDR_WAVES), 32'(ADDR_RB_HIGH_WATER)) : rng.below(256)), value);
+            ring_read(8'(rng.chance(80) ? rng.range(32'(ADDR_WAVES), 32'(ADDR_WR_STALLS)) : rng.below(256)), value);
           ring_pass({1'b0, 6'(rng.range(1, 63)), 41'({rng.next(), rng.next()})});
           ring_pass({1'b1, 6'(rng.below(64)), 41'({rng.next(), rng.next()})});
         end
@@ -1806,6 +2227,7 @@
       "ring_reset":  test_ring_reset();
       "reset_sweep": test_reset_sweep();
       "random":      test_random();
+      "stalls":      test_stalls();
       default:       report.fail($sformatf("unknown test %s", test_name));
     endcase
 

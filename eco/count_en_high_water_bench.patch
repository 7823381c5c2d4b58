diff -ruN a/model/dsr_model_pkg.sv b/model/dsr_model_pkg.sv
--- a/model/dsr_model_pkg.sv
+++ b/model/dsr_model_pkg.sv
@@ -373,6 +373,7 @@
     int      write_met_conflict;
     int      write_met_rise;
     int      rise_uncounted;
+    int      enable_met_rise [2][2];   // [in the cycle of the rise, before it][COUNT_EN written]
 
     // Register history, one entry per edge
     longint      history_edge [HISTORY];
@@ -407,6 +408,8 @@
       write_met_conflict        = 0;
       write_met_rise            = 0;
       rise_uncounted            = 0;
+      foreach (enable_met_rise[i, j])
+        enable_met_rise[i][j]   = 0;
       timed_late                = 0;
       last_edge                 = 0;
       core_reset(0);
@@ -690,6 +693,7 @@
       bit      presenting;
       bit      request_counted;
       bit      write_counted;
+      bit      high_water_above;
       bit      high_water_rose;
       bit      conflict_now;
       bit      conflict_next;
@@ -713,12 +717,15 @@
         due_later[i] = 0;
       end
 
-      // RB_HIGH_WATER takes the occupancy after the previous edge, whatever
-      // COUNT_EN holds (interface specification, section 8)
-      high_water_rose = buffer.size() > counter[CNT_RB_HIGH_WATER];
+      // RB_HIGH_WATER takes the occupancy after the previous edge under
+      // COUNT_EN of the cycle that ends here (interface specification,
+      // section 8). An occupancy passed over while COUNT_EN is 0 is never
+      // taken later.
+      high_water_above = buffer.size() > counter[CNT_RB_HIGH_WATER];
+      high_water_rose  = high_water_above && ctrl[0];
       if (high_water_rose)
         counter[CNT_RB_HIGH_WATER] = 32'(buffer.size());
-      if (high_water_rose && !ctrl[0])
+      if (high_water_above && !ctrl[0])
         rise_uncounted++;
 
       // CONFLICT_BEATS adds all conflict beats of a wave accepted at edge e at
@@ -854,10 +861,10 @@
       ready_request = can_request && !write_waiting && !ready_write;
 
       // Ring writes performed in the cycle that ends at this edge. A change
-      // of COUNT_EN acts from the next cycle on, so the stalls and the
-      // conflict beats counted at this edge follow the old value and those
-      // counted at the next edge the new one. A counter's write wins over
-      // its event at this edge.
+      // of COUNT_EN acts from the next cycle on, so the stalls, the conflict
+      // beats and the occupancy taken at this edge follow the old value and
+      // those of the next edge the new one. A counter's write wins over its
+      // event at this edge.
       while (timed_edge.size() > 0 && timed_edge[0] <= clock_edge) begin
         if (timed_edge[0] < clock_edge)
           timed_late++;
@@ -874,6 +881,10 @@
             enable_met_conflict[0]++;
           if (conflict_next)
             enable_met_conflict[1]++;
+          if (high_water_above)
+            enable_met_rise[0][int'(timed_data[0][0])]++;
+          if (buffer.size() > counter[CNT_RB_HIGH_WATER])
+            enable_met_rise[1][int'(timed_data[0][0])]++;
         end
         if (timed_addr[0] == ADDR_CONFLICT_BEATS && conflict_now && ctrl[0])
           write_met_conflict++;
diff -ruN a/tb/tb_sueca_dsr.sv b/tb/tb_sueca_dsr.sv
--- a/tb/tb_sueca_dsr.sv
+++ b/tb/tb_sueca_dsr.sv
@@ -1862,6 +1862,94 @@
                             addr, agent_value, model.value_at(addr, released)));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // RB_HIGH_WATER under COUNT_EN
+  // ---------------------------------------------------------------------------
+
+  task automatic high_water_is(input logic [31:0] value, input string when);
+    timed_read(ADDR_RB_HIGH_WATER);
+    if (agent_answered && agent_value !== value)
+      report.fail($sformatf("RB_HIGH_WATER reads %0d %s, expected %0d", agent_value, when, value));
+  endtask
+
+  // Returns once every queued wave has entered the return buffer or left
+  task automatic wait_buffer_settled();
+    longint start;
+    start = cycle;
+    @(posedge core_clk);
+    @(negedge core_clk);
+    while (!(all_accepted && model.in_flight == 0) && cycle - start < 1000)
+      @(posedge core_clk);
+    if (model.in_flight > 0)
+      report.fail("testbench: waves still in flight 1000 cycles after the stream was queued");
+  endtask
+
+  task automatic high_water_enable();
+    logic [31:0] value;
+
+    // COUNT_EN cleared in a fill and set again in the drain. The occupancy
+    // is above the register at every edge of both, so each write lands in
+    // the cycle of a rise and in the cycle before one. A clear still lets
+    // the occupancy of its own cycle in and a set does not, so in the drain
+    // the register ends one entry below that occupancy.
+    for (int round = 0; round < 6; round++) begin
+      config_write(ADDR_RB_HIGH_WATER, 32'd0);
+      config_write(ADDR_CTRL, 32'h3);
+      credit_policy = CREDIT_HOLD;
+      stim.queue_stream(80, MODE_DELTA, MODE_RAW);
+      while (model.buffer.size() < 1 + 6 * round)
+        @(posedge core_clk);
+      timed_access(1'b1, ADDR_CTRL, 32'h2, 0);
+      timed_read(ADDR_RB_HIGH_WATER);
+      wait_buffer_settled();
+      credit_policy = CREDIT_AT_ONCE;
+      timed_access(1'b1, ADDR_CTRL, 32'h3, rng.range(0, 1));
+      wait_quiet();
+      check_counters();
+    end
+
+    // Return buffer full, COUNT_EN at 0 and the register at 10. The register
+    // must keep 10, and would read 74 if bit 6 of the occupancy reached it.
+    // A write is taken all the same, and once COUNT_EN is 1 again the full
+    // buffer is taken from the next edge.
+    config_write(ADDR_RB_HIGH_WATER, 32'd10);
+    config_write(ADDR_CTRL, 32'h2);
+    credit_policy = CREDIT_HOLD;
+    stim.queue_stream(80, MODE_DELTA_S, MODE_RAW);
+    wait_buffer_settled();
+    if (model.buffer.size() != RB_ENTRIES)
+      report.fail($sformatf("testbench: return buffer holds %0d waves, expected it full", model.buffer.size()));
+    high_water_is(32'd10, "with the return buffer full and COUNT_EN at 0");
+    timed_write(ADDR_RB_HIGH_WATER, 32'd20);
+    high_water_is(32'd20, "after a write with COUNT_EN at 0");
+    timed_write(ADDR_CTRL, 32'h3);
+    high_water_is(32'(RB_ENTRIES), "with the return buffer full once COUNT_EN is 1");
+    credit_policy = CREDIT_AT_ONCE;
+    wait_quiet();
+    check_counters();
+
+    // Core reset in mid-traffic with COUNT_EN at 0 and the register at 10.
+    // The read is held over the reset and performed right after it.
+    config_write(ADDR_RB_HIGH_WATER, 32'd10);
+    config_write(ADDR_CTRL, 32'h2);
+    credit_policy  = CREDIT_RANDOM;
+    credit_percent = 30;
+    for (int i = 0; i < 100; i++)
+      stim.queue_light_wave();
+    wait_core(rng.range(60, 160));
+    wait_ring_idle();
+    read_over_core_reset(ADDR_RB_HIGH_WATER);
+    if (agent_answered && agent_value !== 32'd0)
+      report.fail($sformatf("RB_HIGH_WATER reads %0d after a core reset, expected 0", agent_value));
+    ring_read(ADDR_CTRL, value);
+    if (value !== {30'd0, CTRL_RESET})
+      report.fail($sformatf("CTRL reads %08h after a core reset, expected %08h", value, {30'd0, CTRL_RESET}));
+    wait_quiet();
+    stim.refresh_tiles();
+    wait_quiet();
+    check_counters();
+  endtask
+
   task automatic test_stalls();
     logic [7:0] event_counters [$] = '{ADDR_WAVES, ADDR_BEATS, ADDR_CONFLICT_BEATS, ADDR_WRITE_SLOTS,
                                        ADDR_CREDIT_STALLS, ADDR_PLANE_WAVES, ADDR_NONE_READS, ADDR_RB_HIGH_WATER,
@@ -1877,7 +1965,7 @@
     // one-beat waves fills the return buffer by one entry a cycle, and the
     // register takes each occupancy one edge after it. It is read in the fill,
     // or written there in the cycle of a rise, and the third fill runs with
-    // COUNT_EN at 0, which does not stop the register.
+    // COUNT_EN at 0, in which the register must stay at 0.
     for (int round = 0; round < 4; round++) begin
       config_write(ADDR_RB_HIGH_WATER, 32'd0);
       config_write(ADDR_CTRL, round == 2 ? 32'h2 : 32'h3);
@@ -1886,10 +1974,13 @@
       while (model.buffer.size() == 0)
         @(posedge core_clk);
       timed_access(round % 2 == 1, ADDR_RB_HIGH_WATER, 32'(rng.below(8)), 2);
+      if (round == 2 && agent_answered && agent_value !== 32'd0)
+        report.fail($sformatf("RB_HIGH_WATER reads %0d in a fill with COUNT_EN at 0, expected 0", agent_value));
       credit_policy = CREDIT_AT_ONCE;
       wait_quiet();
       check_counters();
     end
+    high_water_enable();
 
     // Credits withheld and the return buffer full. Requests stall in every
     // cycle, and tile writes, which then always have the turn, in every
@@ -2036,7 +2127,7 @@
     report.note($sformatf("%0d timed ring accesses. Counter writes met a stall of their counter %0d times (REQ_STALLS) and %0d times (WR_STALLS), COUNT_EN changed beside a stall %0d and %0d times, a write lost its turn %0d times",
                           timed_accesses, model.write_met_stall[0], model.write_met_stall[1],
                           model.enable_met_stall[0], model.enable_met_stall[1], model.write_lost_turn));
-    report.note($sformatf("CONFLICT_BEATS: COUNT_EN changed in the cycle of an addition %0d times and in the cycle before it %0d times, a write met an addition %0d times; RB_HIGH_WATER: a write met a rise %0d times, it rose with COUNT_EN at 0 %0d times",
+    report.note($sformatf("CONFLICT_BEATS: COUNT_EN changed in the cycle of an addition %0d times and in the cycle before it %0d times, a write met an addition %0d times; RB_HIGH_WATER: a write met a rise %0d times, an occupancy above it was passed over with COUNT_EN at 0 %0d times",
                           model.enable_met_conflict[0], model.enable_met_conflict[1], model.write_met_conflict,
                           model.write_met_rise, model.rise_uncounted));
     report.note($sformatf("timed reads in the cycle right after a change: CONFLICT_BEATS %0d, RB_HIGH_WATER %0d, REQ_STALLS %0d, WR_STALLS %0d, other counters %0d",
@@ -2045,6 +2136,9 @@
                           reads_after_change(ADDR_WAVES) + reads_after_change(ADDR_BEATS) +
                           reads_after_change(ADDR_WRITE_SLOTS) + reads_after_change(ADDR_CREDIT_STALLS) +
                           reads_after_change(ADDR_PLANE_WAVES) + reads_after_change(ADDR_NONE_READS)));
+    report.note($sformatf("RB_HIGH_WATER: COUNT_EN cleared in the cycle of a rise %0d times and in the cycle before one %0d times, set %0d and %0d times",
+                          model.enable_met_rise[0][0], model.enable_met_rise[1][0],
+                          model.enable_met_rise[0][1], model.enable_met_rise[1][1]));
     if (model.enable_met_conflict[0] == 0 || model.enable_met_conflict[1] == 0)
       report.fail("COUNT_EN must change in the cycle of a CONFLICT_BEATS addition and in the cycle before it");
     if (model.write_met_conflict == 0)
@@ -2052,7 +2146,10 @@
     if (model.write_met_rise == 0)
       report.fail("a write of RB_HIGH_WATER must meet a rise");
     if (model.rise_uncounted == 0)
-      report.fail("RB_HIGH_WATER must rise while COUNT_EN is 0");
+      report.fail("an occupancy above RB_HIGH_WATER must be passed over while COUNT_EN is 0");
+    if (model.enable_met_rise[0][0] == 0 || model.enable_met_rise[0][1] == 0 ||
+        model.enable_met_rise[1][0] == 0 || model.enable_met_rise[1][1] == 0)
+      report.fail("COUNT_EN must be cleared and set in the cycle of an RB_HIGH_WATER rise and in the cycle before one");
     if (reads_after_change(ADDR_CONFLICT_BEATS) == 0 || reads_after_change(ADDR_RB_HIGH_WATER) == 0)
       report.fail("CONFLICT_BEATS and RB_HIGH_WATER must each be read in the cycle right after a change");
     if (model.write_met_stall[0] == 0 || model.write_met_stall[1] == 0)

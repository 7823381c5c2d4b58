diff -ruN a/tb/tb_sueca_dsr.sv b/tb/tb_sueca_dsr.sv
--- a/tb/tb_sueca_dsr.sv
+++ b/tb/tb_sueca_dsr.sv
@@ -1758,8 +1758,11 @@
 
   // A ring access whose core cycle is known. A write is placed in the model at
   // the edge that ends that cycle, and a read must return exactly the value
-  // of that cycle.
-  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] data, input int gap);
+  // of that cycle. With conflict set, a wave is placed in the idle intake so
+  // that its conflict beats are added at the edge that ends the cycle, moved
+  // by conflict_shift edges.
+  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] data, input int gap,
+                              input bit conflict = 0, input int conflict_shift = 0);
     longint access_edge;
     logic [31:0] expected;
 
@@ -1775,6 +1778,8 @@
         report.fail("testbench: a timed write reached the model after its cycle");
       model.schedule_write(access_edge + 1, addr, data);
     end
+    if (conflict)
+      place_conflict_wave(access_edge + 1 + conflict_shift);
     wait (agent_idle);
     timed_accesses++;
     expected = model.value_at(addr, access_edge);
@@ -1799,6 +1804,40 @@
     timed_access(1'b1, addr, data, RING_GAP);
   endtask
 
+  // Every lane of the wave is in one bank of a tile that reads payload rows, so
+  // it takes more beats than its minimum. The request is queued at the rising
+  // edge before its acceptance, because at a falling edge the drivers might
+  // present it one cycle early.
+  task automatic place_conflict_wave(input longint addition_edge);
+    logic [7:0] tile;
+    longint     accept_edge;
+    bit         found;
+
+    accept_edge = addition_edge - CONFLICT_EDGES;
+    found       = 0;
+    for (int candidate = 0; candidate < 256 && !found; candidate++)
+      if (mode_reads_payload(model.mode_table[candidate]) && model.header_known[candidate]) begin
+        tile  = 8'(candidate);
+        found = 1;
+      end
+    if (!found || !model.quiet() || req_valid || stim.request_queue.size() > 0 || cycle > accept_edge - 2) begin
+      report.fail($sformatf("testbench: no wave can be placed for conflict beats at edge %0d", addition_edge));
+      return;
+    end
+
+    while (cycle < accept_edge - 2)
+      @(negedge core_clk);
+    @(posedge core_clk);
+    stim.queue_request(tile, LANES_WORST, 16'hFFFF);
+
+    while (cycle < accept_edge)
+      @(negedge core_clk);
+    if (model.conflict_edge.size() == 0 || model.conflict_edge[model.conflict_edge.size() - 1] != addition_edge ||
+        model.conflict_amount[model.conflict_amount.size() - 1] == 0)
+      report.fail($sformatf("testbench: the wave placed for conflict beats at edge %0d was not accepted at edge %0d",
+                            addition_edge, accept_edge));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Stall counters
   // ---------------------------------------------------------------------------
@@ -1955,6 +1994,7 @@
                                        ADDR_CREDIT_STALLS, ADDR_PLANE_WAVES, ADDR_NONE_READS, ADDR_RB_HIGH_WATER,
                                        ADDR_REQ_STALLS, ADDR_WR_STALLS};
     int probes;
+    int met_before;
 
     stim.add_standard_tiles();
     wait_quiet();
@@ -2103,6 +2143,20 @@
     wait_quiet();
     check_counters();
 
+    // CONFLICT_BEATS written in the cycle of an addition and in the cycles
+    // on either side of it. The write wins at its own edge, so the read
+    // after it tells the order apart.
+    config_write(ADDR_CTRL, 32'h3);
+    for (int round = 0; round < 6; round++) begin
+      met_before = model.write_met_conflict;
+      timed_access(1'b1, ADDR_CONFLICT_BEATS, round == 1 ? 32'hFFFF_FFFF : rng.next(), RING_GAP, 1, round % 3 - 1);
+      timed_read(ADDR_CONFLICT_BEATS);
+      if (round % 3 == 1 && model.write_met_conflict == met_before)
+        report.fail("testbench: a CONFLICT_BEATS write timed to an addition did not meet it");
+      wait_quiet();
+    end
+    check_counters();
+
     // Core reset alone in mid-traffic
     credit_policy  = CREDIT_RANDOM;
     credit_percent = 70;

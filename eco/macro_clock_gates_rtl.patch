diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/dsr_header_path.sv",
     "rtl/dsr_intake.sv",
     "rtl/dsr_lane_decode.sv",
+    "rtl/dsr_macro_clock_gate.sv",
     "rtl/dsr_merge.sv",
     "rtl/dsr_mode_table.sv",
     "rtl/dsr_plane_eval.sv",
diff -ruN a/rtl/dsr_macro_clock_gate.sv b/rtl/dsr_macro_clock_gate.sv
--- a/rtl/dsr_macro_clock_gate.sv
+++ b/rtl/dsr_macro_clock_gate.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// dsr_macro_clock_gate.sv
+// Clock gate of one SRAM macro
+// ============================================================================
+
+// The gate drives the 25 fF clock pin of one macro alone and stands beside
+// it. The smallest gate would give about 357 ps of slew there at the slow
+// corner, so the gate is the kit's strongest, which gives under 50 ps. Its
+// enable is the net that drives the macro's chip enable, so the macro sees a
+// clock edge exactly where it acts on one. In scan shift scan_en holds the
+// gate open, as it does every other clock gate of the design.
+
+module dsr_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/dsr_return.sv b/rtl/dsr_return.sv
--- a/rtl/dsr_return.sv
+++ b/rtl/dsr_return.sv
@@ -148,30 +148,33 @@
   assign macro_address = buffer_write ? write_pointer : read_pointer;
 
   dsr_sram_64x256 u_rb0 (
-    .clk   (clk),
-    .ce    (macro_enable),
-    .we    (buffer_write),
-    .addr  (macro_address),
-    .wdata (write_word[255:0]),
-    .rdata (read_word[255:0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (macro_enable),
+    .we      (buffer_write),
+    .addr    (macro_address),
+    .wdata   (write_word[255:0]),
+    .rdata   (read_word[255:0])
   );
 
   dsr_sram_64x256 u_rb1 (
-    .clk   (clk),
-    .ce    (macro_enable),
-    .we    (buffer_write),
-    .addr  (macro_address),
-    .wdata (write_word[511:256]),
-    .rdata (read_word[511:256])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (macro_enable),
+    .we      (buffer_write),
+    .addr    (macro_address),
+    .wdata   (write_word[511:256]),
+    .rdata   (read_word[511:256])
   );
 
   dsr_sram_64x256 u_rb2 (
-    .clk   (clk),
-    .ce    (macro_enable),
-    .we    (buffer_write),
-    .addr  (macro_address),
-    .wdata (write_word[767:512]),
-    .rdata (read_word[767:512])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (macro_enable),
+    .we      (buffer_write),
+    .addr    (macro_address),
+    .wdata   (write_word[767:512]),
+    .rdata   (read_word[767:512])
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/dsr_sram_256x128.sv b/rtl/dsr_sram_256x128.sv
--- a/rtl/dsr_sram_256x128.sv
+++ b/rtl/dsr_sram_256x128.sv
@@ -5,6 +5,7 @@
 
 module dsr_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -12,12 +13,23 @@
   output logic [127:0] rdata
 );
 
+  // The macro's clock runs only in the cycles whose edge it acts on: those
+  // with its chip enable high.
+  logic macro_clk;
+
+  dsr_macro_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
diff -ruN a/rtl/dsr_sram_64x256.sv b/rtl/dsr_sram_64x256.sv
--- a/rtl/dsr_sram_64x256.sv
+++ b/rtl/dsr_sram_64x256.sv
@@ -5,6 +5,7 @@
 
 module dsr_sram_64x256 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -12,12 +13,23 @@
   output logic [255:0] rdata
 );
 
+  // The macro's clock runs only in the cycles whose edge it acts on: those
+  // with its chip enable high.
+  logic macro_clk;
+
+  dsr_macro_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
diff -ruN a/rtl/sueca_dsr.sv b/rtl/sueca_dsr.sv
--- a/rtl/sueca_dsr.sv
+++ b/rtl/sueca_dsr.sv
@@ -294,48 +294,53 @@
   );
 
   dsr_sram_256x128 u_bank_header (
-    .clk   (core_clk),
-    .ce    (header_ce),
-    .we    (header_we),
-    .addr  (header_addr),
-    .wdata (header_wdata),
-    .rdata (header_rdata)
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (header_ce),
+    .we      (header_we),
+    .addr    (header_addr),
+    .wdata   (header_wdata),
+    .rdata   (header_rdata)
   );
 
   dsr_sram_256x128 u_bank_0 (
-    .clk   (core_clk),
-    .ce    (bank_ce[0]),
-    .we    (bank_we[0]),
-    .addr  (bank_addr[7:0]),
-    .wdata (bank_wdata),
-    .rdata (bank_rdata[127:0])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (bank_ce[0]),
+    .we      (bank_we[0]),
+    .addr    (bank_addr[7:0]),
+    .wdata   (bank_wdata),
+    .rdata   (bank_rdata[127:0])
   );
 
   dsr_sram_256x128 u_bank_1 (
-    .clk   (core_clk),
-    .ce    (bank_ce[1]),
-    .we    (bank_we[1]),
-    .addr  (bank_addr[15:8]),
-    .wdata (bank_wdata),
-    .rdata (bank_rdata[255:128])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (bank_ce[1]),
+    .we      (bank_we[1]),
+    .addr    (bank_addr[15:8]),
+    .wdata   (bank_wdata),
+    .rdata   (bank_rdata[255:128])
   );
 
   dsr_sram_256x128 u_bank_2 (
-    .clk   (core_clk),
-    .ce    (bank_ce[2]),
-    .we    (bank_we[2]),
-    .addr  (bank_addr[23:16]),
-    .wdata (bank_wdata),
-    .rdata (bank_rdata[383:256])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (bank_ce[2]),
+    .we      (bank_we[2]),
+    .addr    (bank_addr[23:16]),
+    .wdata   (bank_wdata),
+    .rdata   (bank_rdata[383:256])
   );
 
   dsr_sram_256x128 u_bank_3 (
-    .clk   (core_clk),
-    .ce    (bank_ce[3]),
-    .we    (bank_we[3]),
-    .addr  (bank_addr[31:24]),
-    .wdata (bank_wdata),
-    .rdata (bank_rdata[511:384])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (bank_ce[3]),
+    .we      (bank_we[3]),
+    .addr    (bank_addr[31:24]),
+    .wdata   (bank_wdata),
+    .rdata   (bank_rdata[511:384])
   );
 
   // ==========================================================================

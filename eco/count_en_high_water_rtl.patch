diff -ruN a/rtl/dsr_ring.sv b/rtl/dsr_ring.sv
--- a/rtl/dsr_ring.sv
+++ b/rtl/dsr_ring.sv
@@ -265,9 +265,10 @@
       if (write_credit_init) begin
         credit_init <= access_data[6:0];
       end
+      // A write wins, and an occupancy is taken only while COUNT_EN is 1
       if (write_high_water) begin
         high_water <= access_data[6:0];
-      end else if (rb_entries > high_water) begin
+      end else if (ctrl[0] & (rb_entries > high_water)) begin
         high_water <= rb_entries;
       end
     end

--- a/tb/brx_slice_tb.sv
+++ b/tb/brx_slice_tb.sv
@@ -445,6 +445,20 @@
     end
   end
 
+  // Lead-time rule at the MAC port: every grant reaches the slice at least lead_ticks before its start.
+  // Late grants, which the slice drops, and grants whose lead time would begin before the first sample
+  // are left out.
+  always @(posedge clk_core) begin
+    int ahead;
+
+    if (checks_on && mac_grant_valid && mac_grant_ready) begin
+      ahead = ticks_ahead(mac_grant_desc[31:0], mac_ts_value);
+      if (ahead < lead_ticks && ahead >= late_ticks && relative_ticks(mac_grant_desc[31:0]) >= lead_ticks) begin
+        fail($sformatf("grant for channel %0d taken %0d ticks before its start, inside the lead time of %0d", mac_grant_desc[58:56], ahead, lead_ticks));
+      end
+    end
+  end
+
   // A grant taken after a core reset may already be too close to its start. The bench then accepts
   // either the whole burst or nothing, because the slice judges lateness when the grant reaches the head.
   task automatic grant_taken(input int index);

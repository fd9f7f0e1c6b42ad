--- a/rtl/ro_lane.sv
+++ b/rtl/ro_lane.sv
@@ -272,11 +272,13 @@
   end
 
   // Compare at window end, result register at the north pins
+  // The result is 1 when the sum is at or above the threshold, so that every
+  // signed 40-bit threshold, the most negative too, is a valid level.
   always_ff @(posedge clk) begin
     if (rst) begin
       result <= 1'b0;
     end else if (window_end) begin
-      result <= accumulator > $signed(thr);
+      result <= accumulator >= $signed(thr);
     end
   end
 

--- a/rtl/ro_lane.sv
+++ b/rtl/ro_lane.sv
@@ -272,11 +272,12 @@
   end
 
   // Compare at window end, result register at the north pins
+  // A sum equal to the threshold reads 1.
   always_ff @(posedge clk) begin
     if (rst) begin
       result <= 1'b0;
     end else if (window_end) begin
-      result <= accumulator > $signed(thr);
+      result <= accumulator >= $signed(thr);
     end
   end
 

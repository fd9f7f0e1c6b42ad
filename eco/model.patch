--- a/model/pseq_model.py
+++ b/model/pseq_model.py
@@ -87,7 +87,8 @@
 
 
 def threshold_result(total, threshold):
-    return 1 if signed(total, SUM_BITS) > signed(threshold, SUM_BITS) else 0
+    # 1 at or above the threshold
+    return 1 if signed(total, SUM_BITS) >= signed(threshold, SUM_BITS) else 0
 
 
 def window_sum(samples, weights):
@@ -830,9 +831,17 @@
     weights = [(-32768, -32768)] * 256
     test.check("256 extreme samples exact", window_sum(extreme, weights), 34351349760)
     test.check("40-bit wrap", accumulate((1 << 39) - 1, 1), -(1 << 39))
-    test.check("sum equal to threshold", threshold_result(100, 100), 0)
+    test.check("sum equal to threshold", threshold_result(100, 100), 1)
+    test.check("sum one below threshold", threshold_result(99, 100), 0)
     test.check("sum above threshold", threshold_result(101, 100), 1)
     test.check("negative compare", threshold_result(-5, -6), 1)
+    test.check("negative sum equal to threshold", threshold_result(-6, -6), 1)
+    lowest = -(1 << (SUM_BITS - 1))
+    highest = (1 << (SUM_BITS - 1)) - 1
+    test.check("most negative threshold, most negative sum", threshold_result(lowest, lowest), 1)
+    test.check("most negative threshold, zero sum", threshold_result(0, lowest), 1)
+    test.check("most positive threshold, most positive sum", threshold_result(highest, highest), 1)
+    test.check("most positive threshold, one below", threshold_result(highest - 1, highest), 0)
 
 
 def test_release_rule(test):

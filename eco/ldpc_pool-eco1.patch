--- a/rtl/top/ldpc_pool.sv
+++ b/rtl/top/ldpc_pool.sv
@@ -241,8 +241,11 @@
     logic [4:0]  eng0_out_iter;
     logic        eng0_out_pass;
 
+    // Functional ECO 1 (release 1.1): two lane stages, so that dispatch
+    // reaches the intrinsic store in 4 core cycles. The layout keeps the
+    // first and the last stage's registers and drops the middle ones.
     lane_pipe #(
-        .STAGES (3)
+        .STAGES (2)
     ) u_lane0 (
         .clk           (clk_core),
         .rst_n         (core_reset_n),

diff --git a/rtl/ipred.v b/rtl/ipred.v
index 6c6da26..e9f4d9a 100644
--- a/rtl/ipred.v
+++ b/rtl/ipred.v
@@ -48,6 +48,10 @@ module ipred #(
     reset_n_q <= rst_n;
   end
 
+  // Open the gates of the two ready registers on rst_n as well. reset_n_q is still unknown at the
+  // first edge that samples rst_n low, and the readies must be 0 from the cycle after it.
+  wire ready_gate_rst_n = reset_n_q & rst_n;
+
   // Sample the BIST controls also in reset, so that ready stays low when a reset ends in BIST
   always @(posedge clk_root) begin
     bist_mode_q <= bist_mode;
@@ -652,7 +656,7 @@ module ipred #(
     .clk         (clk_root),
     .enable      (command_active),
     .test_enable (scan_en),
-    .rst_n       (reset_n_q),
+    .rst_n       (ready_gate_rst_n),
     .gated_clk   (clk_command)
   );
 
@@ -709,7 +713,7 @@ module ipred #(
     .clk         (clk_root),
     .enable      (residual_active),
     .test_enable (scan_en),
-    .rst_n       (reset_n_q),
+    .rst_n       (ready_gate_rst_n),
     .gated_clk   (clk_residual)
   );
 

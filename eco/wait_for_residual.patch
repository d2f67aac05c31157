--- a/rtl/block_sequencer.v
+++ b/rtl/block_sequencer.v
@@ -335,8 +335,14 @@
 
   wire [2:0]  next_log2w = next[F_LOG2W +: 3];
   wire        linked_ready = in_flight == 3'd0;
+  // Beats of a coded block may run up to AHEAD residuals ahead and wait at reconstruction, so that
+  // a block's last beat is there when its residual arrives. A beat without a residual waits for every
+  // residual owed, since it would wait at reconstruction behind them.
+  localparam [11:0] AHEAD = 12'd6;
+
   wire        credit_ok = credits != 12'd0;
-  wire        first_ok = next[F_TSCPM] || !next[F_CBF] || credit_ok;
+  wire        settled = credits >= AHEAD;
+  wire        first_ok = next[F_TSCPM] || (next[F_CBF] ? credit_ok : settled);
   wire        activation = next_valid && load_done && !issuing && (!load_linked || linked_ready) && first_ok;
 
   // Beat of the active block this cycle
@@ -350,7 +356,7 @@
   wire        final_beat = row_end && final_row;
   wire        sawp = current[F_SAWP];
   wire        tscpm = current[F_TSCPM];
-  wire        beat_credit_ok = next_pass || !current[F_CBF] || credit_ok;
+  wire        beat_credit_ok = current[F_CBF] ? (next_pass || credit_ok) : settled;
   wire        fit_ready = !tscpm || ((fit_state == 2'd3) && !tscpm_gap);
   wire        issue_next = issuing && beat_credit_ok && fit_ready;
   wire        issue_first = activation && !next[F_TSCPM];
@@ -359,7 +365,7 @@
 
   always @(posedge clk) begin
     if (!rst_n)
-      credits <= 12'd0;
+      credits <= AHEAD;
     else
       credits <= credits + {11'd0, res_accept} - {11'd0, consume};
   end
--- a/rtl/ipred.v
+++ b/rtl/ipred.v
@@ -601,6 +601,7 @@
   reconstruction u_reconstruction (
     .clk            (clk_reconstruction),
     .rst_n          (reset_n_q),
+    .test_enable    (scan_en),
     .bist_mode      (bist_mode_q),
     .cfg_bd10       (cfg_bd10),
     .desc_valid     (desc_valid),
--- a/rtl/reconstruction.v
+++ b/rtl/reconstruction.v
@@ -3,6 +3,7 @@
 module reconstruction (
   input             clk,
   input             rst_n,
+  input             test_enable,
   input             bist_mode,
   input             cfg_bd10,
   input             desc_valid,
@@ -70,10 +71,71 @@
     end
   end
 
-  wire [1:0] slot = pred_tag[1:0];
-  wire [2:0] log2w = slot_log2w[slot];
-  wire       narrow = log2w == 3'd2;
-  wire       cbf = slot_cbf[slot];
+  // Predicted beats that wait for their residual, oldest in entry 0. The block sequencer issues
+  // at most WAIT_DEPTH beats ahead of their residuals, so the queue cannot overflow.
+  localparam integer WAIT_DEPTH = 6;
+
+  reg  [2:0]  wait_count;
+  reg         waiting;
+  wire [84*WAIT_DEPTH-1:0] wait_words;
+
+  // Take the oldest beat, from the queue or straight from the predictor
+  wire [83:0] pred_word = {slot_cbf[pred_tag[1:0]], pred_last, pred_tag[1:0], pred_data};
+  wire [83:0] head_word = waiting ? wait_words[83:0] : pred_word;
+  wire        head_valid = waiting | pred_valid;
+  wire [79:0] head_data = head_word[79:0];
+  wire [1:0]  slot = head_word[81:80];
+  wire        head_last = head_word[82];
+  wire        cbf = head_word[83];
+  wire [2:0]  log2w = slot_log2w[slot];
+  wire        narrow = log2w == 3'd2;
+  wire        accept = head_valid & (~cbf | residual_valid);
+  wire        shift = waiting & accept;
+  wire        hold = pred_valid & (waiting | ~accept);
+  wire [2:0]  hold_index = wait_count - {2'd0, shift};
+  wire [2:0]  count_next = wait_count + {2'd0, hold} - {2'd0, shift};
+
+  // Keep the queue state in flops of its own, since its select drives every sample
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      wait_count <= 3'd0;
+      waiting <= 1'b0;
+    end
+    else begin
+      wait_count <= count_next;
+      waiting <= count_next != 3'd0;
+    end
+  end
+
+  // Clock the queue only while it holds a beat or may take one
+  wire wait_clk;
+
+  clock_gate u_cg_wait (
+    .clk         (clk),
+    .enable      (waiting | pred_valid),
+    .test_enable (test_enable),
+    .rst_n       (1'b1),
+    .gated_clk   (wait_clk)
+  );
+
+  // Move the queue up as its oldest beat leaves, and put a held beat behind the others
+  genvar entry;
+
+  generate
+    for (entry = 0; entry < WAIT_DEPTH; entry = entry + 1) begin : wait_entry
+      reg  [83:0] word;
+      wire [83:0] behind = (entry + 1 < WAIT_DEPTH) ? wait_words[84*((entry + 1) % WAIT_DEPTH) +: 84] : 84'd0;
+
+      always @(posedge wait_clk) begin
+        if (hold && (hold_index == entry))
+          word <= pred_word;
+        else if (shift)
+          word <= behind;
+      end
+
+      assign wait_words[84*entry +: 84] = word;
+    end
+  endgenerate
 
   // Track the beat position inside the block
   reg  [5:0] beat_x;
@@ -86,8 +148,8 @@
       beat_x <= 6'd0;
       beat_y <= 6'd0;
     end
-    else if (pred_valid) begin
-      if (pred_last) begin
+    else if (accept) begin
+      if (head_last) begin
         beat_x <= 6'd0;
         beat_y <= 6'd0;
       end
@@ -100,18 +162,20 @@
     end
   end
 
-  // Add the residual and clip
-  assign residual_pop = pred_valid & cbf & residual_valid;
+  // Add the residual and clip; the coded-block flag selects only at the end, off the adder's path
+  assign residual_pop = accept & cbf;
 
   wire [79:0] sum;
 
   genvar k;
+
   generate
     for (k = 0; k < 8; k = k + 1) begin : sample
-      wire signed [11:0] residual = cbf ? residual_data[12*k +: 12] : 12'sd0;
-      wire signed [13:0] total = $signed({4'd0, pred_data[10*k +: 10]}) + {{2{residual[11]}}, residual};
+      wire signed [11:0] residual = residual_data[12*k +: 12];
+      wire signed [13:0] total = $signed({4'd0, head_data[10*k +: 10]}) + {{2{residual[11]}}, residual};
       wire        [9:0]  maximum = cfg_bd10 ? 10'd1023 : 10'd255;
-      assign sum[10*k +: 10] = total[13] ? 10'd0 : ((total[12:0] > {3'd0, maximum}) ? maximum : total[9:0]);
+      wire        [9:0]  clipped = total[13] ? 10'd0 : ((total[12:0] > {3'd0, maximum}) ? maximum : total[9:0]);
+      assign sum[10*k +: 10] = cbf ? clipped : head_data[10*k +: 10];
     end
   endgenerate
 
@@ -132,13 +196,13 @@
       ccp_wr_y <= 6'd0;
     end
     else begin
-      rec_valid <= pred_valid;
-      if (pred_valid) begin
+      rec_valid <= accept;
+      if (accept) begin
         rec_comp <= slot_comp[slot];
         rec_x <= slot_x[slot] + {7'd0, beat_x};
         rec_y <= slot_y[slot] + {7'd0, beat_y};
         rec_shape <= narrow;
-        rec_last <= pred_last;
+        rec_last <= head_last;
         rec_ccp <= slot_ccp[slot];
         ccp_wr_half <= slot_ccp_half[slot];
         ccp_wr_x <= slot_ccp_x[slot] + beat_x;
@@ -181,11 +245,10 @@
     end
   end
 
-  // Check the fixed depth from predicted beat to pix_valid, outside reset; a run from a random
-  // register state drops this check until its first reset
+  // Check that the queue never overflows, outside reset
   always @(posedge clk) begin
     if (rst_n)
-      assert (pix_valid == ($past(pred_valid, 2) && !$past(bist_mode))) else $error("pix_valid differs from the predicted beat valid two cycles before");
+      assert (!(hold && !shift && wait_count == WAIT_DEPTH[2:0])) else $error("a predicted beat found the residual wait queue full");
   end
 
 endmodule

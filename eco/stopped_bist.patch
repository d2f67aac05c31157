--- a/rtl/ipred.v
+++ b/rtl/ipred.v
@@ -731,6 +731,7 @@
   wire [127:0]  bist_addr;
   wire [15:0]   bist_data;
   wire [2047:0] mem_rdata;
+  wire          bist_busy;
 
   memory_bist u_memory_bist (
     .clk        (clk_bist),
@@ -743,10 +744,11 @@
     .mem_data   (bist_data),
     .mem_rdata  (mem_rdata),
     .done       (bist_done),
-    .fail       (bist_fail)
+    .fail       (bist_fail),
+    .busy       (bist_busy)
   );
 
-  assign bist_active = bist_mode_q | bist_start_q;
+  assign bist_active = bist_mode_q | bist_start_q | bist_busy;
 
   // Read data of every macro in BIST order
   assign line_rdata = mem_rdata[767:0];
--- a/rtl/memory_bist.v
+++ b/rtl/memory_bist.v
@@ -11,7 +11,8 @@
   output [15:0]    mem_data,
   input  [2047:0]  mem_rdata,
   output           done,
-  output [15:0]    fail
+  output [15:0]    fail,
+  output           busy
 );
 
   localparam MACROS = 16;
@@ -88,9 +89,13 @@
       end
       else begin
         running <= 1'b0;
-        if (drain != 2'd0)
+        // A fall of bist_mode in the drain stops the run too, since its last reads may not have
+        // reached the macros
+        if (!bist_mode)
+          drain <= 2'd0;
+        else if (drain != 2'd0)
           drain <= drain - 2'd1;
-        if (drain == 2'd1)
+        if (drain == 2'd1 && bist_mode)
           done_q <= 1'b1;
       end
     end
@@ -124,7 +129,8 @@
     else begin
       read1 <= issue & ~write_operation;
       expected1 <= read_value;
-      read2 <= read1;
+      // Drop the read issued just before bist_mode fell: the wrapper's mux switched before it
+      read2 <= read1 & bist_mode;
       read3 <= read2;
       macro_expected <= {MACROS{expected1}};
     end
@@ -163,4 +169,8 @@
   assign done = done_q;
   assign fail = fail_q;
 
+  // Keep the clock running until a stopped run, its compares and the start edge have settled.
+  // The gate would otherwise close in the cycle in which bist_mode falls, before running clears.
+  assign busy = running | start_seen | read1 | read2 | read3 | (drain != 2'd0);
+
 endmodule

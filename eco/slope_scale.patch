--- a/rtl/angular_lane.v
+++ b/rtl/angular_lane.v
@@ -19,10 +19,10 @@
   input       [9:0] top_right,
   input       [9:0] bottom_left,
   input       [9:0] dc_value,
-  input      [10:0] plane_b,
-  input      [10:0] plane_b_negated,
-  input      [10:0] plane_c,
-  input      [10:0] plane_c_negated,
+  input      [16:0] plane_b,
+  input      [16:0] plane_b_negated,
+  input      [16:0] plane_c,
+  input      [16:0] plane_c_negated,
   input      [11:0] addend,
   input             bd10,
   output reg  [9:0] sample
@@ -100,8 +100,8 @@
 
   // Choose the operands of the four products; only the outer two take negative coefficients
   reg  [9:0] operand0;
-  reg [10:0] operand1;
-  reg [10:0] operand2;
+  reg [16:0] operand1;
+  reg [16:0] operand2;
   reg  [9:0] operand3;
   reg  [6:0] coefficient0;
   reg  [6:0] coefficient1;
@@ -112,8 +112,8 @@
     case (kind)
       KIND_ANGULAR: begin
         operand0 <= window_taps[9:0];
-        operand1 <= {1'b0, window_taps[19:10]};
-        operand2 <= {1'b0, window_taps[29:20]};
+        operand1 <= {7'd0, window_taps[19:10]};
+        operand2 <= {7'd0, window_taps[29:20]};
         operand3 <= window_taps[39:30];
         coefficient0 <= filter[6:0];
         coefficient1 <= filter[13:7];
@@ -122,8 +122,8 @@
       end
       KIND_DC: begin
         operand0 <= window_taps[9:0];
-        operand1 <= {1'b0, dc_value};
-        operand2 <= {1'b0, window_taps[29:20]};
+        operand1 <= {7'd0, dc_value};
+        operand2 <= {7'd0, window_taps[29:20]};
         operand3 <= window_taps[39:30];
         coefficient0 <= 7'd0;
         coefficient1 <= 7'd64;
@@ -142,8 +142,8 @@
       end
       default: begin
         operand0 <= left_sample;
-        operand1 <= {1'b0, top_right};
-        operand2 <= {1'b0, bottom_left};
+        operand1 <= {7'd0, top_right};
+        operand2 <= {7'd0, bottom_left};
         operand3 <= top_sample;
         coefficient0 <= 7'd32 - column_weight;
         coefficient1 <= column_weight;
@@ -156,21 +156,21 @@
   // Multiply and add in pairs
   wire signed [16:0] product0 = $signed({7'd0, operand0}) * $signed({{10{coefficient0[6]}}, coefficient0});
   wire signed [16:0] product3 = $signed({7'd0, operand3}) * $signed({{10{coefficient3[6]}}, coefficient3});
-  wire signed [17:0] product1 = $signed({{7{operand1[10]}}, operand1}) * $signed({11'd0, coefficient1});
-  wire signed [17:0] product2 = $signed({{7{operand2[10]}}, operand2}) * $signed({11'd0, coefficient2});
+  wire signed [23:0] product1 = $signed({{7{operand1[16]}}, operand1}) * $signed({17'd0, coefficient1});
+  wire signed [23:0] product2 = $signed({{7{operand2[16]}}, operand2}) * $signed({17'd0, coefficient2});
   reg  signed [17:0] outer_sum;
-  reg  signed [18:0] inner_sum;
+  reg  signed [24:0] inner_sum;
 
   always @(posedge clk) begin
     outer_sum <= {product0[16], product0} + {product3[16], product3};
-    inner_sum <= {product1[17], product1} + {product2[17], product2};
+    inner_sum <= {product1[23], product1} + {product2[23], product2};
   end
 
   // Sum, round and clip
-  wire signed [20:0] total = {{3{outer_sum[17]}}, outer_sum} + {{2{inner_sum[18]}}, inner_sum}
-                           + {4'd0, addend, 5'd0};
-  wire signed [14:0] value = total[20:6];
-  wire               above = bd10 ? (value[14:10] != 5'd0) : (value[14:8] != 7'd0);
+  wire signed [25:0] total = {{8{outer_sum[17]}}, outer_sum} + {inner_sum[24], inner_sum}
+                           + {9'd0, addend, 5'd0};
+  wire signed [19:0] value = total[25:6];
+  wire               above = bd10 ? (value[19:10] != 10'd0) : (value[19:8] != 12'd0);
   wire         [9:0] maximum = bd10 ? 10'd1023 : 10'd255;
 
   always @(posedge clk) begin
--- a/rtl/angular_predictor.v
+++ b/rtl/angular_predictor.v
@@ -10,8 +10,8 @@
   input     [639:0] ref_ext1,
   input       [9:0] dc_value,
   input      [10:0] plane_a,
-  input      [10:0] plane_b,
-  input      [10:0] plane_c,
+  input      [16:0] plane_b,
+  input      [16:0] plane_c,
   input             beat_valid,
   input             beat_pass,
   input       [5:0] beat_x,
@@ -208,8 +208,8 @@
 
   // Lanes
   wire [79:0] lane_samples;
-  wire [10:0] plane_b_negated = 11'd0 - plane_b;
-  wire [10:0] plane_c_negated = 11'd0 - plane_c;
+  wire [16:0] plane_b_negated = 17'd0 - plane_b;
+  wire [16:0] plane_c_negated = 17'd0 - plane_c;
 
   generate
     for (k = 0; k < LANES; k = k + 1) begin : lane
--- a/rtl/ipred.v
+++ b/rtl/ipred.v
@@ -416,8 +416,8 @@
   wire [639:0]  ref_ext1;
   wire [9:0]    dc_value;
   wire [10:0]   plane_a;
-  wire [10:0]   plane_b;
-  wire [10:0]   plane_c;
+  wire [16:0]   plane_b;
+  wire [16:0]   plane_c;
 
   reference_builder u_reference_builder (
     .clk              (clk_reference),
--- a/rtl/reference_builder.v
+++ b/rtl/reference_builder.v
@@ -48,8 +48,8 @@
   output     [639:0]  ref_ext1,
   output reg [9:0]    dc_value,
   output reg [10:0]   plane_a,
-  output reg [10:0]   plane_b,
-  output reg [10:0]   plane_c
+  output reg [16:0]   plane_b,
+  output reg [16:0]   plane_c
 );
 
   genvar i;
@@ -981,8 +981,9 @@
     end
   end
 
-  // Scale a plane gradient by the size's multiplier and shift, rounded, on one multiplier
-  function automatic signed [10:0] plane_slope(input signed [24:0] gradient, input [2:0] size);
+  // Scale a plane gradient by 32, the size's multiplier and shift, rounded, on one multiplier.
+  // The factor of 32 is taken as a shift 5 bits shorter, with the rounding term scaled to match.
+  function automatic signed [16:0] plane_slope(input signed [24:0] gradient, input [2:0] size);
     reg        [4:0]  multiplier;
     reg signed [30:0] rounding;
     reg signed [30:0] product;
@@ -996,29 +997,29 @@
         default: multiplier = 5'd23;
       endcase
       case (size)
-        3'd2: rounding = 31'sd64;
-        3'd3: rounding = 31'sd512;
-        3'd4: rounding = 31'sd1024;
-        3'd5: rounding = 31'sd16384;
-        default: rounding = 31'sd262144;
+        3'd2: rounding = 31'sd2;
+        3'd3: rounding = 31'sd16;
+        3'd4: rounding = 31'sd32;
+        3'd5: rounding = 31'sd512;
+        default: rounding = 31'sd8192;
       endcase
       product = {{6{gradient[24]}}, gradient} * $signed({26'd0, multiplier}) + rounding;
       case (size)
-        3'd2: scaled = product >>> 7;
-        3'd3: scaled = product >>> 10;
-        3'd4: scaled = product >>> 11;
-        3'd5: scaled = product >>> 15;
-        default: scaled = product >>> 19;
+        3'd2: scaled = product >>> 2;
+        3'd3: scaled = product >>> 5;
+        3'd4: scaled = product >>> 6;
+        3'd5: scaled = product >>> 10;
+        default: scaled = product >>> 14;
       endcase
-      plane_slope = scaled[10:0];
+      plane_slope = scaled[16:0];
     end
   endfunction
 
   wire [3:0]         dc_shift = dc_both ? block_log2w + block_log2h + 4'd1 : (top_ok ? {1'b0, block_log2w} : {1'b0, block_log2h});
   wire [24:0]        dc_scaled = dc_sum >> dc_shift;
   // A gradient stays 0 for an edge that is not available: no sample of it is loaded or bypassed
-  wire signed [10:0] plane_top_slope = plane_slope(gradient_top, block_log2w);
-  wire signed [10:0] plane_left_slope = plane_slope(gradient_left, block_log2h);
+  wire signed [16:0] plane_top_slope = plane_slope(gradient_top, block_log2w);
+  wire signed [16:0] plane_left_slope = plane_slope(gradient_left, block_log2h);
   wire [10:0]        plane_corners = {1'b0, bottom_left_sample} + {1'b0, top_right_sample};
 
   // Clock the active copy only when a block becomes active, its DC and plane values a cycle

diff --git a/rtl/ipred.v b/rtl/ipred.v
index e9f4d9a..9484204 100644
--- a/rtl/ipred.v
+++ b/rtl/ipred.v
@@ -755,230 +755,246 @@ module ipred #(
 
   // Luma line SRAMs
   sram_256x128 u_mem_luma_line0 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[0]),
-    .ce        (line_ce[0]),
-    .we        (line_we[0]),
-    .addr      (line_addr[7:0]),
-    .wdata     (line_wdata[127:0]),
-    .rdata     (mem_rdata[127:0]),
-    .bist_ce   (bist_ce[0]),
-    .bist_we   (bist_we[0]),
-    .bist_addr (bist_addr[7:0]),
-    .bist_data (bist_data[0])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[0]),
+    .ce          (line_ce[0]),
+    .we          (line_we[0]),
+    .addr        (line_addr[7:0]),
+    .wdata       (line_wdata[127:0]),
+    .rdata       (mem_rdata[127:0]),
+    .bist_ce     (bist_ce[0]),
+    .bist_we     (bist_we[0]),
+    .bist_addr   (bist_addr[7:0]),
+    .bist_data   (bist_data[0])
   );
 
   sram_256x128 u_mem_luma_line1 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[1]),
-    .ce        (line_ce[1]),
-    .we        (line_we[1]),
-    .addr      (line_addr[15:8]),
-    .wdata     (line_wdata[255:128]),
-    .rdata     (mem_rdata[255:128]),
-    .bist_ce   (bist_ce[1]),
-    .bist_we   (bist_we[1]),
-    .bist_addr (bist_addr[15:8]),
-    .bist_data (bist_data[1])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[1]),
+    .ce          (line_ce[1]),
+    .we          (line_we[1]),
+    .addr        (line_addr[15:8]),
+    .wdata       (line_wdata[255:128]),
+    .rdata       (mem_rdata[255:128]),
+    .bist_ce     (bist_ce[1]),
+    .bist_we     (bist_we[1]),
+    .bist_addr   (bist_addr[15:8]),
+    .bist_data   (bist_data[1])
   );
 
   sram_256x128 u_mem_luma_line2 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[2]),
-    .ce        (line_ce[2]),
-    .we        (line_we[2]),
-    .addr      (line_addr[23:16]),
-    .wdata     (line_wdata[383:256]),
-    .rdata     (mem_rdata[383:256]),
-    .bist_ce   (bist_ce[2]),
-    .bist_we   (bist_we[2]),
-    .bist_addr (bist_addr[23:16]),
-    .bist_data (bist_data[2])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[2]),
+    .ce          (line_ce[2]),
+    .we          (line_we[2]),
+    .addr        (line_addr[23:16]),
+    .wdata       (line_wdata[383:256]),
+    .rdata       (mem_rdata[383:256]),
+    .bist_ce     (bist_ce[2]),
+    .bist_we     (bist_we[2]),
+    .bist_addr   (bist_addr[23:16]),
+    .bist_data   (bist_data[2])
   );
 
   // Chroma line SRAMs
   sram_256x128 u_mem_chroma_line0 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[3]),
-    .ce        (line_ce[3]),
-    .we        (line_we[3]),
-    .addr      (line_addr[31:24]),
-    .wdata     (line_wdata[511:384]),
-    .rdata     (mem_rdata[511:384]),
-    .bist_ce   (bist_ce[3]),
-    .bist_we   (bist_we[3]),
-    .bist_addr (bist_addr[31:24]),
-    .bist_data (bist_data[3])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[3]),
+    .ce          (line_ce[3]),
+    .we          (line_we[3]),
+    .addr        (line_addr[31:24]),
+    .wdata       (line_wdata[511:384]),
+    .rdata       (mem_rdata[511:384]),
+    .bist_ce     (bist_ce[3]),
+    .bist_we     (bist_we[3]),
+    .bist_addr   (bist_addr[31:24]),
+    .bist_data   (bist_data[3])
   );
 
   sram_256x128 u_mem_chroma_line1 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[4]),
-    .ce        (line_ce[4]),
-    .we        (line_we[4]),
-    .addr      (line_addr[39:32]),
-    .wdata     (line_wdata[639:512]),
-    .rdata     (mem_rdata[639:512]),
-    .bist_ce   (bist_ce[4]),
-    .bist_we   (bist_we[4]),
-    .bist_addr (bist_addr[39:32]),
-    .bist_data (bist_data[4])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[4]),
+    .ce          (line_ce[4]),
+    .we          (line_we[4]),
+    .addr        (line_addr[39:32]),
+    .wdata       (line_wdata[639:512]),
+    .rdata       (mem_rdata[639:512]),
+    .bist_ce     (bist_ce[4]),
+    .bist_we     (bist_we[4]),
+    .bist_addr   (bist_addr[39:32]),
+    .bist_data   (bist_data[4])
   );
 
   sram_256x128 u_mem_chroma_line2 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[5]),
-    .ce        (line_ce[5]),
-    .we        (line_we[5]),
-    .addr      (line_addr[47:40]),
-    .wdata     (line_wdata[767:640]),
-    .rdata     (mem_rdata[767:640]),
-    .bist_ce   (bist_ce[5]),
-    .bist_we   (bist_we[5]),
-    .bist_addr (bist_addr[47:40]),
-    .bist_data (bist_data[5])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[5]),
+    .ce          (line_ce[5]),
+    .we          (line_we[5]),
+    .addr        (line_addr[47:40]),
+    .wdata       (line_wdata[767:640]),
+    .rdata       (mem_rdata[767:640]),
+    .bist_ce     (bist_ce[5]),
+    .bist_we     (bist_we[5]),
+    .bist_addr   (bist_addr[47:40]),
+    .bist_data   (bist_data[5])
   );
 
   // CCP luma SRAMs
   sram_256x128 u_mem_ccp0 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[6]),
-    .ce        (ccp_mem_ce[0]),
-    .we        (ccp_mem_we[0]),
-    .addr      (ccp_mem_addr[7:0]),
-    .wdata     (ccp_mem_wdata[127:0]),
-    .rdata     (mem_rdata[895:768]),
-    .bist_ce   (bist_ce[6]),
-    .bist_we   (bist_we[6]),
-    .bist_addr (bist_addr[55:48]),
-    .bist_data (bist_data[6])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[6]),
+    .ce          (ccp_mem_ce[0]),
+    .we          (ccp_mem_we[0]),
+    .addr        (ccp_mem_addr[7:0]),
+    .wdata       (ccp_mem_wdata[127:0]),
+    .rdata       (mem_rdata[895:768]),
+    .bist_ce     (bist_ce[6]),
+    .bist_we     (bist_we[6]),
+    .bist_addr   (bist_addr[55:48]),
+    .bist_data   (bist_data[6])
   );
 
   sram_256x128 u_mem_ccp1 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[7]),
-    .ce        (ccp_mem_ce[1]),
-    .we        (ccp_mem_we[1]),
-    .addr      (ccp_mem_addr[15:8]),
-    .wdata     (ccp_mem_wdata[255:128]),
-    .rdata     (mem_rdata[1023:896]),
-    .bist_ce   (bist_ce[7]),
-    .bist_we   (bist_we[7]),
-    .bist_addr (bist_addr[63:56]),
-    .bist_data (bist_data[7])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[7]),
+    .ce          (ccp_mem_ce[1]),
+    .we          (ccp_mem_we[1]),
+    .addr        (ccp_mem_addr[15:8]),
+    .wdata       (ccp_mem_wdata[255:128]),
+    .rdata       (mem_rdata[1023:896]),
+    .bist_ce     (bist_ce[7]),
+    .bist_we     (bist_we[7]),
+    .bist_addr   (bist_addr[63:56]),
+    .bist_data   (bist_data[7])
   );
 
   sram_256x128 u_mem_ccp2 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[8]),
-    .ce        (ccp_mem_ce[2]),
-    .we        (ccp_mem_we[2]),
-    .addr      (ccp_mem_addr[23:16]),
-    .wdata     (ccp_mem_wdata[383:256]),
-    .rdata     (mem_rdata[1151:1024]),
-    .bist_ce   (bist_ce[8]),
-    .bist_we   (bist_we[8]),
-    .bist_addr (bist_addr[71:64]),
-    .bist_data (bist_data[8])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[8]),
+    .ce          (ccp_mem_ce[2]),
+    .we          (ccp_mem_we[2]),
+    .addr        (ccp_mem_addr[23:16]),
+    .wdata       (ccp_mem_wdata[383:256]),
+    .rdata       (mem_rdata[1151:1024]),
+    .bist_ce     (bist_ce[8]),
+    .bist_we     (bist_we[8]),
+    .bist_addr   (bist_addr[71:64]),
+    .bist_data   (bist_data[8])
   );
 
   sram_256x128 u_mem_ccp3 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[9]),
-    .ce        (ccp_mem_ce[3]),
-    .we        (ccp_mem_we[3]),
-    .addr      (ccp_mem_addr[31:24]),
-    .wdata     (ccp_mem_wdata[511:384]),
-    .rdata     (mem_rdata[1279:1152]),
-    .bist_ce   (bist_ce[9]),
-    .bist_we   (bist_we[9]),
-    .bist_addr (bist_addr[79:72]),
-    .bist_data (bist_data[9])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[9]),
+    .ce          (ccp_mem_ce[3]),
+    .we          (ccp_mem_we[3]),
+    .addr        (ccp_mem_addr[31:24]),
+    .wdata       (ccp_mem_wdata[511:384]),
+    .rdata       (mem_rdata[1279:1152]),
+    .bist_ce     (bist_ce[9]),
+    .bist_we     (bist_we[9]),
+    .bist_addr   (bist_addr[79:72]),
+    .bist_data   (bist_data[9])
   );
 
   // Residual SRAMs
   sram_256x128 u_mem_residual0 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[10]),
-    .ce        (residual_mem_ce[0]),
-    .we        (residual_mem_we[0]),
-    .addr      (residual_mem_addr[7:0]),
-    .wdata     (residual_mem_wdata[127:0]),
-    .rdata     (mem_rdata[1407:1280]),
-    .bist_ce   (bist_ce[10]),
-    .bist_we   (bist_we[10]),
-    .bist_addr (bist_addr[87:80]),
-    .bist_data (bist_data[10])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[10]),
+    .ce          (residual_mem_ce[0]),
+    .we          (residual_mem_we[0]),
+    .addr        (residual_mem_addr[7:0]),
+    .wdata       (residual_mem_wdata[127:0]),
+    .rdata       (mem_rdata[1407:1280]),
+    .bist_ce     (bist_ce[10]),
+    .bist_we     (bist_we[10]),
+    .bist_addr   (bist_addr[87:80]),
+    .bist_data   (bist_data[10])
   );
 
   sram_256x128 u_mem_residual1 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[11]),
-    .ce        (residual_mem_ce[1]),
-    .we        (residual_mem_we[1]),
-    .addr      (residual_mem_addr[15:8]),
-    .wdata     (residual_mem_wdata[255:128]),
-    .rdata     (mem_rdata[1535:1408]),
-    .bist_ce   (bist_ce[11]),
-    .bist_we   (bist_we[11]),
-    .bist_addr (bist_addr[95:88]),
-    .bist_data (bist_data[11])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[11]),
+    .ce          (residual_mem_ce[1]),
+    .we          (residual_mem_we[1]),
+    .addr        (residual_mem_addr[15:8]),
+    .wdata       (residual_mem_wdata[255:128]),
+    .rdata       (mem_rdata[1535:1408]),
+    .bist_ce     (bist_ce[11]),
+    .bist_we     (bist_we[11]),
+    .bist_addr   (bist_addr[95:88]),
+    .bist_data   (bist_data[11])
   );
 
   sram_256x128 u_mem_residual2 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[12]),
-    .ce        (residual_mem_ce[2]),
-    .we        (residual_mem_we[2]),
-    .addr      (residual_mem_addr[23:16]),
-    .wdata     (residual_mem_wdata[383:256]),
-    .rdata     (mem_rdata[1663:1536]),
-    .bist_ce   (bist_ce[12]),
-    .bist_we   (bist_we[12]),
-    .bist_addr (bist_addr[103:96]),
-    .bist_data (bist_data[12])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[12]),
+    .ce          (residual_mem_ce[2]),
+    .we          (residual_mem_we[2]),
+    .addr        (residual_mem_addr[23:16]),
+    .wdata       (residual_mem_wdata[383:256]),
+    .rdata       (mem_rdata[1663:1536]),
+    .bist_ce     (bist_ce[12]),
+    .bist_we     (bist_we[12]),
+    .bist_addr   (bist_addr[103:96]),
+    .bist_data   (bist_data[12])
   );
 
   sram_256x128 u_mem_residual3 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[13]),
-    .ce        (residual_mem_ce[3]),
-    .we        (residual_mem_we[3]),
-    .addr      (residual_mem_addr[31:24]),
-    .wdata     (residual_mem_wdata[511:384]),
-    .rdata     (mem_rdata[1791:1664]),
-    .bist_ce   (bist_ce[13]),
-    .bist_we   (bist_we[13]),
-    .bist_addr (bist_addr[111:104]),
-    .bist_data (bist_data[13])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[13]),
+    .ce          (residual_mem_ce[3]),
+    .we          (residual_mem_we[3]),
+    .addr        (residual_mem_addr[31:24]),
+    .wdata       (residual_mem_wdata[511:384]),
+    .rdata       (mem_rdata[1791:1664]),
+    .bist_ce     (bist_ce[13]),
+    .bist_we     (bist_we[13]),
+    .bist_addr   (bist_addr[111:104]),
+    .bist_data   (bist_data[13])
   );
 
   sram_256x128 u_mem_residual4 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[14]),
-    .ce        (residual_mem_ce[4]),
-    .we        (residual_mem_we[4]),
-    .addr      (residual_mem_addr[39:32]),
-    .wdata     (residual_mem_wdata[639:512]),
-    .rdata     (mem_rdata[1919:1792]),
-    .bist_ce   (bist_ce[14]),
-    .bist_we   (bist_we[14]),
-    .bist_addr (bist_addr[119:112]),
-    .bist_data (bist_data[14])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[14]),
+    .ce          (residual_mem_ce[4]),
+    .we          (residual_mem_we[4]),
+    .addr        (residual_mem_addr[39:32]),
+    .wdata       (residual_mem_wdata[639:512]),
+    .rdata       (mem_rdata[1919:1792]),
+    .bist_ce     (bist_ce[14]),
+    .bist_we     (bist_we[14]),
+    .bist_addr   (bist_addr[119:112]),
+    .bist_data   (bist_data[14])
   );
 
   sram_256x128 u_mem_residual5 (
-    .clk       (clk_root),
-    .bist_mode (macro_bist_mode[15]),
-    .ce        (residual_mem_ce[5]),
-    .we        (residual_mem_we[5]),
-    .addr      (residual_mem_addr[47:40]),
-    .wdata     (residual_mem_wdata[767:640]),
-    .rdata     (mem_rdata[2047:1920]),
-    .bist_ce   (bist_ce[15]),
-    .bist_we   (bist_we[15]),
-    .bist_addr (bist_addr[127:120]),
-    .bist_data (bist_data[15])
+    .clk         (clk_root),
+    .test_enable (scan_en),
+    .bist_mode   (macro_bist_mode[15]),
+    .ce          (residual_mem_ce[5]),
+    .we          (residual_mem_we[5]),
+    .addr        (residual_mem_addr[47:40]),
+    .wdata       (residual_mem_wdata[767:640]),
+    .rdata       (mem_rdata[2047:1920]),
+    .bist_ce     (bist_ce[15]),
+    .bist_we     (bist_we[15]),
+    .bist_addr   (bist_addr[127:120]),
+    .bist_data   (bist_data[15])
   );
 
 endmodule
diff --git a/rtl/sram_256x128.v b/rtl/sram_256x128.v
index 20c6e62..c4e4e92 100644
--- a/rtl/sram_256x128.v
+++ b/rtl/sram_256x128.v
@@ -2,6 +2,7 @@
 
 module sram_256x128 (
   input          clk,
+  input          test_enable,
   input          bist_mode,
   input          ce,
   input          we,
@@ -15,6 +16,7 @@ module sram_256x128 (
 );
 
   wire         macro_ce;
+  wire         macro_clk;
   wire         macro_we;
   wire [7:0]   macro_addr;
   wire [127:0] macro_wdata;
@@ -25,12 +27,22 @@ module sram_256x128 (
   assign macro_addr = bist_mode ? bist_addr : addr;
   assign macro_wdata = bist_mode ? {128{bist_data}} : wdata;
 
+  // Stop the macro's clock in every cycle in which it is not enabled. The read data holds then
+  // as it does with ce_in low. The macro has no reset, so the gate need not open in reset.
+  clock_gate u_cg_macro (
+    .clk         (clk),
+    .enable      (macro_ce),
+    .test_enable (test_enable),
+    .rst_n       (1'b1),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (rdata),
     .addr_in (macro_addr),
     .we_in   (macro_we),
     .wd_in   (macro_wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce)
   );
 

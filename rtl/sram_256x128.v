// SRAM wrapper with BIST mux

module sram_256x128 (
  input          clk,
  input          bist_mode,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data
);

  wire         macro_ce;
  wire         macro_we;
  wire [7:0]   macro_addr;
  wire [127:0] macro_wdata;

  // Select the BIST side in BIST mode
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule

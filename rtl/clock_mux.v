// Test clock mux

module clock_mux (
  input  clk,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  wire test_mode_n;

  // Build the mux from two named kit cells, because the kit has no MUX2 cell and plain logic
  // could be restructured by synthesis. The select is static in every mode, so no glitch-free
  // switch is needed, and case analysis on test_mode leaves exactly one clock through u_and_or.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

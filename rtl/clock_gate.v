// Clock gate

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  rst_n,
  output gated_clk
);

  wire gate_enable;

  // Open the gate during reset, so that the synchronous reset reaches every register behind it
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

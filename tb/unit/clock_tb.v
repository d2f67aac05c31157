// Clock gate and clock mux unit bench

module clock_tb;

  reg  clk;
  reg  scan_clk;
  reg  enable;
  reg  test_enable;
  reg  rst_n;
  reg  test_mode;
  wire gated_clk;
  wire clk_out;

  integer errors;
  integer gated_edges;
  integer mux_edges;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gated_clk   (gated_clk)
  );

  clock_mux u_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  initial scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  always @(posedge gated_clk)
    gated_edges = gated_edges + 1;

  always @(posedge clk_out)
    mux_edges = mux_edges + 1;

  // Count gated edges over ten clock cycles, controls change after an edge as from flops
  task gate_case(input e, input t, input r, input integer want, input [8*40-1:0] what);
    begin
      @(posedge clk);
      #0.1;
      enable = e;
      test_enable = t;
      rst_n = r;
      gated_edges = 0;
      repeat (10) @(posedge clk);
      #0.1;
      if (gated_edges != want) begin
        $display("FAIL %0s: %0d gated edges, expected %0d", what, gated_edges, want);
        errors = errors + 1;
      end
      else
        $display("ok   %0s", what);
    end
  endtask

  // Count output edges over 100 ns
  task mux_case(input m, input integer want, input [8*40-1:0] what);
    begin
      test_mode = m;
      #1;
      mux_edges = 0;
      #100;
      if (mux_edges != want) begin
        $display("FAIL %0s: %0d edges, expected %0d", what, mux_edges, want);
        errors = errors + 1;
      end
      else
        $display("ok   %0s", what);
    end
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    mux_edges = 0;
    enable = 1'b0;
    test_enable = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;

    // Check the enable, the reset and the test enable
    gate_case(1'b1, 1'b0, 1'b1, 10, "enabled gate passes every edge");
    gate_case(1'b0, 1'b0, 1'b1, 0, "disabled gate stops the clock");
    gate_case(1'b0, 1'b0, 1'b0, 10, "reset opens the gate");
    gate_case(1'b0, 1'b1, 1'b1, 10, "test enable opens the gate");
    gate_case(1'b1, 1'b1, 1'b0, 10, "all enables at once");
    gate_case(1'b0, 1'b0, 1'b1, 0, "closed again");

    // Check that an enable change while the clock is high gives no pulse
    @(posedge clk);
    gated_edges = 0;
    #0.2;
    enable = 1'b1;
    #0.1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL enable rise while clk high reached gated_clk");
      errors = errors + 1;
    end
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1) begin
      $display("FAIL enable fall while clk high cut the pulse");
      errors = errors + 1;
    end
    @(posedge clk);
    #0.1;
    if (gated_edges != 1) begin
      $display("FAIL enable pulse gave %0d gated edges, expected 1", gated_edges);
      errors = errors + 1;
    end
    else
      $display("ok   gated clock is glitch free");

    // Check both sides of the clock mux
    mux_case(1'b0, 100, "functional clock selected");
    mux_case(1'b1, 10, "scan clock selected");
    mux_case(1'b0, 100, "functional clock selected again");

    if (errors == 0)
      $display("UNIT PASS clock");
    else
      $display("UNIT FAIL clock: %0d errors", errors);
    $finish;
  end

endmodule

// SRAM wrapper unit bench

module sram_256x128_tb;

  reg          clk;
  reg          bist_mode;
  reg          ce;
  reg          we;
  reg  [7:0]   addr;
  reg  [127:0] wdata;
  wire [127:0] rdata;
  reg          bist_ce;
  reg          bist_we;
  reg  [7:0]   bist_addr;
  reg          bist_data;

  integer errors;
  integer four_state;
  reg [127:0] expected;

  sram_256x128 dut (
    .clk       (clk),
    .bist_mode (bist_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  task check(input [127:0] want, input [8*40-1:0] what);
    begin
      if (rdata !== want) begin
        $display("FAIL %0s: rdata %h, expected %h", what, rdata, want);
        errors = errors + 1;
      end
      else
        $display("ok   %0s", what);
    end
  endtask

  // Drive one functional access, inputs change after the edge as from a flop
  task access(input c, input w, input [7:0] a, input [127:0] d);
    begin
      @(posedge clk);
      #0.1;
      ce = c;
      we = w;
      addr = a;
      wdata = d;
    end
  endtask

  task bist_access(input c, input w, input [7:0] a, input d);
    begin
      @(posedge clk);
      #0.1;
      bist_ce = c;
      bist_we = w;
      bist_addr = a;
      bist_data = d;
    end
  endtask

  initial begin
    errors = 0;
    four_state = $test$plusargs("four_state");
    bist_mode = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = 8'd0;
    wdata = 128'd0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_data = 1'b0;

    // Check that a write replaces the word
    access(1'b1, 1'b1, 8'h21, {4{32'hffff_0000}});
    access(1'b1, 1'b1, 8'h21, {4{32'h0f0f_0f0f}});
    access(1'b1, 1'b0, 8'h21, 128'd0);
    access(1'b0, 1'b0, 8'h00, 128'd0);
    check({4{32'h0f0f_0f0f}}, "write replaces the word");

    // Check the read latency of one edge
    access(1'b1, 1'b1, 8'h22, {4{32'h1234_5678}});
    access(1'b1, 1'b0, 8'h22, 128'd0);
    access(1'b1, 1'b0, 8'h21, 128'd0);
    @(negedge clk);
    check({4{32'h1234_5678}}, "read data after one edge");
    access(1'b0, 1'b1, 8'h22, 128'd0);
    @(negedge clk);
    check({4{32'h0f0f_0f0f}}, "second read after one edge");

    // Check that rd_out holds while ce is low
    access(1'b0, 1'b0, 8'h22, {4{32'hdead_beef}});
    access(1'b0, 1'b1, 8'h21, {4{32'hdead_beef}});
    access(1'b0, 1'b0, 8'h00, 128'd0);
    check({4{32'h0f0f_0f0f}}, "rdata holds while ce is low");
    access(1'b1, 1'b0, 8'h21, 128'd0);
    access(1'b0, 1'b0, 8'h00, 128'd0);
    check({4{32'h0f0f_0f0f}}, "no write while ce is low");

    // Check that a write cycle returns the old word
    access(1'b1, 1'b1, 8'h22, {4{32'h5555_aaaa}});
    access(1'b0, 1'b0, 8'h00, 128'd0);
    check({4{32'h1234_5678}}, "write cycle returns the old word");

    // Check that BIST mode takes the BIST side and replicates its data bit
    bist_mode = 1'b1;
    bist_access(1'b1, 1'b1, 8'h21, 1'b1);
    bist_access(1'b1, 1'b1, 8'h22, 1'b0);
    bist_access(1'b1, 1'b0, 8'h21, 1'b0);
    bist_access(1'b1, 1'b0, 8'h22, 1'b1);
    @(negedge clk);
    check({128{1'b1}}, "BIST write of ones");
    bist_access(1'b0, 1'b0, 8'h00, 1'b0);
    @(negedge clk);
    check(128'd0, "BIST write of zeros");

    // Check that the functional side is ignored in BIST mode
    access(1'b1, 1'b1, 8'h21, {4{32'hcafe_f00d}});
    access(1'b0, 1'b0, 8'h00, 128'd0);
    bist_access(1'b1, 1'b0, 8'h21, 1'b0);
    bist_access(1'b0, 1'b0, 8'h00, 1'b0);
    check({128{1'b1}}, "functional write ignored in BIST mode");

    // Check that the BIST side is ignored in functional mode
    bist_mode = 1'b0;
    bist_access(1'b1, 1'b1, 8'h22, 1'b1);
    bist_access(1'b0, 1'b0, 8'h00, 1'b0);
    access(1'b1, 1'b0, 8'h22, 128'd0);
    access(1'b0, 1'b0, 8'h00, 128'd0);
    check(128'd0, "BIST write ignored in functional mode");

    // Check corruption on unknown controls, in four states only
    if (four_state != 0) begin
      access(1'b1, 1'bx, 8'h21, 128'd0);
      access(1'b0, 1'b0, 8'h00, 128'd0);
      check({128{1'bx}}, "unknown we_in gives unknown data");
      access(1'b1, 1'b1, 8'h30, {4{32'h0bad_cafe}});
      access(1'b1, 1'b0, 8'h22, 128'd0);
      access(1'b0, 1'b0, 8'h00, 128'd0);
      check({128{1'bx}}, "unknown we_in corrupts the array");
      access(1'b1, 1'b0, 8'h30, 128'd0);
      access(1'bx, 1'b0, 8'h30, 128'd0);
      access(1'b0, 1'b0, 8'h00, 128'd0);
      check({128{1'bx}}, "unknown ce_in corrupts the array");
      access(1'b1, 1'b1, 8'h31, {4{32'h0bad_cafe}});
      access(1'b1, 1'b0, 8'h31, 128'd0);
      access(1'b1, 1'b0, 8'b0000_00x0, 128'd0);
      check({4{32'h0bad_cafe}}, "read before unknown address");
      access(1'b0, 1'b0, 8'h00, 128'd0);
      access(1'b1, 1'b0, 8'h31, 128'd0);
      access(1'b0, 1'b0, 8'h00, 128'd0);
      check({128{1'bx}}, "unknown addr_in corrupts the array");
    end

    if (errors == 0)
      $display("UNIT PASS sram_256x128");
    else
      $display("UNIT FAIL sram_256x128: %0d errors", errors);
    $finish;
  end

endmodule

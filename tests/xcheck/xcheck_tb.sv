// Reset X check

`timescale 1ns/1ps

module xcheck_tb;

  localparam MAX_WORDS = 4096;
  localparam RESET_CYCLES = 4;
  localparam IDLE_CYCLES = 32;
  localparam TIMEOUT_CYCLES = 20000;

  // rst_n is first sampled low at rising edge 1, and cycle N is read after rising edge N. The
  // handshake outputs are known and 0 from the cycle after that edge, the other outputs known and
  // 0 a cycle later. Both hold until the cycle after the edge that first samples rst_n high.
  localparam READY_KNOWN = 1;
  localparam OUTPUTS_KNOWN = 2;
  localparam RESET_END = RESET_CYCLES + 1;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cmd_valid = 1'b0;
  reg  [63:0]  cmd_data = 64'd0;
  reg          res_valid = 1'b0;
  reg  [95:0]  res_data = 96'd0;
  wire         cmd_ready;
  wire         res_ready;
  wire         pix_valid;
  wire [79:0]  pix_data;
  wire [1:0]   pix_comp;
  wire [12:0]  pix_x;
  wire [12:0]  pix_y;
  wire         pix_shape;
  wire         pix_last;
  wire [15:0]  scan_out;
  wire         bist_done;
  wire [15:0]  bist_fail;

  ipred dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_comp   (pix_comp),
    .pix_x      (pix_x),
    .pix_y      (pix_y),
    .pix_shape  (pix_shape),
    .pix_last   (pix_last),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  reg [31:0]  lengths [0:3];
  reg [63:0]  commands [0:MAX_WORDS-1];
  reg [95:0]  residuals [0:MAX_WORDS-1];
  reg [111:0] beats [0:MAX_WORDS-1];
  reg [1023:0] case_name;
  real    period_ns;
  integer inject_x;
  integer check_scan_out;
  integer cycle;
  integer command_count;
  integer residual_count;
  integer beat_count;
  integer commands_sent;
  integer residuals_sent;
  integer beats_seen;
  integer errors;

  task report(input string message);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("xcheck: cycle %0d: %0s", cycle, message);
    end
  endtask

  // Sample the outputs on the falling edge, after the rising edge has settled them. scan_out is
  // checked only where asked: in a netlist it is the last flop of each chain, which the interface
  // leaves unknown in func.
  task check_controls;
    begin
      if (cycle >= READY_KNOWN && (^{cmd_ready, res_ready}) === 1'bx)
        report($sformatf("cmd_ready %b, res_ready %b unknown", cmd_ready, res_ready));
      if (cycle >= READY_KNOWN && cycle <= RESET_END && {cmd_ready, res_ready} !== 2'b00)
        report($sformatf("cmd_ready %b, res_ready %b in reset", cmd_ready, res_ready));
      if (cycle >= OUTPUTS_KNOWN && (^{pix_valid, bist_done, bist_fail}) === 1'bx)
        report($sformatf("pix_valid %b, bist_done %b, bist_fail %h unknown", pix_valid, bist_done, bist_fail));
      if (cycle >= OUTPUTS_KNOWN && (^{pix_data, pix_comp, pix_x, pix_y, pix_shape, pix_last}) === 1'bx)
        report("the pix_ fields carry unknown bits");
      if (cycle >= OUTPUTS_KNOWN && cycle <= RESET_END
          && {pix_valid, pix_data, pix_comp, pix_x, pix_y, pix_shape, pix_last, bist_done, bist_fail} !== 0)
        report($sformatf("pix_valid %b, pix_ fields %h, bist_done %b, bist_fail %h in reset", pix_valid,
                         {pix_comp, pix_x, pix_y, pix_shape, pix_last, pix_data}, bist_done, bist_fail));
      if (check_scan_out != 0 && cycle >= OUTPUTS_KNOWN && (^scan_out) === 1'bx)
        report($sformatf("scan_out %h unknown", scan_out));
    end
  endtask

`ifdef XCHECK_READY_GATES
  // Check that the gates of the two ready registers pass known edges from the first reset edge on.
  // The RTL's registers take an edge from an unknown clock as a real one, so the outputs alone do
  // not show an unknown gate in the RTL.
  always @(dut.u_cg_command.gated_clk or dut.u_cg_residual.gated_clk)
    if ($realtime > 0 && (^{dut.u_cg_command.gated_clk, dut.u_cg_residual.gated_clk}) === 1'bx)
      report($sformatf("ready register clock unknown at %0.3f ns: command %b, residual %b", $realtime,
                       dut.u_cg_command.gated_clk, dut.u_cg_residual.gated_clk));
`endif

  initial begin
    errors = 0;
    cycle = 0;
    beats_seen = 0;
    commands_sent = 0;
    residuals_sent = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "smoke";
    if (!$value$plusargs("inject_x=%d", inject_x))
      inject_x = -1;
    check_scan_out = $test$plusargs("check_scan_out");

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Read the case
    lengths[0] = 32'hx;
    $readmemh($sformatf("tests/cases/%0s.len.hex", case_name), lengths);
    $readmemh($sformatf("tests/cases/%0s.cmd.hex", case_name), commands);
    $readmemh($sformatf("tests/cases/%0s.res.hex", case_name), residuals);
    $readmemh($sformatf("tests/cases/%0s.pix.hex", case_name), beats);
    command_count = lengths[0];
    residual_count = lengths[1];
    beat_count = lengths[2];
    if ((^lengths[0]) === 1'bx || command_count > MAX_WORDS || residual_count > MAX_WORDS || beat_count > MAX_WORDS
        || beat_count == 0 || (^beats[beat_count - 1]) === 1'bx) begin
      $display("xcheck: case %0s cannot be read from tests/cases", case_name);
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("xcheck: case %0s, %0d command words, %0d residual beats, %0d beats", case_name,
             command_count, residual_count, beat_count);

    // Reset from an unknown start, every register at X, inputs known
    #(period_ns / 4.0);
    $display("xcheck: before the first edge cmd_ready %b, res_ready %b, pix_valid %b, bist_done %b",
             cmd_ready, res_ready, pix_valid, bist_done);
    if (cmd_ready !== 1'bx || pix_valid !== 1'bx) begin
      $display("xcheck: the registers did not start unknown");
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("xcheck: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_controls;
    end
    rst_n = 1'b1;

    // Idle after reset
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_controls;
      if (pix_valid !== 1'b0)
        report($sformatf("pix_valid is %b with no command sent", pix_valid));
      if (bist_done !== 1'b0 || bist_fail !== 16'd0)
        report("bist_done or bist_fail is not 0 after reset");
    end
    $display("xcheck: %0d idle cycles after reset done, %0d errors", IDLE_CYCLES, errors);

    // Offer both streams in every cycle until the last beat has left
    while (beats_seen < beat_count && cycle < TIMEOUT_CYCLES && errors < 10) begin
      if (commands_sent < command_count) begin
        cmd_valid = 1'b1;
        cmd_data = commands[commands_sent];
      end
      else
        cmd_valid = 1'b0;
      if (residuals_sent < residual_count) begin
        res_valid = 1'b1;
        res_data = residuals[residuals_sent];
      end
      else
        res_valid = 1'b0;
      if (cycle == inject_x) begin
        $display("xcheck: driving cmd_valid and res_valid unknown in cycle %0d", cycle);
        cmd_valid = 1'bx;
        res_valid = 1'bx;
      end
      @(posedge clk);
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
        commands_sent = commands_sent + 1;
      if (res_valid === 1'b1 && res_ready === 1'b1)
        residuals_sent = residuals_sent + 1;
      @(negedge clk);
      cycle = cycle + 1;
      check_controls;
      if (pix_valid === 1'b1) begin
        if (beats_seen == 0 && {pix_comp, pix_x, pix_y, pix_shape, pix_last, pix_data} !== beats[0][109:0])
          report($sformatf("first beat %h, expected %h", {pix_comp, pix_x, pix_y, pix_shape, pix_last, pix_data}, beats[0][109:0]));
        if (beats_seen == 0)
          $display("xcheck: first beat in cycle %0d", cycle);
        beats_seen = beats_seen + 1;
      end
      if (cycle % 1000 == 0)
        $display("xcheck: cycle %0d, %0d of %0d beats", cycle, beats_seen, beat_count);
    end

    // Verdict
    cmd_valid = 1'b0;
    res_valid = 1'b0;
    if (beats_seen < beat_count)
      report($sformatf("%0d of %0d beats by cycle %0d", beats_seen, beat_count, cycle));
    $display("xcheck: %0d cycles, %0d of %0d beats, %0d errors", cycle, beats_seen, beat_count, errors);
    if (errors != 0) begin
      $error("xcheck: %0d errors", errors);
      $display("XCHECK FAIL");
    end
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule

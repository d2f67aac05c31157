// Residual buffer unit bench

module residual_buffer_tb;

  localparam CAPACITY = 1536;
  localparam MAX_BEATS = 65536;

  localparam SPARSE = 0;
  localparam STEADY = 1;
  localparam RANDOM = 2;
  localparam FILL = 3;
  localparam DEEP = 4;
  localparam DRAIN = 5;

  reg          clk;
  reg          port_rst_n;
  reg          rst_n;
  reg          in_valid;
  reg  [95:0]  in_data;
  wire         in_ready;
  wire         out_valid;
  wire [95:0]  out_data;
  wire         out_pop;
  wire         busy;
  wire         buffer_clk;
  wire         gate_enable;
  wire [5:0]   mem_ce;
  wire [5:0]   mem_we;
  wire [47:0]  mem_addr;
  wire [767:0] mem_wdata;
  wire [767:0] mem_rdata;

  reg          offer;
  reg          consumer_ready;
  integer      phase;
  integer      offer_percent;
  integer      pop_percent;
  integer      seed;
  integer      cycle;
  integer      sent;
  integer      received;
  integer      held;
  integer      errors;
  integer      valid_drops;
  integer      ready_drops;
  integer      check_steady;
  integer      seen_valid;
  integer      min_latency;
  integer      max_sparse_latency;
  integer      direct_fills;
  integer      window_fills;
  integer      macro_fills;
  integer      skip_fills;
  integer      handshake_cycle [0:MAX_BEATS-1];
  integer      latency;
  integer      i;
  integer      gated_cycles;
  integer      deep_skips;
  integer      gated_accesses;

  assign out_pop = out_valid & consumer_ready;

  // Clock the buffer through a gate, as the top level does, with the macros on the free clock
  assign gate_enable = in_valid | consumer_ready | busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .gated_clk   (buffer_clk)
  );

  residual_buffer dut (
    .clk          (buffer_clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .ready_enable (port_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_pop      (out_pop),
    .busy         (busy),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  genvar macro;
  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : g_macro
      sram_256x128 u_mem (
        .clk       (clk),
        .bist_mode (1'b0),
        .ce        (mem_ce[macro]),
        .we        (mem_we[macro]),
        .addr      (mem_addr[8 * macro +: 8]),
        .wdata     (mem_wdata[128 * macro +: 128]),
        .rdata     (mem_rdata[128 * macro +: 128]),
        .bist_ce   (1'b0),
        .bist_we   (1'b0),
        .bist_addr (8'd0),
        .bist_data (1'b0)
      );
    end
  endgenerate

  function [95:0] beat_data(input integer number);
    reg [31:0] value;
    begin
      value = number;
      beat_data = {value, value * 32'h9e37_79b9, ~value};
    end
  endfunction

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Model the res_ port register and the internal reset register
  always @(posedge clk) begin
    rst_n <= port_rst_n;
    in_valid <= offer & in_ready;
    if (offer & in_ready) begin
      in_data <= beat_data(sent);
      handshake_cycle[sent % MAX_BEATS] = cycle;
      sent = sent + 1;
    end
    if (!offer || in_ready)
      offer <= ($urandom % 100) < offer_percent;
  end

  // Check every popped beat against the stream order
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && out_pop) begin
      if (out_data !== beat_data(received)) begin
        if (errors < 10)
          $display("FAIL beat %0d: got %h, expected %h", received, out_data, beat_data(received));
        errors = errors + 1;
      end
      latency = cycle - 1 - handshake_cycle[received % MAX_BEATS];
      if (latency < min_latency)
        min_latency = latency;
      if (phase == SPARSE && latency > max_sparse_latency)
        max_sparse_latency = latency;
      received = received + 1;
    end
    if (rst_n && in_valid)
      held = held + 1;
    if (rst_n && out_pop)
      held = held - 1;
    if (held > CAPACITY) begin
      $display("FAIL overflow: %0d beats held", held);
      errors = errors + 1;
    end
    if (rst_n && out_valid)
      seen_valid = 1;
    if (check_steady != 0 && seen_valid != 0 && !out_valid)
      valid_drops = valid_drops + 1;
    if (rst_n && !gate_enable) begin
      gated_cycles = gated_cycles + 1;
      if (mem_ce !== 6'd0)
        gated_accesses = gated_accesses + 1;
    end
    if (check_steady != 0 && !in_ready)
      ready_drops = ready_drops + 1;
    consumer_ready <= ($urandom % 100) < pop_percent;
    if (dut.direct_fill === 1'b1)
      direct_fills = direct_fills + 1;
    if (dut.window_fill === 1'b1)
      window_fills = window_fills + 1;
    if (dut.macro_fill === 1'b1)
      macro_fills = macro_fills + 1;
    if (dut.skip_fill === 1'b1)
      skip_fills = skip_fills + 1;
    if (rst_n && (^{in_ready, out_valid, mem_ce, mem_we}) === 1'bx) begin
      if (errors < 10)
        $display("FAIL unknown control output after reset: in_ready %b out_valid %b mem_ce %b mem_we %b", in_ready, out_valid, mem_ce, mem_we);
      errors = errors + 1;
    end
  end

  task wait_sent(input integer count);
    begin
      while (sent < count)
        @(posedge clk);
    end
  endtask

  task wait_received(input integer count);
    begin
      while (received < count)
        @(posedge clk);
    end
  endtask

  task expect_zero(input integer value, input [8*48-1:0] what);
    begin
      if (value != 0) begin
        $display("FAIL %0s: %0d", what, value);
        errors = errors + 1;
      end
      else
        $display("ok   %0s", what);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    i = $urandom(seed);
    cycle = 0;
    sent = 0;
    received = 0;
    held = 0;
    errors = 0;
    valid_drops = 0;
    ready_drops = 0;
    check_steady = 0;
    seen_valid = 0;
    min_latency = 1000000;
    gated_cycles = 0;
    gated_accesses = 0;
    max_sparse_latency = 0;
    direct_fills = 0;
    window_fills = 0;
    macro_fills = 0;
    skip_fills = 0;
    offer = 1'b0;
    offer_percent = 0;
    pop_percent = 100;
    consumer_ready = 1'b1;
    phase = SPARSE;
    port_rst_n = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 96'd0;
    repeat (4) @(posedge clk);
    #0.1;
    port_rst_n = 1'b1;

    // Send isolated beats to an empty buffer and a waiting consumer
    $display("phase sparse");
    offer_percent = 10;
    wait_sent(300);
    offer_percent = 0;
    wait_received(sent);
    if (max_sparse_latency != 2) begin
      $display("FAIL sparse beats took up to %0d cycles, expected 2", max_sparse_latency);
      errors = errors + 1;
    end
    else
      $display("ok   sparse beats reach out_data two cycles after the handshake");

    // Stream and pop every cycle from empty
    $display("phase steady from empty");
    phase = STEADY;
    seen_valid = 0;
    offer_percent = 100;
    pop_percent = 100;
    repeat (4) @(posedge clk);
    check_steady = 1;
    wait_sent(sent + 4000);
    check_steady = 0;
    expect_zero(valid_drops, "steady stream from empty: out_valid drops");
    expect_zero(ready_drops, "steady stream from empty: in_ready drops");

    // Random gaps on both sides
    $display("phase random");
    phase = RANDOM;
    for (i = 0; i < 8; i = i + 1) begin
      offer_percent = 40 + $urandom % 61;
      pop_percent = 40 + $urandom % 61;
      wait_sent(sent + 600);
    end

    // Fill the buffer with no pops
    $display("phase fill");
    phase = FILL;
    offer_percent = 100;
    pop_percent = 0;
    repeat (2 * CAPACITY) @(posedge clk);
    if (held != CAPACITY || in_ready) begin
      $display("FAIL full buffer holds %0d beats, in_ready %b", held, in_ready);
      errors = errors + 1;
    end
    else
      $display("ok   full buffer holds %0d beats with in_ready low", held);

    // Free one entry and watch in_ready return for one beat
    pop_percent = 100;
    @(posedge clk);
    #0.1;
    pop_percent = 0;
    repeat (20) @(posedge clk);
    if (held != CAPACITY || in_ready) begin
      $display("FAIL after one pop the buffer holds %0d beats, in_ready %b", held, in_ready);
      errors = errors + 1;
    end
    else
      $display("ok   one pop lets exactly one more beat in");

    // Drain to about two thirds with the source off, then stream and pop every cycle
    $display("phase steady from deep");
    offer_percent = 0;
    pop_percent = 100;
    wait_received(sent - 1000);
    phase = DEEP;
    seen_valid = 0;
    offer_percent = 100;
    repeat (4) @(posedge clk);
    check_steady = 1;
    deep_skips = skip_fills;
    wait_sent(sent + 5000);
    check_steady = 0;
    deep_skips = skip_fills - deep_skips;
    $display("out-of-order fetches in the deep stream: %0d", deep_skips);
    if (deep_skips == 0) begin
      $display("FAIL the deep stream never fetched out of order");
      errors = errors + 1;
    end
    expect_zero(valid_drops, "steady stream from deep: out_valid drops");
    expect_zero(ready_drops, "steady stream from deep: in_ready drops");

    // Random gaps while the buffer is deep
    $display("phase random deep");
    phase = RANDOM;
    for (i = 0; i < 6; i = i + 1) begin
      offer_percent = 50 + $urandom % 51;
      pop_percent = 50 + $urandom % 51;
      wait_sent(sent + 600);
    end

    // Reset in mid traffic and check that nothing survives it
    $display("phase reset");
    offer_percent = 80;
    pop_percent = 70;
    repeat (37) @(posedge clk);
    #0.1;
    port_rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (in_ready) begin
      $display("FAIL in_ready high in the cycle after reset was sampled");
      errors = errors + 1;
    end
    repeat (3) @(posedge clk);
    #0.1;
    port_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (in_ready || out_valid) begin
      $display("FAIL in the first cycle after reset in_ready %b out_valid %b", in_ready, out_valid);
      errors = errors + 1;
    end
    received = sent;
    held = 0;
    @(posedge clk);
    #0.1;
    if (!in_ready || out_valid) begin
      $display("FAIL in the second cycle after reset in_ready %b out_valid %b", in_ready, out_valid);
      errors = errors + 1;
    end
    else
      $display("ok   reset clears the buffer and in_ready returns in the second cycle");
    for (i = 0; i < 4; i = i + 1) begin
      offer_percent = 40 + $urandom % 61;
      pop_percent = 40 + $urandom % 61;
      wait_sent(sent + 500);
    end

    // Drain and check that no beat is left or repeated
    $display("phase drain");
    phase = DRAIN;
    offer_percent = 0;
    pop_percent = 100;
    wait_received(sent);
    repeat (20) @(posedge clk);
    if (received != sent || out_valid || held != 0) begin
      $display("FAIL drain: sent %0d received %0d out_valid %b", sent, received, out_valid);
      errors = errors + 1;
    end
    else
      $display("ok   %0d beats in order, none dropped or repeated", received);
    if (min_latency < 2) begin
      $display("FAIL a beat reached out_data %0d cycles after its handshake", min_latency);
      errors = errors + 1;
    end

    $display("gated cycles %0d", gated_cycles);
    if (gated_cycles == 0) begin
      $display("FAIL the buffer clock was never gated");
      errors = errors + 1;
    end
    expect_zero(gated_accesses, "macro accesses while the buffer clock is gated");

    $display("fills: direct %0d, window %0d, macro %0d, out of order %0d", direct_fills, window_fills, macro_fills, skip_fills);
    if (direct_fills == 0 || window_fills == 0 || macro_fills == 0 || skip_fills == 0) begin
      $display("FAIL a staging path was never taken");
      errors = errors + 1;
    end

    if (errors == 0)
      $display("UNIT PASS residual_buffer");
    else
      $display("UNIT FAIL residual_buffer: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("UNIT FAIL residual_buffer: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

// Intra prediction testbench

`timescale 1ns/1ps

module ipred_tb;

  // case capacity
  localparam int CMD_CAP = 1 << 16;
  localparam int RES_CAP = 1 << 18;
  localparam int PIX_CAP = 1 << 18;
  localparam int BLK_CAP = 1 << 16;

  localparam int RESET_CYCLES = 4;
  localparam int PIX_DEPTH = 2;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int DRAIN_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int BIST_WATCHDOG_CYCLES = 4000;
  localparam int BIST_RUN_CYCLES = 2565;
  localparam int BIST_CLEAR_CYCLES = 8;
  localparam int FREEZE_CYCLES = 40;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int CYCLE_LIMIT = 4000000;

  // stream policies
  localparam int POLICY_STEADY = 0;
  localparam int POLICY_STALLS = 1;

  // bist output expectations
  localparam int BIST_ZERO = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_HOLD = 2;
  localparam int BIST_STOPPED = 3;

  // clocks and ports
  logic          clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cmd_valid = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          res_valid = 1'b0;
  logic [95:0]   res_data = '0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic          bist_mode = 1'b0;
  logic          bist_start = 1'b0;

  wire           cmd_ready;
  wire           res_ready;
  wire           pix_valid;
  wire  [79:0]   pix_data;
  wire  [1:0]    pix_comp;
  wire  [12:0]   pix_x;
  wire  [12:0]   pix_y;
  wire           pix_shape;
  wire           pix_last;
  wire  [15:0]   scan_out;
  wire           bist_done;
  wire  [15:0]   bist_fail;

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
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // case storage; the top bit of every word marks an entry that no file line filled
  logic [32:0]   len_mem [0:3];
  logic [64:0]   cmd_mem [0:CMD_CAP-1];
  logic [96:0]   res_mem [0:RES_CAP-1];
  logic [111:0]  pix_mem [0:PIX_CAP-1];
  logic [32:0]   blk_mem [0:BLK_CAP-1];
  int            pix_cycle [0:PIX_CAP-1];
  int            res_cycle [0:RES_CAP-1];

  string         segment;
  int            cmd_count;
  int            res_count;
  int            pix_count;
  int            blk_count;

  // run settings
  string         test_name;
  int            seed;
  real           period_ns;
  int            inject_error;
  int            policy;

  // stream state
  int            cycle = 0;
  int            cmd_index;
  int            res_index;
  int            res_limit;
  int            pix_index;
  logic          cmd_fire;
  logic          res_fire;
  logic [109:0]  last_beat;
  int            check_block;
  int            check_block_end;
  int            check_res_base;
  int            res_lead_max;
  int            res_behind;
  int            first_cmd_cycle;
  int            last_pix_cycle;
  int            last_progress;
  int            total_beats = 0;
  int            cmd_waits = 0;
  int            res_waits = 0;
  logic [31:0]   rng;

  // stall phases
  int            phase_end = 0;
  int            cmd_chance = 256;
  int            res_chance = 256;

  // reset state; cycle 0 is the power-on reset
  int            reset_cycle = 0;
  int            reset_count = 0;
  logic          reset_armed = 1'b0;
  int            reset_deadline;
  logic          reset_void_cmd = 1'b1;
  logic          reset_void_res = 1'b1;
  int            switch_cycle = 1;
  string         next_segment;

  // bist state
  int            bist_expect = BIST_ZERO;
  logic [15:0]   bist_held;
  int            bist_rise = -1;
  int            bist_fall = -1;

  // test-mode freeze state
  logic          freeze_armed = 1'b0;
  int            freeze_start = -1;
  int            freeze_end = -1;
  logic [129:0]  freeze_outputs;

  int            errors = 0;

  // random numbers from the run's seed
  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic error(string message);
    $display("ERROR cycle %0d [%s]: %s", cycle, segment, message);
    errors = errors + 1;
  endtask

  task automatic finish_fail();
    $display("tb: %s stopped at cycle %0d with %0d error(s): cmd %0d/%0d res %0d/%0d beats %0d/%0d",
             test_name, cycle, errors, cmd_index, cmd_count, res_index, res_count, pix_index, pix_count);
    $display("BENCH FAIL");
    $finish;

    // block here: $finish takes effect at the end of the time step, and the sequence must not go on to pass
    forever
      @(posedge clk);
  endtask

  // load one case
  task automatic load_segment(string name);
    string base;
    int blk_beats;
    int blk_res;
    int pix_sum;
    int res_sum;
    logic [31:0] word;

    base = {"tests/cases/", name};
    segment = name;
    for (int i = 0; i < 4; i++)
      len_mem[i] = {1'b1, 32'h0};
    $readmemh({base, ".len.hex"}, len_mem);
    for (int i = 0; i < 4; i++)
      if (len_mem[i][32]) begin
        error($sformatf("%s.len.hex has fewer than four words", base));
        finish_fail();
      end
    cmd_count = int'(len_mem[0][31:0]);
    res_count = int'(len_mem[1][31:0]);
    pix_count = int'(len_mem[2][31:0]);
    blk_count = int'(len_mem[3][31:0]);
    if (cmd_count > CMD_CAP || res_count > RES_CAP || pix_count > PIX_CAP || blk_count > BLK_CAP) begin
      error($sformatf("case %s exceeds the bench's capacity", name));
      finish_fail();
    end

    for (int i = 0; i < CMD_CAP; i++)
      cmd_mem[i] = {1'b1, 64'h0};
    for (int i = 0; i < RES_CAP; i++)
      res_mem[i] = {1'b1, 96'h0};
    for (int i = 0; i < PIX_CAP; i++)
      pix_mem[i] = {2'b11, 110'h0};
    for (int i = 0; i < BLK_CAP; i++)
      blk_mem[i] = {1'b1, 32'h0};
    if (cmd_count > 0)
      $readmemh({base, ".cmd.hex"}, cmd_mem);
    if (res_count > 0)
      $readmemh({base, ".res.hex"}, res_mem);
    if (pix_count > 0)
      $readmemh({base, ".pix.hex"}, pix_mem);
    if (blk_count > 0)
      $readmemh({base, ".blk.hex"}, blk_mem);

    // check line counts against the length file
    check_lines(base, ".cmd.hex", cmd_count, CMD_CAP, cmd_count > 0 ? cmd_mem[cmd_count-1][64] : 1'b0,
                cmd_count < CMD_CAP ? cmd_mem[cmd_count][64] : 1'b1);
    check_lines(base, ".res.hex", res_count, RES_CAP, res_count > 0 ? res_mem[res_count-1][96] : 1'b0,
                res_count < RES_CAP ? res_mem[res_count][96] : 1'b1);
    check_lines(base, ".pix.hex", pix_count, PIX_CAP, pix_count > 0 ? pix_mem[pix_count-1][111] : 1'b0,
                pix_count < PIX_CAP ? pix_mem[pix_count][111] : 1'b1);
    check_lines(base, ".blk.hex", blk_count, BLK_CAP, blk_count > 0 ? blk_mem[blk_count-1][32] : 1'b0,
                blk_count < BLK_CAP ? blk_mem[blk_count][32] : 1'b1);

    // check blocks against beats and residuals
    pix_sum = 0;
    res_sum = 0;
    for (int b = 0; b < blk_count; b++) begin
      word = blk_mem[b][31:0];
      blk_beats = int'(word[15:0]);
      blk_res = word[17] ? blk_beats : 0;
      if (blk_beats == 0 || word[31:28] > 4'd2 || word[16]) begin
        error($sformatf("%s.blk.hex line %0d is malformed (%08h)", base, b, word));
        break;
      end
      for (int k = 0; k < blk_beats && pix_sum + k < pix_count; k++)
        if (pix_mem[pix_sum+k][111:110] != 2'b00 || pix_mem[pix_sum+k][109:108] != word[27:26]
            || pix_mem[pix_sum+k][80] != (k == blk_beats - 1)) begin
          error($sformatf("%s: beat %0d disagrees with block %0d (comp or last)", base, pix_sum + k, b));
          break;
        end
      pix_sum = pix_sum + blk_beats;
      res_sum = res_sum + blk_res;
    end
    if (errors == 0 && (pix_sum != pix_count || res_sum != res_count))
      error($sformatf("%s: blocks give %0d beats and %0d residual beats, the length file %0d and %0d",
                      base, pix_sum, res_sum, pix_count, res_count));
    if (errors != 0)
      finish_fail();

    // corrupt one expected beat for the bench's own test
    if (inject_error == 1 && pix_count > 0) begin
      pix_mem[pix_count/2][0] = ~pix_mem[pix_count/2][0];
      $display("tb: inject_error=1: bit 0 of expected beat %0d of %s inverted", pix_count/2, name);
    end
    if (inject_error == 2 && pix_count > 0) begin
      pix_count = pix_count - 1;
      $display("tb: inject_error=2: last expected beat of %s removed", name);
    end

    $display("tb: case %s: %0d commands, %0d residual beats, %0d beats, %0d blocks",
             name, cmd_count, res_count, pix_count, blk_count);
  endtask

  task automatic check_lines(string base, string suffix, int count, int cap, logic last_empty, logic next_empty);
    if (count > 0 && last_empty)
      error($sformatf("%s%s has fewer than %0d lines", base, suffix, count));
    if (count < cap && !next_empty)
      error($sformatf("%s%s has more than %0d lines", base, suffix, count));
  endtask

  // no traffic, for a reset in BIST
  task automatic idle_segment();
    segment = "idle";
    cmd_count = 0;
    res_count = 0;
    pix_count = 0;
    blk_count = 0;
  endtask

  // restart the streams on the current or a new case
  task automatic start_segment();
    if (next_segment == "")
      idle_segment();
    else if (next_segment != segment)
      load_segment(next_segment);
    cmd_index = 0;
    res_index = 0;
    res_limit = res_count;
    pix_index = 0;
    cmd_valid = 1'b0;
    res_valid = 1'b0;
    cmd_fire = 1'b0;
    res_fire = 1'b0;
    last_beat = '0;
    check_block = 0;
    check_block_end = blk_count > 0 ? int'(blk_mem[0][15:0]) : 0;
    check_res_base = 0;
    res_lead_max = 0;
    res_behind = 0;
    first_cmd_cycle = -1;
    last_pix_cycle = -1;
    last_progress = cycle;
    bist_expect = BIST_ZERO;
  endtask

  function automatic string beat_text(logic [109:0] beat);
    return $sformatf("comp %0d x %0d y %0d shape %0d last %0d data %020h",
                     beat[109:108], beat[107:95], beat[94:82], beat[81], beat[80], beat[79:0]);
  endfunction

  function automatic string block_text(int index);
    logic [31:0] word;
    if (index >= blk_count)
      return "no block";
    word = blk_mem[index][31:0];
    return $sformatf("block %0d: kind %0d comp %0d %0dx%0d index %0d cbf %0d, %0d beats", index, word[31:28],
                     word[27:26], 1 << word[25:23], 1 << word[22:20], word[19:18], word[17], word[15:0]);
  endfunction

  function automatic logic [129:0] output_word();
    return {cmd_ready, res_ready, pix_valid, pix_comp, pix_x, pix_y, pix_shape, pix_last, pix_data, bist_done, bist_fail};
  endfunction

  function automatic logic in_freeze(int last_offset);
    return freeze_start >= 0 && cycle >= freeze_start && (freeze_end < 0 || cycle <= freeze_end + last_offset);
  endfunction

  function automatic logic in_reset_window(int from_offset, int to_offset);
    return cycle >= reset_cycle + from_offset && cycle <= reset_cycle + to_offset;
  endfunction

  // check the outputs of this cycle
  task automatic observe();
    logic [109:0] beat;
    logic [109:0] expected;

    beat = {pix_comp, pix_x, pix_y, pix_shape, pix_last, pix_data};

    // no register is clocked while test_mode is 1 and scan_clk rests, so every output holds
    if (in_freeze(0) && cycle > freeze_start) begin
      if (output_word() !== freeze_outputs)
        error($sformatf("outputs changed with test_mode 1 and scan_clk at rest: %h, held %h", output_word(), freeze_outputs));
      return;
    end

    // ready: known from the first cycle of the power-on reset, low until reset has ended
    begin
      if ($isunknown(cmd_ready) || $isunknown(res_ready))
        error($sformatf("cmd_ready %b res_ready %b unknown after reset", cmd_ready, res_ready));
      if (in_reset_window(1, RESET_CYCLES + 1) && (cmd_ready !== 1'b0 || res_ready !== 1'b0))
        error($sformatf("cmd_ready %b res_ready %b during reset (rst_n low from cycle %0d)",
                        cmd_ready, res_ready, reset_cycle));
      if (cycle == reset_cycle + RESET_CYCLES + 2 && !bist_mode && (cmd_ready !== 1'b1 || res_ready !== 1'b1))
        error($sformatf("cmd_ready %b res_ready %b in the second cycle after reset ended", cmd_ready, res_ready));
      if (bist_rise >= 0 && cycle >= bist_rise + 2 && (bist_fall < 0 || cycle <= bist_fall + 1)
          && (cmd_ready !== 1'b0 || res_ready !== 1'b0))
        error($sformatf("cmd_ready %b res_ready %b while bist_mode is high", cmd_ready, res_ready));
      if (cmd_valid && cmd_ready !== 1'b1)
        cmd_waits = cmd_waits + 1;
      if (res_valid && res_ready !== 1'b1)
        res_waits = res_waits + 1;
    end

    // the other outputs are judged from the second cycle of the power-on reset
    if (cycle < 2)
      return;

    if ($isunknown(pix_valid) || $isunknown(bist_done) || $isunknown(bist_fail))
      error($sformatf("pix_valid %b bist_done %b bist_fail %b unknown after reset", pix_valid, bist_done, bist_fail));

    // beats: none from the second cycle after reset is sampled until the new stream, none in BIST
    if (in_reset_window(2, RESET_CYCLES + 1) && pix_valid !== 1'b0)
      error("pix_valid during reset");
    else if (bist_rise >= 0 && cycle >= bist_rise + 2 && (bist_fall < 0 || cycle <= bist_fall + 1)
             && pix_valid !== 1'b0)
      error("pix_valid while bist_mode is high");
    else if (pix_valid === 1'b1) begin
      if (pix_index >= pix_count)
        error($sformatf("extra beat %0d after the last expected beat: %s", pix_index, beat_text(beat)));
      else begin
        expected = pix_mem[pix_index][109:0];
        if (beat !== expected) begin
          error($sformatf("beat %0d (beat %0d of %s) differs", pix_index,
                          pix_index - (check_block_end - int'(blk_mem[check_block][15:0])), block_text(check_block)));
          $display("  expected %s", beat_text(expected));
          $display("  seen     %s", beat_text(beat));
          for (int k = 0; k < 8; k++)
            if (beat[10*k +: 10] !== expected[10*k +: 10])
              $display("  sample %0d: expected %0d seen %0d", k, expected[10*k +: 10], beat[10*k +: 10]);
        end
        pix_cycle[pix_index] = cycle;
        last_pix_cycle = cycle;
        last_progress = cycle;
        pix_index = pix_index + 1;
        total_beats = total_beats + 1;
        if (pix_index == check_block_end && check_block + 1 < blk_count) begin
          if (blk_mem[check_block][17])
            check_res_base = check_res_base + int'(blk_mem[check_block][15:0]);
          check_block = check_block + 1;
          check_block_end = check_block_end + int'(blk_mem[check_block][15:0]);
        end
      end
      last_beat = beat;
    end
    else if (beat !== last_beat)
      error($sformatf("pix outputs changed while pix_valid is 0: held %s, now %s", beat_text(last_beat), beat_text(beat)));

    // residuals accepted beyond the next beat's own, or not yet there
    if (pix_index < pix_count && blk_mem[check_block][17]) begin
      if (res_index - (check_res_base + pix_index - (check_block_end - int'(blk_mem[check_block][15:0]))) > res_lead_max)
        res_lead_max = res_index - (check_res_base + pix_index - (check_block_end - int'(blk_mem[check_block][15:0])));
      if (res_index <= check_res_base + pix_index - (check_block_end - int'(blk_mem[check_block][15:0])))
        res_behind = res_behind + 1;
    end

    // bist status: 0 after reset, held after a run
    if (bist_expect == BIST_ZERO && cycle >= reset_cycle + 2 && (bist_done !== 1'b0 || bist_fail !== 16'h0))
      error($sformatf("bist_done %b bist_fail %04h, expected 0 after reset", bist_done, bist_fail));
    if (bist_expect == BIST_STOPPED && bist_done !== 1'b0)
      error("bist_done set although the run was stopped");
    if (bist_expect == BIST_HOLD && (bist_done !== 1'b1 || bist_fail !== bist_held))
      error($sformatf("bist_done %b bist_fail %04h not held (%04h) after the run", bist_done, bist_fail, bist_held));
  endtask

  // pick the chance of offering a beat on each stream for the next phase; the first two
  // phases starve the residuals and then the commands, so every seed covers both
  int phase_count = 0;

  task automatic next_phase();
    int kind;
    kind = phase_count == 0 ? 6 : (phase_count == 1 ? 5 : random_range(0, 6));
    phase_count = phase_count + 1;
    case (kind)
      0: begin cmd_chance = 128; res_chance = 128; end
      1: begin cmd_chance = 24;  res_chance = 240; end
      2: begin cmd_chance = 240; res_chance = 32;  end
      3: begin cmd_chance = 200; res_chance = 200; end
      4: begin cmd_chance = 256; res_chance = 96;  end
      5: begin cmd_chance = 0;   res_chance = 256; end
      default: begin cmd_chance = 256; res_chance = 0; end
    endcase
    phase_end = cycle + (kind == 6 ? random_range(50, 300) : random_range(200, 1200));
  endtask

  function automatic logic offer(int chance);
    if (policy != POLICY_STALLS)
      return 1'b1;
    return int'(random32() & 32'hff) < chance;
  endfunction

  // drive the inputs for the next rising edge
  task automatic drive();
    logic start_reset;

    if (policy == POLICY_STALLS && cycle >= phase_end)
      next_phase();

    // reset at the armed point, preferring a cycle in which both streams can transfer
    start_reset = reset_armed && (cycle >= reset_deadline
                  || (cmd_ready === 1'b1 && (res_ready === 1'b1 || !reset_void_res)));
    if (start_reset) begin
      reset_armed = 1'b0;
      rst_n = 1'b0;
      reset_cycle = cycle;
      reset_count = reset_count + 1;
      switch_cycle = cycle + 1;
    end
    else if (cycle == reset_cycle + RESET_CYCLES)
      rst_n = 1'b1;

    // freeze in a cycle that carries a beat, release after FREEZE_CYCLES
    if (freeze_armed && pix_valid === 1'b1) begin
      freeze_armed = 1'b0;
      test_mode = 1'b1;
      freeze_start = cycle;
      freeze_outputs = output_word();
      $display("tb: test_mode raised at cycle %0d, beats %0d/%0d", cycle, pix_index, pix_count);
    end
    else if (freeze_start >= 0 && freeze_end < 0 && cycle == freeze_start + FREEZE_CYCLES) begin
      test_mode = 1'b0;
      freeze_end = cycle;
      $display("tb: test_mode lowered at cycle %0d", cycle);
    end

    // commands
    if (!(cmd_valid && !cmd_fire)) begin
      if (cmd_index < cmd_count && offer(cmd_chance)) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_mem[cmd_index][63:0];
      end
      else
        cmd_valid = 1'b0;
    end

    // residuals
    if (!(res_valid && !res_fire)) begin
      if (res_index < res_limit && offer(res_chance)) begin
        res_valid = 1'b1;
        res_data = res_mem[res_index][95:0];
      end
      else
        res_valid = 1'b0;
    end

    // offer a transfer in the cycle in which rst_n first falls
    if (start_reset) begin
      if (reset_void_cmd && !cmd_valid) begin
        cmd_valid = 1'b1;
        cmd_data = {4'h1, random32(), 28'h0};
      end
      if (reset_void_res && !res_valid) begin
        res_valid = 1'b1;
        res_data = {random32(), random32(), random32()};
      end
      $display("tb: reset %0d at cycle %0d: void transfer offered on cmd_ (valid %b ready %b) and res_ (valid %b ready %b), beats %0d/%0d",
               reset_count, cycle, cmd_valid, cmd_ready, res_valid, res_ready, pix_index, pix_count);
    end
  endtask

  // account for the transfers of this cycle
  task automatic settle();
    cmd_fire = cmd_valid && cmd_ready === 1'b1;
    res_fire = res_valid && res_ready === 1'b1;
    if (cycle >= reset_cycle && cycle <= reset_cycle + RESET_CYCLES + 1) begin
      cmd_fire = 1'b0;
      res_fire = 1'b0;
    end

    // no rising edge reaches the ports' registers from the freeze until the cycle that ends it
    if (in_freeze(-1)) begin
      cmd_fire = 1'b0;
      res_fire = 1'b0;
    end
    if (cmd_fire) begin
      if (first_cmd_cycle < 0)
        first_cmd_cycle = cycle;
      cmd_index = cmd_index + 1;
      last_progress = cycle;
    end
    if (res_fire) begin
      res_cycle[res_index] = cycle;
      res_index = res_index + 1;
      last_progress = cycle;
    end
  endtask

  // check and drive once a cycle, then let the sequence go on
  event cycle_done;

  always @(negedge clk) begin
    cycle = cycle + 1;
    observe();
    if (cycle == switch_cycle)
      start_segment();
    drive();
    settle();
    if (errors != 0)
      finish_fail();
    if (bist_mode)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG_CYCLES && bist_expect != BIST_RUNNING) begin
      error($sformatf("watchdog: no transfer and no beat for %0d cycles (cmd_ready %b res_ready %b), waiting for beat %0d of %s",
                      WATCHDOG_CYCLES, cmd_ready, res_ready,
                      pix_index - (check_block_end - int'(blk_mem[check_block][15:0])), block_text(check_block)));
      finish_fail();
    end
    if (cycle >= CYCLE_LIMIT) begin
      error("cycle limit reached");
      finish_fail();
    end
    if (cycle % PROGRESS_CYCLES == 0)
      $display("tb: cycle %0d %s: cmd %0d/%0d res %0d/%0d beats %0d/%0d", cycle, segment,
               cmd_index, cmd_count, res_index, res_limit, pix_index, pix_count);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // run the current case to its last beat, then check that nothing follows
  task automatic finish_segment();
    while (pix_index < pix_count || cmd_index < cmd_count || res_index < res_count)
      tick();
    $display("tb: %s: last beat at cycle %0d, %0d cycles from the first command", segment,
             last_pix_cycle, last_pix_cycle - first_cmd_cycle + 1);
    repeat (DRAIN_CYCLES)
      tick();

    // idle, so both buffers are empty and have room
    if (!bist_mode && (cmd_ready !== 1'b1 || res_ready !== 1'b1)) begin
      error($sformatf("cmd_ready %b res_ready %b while idle after the last beat", cmd_ready, res_ready));
      finish_fail();
    end
    $display("tb: %s: complete, no beat in %0d cycles after the last", segment, DRAIN_CYCLES);
  endtask

  task automatic arm_reset(string next, logic void_cmd, logic void_res, int wait_limit);
    next_segment = next;
    reset_void_cmd = void_cmd;
    reset_void_res = void_res;
    reset_armed = 1'b1;
    reset_deadline = cycle + wait_limit;
    while (reset_armed)
      tick();
    while (cycle < reset_cycle + RESET_CYCLES + 2)
      tick();
  endtask

  // figures of the last case
  task automatic print_figures();
    $display("FIGURE cycles %0d", last_pix_cycle - first_cmd_cycle + 1);
    $display("FIGURE beats %0d", total_beats);
    $display("tb: offered and not accepted: cmd_ in %0d cycles, res_ in %0d cycles", cmd_waits, res_waits);
    $display("tb: residuals up to %0d beats ahead of the next beat's own, behind it in %0d cycles", res_lead_max, res_behind);
  endtask

  task automatic figure_samples_per_cycle();
    real span;
    span = real'(last_pix_cycle - first_cmd_cycle + 1);
    $display("FIGURE samples_per_cycle %.3f", real'(pix_count) * 8.0 / span);
  endtask

  task automatic figure_cu64_cycles();
    int first;
    int worst;
    int found;
    int span;
    logic [31:0] word;

    first = 0;
    worst = 0;
    found = 0;
    for (int b = 0; b < blk_count; b++) begin
      word = blk_mem[b][31:0];
      if (word[31:28] == 4'd0 && word[27:26] == 2'd0 && word[25:23] == 3'd6 && word[22:20] == 3'd6) begin
        span = pix_cycle[first + int'(word[15:0]) - 1] - pix_cycle[first] + 1;
        found = found + 1;
        if (span > worst)
          worst = span;
      end
      first = first + int'(word[15:0]);
    end
    if (found == 0) begin
      error("cu64: the case has no 64x64 luma block");
      finish_fail();
    end
    $display("tb: cu64: %0d luma blocks of 64x64, longest %0d cycles", found, worst);
    $display("FIGURE cu64_cycles %0d", worst);
  endtask

  task automatic figure_dt_loop_cycles();
    int first;
    int last_res;
    int worst;
    int worst_block;
    int worst_gap;
    logic worst_from_res;
    int found;
    int start;
    int finish;
    int histogram [0:63];
    string counts;
    string origin;
    logic [31:0] word;
    logic [31:0] next_word;

    for (int i = 0; i < 64; i++)
      histogram[i] = 0;
    first = 0;
    last_res = -1;
    worst = -1000000;
    worst_block = -1;
    found = 0;
    for (int b = 0; b < blk_count; b++) begin
      word = blk_mem[b][31:0];
      if (word[17])
        last_res = last_res + int'(word[15:0]);
      if (b + 1 < blk_count) begin
        next_word = blk_mem[b+1][31:0];
        if (word[31:28] == 4'd1 && next_word[31:28] == 4'd1 && word[19:18] != 2'd3
            && next_word[19:18] == word[19:18] + 2'd1) begin
          start = pix_cycle[first + int'(word[15:0]) - 1] - PIX_DEPTH - 2;
          if (word[17] && res_cycle[last_res] > start)
            start = res_cycle[last_res];
          finish = pix_cycle[first + int'(word[15:0])] - PIX_DEPTH;
          found = found + 1;
          histogram[(finish - start) < 0 ? 0 : ((finish - start) > 63 ? 63 : finish - start)] += 1;
          if (finish - start > worst) begin
            worst = finish - start;
            worst_block = b;
            worst_gap = pix_cycle[first + int'(word[15:0])] - pix_cycle[first + int'(word[15:0]) - 1];
            worst_from_res = word[17] && res_cycle[last_res] > pix_cycle[first + int'(word[15:0]) - 1] - PIX_DEPTH - 2;
          end
        end
      end
      first = first + int'(word[15:0]);
    end
    if (found == 0) begin
      error("dt: the case has no derived-tree block transition");
      finish_fail();
    end
    counts = "";
    for (int i = 0; i < 64; i++)
      if (histogram[i] != 0)
        counts = {counts, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("tb: dt: intervals (cycles:transitions)%s", counts);
    word = blk_mem[worst_block][31:0];
    origin = worst_from_res ? "counted from the last residual handshake" : "counted from the last beat";
    $display("tb: dt: %0d transitions, longest %0d cycles after block %0d (%0dx%0d, index %0d, cbf %0d), %s, %0d cycles between the beats",
             found, worst, worst_block, 1 << word[25:23], 1 << word[22:20], word[19:18], word[17],
             origin, worst_gap);
    $display("FIGURE dt_loop_cycles %0d", worst);
  endtask

  // runs
  task automatic run_single();
    finish_segment();
    print_figures();
    if (test_name == "workload")
      figure_samples_per_cycle();
    if (test_name == "cu64")
      figure_cu64_cycles();
    if (test_name == "dt")
      figure_dt_loop_cycles();
  endtask

  task automatic run_reset();
    int threshold;
    int candidates;
    int pick;
    int first;
    int res_first;
    int hold_block;
    int hold_beat;
    int min_beats;
    logic [31:0] word;

    for (int pass = 0; pass < 4; pass++) begin
      if (pass == 1) begin
        // hold residuals back in the middle of a coded luma block of a CU
        min_beats = 32;
        candidates = 0;
        while (candidates == 0 && min_beats >= 4) begin
          min_beats = min_beats / 2;
          first = 0;
          for (int b = 0; b < blk_count; b++) begin
            word = blk_mem[b][31:0];
            if (word[31:28] != 4'd2 && word[17] && int'(word[15:0]) >= min_beats && first >= pix_count / 4
                && first < pix_count * 3 / 4)
              candidates = candidates + 1;
            first = first + int'(word[15:0]);
          end
        end
        if (candidates == 0) begin
          error("reset_a has no coded luma block of four beats or more in its middle half");
          finish_fail();
        end
        pick = random_range(0, candidates - 1);
        first = 0;
        res_first = 0;
        hold_block = -1;
        for (int b = 0; b < blk_count && hold_block < 0; b++) begin
          word = blk_mem[b][31:0];
          if (word[31:28] != 4'd2 && word[17] && int'(word[15:0]) >= min_beats && first >= pix_count / 4
              && first < pix_count * 3 / 4) begin
            if (pick == 0)
              hold_block = b;
            pick = pick - 1;
          end
          if (hold_block < 0) begin
            first = first + int'(word[15:0]);
            if (word[17])
              res_first = res_first + int'(word[15:0]);
          end
        end
        hold_beat = first + int'(blk_mem[hold_block][15:0]) / 2;
        res_limit = res_first + int'(blk_mem[hold_block][15:0]) / 2;
        $display("tb: reset_a pass %0d: residuals held from residual beat %0d, inside block %0d (beats %0d..%0d)",
                 pass, res_limit, hold_block, first, first + int'(blk_mem[hold_block][15:0]) - 1);
        while (pix_index < hold_beat)
          tick();
        while (cycle - last_pix_cycle < 64)
          tick();
        $display("tb: reset_a pass %0d: reconstruction waits at beat %0d (cycle %0d), residuals %0d accepted",
                 pass, pix_index, cycle, res_index);
        arm_reset("reset_a", 1'b1, 1'b0, 0);
      end
      else begin
        threshold = random_range(pix_count / 10, pix_count * 9 / 10);
        $display("tb: reset_a pass %0d: reset after beat %0d", pass, threshold);
        while (pix_index < threshold)
          tick();
        arm_reset(pass == 3 ? "reset_b" : "reset_a", 1'b1, 1'b1, 200);
      end
    end
    finish_segment();
    print_figures();
  endtask

  // pulse bist_start; bist_done must fall within 8 cycles unless it is already 0
  task automatic bist_pulse(output int start);
    bist_start = 1'b1;
    start = cycle;
    bist_expect = BIST_RUNNING;
    tick();
    tick();
    bist_start = 1'b0;
    while (bist_done !== 1'b0 && cycle - start < BIST_CLEAR_CYCLES)
      tick();
    if (bist_done !== 1'b0) begin
      error($sformatf("bist_done not cleared %0d cycles after bist_start", BIST_CLEAR_CYCLES));
      finish_fail();
    end
  endtask

  // wait for bist_done, which must rise exactly BIST_RUN_CYCLES after the start
  task automatic bist_finish(int start, int run, inout logic [15:0] failed);
    while (bist_done !== 1'b1 && cycle - start < BIST_WATCHDOG_CYCLES)
      tick();
    if (bist_done !== 1'b1) begin
      error($sformatf("bist watchdog: bist_done not set %0d cycles after bist_start", BIST_WATCHDOG_CYCLES));
      finish_fail();
    end
    if (cycle - start != BIST_RUN_CYCLES) begin
      error($sformatf("bist_done set %0d cycles after bist_start, expected %0d", cycle - start, BIST_RUN_CYCLES));
      finish_fail();
    end
    bist_held = bist_fail;
    failed = failed | bist_fail;
    bist_expect = BIST_HOLD;
    $display("tb: bist run %0d: done after %0d cycles, bist_fail %04h", run, cycle - start, bist_fail);
    repeat (32)
      tick();
  endtask

  // macro of each bist_fail bit, in the order of the specification
  function automatic string bist_macro_name(int index);
    case (index)
      0, 1, 2: return $sformatf("u_mem_luma_line%0d", index);
      3, 4, 5: return $sformatf("u_mem_chroma_line%0d", index - 3);
      6, 7, 8, 9: return $sformatf("u_mem_ccp%0d", index - 6);
      default: return $sformatf("u_mem_residual%0d", index - 10);
    endcase
  endfunction

  task automatic run_bist();
    int start;
    int passed;
    logic [15:0] failed;

    // stop every register with test_mode in mid-traffic, then go on
    while (pix_index < pix_count / 3)
      tick();
    freeze_armed = 1'b1;
    while (freeze_end < 0)
      tick();
    finish_segment();

    // enter BIST from idle
    bist_mode = 1'b1;
    bist_rise = cycle;
    $display("tb: bist_mode raised at cycle %0d", cycle);
    repeat (8)
      tick();

    // a whole run, then a run restarted by a second edge
    failed = '0;
    bist_pulse(start);
    bist_finish(start, 0, failed);
    bist_pulse(start);
    while (cycle - start < 700)
      tick();
    $display("tb: bist run 1: restarted at cycle %0d", cycle);
    bist_pulse(start);
    bist_finish(start, 1, failed);
    passed = 0;
    for (int i = 0; i < 16; i++)
      if (!failed[i])
        passed = passed + 1;

    // list each macro's verdict of runs 0 and 1
    for (int i = 0; i < 16; i++)
      $display("tb: bist macro %0d %s: bist_fail %b, %s", i, bist_macro_name(i), failed[i],
               failed[i] ? "FAIL" : "pass");

    // a run stopped by a reset, with no traffic after it
    bist_pulse(start);
    while (cycle - start < 300)
      tick();
    arm_reset("", 1'b0, 1'b0, 0);
    $display("tb: bist run 2: stopped by the reset at cycle %0d", reset_cycle);
    while (cycle - start < BIST_RUN_CYCLES + 64)
      tick();

    // a run stopped by bist_mode falling
    bist_pulse(start);
    while (cycle - start < 300)
      tick();
    bist_mode = 1'b0;
    bist_fall = cycle;
    bist_expect = BIST_STOPPED;
    $display("tb: bist run 3: stopped by bist_mode falling at cycle %0d", cycle);
    while (cycle - start < BIST_RUN_CYCLES + 64)
      tick();

    // reset before traffic
    arm_reset("bist_b", 1'b1, 1'b1, 0);
    finish_segment();
    print_figures();
    $display("FIGURE bist_macros_passed %0d", passed);
    if (passed != 16) begin
      error($sformatf("BIST failed on macros %04h", failed));
      finish_fail();
    end
  endtask

  // clock
  initial begin
    real high;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // run scan_clk from BIST entry in the bist run, where test_mode 0 must keep it off every register
  initial begin
    #1;
    if (test_name == "bist") begin
      @(posedge bist_mode);
      forever
        #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    end
  end

  // sequence
  initial begin
    test_name = "smoke";
    seed = 1;
    inject_error = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject_error=%d", inject_error));
    rng = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng == 0)
      rng = 32'h1;
    policy = test_name == "stalls" ? POLICY_STALLS : POLICY_STEADY;
    $display("tb: test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "reset": next_segment = "reset_a";
      "bist": next_segment = "bist_a";
      default: next_segment = test_name;
    endcase
    segment = "";

    // power-on reset of minimum length; cycle 0 is the first cycle with rst_n low
    while (cycle < RESET_CYCLES + 2)
      tick();

    case (test_name)
      "reset": run_reset();
      "bist": run_bist();
      default: run_single();
    endcase

    $display("tb: %s passed: %0d beats checked in %0d cycles, %0d reset(s) in traffic",
             test_name, total_beats, cycle, reset_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

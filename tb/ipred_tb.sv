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
  localparam int BIST_SETTLE_CYCLES = 8;
  localparam int BIST_REENTRY_CYCLES = 50;
  localparam int BIST_LAST_STOP = 2563;
  localparam int FREEZE_CYCLES = 40;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int LOOP_BOUND = 11;
  localparam int HOLD_DELAY_MAX = 40;
  localparam int LOOP_ERRORS_SHOWN = 8;
  localparam int FILL_HOLDS = 4;
  localparam int FILL_MIN_BEATS = 32;
  localparam int FILL_IDLE_CYCLES = 32;

  // derived-tree transition conditions
  localparam int RESIDUAL_LAST = 0;
  localparam int RESIDUALS_AHEAD = 1;
  localparam int CBF_ZERO = 2;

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

  // residual beats held back in the dt run, and the split and CU size of each derived-tree block
  int            hold_residual [0:BLK_CAP-1];
  int            hold_after_beat [0:BLK_CAP-1];
  int            hold_delay [0:BLK_CAP-1];
  int            hold_count = 0;
  int            hold_next = 0;
  int            blk_class [0:BLK_CAP-1];

  // residuals offered in every cycle after a hold in the stalls run
  logic          res_full_rate = 1'b0;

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
  int            bist_stop = -1;
  logic          bist_idle = 1'b0;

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

    // Exit non-zero, so that a run is judged by its exit code as well as by its last line
    $fatal(1, "%0d error(s)", errors);

    // block here: the sequence must not go on to pass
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
    hold_count = 0;
    hold_next = 0;
    if (test_name == "dt")
      plan_residual_holds();
  endtask

  // consecutive luma blocks of one derived-tree CU
  function automatic logic dt_transition(int index);
    logic [31:0] word;
    logic [31:0] next_word;
    if (index + 1 >= blk_count)
      return 1'b0;
    word = blk_mem[index][31:0];
    next_word = blk_mem[index+1][31:0];
    return word[31:28] == 4'd1 && next_word[31:28] == 4'd1 && word[19:18] != 2'd3
           && next_word[19:18] == word[19:18] + 2'd1;
  endfunction

  // class of a derived-tree CU: split * 64 + log2 width * 8 + log2 height
  function automatic string class_text(int index);
    return $sformatf("split %0d %0dx%0d", index / 64, 1 << ((index / 8) % 8), 1 << (index % 8));
  endfunction

  // Hold back the last residual beat of block n on every other transition after a coded block,
  // counted within each split and CU size from a seeded start. The beat is offered 1 to
  // HOLD_DELAY_MAX cycles after the beat before it has left, and block n+1's residuals follow it.
  task automatic plan_residual_holds();
    int first;
    int residual_end;
    int command;
    int cu_class;
    int coded;
    logic [63:0] cu_word;
    logic [31:0] word;
    logic hold_choice [0:511];

    for (int c = 0; c < 512; c++)
      hold_choice[c] = random_range(0, 1) == 1;
    first = 0;
    residual_end = 0;
    command = 0;
    cu_class = -1;
    coded = 0;
    for (int b = 0; b < blk_count; b++) begin
      word = blk_mem[b][31:0];
      blk_class[b] = -1;
      if (word[17])
        residual_end = residual_end + int'(word[15:0]);

      // take the split and size of block 0 from the next derived-tree CU command
      if (word[31:28] == 4'd1 && word[19:18] == 2'd0) begin
        while (command < cmd_count && !(cmd_mem[command][63:60] == 4'd1 && cmd_mem[command][31:29] != 3'd0))
          command = command + 1;
        if (command == cmd_count) begin
          error($sformatf("dt: no derived-tree CU command for %s", block_text(b)));
          finish_fail();
        end
        cu_word = cmd_mem[command][63:0];
        cu_class = int'(cu_word[31:29]) * 64 + (int'(cu_word[37:35]) + 2) * 8 + int'(cu_word[34:32]) + 2;
        if (int'(word[25:23]) + int'(word[22:20]) + 2 != int'(cu_word[37:35]) + int'(cu_word[34:32]) + 4) begin
          error($sformatf("dt: %s does not fit the CU of command word %0d (%016h)", block_text(b), command, cu_word));
          finish_fail();
        end
        command = command + 1;
      end
      if (word[31:28] == 4'd1)
        blk_class[b] = cu_class;

      if (dt_transition(b) && word[17]) begin
        coded = coded + 1;
        if (hold_choice[cu_class]) begin
          hold_residual[hold_count] = residual_end - 1;
          hold_after_beat[hold_count] = first + int'(word[15:0]) - 2;
          hold_delay[hold_count] = random_range(1, HOLD_DELAY_MAX);
          hold_count = hold_count + 1;
        end
        hold_choice[cu_class] = !hold_choice[cu_class];
      end
      first = first + int'(word[15:0]);
    end
    $display("tb: dt: last residual beat held back after %0d of %0d coded blocks that a derived-tree block follows",
             hold_count, coded);
  endtask

  // the next residual beat waits for the beat before it in its block to leave, then for its delay
  function automatic logic residual_held();
    while (hold_next < hold_count && hold_residual[hold_next] < res_index)
      hold_next = hold_next + 1;
    if (hold_next >= hold_count || hold_residual[hold_next] != res_index)
      return 1'b0;
    return pix_index <= hold_after_beat[hold_next]
           || cycle < pix_cycle[hold_after_beat[hold_next]] + hold_delay[hold_next];
  endfunction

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

  function automatic string dt_block_text(int index, int first);
    logic [31:0] word;
    word = blk_mem[index][31:0];
    return $sformatf("block %0d (%0dx%0d at %0d,%0d, index %0d, cbf %0d, %s)", index, 1 << word[25:23],
                     1 << word[22:20], pix_mem[first][107:95], pix_mem[first][94:82], word[19:18], word[17],
                     class_text(blk_class[index]));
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
      if (bist_idle && cycle >= bist_fall + 2 && (cmd_ready !== 1'b1 || res_ready !== 1'b1))
        error($sformatf("cmd_ready %b res_ready %b while idle after bist_mode fell at cycle %0d",
                        cmd_ready, res_ready, bist_fall));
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
      error($sformatf("bist_done set although the run was stopped at cycle %0d", bist_stop));

    // A stopped run may still finish the compares in flight, so bist_fail is taken as held from
    // BIST_SETTLE_CYCLES after the fall
    if (bist_expect == BIST_STOPPED && cycle == bist_stop + BIST_SETTLE_CYCLES)
      bist_held = bist_fail;
    if (bist_expect == BIST_STOPPED && cycle > bist_stop + BIST_SETTLE_CYCLES && bist_fail !== bist_held)
      error($sformatf("bist_fail %04h changed (%04h) after the run was stopped", bist_fail, bist_held));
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
      bist_idle = 1'b0;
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
      if (res_index < res_limit && (res_full_rate || offer(res_chance)) && !residual_held()) begin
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

  function automatic string condition_text(int condition);
    case (condition)
      RESIDUAL_LAST: return "residual last";
      RESIDUALS_AHEAD: return "residuals ahead";
      default: return "cbf 0";
    endcase
  endfunction

  // S is block n's last residual handshake where that residual came after the beat before the
  // last had left, else two cycles before block n's last beat reached reconstruction
  task automatic figure_dt_loop_cycles();
    int first;
    int last;
    int last_res;
    int condition;
    int start;
    int finish;
    int interval;
    int found;
    int worst;
    int worst_block;
    int worst_first;
    int worst_condition;
    int worst_gap;
    int histogram [0:63];
    int condition_count [0:2];
    int condition_worst [0:2];
    int class_count [0:511][0:2];
    int class_worst [0:511];
    int over_block [$];
    int over_first [$];
    int over_interval [$];
    int over_condition [$];
    string counts;
    logic [31:0] word;

    for (int i = 0; i < 64; i++)
      histogram[i] = 0;
    for (int k = 0; k < 3; k++) begin
      condition_count[k] = 0;
      condition_worst[k] = 0;
    end
    for (int c = 0; c < 512; c++) begin
      for (int k = 0; k < 3; k++)
        class_count[c][k] = 0;
      class_worst[c] = 0;
    end
    first = 0;
    last_res = -1;
    worst = -1000000;
    worst_block = -1;
    worst_first = 0;
    worst_condition = CBF_ZERO;
    worst_gap = 0;
    found = 0;

    // time every transition
    for (int b = 0; b < blk_count; b++) begin
      word = blk_mem[b][31:0];
      last = first + int'(word[15:0]) - 1;
      if (word[17])
        last_res = last_res + int'(word[15:0]);
      if (dt_transition(b)) begin
        if (!word[17])
          condition = CBF_ZERO;
        else if (last > 0 && res_cycle[last_res] > pix_cycle[last-1])
          condition = RESIDUAL_LAST;
        else
          condition = RESIDUALS_AHEAD;
        start = condition == RESIDUAL_LAST ? res_cycle[last_res] : pix_cycle[last] - PIX_DEPTH - 2;
        finish = pix_cycle[last+1] - PIX_DEPTH;
        interval = finish - start;
        found = found + 1;
        histogram[interval < 0 ? 0 : (interval > 63 ? 63 : interval)] += 1;
        condition_count[condition] += 1;
        if (interval > condition_worst[condition])
          condition_worst[condition] = interval;
        class_count[blk_class[b]][condition] += 1;
        if (interval > class_worst[blk_class[b]])
          class_worst[blk_class[b]] = interval;
        if (interval > worst) begin
          worst = interval;
          worst_block = b;
          worst_first = first;
          worst_condition = condition;
          worst_gap = pix_cycle[last+1] - pix_cycle[last];
        end
        if (interval > LOOP_BOUND) begin
          over_block.push_back(b);
          over_first.push_back(first);
          over_interval.push_back(interval);
          over_condition.push_back(condition);
        end
      end
      first = last + 1;
    end
    if (found == 0) begin
      error("dt: the case has no derived-tree block transition");
      finish_fail();
    end

    // histogram, conditions and classes
    counts = "";
    for (int i = 0; i < 64; i++)
      if (histogram[i] != 0)
        counts = {counts, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("tb: dt: intervals (cycles:transitions)%s", counts);
    for (int k = 0; k < 3; k++)
      $display("tb: dt: %s: %0d transitions, longest %0d cycles", condition_text(k), condition_count[k],
               condition_worst[k]);
    for (int c = 0; c < 512; c++)
      if (class_count[c][0] + class_count[c][1] + class_count[c][2] != 0)
        $display("tb: dt: %s: %0d residual last, %0d residuals ahead, %0d cbf 0, longest %0d cycles", class_text(c),
                 class_count[c][RESIDUAL_LAST], class_count[c][RESIDUALS_AHEAD], class_count[c][CBF_ZERO], class_worst[c]);
    $display("tb: dt: %0d transitions, longest %0d cycles after %s, %s, %0d cycles between the beats",
             found, worst, dt_block_text(worst_block, worst_first), condition_text(worst_condition), worst_gap);
    $display("FIGURE dt_loop_cycles %0d", worst);

    // bound of the requirement, every transition
    for (int i = 0; i < over_block.size(); i++)
      if (i < LOOP_ERRORS_SHOWN)
        error($sformatf("dt: %0d cycles from %s to the first predicted sample of block %0d (%s), over the bound of %0d",
                        over_interval[i], dt_block_text(over_block[i], over_first[i]), over_block[i] + 1,
                        condition_text(over_condition[i]), LOOP_BOUND));
    if (over_block.size() > LOOP_ERRORS_SHOWN)
      $display("tb: dt: %0d more transitions over the bound", over_block.size() - LOOP_ERRORS_SHOWN);

    // both residual orders in every split and CU size
    for (int c = 0; c < 512; c++)
      if (class_count[c][0] + class_count[c][1] + class_count[c][2] != 0)
        for (int k = RESIDUAL_LAST; k <= RESIDUALS_AHEAD; k++)
          if (class_count[c][k] == 0)
            error($sformatf("dt: no transition with %s in the CUs of %s", condition_text(k), class_text(c)));
    if (errors != 0)
      finish_fail();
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

  // Stop the residuals in the middle of a coded block of FILL_MIN_BEATS beats or more until no
  // beat has left for FILL_IDLE_CYCLES, so that six predicted beats wait at reconstruction, then
  // offer them in every cycle while the block's later beats still join the queue. Every hold uses
  // up the residuals' lead, so the holds start only once the residual buffer has been full.
  task automatic run_stalls();
    int held;
    int start;
    int threshold;
    int block;
    int first;
    int res_first;
    int beats;
    int hold_beat;
    logic [31:0] word;

    // start once the residuals have filled their buffer, or half of them are in
    while (res_waits == 0 && res_index < res_count / 2)
      tick();
    start = res_index;
    $display("tb: stalls: holds start at cycle %0d after residual beat %0d, res_ refused in %0d cycles",
             cycle, start, res_waits);

    held = 0;
    for (int hold = 0; hold < FILL_HOLDS; hold++) begin
      threshold = start + random_range(hold * (res_count - start) / FILL_HOLDS,
                                       (hold + 1) * (res_count - start) / FILL_HOLDS - 1);
      while (res_index < threshold)
        tick();

      // find the next block whose middle residual beat is not offered yet
      block = -1;
      first = 0;
      res_first = 0;
      for (int b = 0; b < blk_count && block < 0; b++) begin
        word = blk_mem[b][31:0];
        if (word[17] && int'(word[15:0]) >= FILL_MIN_BEATS && res_first + int'(word[15:0]) / 2 > res_index)
          block = b;
        else begin
          first = first + int'(word[15:0]);
          if (word[17])
            res_first = res_first + int'(word[15:0]);
        end
      end
      if (block < 0)
        break;
      beats = int'(blk_mem[block][15:0]);
      hold_beat = first + beats / 2;

      // stop the residuals at the middle beat
      res_limit = res_first + beats / 2;
      while (res_index < res_limit)
        tick();
      $display("tb: stalls: hold %0d from residual beat %0d in %s (beats %0d..%0d) at cycle %0d, %0d beats had left",
               hold + 1, res_limit, block_text(block), first, first + beats - 1, cycle, pix_index);
      while (pix_index < hold_beat || cycle - last_pix_cycle < FILL_IDLE_CYCLES)
        tick();
      if (pix_index != hold_beat) begin
        error($sformatf("stalls: beat %0d left before its residual beat %0d was offered", pix_index - 1, res_limit));
        finish_fail();
      end

      // release at full rate until the block's last residual is in
      res_limit = res_count;
      res_full_rate = 1'b1;
      $display("tb: stalls: hold %0d: no beat for %0d cycles after beat %0d, residuals released at full rate at cycle %0d",
               hold + 1, FILL_IDLE_CYCLES, pix_index - 1, cycle);
      while (res_index < res_first + beats)
        tick();
      res_full_rate = 1'b0;
      held = held + 1;
    end
    if (held == 0) begin
      error($sformatf("stalls: no coded block of %0d beats or more to hold, so the queue at reconstruction was never filled",
                      FILL_MIN_BEATS));
      finish_fail();
    end

    finish_segment();
    print_figures();
    $display("tb: stalls: queue at reconstruction filled and drained %0d times", held);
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

  // raise bist_start, for 2 cycles or held; bist_done must fall within 8 cycles unless it is already 0
  task automatic bist_pulse(output int start, input logic held = 1'b0);
    bist_start = 1'b1;
    start = cycle;
    bist_expect = BIST_RUNNING;
    tick();
    tick();
    if (!held)
      bist_start = 1'b0;
    while (bist_done !== 1'b0 && cycle - start < BIST_CLEAR_CYCLES)
      tick();
    if (bist_done !== 1'b0) begin
      error($sformatf("bist_done not cleared %0d cycles after bist_start", BIST_CLEAR_CYCLES));
      finish_fail();
    end
  endtask

  // raise bist_mode from idle
  task automatic bist_enter();
    bist_mode = 1'b1;
    bist_rise = cycle;
    bist_fall = -1;
    bist_idle = 1'b0;
  endtask

  // lower bist_mode, and bist_start with it; both buffers are empty, so both readies must return
  task automatic bist_leave();
    bist_mode = 1'b0;
    bist_start = 1'b0;
    bist_fall = cycle;
    bist_idle = 1'b1;
  endtask

  // stop a run with bist_mode at start + offset, then enter BIST again without a start, after
  // which bist_done must stay 0 and bist_fail hold for a whole run's length
  task automatic bist_stopped_run(int run, int offset);
    int start;
    bist_pulse(start);
    while (cycle - start < offset)
      tick();
    bist_leave();
    bist_stop = cycle;
    bist_expect = BIST_STOPPED;
    $display("tb: bist run %0d: stopped by bist_mode falling at cycle %0d, %0d cycles after bist_start",
             run, cycle, offset);
    while (cycle - bist_fall < BIST_REENTRY_CYCLES)
      tick();
    bist_enter();
    $display("tb: bist run %0d: bist_mode raised again at cycle %0d without bist_start", run, cycle);
    while (cycle - bist_rise < BIST_RUN_CYCLES + 64)
      tick();
    $display("tb: bist run %0d: bist_done %b bist_fail %04h held for %0d cycles after the entry",
             run, bist_done, bist_fail, cycle - bist_rise);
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
    bist_enter();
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

    // a run stopped by a reset, with no traffic after it
    bist_pulse(start);
    while (cycle - start < 300)
      tick();
    arm_reset("", 1'b0, 1'b0, 0);
    $display("tb: bist run 2: stopped by the reset at cycle %0d", reset_cycle);
    while (cycle - start < BIST_RUN_CYCLES + 64)
      tick();

    // runs stopped by bist_mode early, late and in the last cycle that stops one, each entered again without
    // a start; a whole run follows the first
    bist_stopped_run(3, 165);
    bist_pulse(start);
    bist_finish(start, 4, failed);
    bist_stopped_run(5, 2550);
    bist_stopped_run(6, BIST_LAST_STOP);

    // a fall one cycle later lets the run end, and bist_done and bist_fail hold
    // while idle and after the next entry
    bist_pulse(start);
    while (cycle - start < BIST_LAST_STOP + 1)
      tick();
    bist_leave();
    $display("tb: bist run 7: bist_mode fell at cycle %0d, %0d cycles after bist_start", cycle, cycle - start);
    bist_finish(start, 7, failed);
    while (cycle - bist_fall < BIST_REENTRY_CYCLES)
      tick();
    bist_enter();
    $display("tb: bist_mode raised again at cycle %0d without bist_start", cycle);
    repeat (64)
      tick();

    // bist_start held until bist_mode falls with it; a start that rises with bist_mode at the
    // next entry must begin a run
    bist_pulse(start, 1'b1);
    bist_finish(start, 8, failed);
    bist_leave();
    $display("tb: bist run 8: bist_mode and bist_start fell together at cycle %0d", cycle);
    while (cycle - bist_fall < BIST_REENTRY_CYCLES)
      tick();
    bist_enter();
    $display("tb: bist run 9: bist_mode and bist_start raised together at cycle %0d", cycle);
    bist_pulse(start);
    bist_finish(start, 9, failed);
    bist_leave();
    repeat (64)
      tick();

    // list each macro's verdict over the whole runs
    passed = 0;
    for (int i = 0; i < 16; i++)
      if (!failed[i])
        passed = passed + 1;
    for (int i = 0; i < 16; i++)
      $display("tb: bist macro %0d %s: bist_fail %b, %s", i, bist_macro_name(i), failed[i],
               failed[i] ? "FAIL" : "pass");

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
      "stalls": run_stalls();
      default: run_single();
    endcase

    $display("tb: %s passed: %0d beats checked in %0d cycles, %0d reset(s) in traffic",
             test_name, total_beats, cycle, reset_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Memory BIST unit bench

module memory_bist_tb;

  localparam MACROS = 16;
  localparam OPERATIONS = 2560;

  // Fault kinds planted in one macro by the bench
  localparam NONE = 0;
  localparam STUCK_AT_0 = 1;
  localparam STUCK_AT_1 = 2;
  localparam TRANSITION_UP = 3;
  localparam COUPLING_RISE_SETS = 4;
  localparam COUPLING_FALL_CLEARS = 5;
  localparam COUPLING_RISE_INVERTS = 6;
  localparam ADDRESS_ALSO_WRITES = 7;
  localparam ADDRESS_MAPPED_AWAY = 8;
  localparam COUPLING_IN_WORD = 9;
  localparam COUPLING_FALL_SETS = 10;

  reg            clk;
  reg            rst_n;
  reg            bist_mode;
  reg            bist_start;
  wire [15:0]    mem_ce;
  wire [15:0]    mem_we;
  wire [127:0]   mem_addr;
  wire [15:0]    mem_data;
  wire [2047:0]  mem_rdata;
  wire           done;
  wire [15:0]    fail;

  integer fault_kind;
  integer fault_macro;
  integer fault_address;
  integer fault_bit;
  integer other_address;
  integer other_bit;
  integer errors;
  integer cycle;
  integer operation;
  integer checking;
  integer start_cycle;
  integer run_cycles;
  integer writes [0:MACROS-1];
  integer reads [0:MACROS-1];
  integer m;
  integer word;
  reg [15:0] want_fail;

  memory_bist dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data),
    .mem_rdata  (mem_rdata),
    .done       (done),
    .fail       (fail)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_mem
      reg         edge_ce;
      reg         edge_we;
      reg [7:0]   edge_addr;
      reg [127:0] edge_wdata;
      reg [127:0] old_word;
      reg [127:0] old_other;
      reg         old_bit;

      sram_256x128 u_sram (
        .clk       (clk),
        .bist_mode (bist_mode),
        .ce        (1'b1),
        .we        (1'b1),
        .addr      (8'd0),
        .wdata     ({128{1'b1}}),
        .rdata     (mem_rdata[128 * macro +: 128]),
        .bist_ce   (mem_ce[macro]),
        .bist_we   (mem_we[macro]),
        .bist_addr (mem_addr[8 * macro +: 8]),
        .bist_data (mem_data[macro])
      );

      // Plant the selected fault just after each edge, from the access at that edge
      always @(posedge clk) begin
        if (fault_kind != NONE && fault_macro == macro) begin
          edge_ce = u_sram.u_macro.ce_in;
          edge_we = u_sram.u_macro.we_in;
          edge_addr = u_sram.u_macro.addr_in;
          edge_wdata = u_sram.u_macro.wd_in;
          old_word = u_sram.u_macro.mem[fault_address];
          old_other = u_sram.u_macro.mem[other_address];
          old_bit = old_word[fault_bit];
          #0.1;
          case (fault_kind)
            STUCK_AT_0: u_sram.u_macro.mem[fault_address][fault_bit] = 1'b0;
            STUCK_AT_1: u_sram.u_macro.mem[fault_address][fault_bit] = 1'b1;
            TRANSITION_UP:
              if (!old_bit)
                u_sram.u_macro.mem[fault_address][fault_bit] = 1'b0;
            COUPLING_RISE_SETS:
              if (!old_bit && u_sram.u_macro.mem[fault_address][fault_bit])
                u_sram.u_macro.mem[other_address][other_bit] = 1'b1;
            COUPLING_FALL_CLEARS:
              if (old_bit && !u_sram.u_macro.mem[fault_address][fault_bit])
                u_sram.u_macro.mem[other_address][other_bit] = 1'b0;
            COUPLING_RISE_INVERTS:
              if (!old_bit && u_sram.u_macro.mem[fault_address][fault_bit])
                u_sram.u_macro.mem[other_address][other_bit] = ~u_sram.u_macro.mem[other_address][other_bit];
            ADDRESS_ALSO_WRITES:
              if (edge_ce && edge_we && {24'd0, edge_addr} == other_address)
                u_sram.u_macro.mem[fault_address] = edge_wdata;
            ADDRESS_MAPPED_AWAY:
              if (edge_ce && {24'd0, edge_addr} == fault_address) begin
                u_sram.u_macro.mem[fault_address] = old_word;
                if (edge_we)
                  u_sram.u_macro.mem[other_address] = edge_wdata;
                else
                  u_sram.u_macro.rd_out = old_other;
              end
            COUPLING_FALL_SETS:
              if (old_bit && !u_sram.u_macro.mem[fault_address][fault_bit])
                u_sram.u_macro.mem[other_address][other_bit] = 1'b1;
            COUPLING_IN_WORD:
              if (!old_bit && u_sram.u_macro.mem[fault_address][fault_bit])
                u_sram.u_macro.mem[fault_address][other_bit] = 1'b1;
            default: ;
          endcase
        end
      end
    end
  endgenerate

  // Give the March C- operation number k as {write, value, address}
  function [9:0] march_operation(input integer k);
    integer step;
    begin
      if (k < 256)
        march_operation = {1'b1, 1'b0, k[7:0]};
      else if (k < 768) begin
        step = k - 256;
        march_operation = {step[0], step[0], step[8:1]};
      end
      else if (k < 1280) begin
        step = k - 768;
        march_operation = {step[0], ~step[0], step[8:1]};
      end
      else if (k < 1792) begin
        step = k - 1280;
        march_operation = {step[0], step[0], ~step[8:1]};
      end
      else if (k < 2304) begin
        step = k - 1792;
        march_operation = {step[0], ~step[0], ~step[8:1]};
      end
      else begin
        step = k - 2304;
        march_operation = {1'b0, 1'b0, step[7:0]};
      end
    end
  endfunction

  // Check every operation on the macro pins against March C-, the same on all sixteen
  reg [9:0] want;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking != 0 && rst_n && mem_ce[0] === 1'b1) begin
      want = march_operation(operation);
      if (operation >= OPERATIONS || mem_we[0] !== want[9] || mem_addr[7:0] !== want[7:0] || (want[9] && mem_data[0] !== want[8])) begin
        if (errors < 10)
          $display("FAIL operation %0d: we %b addr %h data %b, expected %b", operation, mem_we[0], mem_addr[7:0], mem_data[0], want);
        errors = errors + 1;
      end
      operation = operation + 1;
    end
    for (m = 0; m < MACROS; m = m + 1) begin
      if (mem_ce[m] === 1'b1 && mem_we[m] === 1'b1)
        writes[m] = writes[m] + 1;
      if (mem_ce[m] === 1'b1 && mem_we[m] === 1'b0)
        reads[m] = reads[m] + 1;
      if (rst_n && ({mem_ce[m], mem_we[m], mem_addr[8 * m +: 8], mem_data[m]} !== {mem_ce[0], mem_we[0], mem_addr[7:0], mem_data[0]})) begin
        if (errors < 10)
          $display("FAIL macro %0d does not follow macro 0", m);
        errors = errors + 1;
      end
    end
    if (rst_n && (^{done, fail, mem_ce, mem_we}) === 1'bx) begin
      if (errors < 10)
        $display("FAIL unknown control output after reset");
      errors = errors + 1;
    end
  end

  // Run BIST once and return when done rises
  task run_bist;
    begin
      for (m = 0; m < MACROS; m = m + 1) begin
        writes[m] = 0;
        reads[m] = 0;
      end
      operation = 0;
      checking = 1;
      @(posedge clk);
      #0.2;
      bist_start = 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      #0.2;
      bist_start = 1'b0;
      @(posedge clk);
      #0.2;
      if (done !== 1'b0 || fail !== 16'd0) begin
        $display("FAIL start did not clear done and fail");
        errors = errors + 1;
      end
      while (done !== 1'b1 && cycle < start_cycle + 4000)
        @(posedge clk);
      run_cycles = cycle - start_cycle;
      checking = 0;
      want_fail = fail;
      repeat (5) @(posedge clk);
      #0.2;
      if (fail !== want_fail) begin
        $display("FAIL fail changed after done: %b to %b", want_fail, fail);
        errors = errors + 1;
      end
      if (done !== 1'b1) begin
        $display("FAIL no done after %0d cycles", run_cycles);
        errors = errors + 1;
      end
      if (operation != OPERATIONS) begin
        $display("FAIL %0d operations, expected %0d", operation, OPERATIONS);
        errors = errors + 1;
      end
      for (m = 0; m < MACROS; m = m + 1) begin
        if (writes[m] != 1280 || reads[m] != 1280) begin
          $display("FAIL macro %0d: %0d writes and %0d reads, expected 1280 each", m, writes[m], reads[m]);
          errors = errors + 1;
        end
      end
    end
  endtask

  task expect_fail(input [15:0] want, input [8*48-1:0] what);
    begin
      if (fail !== want) begin
        $display("FAIL %0s: fail %b, expected %b", what, fail, want);
        errors = errors + 1;
      end
      else
        $display("ok   %0s: fail %b", what, fail);
    end
  endtask

  // Plant one fault, run BIST and check the fail bits
  task fault_case(input integer kind, input integer macro_index, input integer address, input integer bit_index, input integer second_address, input integer second_bit, input [8*48-1:0] what);
    begin
      fault_kind = kind;
      fault_macro = macro_index;
      fault_address = address;
      fault_bit = bit_index;
      other_address = second_address;
      other_bit = second_bit;
      run_bist;
      expect_fail(16'd1 << macro_index, what);
      fault_kind = NONE;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    operation = 0;
    checking = 0;
    fault_kind = NONE;
    fault_macro = 0;
    fault_address = 0;
    fault_bit = 0;
    other_address = 0;
    other_bit = 0;
    rst_n = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // Check that a start outside BIST mode does nothing
    bist_start = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    bist_start = 1'b0;
    repeat (20) @(posedge clk);
    if (writes[0] != 0 || reads[0] != 0 || done !== 1'b0) begin
      $display("FAIL a start outside BIST mode ran");
      errors = errors + 1;
    end
    else
      $display("ok   no run outside BIST mode");

    // Run on sixteen fault-free macros
    bist_mode = 1'b1;
    @(posedge clk);
    run_bist;
    $display("BIST run length %0d cycles from the start edge to done", run_cycles);
    expect_fail(16'd0, "fault-free macros");
    word = 0;
    for (m = 0; m < 256; m = m + 1)
      if (g_mem[0].u_sram.u_macro.mem[m] !== 128'd0 || g_mem[15].u_sram.u_macro.mem[m] !== 128'd0)
        word = word + 1;
    if (word != 0) begin
      $display("FAIL %0d words not left at the all-0 background", word);
      errors = errors + 1;
    end
    else
      $display("ok   macros left at the all-0 background");

    // Check that done and fail hold between runs
    repeat (50) @(posedge clk);
    if (done !== 1'b1 || fail !== 16'd0) begin
      $display("FAIL done and fail did not hold");
      errors = errors + 1;
    end

    // Plant one fault at a time
    fault_case(STUCK_AT_1, 5, 58, 77, 0, 0, "stuck-at-1 in macro 5");
    fault_case(STUCK_AT_0, 12, 255, 0, 0, 0, "stuck-at-0 in macro 12");
    fault_case(TRANSITION_UP, 0, 128, 127, 0, 0, "rising transition in macro 0");
    fault_case(COUPLING_RISE_SETS, 9, 16, 3, 32, 100, "coupling, lower rise sets upper");
    fault_case(COUPLING_RISE_SETS, 10, 200, 64, 7, 64, "coupling, upper rise sets lower");
    fault_case(COUPLING_FALL_CLEARS, 3, 99, 31, 98, 31, "coupling, upper fall clears lower");
    fault_case(COUPLING_FALL_CLEARS, 4, 1, 90, 2, 5, "coupling, lower fall clears upper");
    fault_case(COUPLING_RISE_INVERTS, 15, 77, 12, 76, 12, "coupling, rise inverts lower");
    fault_case(COUPLING_FALL_SETS, 8, 0, 1, 255, 126, "coupling seen only by the last read");
    fault_case(ADDRESS_ALSO_WRITES, 7, 20, 0, 21, 0, "address, write lands twice");
    fault_case(ADDRESS_MAPPED_AWAY, 14, 240, 0, 17, 0, "address, word mapped away");

    // Show that a coupling inside one word escapes, because both cells take the same background
    fault_kind = COUPLING_IN_WORD;
    fault_macro = 6;
    fault_address = 33;
    fault_bit = 40;
    other_bit = 41;
    run_bist;
    fault_kind = NONE;
    expect_fail(16'd0, "coupling inside a word escapes, as expected");

    // Run fault-free again, so that no fault state is left
    run_bist;
    expect_fail(16'd0, "fault-free after the faults");

    // Drop BIST mode in mid run and check that the run stops without done
    @(posedge clk);
    #0.2;
    bist_start = 1'b1;
    @(posedge clk);
    #0.2;
    bist_start = 1'b0;
    repeat (600) @(posedge clk);
    #0.2;
    bist_mode = 1'b0;
    repeat (10) @(posedge clk);
    #0.2;
    if (mem_ce !== 16'd0 || done !== 1'b0) begin
      $display("FAIL the run went on after BIST mode fell: ce %h done %b", mem_ce, done);
      errors = errors + 1;
    end
    else
      $display("ok   the run stops when BIST mode falls");

    // Restart after the abort
    bist_mode = 1'b1;
    run_bist;
    expect_fail(16'd0, "fault-free after an abort");

    // Check that reset clears done
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    if (done !== 1'b0 || fail !== 16'd0) begin
      $display("FAIL reset did not clear done and fail");
      errors = errors + 1;
    end

    if (errors == 0)
      $display("UNIT PASS memory_bist");
    else
      $display("UNIT FAIL memory_bist: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("UNIT FAIL memory_bist: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

// Memory BIST, March C-

module memory_bist (
  input            clk,
  input            rst_n,
  input            bist_mode,
  input            bist_start,
  output [15:0]    mem_ce,
  output [15:0]    mem_we,
  output [127:0]   mem_addr,
  output [15:0]    mem_data,
  input  [2047:0]  mem_rdata,
  output           done,
  output [15:0]    fail
);

  localparam MACROS = 16;
  localparam GROUPS = 8;
  localparam LAST_ELEMENT = 3'd5;

  reg         start_seen;
  reg         running;
  reg  [2:0]  element;
  reg  [7:0]  index;
  reg         second;
  reg  [1:0]  drain;
  reg         done_q;
  reg         read1;
  reg         expected1;
  reg         read2;
  reg         read3;
  reg  [15:0] fail_q;

  // Register each macro's inputs apart, so that each set can be placed beside its macro
  reg  [15:0]  macro_ce;
  reg  [15:0]  macro_we;
  reg  [127:0] macro_addr;
  reg  [15:0]  macro_data;
  reg  [15:0]  macro_expected;
  reg  [127:0] macro_mismatch;

  // Start on a rising edge of bist_start in BIST mode
  wire start = bist_mode & bist_start & ~start_seen;

  // Decode the current March C- operation
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  wire       single_operation = (element == 3'd0) | (element == LAST_ELEMENT);
  wire       write_operation = (element == 3'd0) | second;
  wire       read_value = (element == 3'd2) | (element == 3'd4);
  wire       write_value = (element == 3'd1) | (element == 3'd3);
  wire       descending = (element == 3'd3) | (element == 3'd4);
  wire [7:0] address = descending ? ~index : index;
  wire       element_end = (index == 8'd255) & (single_operation | second);
  wire       run_end = element_end & (element == LAST_ELEMENT);
  wire       issue = running & bist_mode;

  // Step through the elements, addresses and operations
  always @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      index <= 8'd0;
      second <= 1'b0;
      drain <= 2'd0;
      done_q <= 1'b0;
    end
    else begin
      start_seen <= bist_start;
      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        index <= 8'd0;
        second <= 1'b0;
        drain <= 2'd0;
        done_q <= 1'b0;
      end
      else if (issue) begin
        if (single_operation | second)
          index <= index + 8'd1;
        second <= ~single_operation & ~second;
        if (element_end)
          element <= element + 3'd1;
        if (run_end) begin
          running <= 1'b0;
          drain <= 2'd3;
        end
      end
      else begin
        running <= 1'b0;
        if (drain != 2'd0)
          drain <= drain - 2'd1;
        if (drain == 2'd1)
          done_q <= 1'b1;
      end
    end
  end

  // Drive every macro with the same operation from its own flops
  always @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 16'd0;
      macro_we <= 16'd0;
      macro_addr <= 128'd0;
      macro_data <= 16'd0;
    end
    else begin
      macro_ce <= {MACROS{issue}};
      macro_we <= {MACROS{issue & write_operation}};
      macro_addr <= {MACROS{address}};
      macro_data <= {MACROS{write_value}};
    end
  end

  // Follow each read to its compare
  always @(posedge clk) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      expected1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      macro_expected <= 16'd0;
    end
    else begin
      read1 <= issue & ~write_operation;
      expected1 <= read_value;
      read2 <= read1;
      read3 <= read2;
      macro_expected <= {MACROS{expected1}};
    end
  end

  // Compare each 16-bit group of the read word with the background in one reduction stage
  genvar macro;
  genvar group;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        always @(posedge clk) begin
          if (!rst_n)
            macro_mismatch[GROUPS * macro + group] <= 1'b0;
          else
            macro_mismatch[GROUPS * macro + group] <= |(mem_rdata[128 * macro + 16 * group +: 16] ^ {16{macro_expected[macro]}});
        end
      end

      // Hold each macro's fail bit until the next start
      always @(posedge clk) begin
        if (!rst_n)
          fail_q[macro] <= 1'b0;
        else if (start)
          fail_q[macro] <= 1'b0;
        else if (read3 && (|macro_mismatch[GROUPS * macro +: GROUPS]))
          fail_q[macro] <= 1'b1;
      end
    end
  endgenerate

  assign mem_ce = macro_ce;
  assign mem_we = macro_we;
  assign mem_addr = macro_addr;
  assign mem_data = macro_data;
  assign done = done_q;
  assign fail = fail_q;

endmodule

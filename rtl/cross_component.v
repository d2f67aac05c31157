// Cross-component prediction

module cross_component (
  input              clk,
  input              rst_n,
  input              test_enable,
  input              ccp_wr_valid,
  input              ccp_wr_half,
  input        [5:0] ccp_wr_x,
  input        [5:0] ccp_wr_y,
  input              ccp_wr_shape,
  input       [79:0] ccp_wr_data,
  input              fit_start,
  input              blk_ccp_half,
  input       [49:0] capture_top,
  input       [49:0] capture_left,
  input     [1279:0] ref_top,
  input     [1279:0] ref_left,
  input        [2:0] blk_log2w,
  input        [2:0] blk_log2h,
  input              blk_bd10,
  input              blk_top_avail,
  input              blk_left_avail,
  input              blk_tscpm,
  input              beat_valid,
  input        [5:0] beat_x,
  input        [5:0] beat_y,
  input              beat_shape,
  input              beat_last,
  output reg         fit_done,
  output             ccp_owner_written,
  output reg   [3:0] mem_ce,
  output reg   [3:0] mem_we,
  output      [31:0] mem_addr,
  output     [511:0] mem_wdata,
  input      [511:0] mem_rdata,
  output      [79:0] tscpm_samples,
  output             busy
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_AVERAGE = 3'd1;
  localparam [2:0] STATE_PREPARE = 3'd2;
  localparam [2:0] STATE_DIVIDE = 3'd3;
  localparam [2:0] STATE_ALPHA = 3'd4;
  localparam [2:0] STATE_BETA = 3'd5;
  localparam [2:0] STATE_FETCH = 3'd6;
  localparam [2:0] STATE_WAIT = 3'd7;

  genvar k;

  // Stage even rows, write with the odd row, a clock gate for each staged beat
  wire [639:0] staging;
  wire         stage_beat = ccp_wr_valid && !ccp_wr_shape && !ccp_wr_y[0];
  wire         write_word = ccp_wr_valid && (ccp_wr_shape || ccp_wr_y[0]);
  wire  [79:0] staged = staging[80*ccp_wr_x[5:3] +: 80];

  generate
    for (k = 0; k < 8; k = k + 1) begin : stage
      wire       stage_clk;
      reg [79:0] beat;

      clock_gate u_cg_stage (
        .clk         (clk),
        .enable      (stage_beat && (ccp_wr_x[5:3] == k)),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        beat <= ccp_wr_data;
      end

      assign staging[80*k +: 80] = beat;
    end
  endgenerate

  // Count the beats of each half that have reached a macro
  reg  [9:0] written_half0;
  reg  [9:0] written_half1;
  reg  [9:0] needed;
  wire [9:0] needed_size = 10'd1 << ({1'b0, blk_log2w} + {1'b0, blk_log2h} - 4'd1);
  reg        read_half;
  wire       owner_ready;

  wire       owner_start = (ccp_wr_x == 6'd0) && (ccp_wr_y == 6'd0);
  wire [9:0] written_beats = ccp_wr_shape ? 10'd1 : 10'd2;

  wire [9:0] written_start = ccp_wr_shape ? 10'd1 : 10'd0;
  wire [9:0] written_half0_next = !rst_n ? 10'd0
                                : (ccp_wr_valid && !ccp_wr_half && owner_start) ? written_start
                                : (write_word && !ccp_wr_half) ? written_half0 + written_beats
                                : written_half0;
  wire [9:0] written_half1_next = !rst_n ? 10'd0
                                : (ccp_wr_valid && ccp_wr_half && owner_start) ? written_start
                                : (write_word && ccp_wr_half) ? written_half1 + written_beats
                                : written_half1;

  always @(posedge clk) begin
    written_half0 <= written_half0_next;
    written_half1 <= written_half1_next;
  end

  // Compare the counts of the next cycle with the owner's size, so that the read decision starts
  // from a flop; the macros' address flops lie up to 300 um apart. Every count that the next
  // cycle can hold is compared ahead, because the write controls come from the reconstruction.
  wire       read_half_next = fit_start ? blk_ccp_half : read_half;
  wire [9:0] needed_next = fit_start ? needed_size : needed;
  wire       start_equal = needed_next == written_start;
  wire       keep_equal0 = needed_next == written_half0;
  wire       keep_equal1 = needed_next == written_half1;
  wire       step_equal0 = ccp_wr_shape ? (needed_next == written_half0 + 10'd1) : (needed_next == written_half0 + 10'd2);
  wire       step_equal1 = ccp_wr_shape ? (needed_next == written_half1 + 10'd1) : (needed_next == written_half1 + 10'd2);
  wire       ready_next0 = !rst_n ? (needed_next == 10'd0)
                         : (ccp_wr_valid && !ccp_wr_half && owner_start) ? start_equal
                         : (write_word && !ccp_wr_half) ? step_equal0
                         : keep_equal0;
  wire       ready_next1 = !rst_n ? (needed_next == 10'd0)
                         : (ccp_wr_valid && ccp_wr_half && owner_start) ? start_equal
                         : (write_word && ccp_wr_half) ? step_equal1
                         : keep_equal1;
  reg        owner_ready_q;

  always @(posedge clk) begin
    owner_ready_q <= read_half_next ? ready_next1 : ready_next0;
  end

  assign owner_ready = owner_ready_q;
  assign ccp_owner_written = owner_ready;

  // Choose the read of this cycle. Both words of a beat are read ahead of it: the fit reads those
  // of the first beat, and each beat reads the first word of the next beat in its own cycle and
  // the second word in the cycle after, so that the prediction has its words a cycle earlier.
  reg        prefetch_pending;
  reg  [7:0] prefetch_address;
  reg  [2:0] state;
  reg  [1:0] fetch_wait;

  // Predict the next beat in raster order
  wire [5:0] last_x = (6'd1 << blk_log2w) - 6'd8;
  wire       row_end = beat_shape || (beat_x == last_x);
  wire [4:0] next_row = beat_y[4:0] + {3'd0, beat_shape, row_end & ~beat_shape};
  wire [2:0] next_group = row_end ? 3'd0 : beat_x[4:2] + 3'd2;

  wire       beat_read = beat_valid && blk_tscpm;
  wire       ahead_read = beat_read && !beat_last;
  wire       fit_read = (state == STATE_FETCH) && owner_ready;
  wire       fetch_second = (state == STATE_WAIT) && (fetch_wait == 2'd0);
  wire       first_read = fit_read || ahead_read;
  wire       second_read = fetch_second || prefetch_pending;
  wire       read = first_read || second_read;
  wire [7:0] first_address = fit_read ? 8'd0 : {next_row, next_group};
  wire       first_shape = fit_read ? (blk_log2w == 3'd2) : beat_shape;
  wire [7:0] read_address = first_read ? first_address : prefetch_address;

  always @(posedge clk) begin
    if (first_read)
      prefetch_address <= first_shape ? first_address + 8'd8 : first_address + 8'd1;
  end

  // Drive the macro inputs from flops
  reg  [7:0] address_macro [0:3];
  reg [79:0] data_even;
  reg [79:0] data_odd;

  // An 8-wide block at x = 4 mod 8 starts in macro 1, and its second group lies in the next word
  wire       second_group = ccp_wr_x[2];
  wire [7:0] write_address = {ccp_wr_y[5:1], ccp_wr_x[5:3]};
  wire [79:0] low_word = ccp_wr_shape ? ccp_wr_data : {ccp_wr_data[39:0], staged[39:0]};
  wire [79:0] high_word = ccp_wr_shape ? ccp_wr_data : {ccp_wr_data[79:40], staged[79:40]};

  generate
    for (k = 0; k < 4; k = k + 1) begin : macro
      localparam [0:0] HALF = (k >= 2) ? 1'b1 : 1'b0;
      localparam [0:0] ODD = (k % 2 == 1) ? 1'b1 : 1'b0;
      wire write_here = write_word && (ccp_wr_half == HALF) && (!ccp_wr_shape || (second_group == ODD));
      wire read_here = read && (read_half == HALF);
      wire [7:0] macro_address = (!ODD && second_group && !ccp_wr_shape) ? write_address + 8'd1 : write_address;
      always @(posedge clk) begin
        if (!rst_n) begin
          mem_ce[k] <= 1'b0;
          mem_we[k] <= 1'b0;
        end
        else begin
          mem_ce[k] <= write_here || read_here;
          mem_we[k] <= write_here;
        end
      end
      always @(posedge clk) begin
        if (write_here || read_here)
          address_macro[k] <= write_here ? macro_address : read_address;
      end
      assign mem_addr[8*k +: 8] = address_macro[k];
    end
  endgenerate

  wire write_clk;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    data_even <= second_group ? high_word : low_word;
    data_odd <= second_group ? low_word : high_word;
  end

  assign mem_wdata = {48'd0, data_odd, 48'd0, data_even, 48'd0, data_odd, 48'd0, data_even};

  // Track reads to their data, and beats through the sums and products
  reg        first_issued;
  reg        first_returned;
  reg        second_issued;
  reg        second_returned;
  reg        half_issued;
  reg        half_returned;
  reg        beat_sum_low;
  reg        beat_sum_high;
  reg        beat_product;

  always @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      first_issued <= 1'b0;
      first_returned <= 1'b0;
      second_issued <= 1'b0;
      second_returned <= 1'b0;
      beat_sum_low <= 1'b0;
      beat_sum_high <= 1'b0;
      beat_product <= 1'b0;
    end
    else begin
      prefetch_pending <= ahead_read;
      first_issued <= first_read;
      first_returned <= first_issued;
      second_issued <= second_read;
      second_returned <= second_issued;
      beat_sum_low <= beat_read;
      beat_sum_high <= beat_sum_low;
      beat_product <= beat_sum_high;
    end
  end

  always @(posedge clk) begin
    half_issued <= read_half;
    half_returned <= half_issued;
  end

  // Capture the two words of each read, each behind a clock gate
  reg [159:0] first_words;
  reg [159:0] second_words;
  wire        first_clk;
  wire        second_clk;

  clock_gate u_cg_first (
    .clk         (clk),
    .enable      (first_returned),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (first_clk)
  );

  clock_gate u_cg_second (
    .clk         (clk),
    .enable      (second_returned),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (second_clk)
  );

  // At most one read returns a cycle, so both captures share the half select
  wire [159:0] half0_words = {mem_rdata[207:128], mem_rdata[79:0]};
  wire [159:0] half1_words = {mem_rdata[463:384], mem_rdata[335:256]};
  wire [159:0] returned_words = half_returned ? half1_words : half0_words;

  always @(posedge first_clk) begin
    first_words <= returned_words;
  end

  always @(posedge second_clk) begin
    second_words <= returned_words;
  end

  // Sum the four luma samples of each chroma sample, lanes 0 to 3 a cycle ahead of lanes 4 to 7
  reg  [47:0] sums;

  wire [159:0] sum_words = beat_sum_low ? first_words : second_words;

  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      localparam integer BASE = 80 * (k / 2) + 20 * (k % 2);
      wire [11:0] sum = {2'd0, sum_words[BASE +: 10]} + {2'd0, sum_words[BASE+10 +: 10]}
                      + {2'd0, sum_words[BASE+40 +: 10]} + {2'd0, sum_words[BASE+50 +: 10]};
      always @(posedge clk) begin
        sums[12*k +: 12] <= sum;
      end
    end
  endgenerate

  // Capture the sums of every pair of model points
  reg  [10:0] luma_pair01;
  reg  [10:0] luma_pair02;
  reg  [10:0] luma_pair03;
  reg  [10:0] luma_pair12;
  reg  [10:0] luma_pair13;
  reg  [10:0] luma_pair23;
  reg  [10:0] chroma_pair01;
  reg  [10:0] chroma_pair02;
  reg  [10:0] chroma_pair03;
  reg  [10:0] chroma_pair12;
  reg  [10:0] chroma_pair13;
  reg  [10:0] chroma_pair23;
  reg         fit_bd10;
  reg         bd10;

  wire [2:0] width_entry = blk_log2w - 3'd1;
  wire [2:0] height_entry = blk_log2h - 3'd1;
  wire [49:0] chroma_top = {ref_top[169:160], ref_top[89:80], ref_top[49:40], ref_top[29:20], ref_top[9:0]};
  wire [49:0] chroma_left = {ref_left[169:160], ref_left[89:80], ref_left[49:40], ref_left[29:20], ref_left[9:0]};
  wire [9:0] top_luma0 = capture_top[9:0];
  wire [9:0] top_luma1 = capture_top[10*width_entry +: 10];
  wire [9:0] top_chroma0 = chroma_top[9:0];
  wire [9:0] top_chroma1 = chroma_top[10*width_entry +: 10];
  wire [9:0] left_luma0 = capture_left[9:0];
  wire [9:0] left_luma1 = capture_left[10*height_entry +: 10];
  wire [9:0] left_chroma0 = chroma_left[9:0];
  wire [9:0] left_chroma1 = chroma_left[10*height_entry +: 10];
  wire [9:0] middle = blk_bd10 ? 10'd512 : 10'd128;
  wire       none = !blk_top_avail && !blk_left_avail;

  // With no neighbor every point is (0, middle), so the fit gives alpha 0 and beta middle.
  // Beats of the previous block may still be in flight, so alpha, beta and depth change only
  // at the end of the fit.
  wire fit_clk;

  clock_gate u_cg_fit (
    .clk         (clk),
    .enable      (fit_start),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (fit_clk)
  );

  // Select the points, and rank them as they are taken, equal luma keeping point order
  wire [9:0] luma0 = none ? 10'd0 : (blk_top_avail ? top_luma0 : left_luma0);
  wire [9:0] luma1 = none ? 10'd0 : (blk_top_avail ? top_luma1 : left_luma1);
  wire [9:0] luma2 = none ? 10'd0 : (blk_left_avail ? left_luma0 : top_luma0);
  wire [9:0] luma3 = none ? 10'd0 : (blk_left_avail ? left_luma1 : top_luma1);
  wire [9:0] chroma0 = none ? middle : (blk_top_avail ? top_chroma0 : left_chroma0);
  wire [9:0] chroma1 = none ? middle : (blk_top_avail ? top_chroma1 : left_chroma1);
  wire [9:0] chroma2 = none ? middle : (blk_left_avail ? left_chroma0 : top_chroma0);
  wire [9:0] chroma3 = none ? middle : (blk_left_avail ? left_chroma1 : top_chroma1);
  wire below01 = luma1 < luma0;
  wire below02 = luma2 < luma0;
  wire below03 = luma3 < luma0;
  wire below12 = luma2 < luma1;
  wire below13 = luma3 < luma1;
  wire below23 = luma3 < luma2;
  wire [1:0] rank0 = {1'b0, below01} + {1'b0, below02} + {1'b0, below03};
  wire [1:0] rank1 = {1'b0, !below01} + {1'b0, below12} + {1'b0, below13};
  wire [1:0] rank2 = {1'b0, !below02} + {1'b0, !below12} + {1'b0, below23};
  reg  low0;
  reg  low1;
  reg  low2;

  always @(posedge fit_clk) begin
    fit_bd10 <= blk_bd10;
    read_half <= blk_ccp_half;
    needed <= needed_size;
    luma_pair01 <= {1'd0, luma0} + {1'd0, luma1};
    luma_pair02 <= {1'd0, luma0} + {1'd0, luma2};
    luma_pair03 <= {1'd0, luma0} + {1'd0, luma3};
    luma_pair12 <= {1'd0, luma1} + {1'd0, luma2};
    luma_pair13 <= {1'd0, luma1} + {1'd0, luma3};
    luma_pair23 <= {1'd0, luma2} + {1'd0, luma3};
    chroma_pair01 <= {1'd0, chroma0} + {1'd0, chroma1};
    chroma_pair02 <= {1'd0, chroma0} + {1'd0, chroma2};
    chroma_pair03 <= {1'd0, chroma0} + {1'd0, chroma3};
    chroma_pair12 <= {1'd0, chroma1} + {1'd0, chroma2};
    chroma_pair13 <= {1'd0, chroma1} + {1'd0, chroma3};
    chroma_pair23 <= {1'd0, chroma2} + {1'd0, chroma3};
    low0 <= rank0 < 2'd2;
    low1 <= rank1 < 2'd2;
    low2 <= rank2 < 2'd2;
  end

  // Pick the pair of the two low points and the other pair. The ranks are a permutation, so
  // exactly two of the low flags are set.
  wire [10:0] luma_low = low0 ? (low1 ? luma_pair01 : (low2 ? luma_pair02 : luma_pair03))
                              : (low1 ? (low2 ? luma_pair12 : luma_pair13) : luma_pair23);
  wire [10:0] luma_high = low0 ? (low1 ? luma_pair23 : (low2 ? luma_pair13 : luma_pair12))
                               : (low1 ? (low2 ? luma_pair03 : luma_pair02) : luma_pair01);
  wire [10:0] chroma_low = low0 ? (low1 ? chroma_pair01 : (low2 ? chroma_pair02 : chroma_pair03))
                                : (low1 ? (low2 ? chroma_pair12 : chroma_pair13) : chroma_pair23);
  wire [10:0] chroma_high = low0 ? (low1 ? chroma_pair23 : (low2 ? chroma_pair13 : chroma_pair12))
                                 : (low1 ? (low2 ? chroma_pair03 : chroma_pair02) : chroma_pair01);

  // Averages, difference and divider. Alpha clips at 127 and -128, so a quotient of 256 or
  // more is only flagged, and eight steps find the rest.
  reg  [10:0] luma_min_sum;
  reg  [10:0] chroma_min_sum;
  reg  [10:0] luma_max_sum;
  reg  [10:0] chroma_max_sum;
  reg   [7:0] quotient;
  reg   [9:0] remainder;
  reg   [9:0] divisor;
  reg         negative;
  reg         flat;
  reg   [2:0] count;
  reg         overflow;
  reg   [7:0] alpha;
  reg  [13:0] beta_q;

  wire  [9:0] luma_min = luma_min_sum[10:1];
  wire  [9:0] chroma_min = chroma_min_sum[10:1];
  wire  [9:0] luma_max = luma_max_sum[10:1];
  wire  [9:0] chroma_max = chroma_max_sum[10:1];
  wire [10:0] chroma_difference = {1'b0, chroma_max} - {1'b0, chroma_min};
  wire [10:0] chroma_magnitude = chroma_difference[10] ? 11'd0 - chroma_difference : chroma_difference;
  wire  [9:0] luma_difference = luma_max - luma_min;
  wire [15:0] dividend = {chroma_magnitude[10:0], 5'd0} + {7'd0, luma_difference[9:1]};
  wire [10:0] trial = {remainder, quotient[7]};
  wire [10:0] reduced = trial - {1'b0, divisor};
  wire        fits = !reduced[10];
  wire  [7:0] alpha_next = flat ? 8'd0
                         : (negative ? ((overflow || quotient > 8'd128) ? 8'h80 : 8'd0 - quotient)
                                     : ((overflow || quotient[7]) ? 8'h7f : quotient));
  wire signed [18:0] alpha_luma = $signed({{11{alpha[7]}}, alpha}) * $signed({9'd0, luma_min});
  wire signed [13:0] beta = $signed({4'd0, chroma_min}) - $signed(alpha_luma[18:5]);

  always @(posedge clk) begin
    case (state)
      STATE_AVERAGE: begin
        luma_min_sum <= luma_low + 11'd1;
        chroma_min_sum <= chroma_low + 11'd1;
        luma_max_sum <= luma_high + 11'd1;
        chroma_max_sum <= chroma_high + 11'd1;
      end
      STATE_PREPARE: begin
        quotient <= dividend[7:0];
        remainder <= {2'd0, dividend[15:8]};
        overflow <= {2'd0, dividend[15:8]} >= luma_difference;
        divisor <= luma_difference;
        negative <= chroma_difference[10];
        flat <= (luma_difference == 10'd0);
        count <= 3'd7;
      end
      STATE_DIVIDE: begin
        quotient <= {quotient[6:0], fits};
        remainder <= fits ? reduced[9:0] : trial[9:0];
        count <= count - 3'd1;
      end
      STATE_ALPHA: begin
        alpha <= alpha_next;
      end
      STATE_BETA: begin
        beta_q <= beta;
        bd10 <= fit_bd10;
      end
      default: begin
      end
    endcase
  end

  // Step the fit

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      fit_done <= 1'b0;
      fetch_wait <= 2'd0;
    end
    else if (fit_start) begin
      state <= STATE_AVERAGE;
      fit_done <= 1'b0;
    end
    else begin
      case (state)
        STATE_AVERAGE: state <= STATE_PREPARE;
        STATE_PREPARE: state <= STATE_DIVIDE;
        STATE_DIVIDE: state <= (count == 3'd0) ? STATE_ALPHA : STATE_DIVIDE;
        STATE_ALPHA: state <= STATE_BETA;
        STATE_BETA: state <= STATE_FETCH;
        STATE_FETCH: state <= owner_ready ? STATE_WAIT : STATE_FETCH;
        STATE_WAIT: state <= (fetch_wait == 2'd1) ? STATE_IDLE : STATE_WAIT;
        default: state <= STATE_IDLE;
      endcase
      fetch_wait <= (state == STATE_WAIT) ? fetch_wait + 2'd1 : 2'd0;
      if (state == STATE_WAIT && fetch_wait == 2'd1)
        fit_done <= 1'b1;
    end
  end

  // Predict four chroma samples a cycle on shared multipliers, lanes 0 to 3 first, and hold both
  // halves in registers for the output select
  reg  [39:0] result_low;
  reg  [39:0] result_high;

  wire [39:0] result;

  generate
    for (k = 0; k < 4; k = k + 1) begin : predict
      wire signed [21:0] scaled = $signed({{14{alpha[7]}}, alpha}) * $signed({10'd0, sums[12*k +: 12]})
                                + $signed({beta_q[13], beta_q, 7'd64});
      wire signed [14:0] value = scaled[21:7];
      wire               above = bd10 ? (value[14:10] != 5'd0) : (value[14:8] != 7'd0);
      assign result[10*k +: 10] = value[14] ? 10'd0 : (above ? (bd10 ? 10'd1023 : 10'd255) : value[9:0]);
    end
  endgenerate

  always @(posedge clk) begin
    result_high <= result;
    result_low <= result_high;
  end

  assign tscpm_samples = {result_high, result_low};

  assign busy = fit_start || (state != STATE_IDLE) || ccp_wr_valid || beat_read || prefetch_pending
              || (mem_ce != 4'd0) || first_issued || first_returned || second_issued || second_returned
              || beat_sum_low || beat_sum_high || beat_product;

endmodule

// Neighbor stores and line SRAM control

module neighbor_store (
  input              clk,
  input              rst_n,
  input              test_enable,
  input      [1:0]   cfg_ctu_size,
  input              picture_start,
  input              rec_valid,
  input      [1:0]   rec_comp,
  input      [6:2]   rec_x,
  input      [6:0]   rec_y,
  input              rec_shape,
  input      [79:0]  rec_data,
  input      [1:0]   store_comp,
  input              store_left,
  input      [5:0]   store_group,
  output     [159:0] store_data,
  input      [1:0]   corner_comp,
  input      [4:0]   corner_x4,
  input      [4:0]   corner_y4,
  output     [9:0]   corner_value,
  output     [191:0] depth,
  input              act_valid,
  input      [1:0]   act_comp,
  input      [6:2]   act_x,
  input      [6:2]   act_y,
  input      [2:0]   act_log2w,
  input      [2:0]   act_log2h,
  input      [9:0]   save_top_right,
  input      [9:0]   save_bottom_left,
  input              ctu_request,
  input              ctu_write,
  input              ctu_read,
  input      [7:0]   ctu_old,
  input      [7:0]   ctu_new,
  output             ctu_done,
  output     [5:0]   line_ce,
  output     [5:0]   line_we,
  output     [47:0]  line_addr,
  output     [767:0] line_wdata,
  input      [767:0] line_rdata,
  output             active
);

  genvar g;
  genvar t;

  // Column stores hold the CTU's columns and the head right of it, row stores the CTU row
  wire [1919:0] column_y;
  wire [959:0]  column_cb;
  wire [959:0]  column_cr;
  wire [1279:0] row_y;
  wire [639:0]  row_cb;
  wire [639:0]  row_cr;

  // Reconstructed beat position inside the CTU of its component
  wire       rec_chroma = rec_comp != 2'd0;
  wire [6:0] ctu_mask = (cfg_ctu_size == 2'd2) ? 7'd127 : ((cfg_ctu_size == 2'd0) ? 7'd31 : 7'd63);
  wire [6:0] comp_mask = rec_chroma ? {1'b0, ctu_mask[6:1]} : ctu_mask;
  wire [6:0] rec_row = rec_y & comp_mask;
  wire [4:0] rec_group = rec_x & comp_mask[6:2];
  wire [9:0] rec_right0 = rec_shape ? rec_data[39:30] : rec_data[79:70];

  // Line SRAM read return, one word of each group a cycle
  reg         read_capture_valid;
  reg  [4:0]  read_capture_word;
  reg  [119:0] read_luma;
  reg  [119:0] read_chroma;

  // Map a column store entry to its line word for the CTU size
  function automatic integer luma_word(input integer entry, input [1:0] size);
    integer ctu;
    begin
      ctu = (size == 2'd0) ? 32 : ((size == 2'd2) ? 128 : 64);
      if (entry < ctu)
        luma_word = entry / 12;
      else if (ctu == 32 && entry >= 64)
        luma_word = 6 + (entry - 64) / 12;
      else if (ctu == 32)
        luma_word = 3 + (entry - 32) / 12;
      else
        luma_word = ((ctu == 128) ? 11 : 6) + (entry - ctu) / 12;
    end
  endfunction

  function automatic integer chroma_word(input integer entry, input [1:0] size);
    integer ctu;
    begin
      ctu = (size == 2'd0) ? 16 : ((size == 2'd2) ? 64 : 32);
      if (entry < ctu)
        chroma_word = entry / 6;
      else if (ctu == 16 && entry >= 32)
        chroma_word = 6 + (entry - 32) / 6;
      else if (ctu == 16)
        chroma_word = 3 + (entry - 16) / 6;
      else
        chroma_word = ((ctu == 64) ? 11 : 6) + (entry - ctu) / 6;
    end
  endfunction

  // Rotate the captured line word so that each column entry takes a fixed sample: the words of
  // the head right of a CTU start 4 or 8 luma samples (2 or 4 chroma pairs) off the entry's
  // place in a word of 12 samples (6 pairs)
  reg  [1:0]   rotation;

  always @(*) begin
    case (cfg_ctu_size)
      2'd0: rotation = (read_capture_word >= 5'd6) ? 2'd2 : ((read_capture_word >= 5'd3) ? 2'd1 : 2'd0);
      2'd2: rotation = (read_capture_word >= 5'd11) ? 2'd1 : 2'd0;
      default: rotation = (read_capture_word >= 5'd6) ? 2'd2 : 2'd0;
    endcase
  end

  wire [119:0] line_luma = (rotation == 2'd2) ? {read_luma[79:0], read_luma[119:80]}
                         : ((rotation == 2'd1) ? {read_luma[39:0], read_luma[119:40]} : read_luma);
  wire [119:0] line_chroma = (rotation == 2'd2) ? {read_chroma[79:0], read_chroma[119:80]}
                           : ((rotation == 2'd1) ? {read_chroma[39:0], read_chroma[119:40]} : read_chroma);

  // Decode the captured word, and the groups a beat writes, once for all entries: a row of 8 writes
  // its group and the next, a 4-wide beat its own
  wire [31:0] word_hit = 32'd1 << read_capture_word;
  wire [31:0] group_hit = 32'd1 << rec_group;
  wire [31:0] beat_groups = rec_shape ? group_hit : (group_hit | {group_hit[30:0], 1'b0});

  // Steer the beat halves to the even and odd 4-sample groups: the low half of a row of 8 goes
  // to its own group, the high half and the lower row of a 4-wide beat to the one it names
  wire [39:0] beat_even = (!rec_shape && !rec_group[0]) ? rec_data[39:0] : rec_data[79:40];
  wire [39:0] beat_odd = (!rec_shape && rec_group[0]) ? rec_data[39:0] : rec_data[79:40];

  // Merge beat and line data once for each place a group or pair can take: the beat half by the
  // group's parity, the line samples by the place in the word. No beat is reconstructed while the
  // line words of a CTU are captured, so a store write takes the beat whenever one is valid.
  wire         luma_beat = rec_valid && !rec_chroma;
  wire         chroma_beat = rec_valid && rec_chroma;
  wire [239:0] luma_source;
  wire [239:0] cb_source;
  wire [239:0] cr_source;

  generate
    for (g = 0; g < 6; g = g + 1) begin : luma_place
      wire [39:0] beat_data = (g % 2 == 1) ? beat_odd : beat_even;
      assign luma_source[40*g +: 40] = luma_beat ? beat_data : line_luma[40*(g%3) +: 40];
    end
    for (g = 0; g < 12; g = g + 1) begin : chroma_place
      wire [19:0] beat_data = ((g / 2) % 2 == 1) ? beat_odd[20*(g%2) +: 20] : beat_even[20*(g%2) +: 20];
      localparam integer PAIR = (2*g) % 6;
      assign cb_source[20*g +: 20] = chroma_beat ? beat_data : {line_chroma[20*PAIR + 20 +: 10], line_chroma[20*PAIR +: 10]};
      assign cr_source[20*g +: 20] = chroma_beat ? beat_data : {line_chroma[20*PAIR + 30 +: 10], line_chroma[20*PAIR + 10 +: 10]};
    end
  endgenerate

  // Write the luma column store from beats and line reads, a clock gate for each 4-sample group
  generate
    for (g = 0; g < 48; g = g + 1) begin : luma_column
      localparam integer WORD32 = luma_word(4*g, 2'd0);
      localparam integer WORD64 = luma_word(4*g, 2'd1);
      localparam integer WORD128 = luma_word(4*g, 2'd2);
      wire        word_match = (cfg_ctu_size == 2'd0) ? word_hit[WORD32] : ((cfg_ctu_size == 2'd2) ? word_hit[WORD128] : word_hit[WORD64]);
      wire        beat_write = rec_valid && !rec_chroma && beat_groups[g%32] && (g < 32);
      wire        line_write = read_capture_valid && word_match;
      wire        group_clk;

      clock_gate u_cg_group (
        .clk         (clk),
        .enable      (beat_write | line_write),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (group_clk)
      );

      for (t = 4*g; t < 4*g + 4; t = t + 1) begin : lane
        localparam integer LANE = t % 4;
        reg [9:0] sample;
        always @(posedge group_clk) begin
          sample <= luma_source[40*(g%6) + 10*LANE +: 10];
        end
        assign column_y[10*t +: 10] = sample;
      end
    end
  endgenerate

  // Write the chroma column stores, a clock gate for each pair of samples, since a line word of
  // six pairs can end inside a 4-sample group
  generate
    for (g = 0; g < 48; g = g + 1) begin : chroma_column
      localparam integer WORD16 = chroma_word(2*g, 2'd0);
      localparam integer WORD32 = chroma_word(2*g, 2'd1);
      localparam integer WORD64 = chroma_word(2*g, 2'd2);
      wire        word_match = (cfg_ctu_size == 2'd0) ? word_hit[WORD16] : ((cfg_ctu_size == 2'd2) ? word_hit[WORD64] : word_hit[WORD32]);
      wire        beat_hit = rec_valid && beat_groups[g/2] && (g < 32);
      wire        line_write = read_capture_valid && word_match;
      wire        cb_write = beat_hit && (rec_comp == 2'd1);
      wire        cr_write = beat_hit && (rec_comp == 2'd2);
      wire        cb_clk;
      wire        cr_clk;

      clock_gate u_cg_cb (
        .clk         (clk),
        .enable      (cb_write | line_write),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (cb_clk)
      );

      clock_gate u_cg_cr (
        .clk         (clk),
        .enable      (cr_write | line_write),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (cr_clk)
      );

      for (t = 2*g; t < 2*g + 2; t = t + 1) begin : lane
        reg [9:0] cb_sample;
        reg [9:0] cr_sample;
        always @(posedge cb_clk) begin
          cb_sample <= cb_source[20*(g%12) + 10*(t%2) +: 10];
        end
        always @(posedge cr_clk) begin
          cr_sample <= cr_source[20*(g%12) + 10*(t%2) +: 10];
        end
        assign column_cb[10*t +: 10] = cb_sample;
        assign column_cr[10*t +: 10] = cr_sample;
      end
    end
  endgenerate

  // Write the row stores with the rightmost sample of each beat row, a clock gate for each row;
  // the lower row of a 4-wide beat lands on the entry of the other parity
  wire [9:0] row_even = (rec_shape && rec_row[0]) ? rec_data[79:70] : rec_right0;
  wire [9:0] row_odd = (rec_shape && !rec_row[0]) ? rec_data[79:70] : rec_right0;

  generate
    for (t = 0; t < 128; t = t + 1) begin : row_entry
      localparam [6:0] ROW = t;
      wire first = rec_row == ROW;
      wire second = rec_shape && (rec_row + 7'd1 == ROW);
      wire [9:0] sample = (t % 2 == 1) ? row_odd : row_even;
      wire luma_write = rec_valid && !rec_chroma && (first || second);
      wire luma_clk;

      clock_gate u_cg_luma (
        .clk         (clk),
        .enable      (luma_write),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (luma_clk)
      );

      reg [9:0] luma_right;
      always @(posedge luma_clk) begin
        luma_right <= sample;
      end
      assign row_y[10*t +: 10] = luma_right;

      if (t < 64) begin : chroma
        wire cb_write = rec_valid && (rec_comp == 2'd1) && (first || second);
        wire cr_write = rec_valid && (rec_comp == 2'd2) && (first || second);
        wire cb_clk;
        wire cr_clk;

        clock_gate u_cg_cb (
          .clk         (clk),
          .enable      (cb_write),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cb_clk)
        );

        clock_gate u_cg_cr (
          .clk         (clk),
          .enable      (cr_write),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cr_clk)
        );

        reg [9:0] cb_sample;
        reg [9:0] cr_sample;

        always @(posedge cb_clk) begin
          cb_sample <= sample;
        end

        always @(posedge cr_clk) begin
          cr_sample <= sample;
        end

        assign row_cb[10*t +: 10] = cb_sample;
        assign row_cr[10*t +: 10] = cr_sample;
      end
    end
  endgenerate

  // Read 16 samples from four banks of 4-sample groups, then rotate into order; the bottom-row
  // write of a CTU reads the column stores through the same port, as no reference load runs then
  wire [159:0] bank_data;
  wire [1:0]   read_comp;
  wire         read_left;
  wire [5:0]   read_group;

  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      reg        carry;
      always @(*) begin
        case (g)
          0: carry = read_group[1:0] != 2'd0;
          1: carry = read_group[1];
          2: carry = read_group[1:0] == 2'd3;
          default: carry = 1'b0;
        endcase
      end
      wire [3:0] index = read_group[5:2] + {3'd0, carry};
      reg  [39:0] data;
      always @(*) begin
        case ({read_left, read_comp})
          3'b000: data = column_y[40*(4*index + g) +: 40];
          3'b001: data = column_cb[40*(4*index[2:0] + g) +: 40];
          3'b010: data = column_cr[40*(4*index[2:0] + g) +: 40];
          3'b100: data = row_y[40*(4*index[2:0] + g) +: 40];
          3'b101: data = row_cb[40*(4*index[1:0] + g) +: 40];
          default: data = row_cr[40*(4*index[1:0] + g) +: 40];
        endcase
      end
      assign bank_data[40*g +: 40] = data;
    end
  endgenerate

  generate
    for (g = 0; g < 4; g = g + 1) begin : slot
      wire [1:0] source = read_group[1:0] + g;
      assign store_data[40*g +: 40] = bank_data[40*source +: 40];
    end
  endgenerate

  // Corner stores and RowTop, one set a component
  wire [319:0] corner_row_y;
  wire [159:0] corner_row_cb;
  wire [159:0] corner_row_cr;
  wire [319:0] corner_col_y;
  wire [159:0] corner_col_cb;
  wire [159:0] corner_col_cr;
  reg [31:0]  row_top_y;
  reg [15:0]  row_top_cb;
  reg [15:0]  row_top_cr;

  reg [9:0] corner_row_pick;
  reg [9:0] corner_col_pick;
  reg       row_top_pick;

  always @(*) begin
    case (corner_comp)
      2'd0: begin
        corner_row_pick = corner_row_y[10*corner_y4 +: 10];
        corner_col_pick = corner_col_y[10*corner_x4 +: 10];
        row_top_pick = row_top_y[corner_y4];
      end
      2'd1: begin
        corner_row_pick = corner_row_cb[10*corner_y4[3:0] +: 10];
        corner_col_pick = corner_col_cb[10*corner_x4[3:0] +: 10];
        row_top_pick = row_top_cb[corner_y4[3:0]];
      end
      default: begin
        corner_row_pick = corner_row_cr[10*corner_y4[3:0] +: 10];
        corner_col_pick = corner_col_cr[10*corner_x4[3:0] +: 10];
        row_top_pick = row_top_cr[corner_y4[3:0]];
      end
    endcase
  end

  // Register the corner beside its stores; the reference builder takes it a cycle later
  reg [9:0] corner_q;

  always @(posedge clk) begin
    corner_q <= row_top_pick ? corner_row_pick : corner_col_pick;
  end

  assign corner_value = corner_q;

  // Save the corners of a block when it is issued
  wire [4:0] act_row_group = act_y;
  wire [4:0] act_col_group = act_x;
  wire [5:0] act_rows = 6'd1 << (act_log2h - 3'd2);
  wire [5:0] act_columns = 6'd1 << (act_log2w - 3'd2);

  // Mark the row groups and column groups the block covers, from its first group on
  wire [31:0] row_from = {32{1'b1}} << act_row_group;
  wire [31:0] row_to = {32{1'b1}} << ({1'b0, act_row_group} + act_rows);
  wire [31:0] row_span = row_from & ~row_to;
  wire [31:0] column_from = {32{1'b1}} << act_col_group;
  wire [31:0] column_to = {32{1'b1}} << ({1'b0, act_col_group} + act_columns);
  wire [31:0] column_span = column_from & ~column_to;

  generate
    for (g = 0; g < 32; g = g + 1) begin : corner_entry
      localparam [5:0] GROUP = g;
      wire row_hit = act_valid && (act_row_group == GROUP[4:0]);
      wire row_cover = act_valid && row_span[g];
      wire col_hit = act_valid && (act_col_group == GROUP[4:0]);
      // Gate each corner entry by its own write
      reg [9:0] luma_row;
      reg [9:0] luma_col;
      wire      luma_row_clk;
      wire      luma_col_clk;

      clock_gate u_cg_luma_row (
        .clk         (clk),
        .enable      (row_hit && (act_comp == 2'd0)),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (luma_row_clk)
      );

      clock_gate u_cg_luma_col (
        .clk         (clk),
        .enable      (col_hit && (act_comp == 2'd0)),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (luma_col_clk)
      );

      always @(posedge luma_row_clk) begin
        luma_row <= save_top_right;
      end

      always @(posedge luma_col_clk) begin
        luma_col <= save_bottom_left;
      end

      assign corner_row_y[10*g +: 10] = luma_row;
      assign corner_col_y[10*g +: 10] = luma_col;

      if (g < 16) begin : chroma
        reg [9:0] cb_row;
        reg [9:0] cb_col;
        reg [9:0] cr_row;
        reg [9:0] cr_col;
        wire      cb_row_clk;
        wire      cb_col_clk;
        wire      cr_row_clk;
        wire      cr_col_clk;

        clock_gate u_cg_cb_row (
          .clk         (clk),
          .enable      (row_hit && (act_comp == 2'd1)),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cb_row_clk)
        );

        clock_gate u_cg_cb_col (
          .clk         (clk),
          .enable      (col_hit && (act_comp == 2'd1)),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cb_col_clk)
        );

        clock_gate u_cg_cr_row (
          .clk         (clk),
          .enable      (row_hit && (act_comp == 2'd2)),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cr_row_clk)
        );

        clock_gate u_cg_cr_col (
          .clk         (clk),
          .enable      (col_hit && (act_comp == 2'd2)),
          .test_enable (test_enable),
          .rst_n       (1'b1),
          .gated_clk   (cr_col_clk)
        );

        always @(posedge cb_row_clk) begin
          cb_row <= save_top_right;
        end

        always @(posedge cb_col_clk) begin
          cb_col <= save_bottom_left;
        end

        always @(posedge cr_row_clk) begin
          cr_row <= save_top_right;
        end

        always @(posedge cr_col_clk) begin
          cr_col <= save_bottom_left;
        end

        assign corner_row_cb[10*g +: 10] = cb_row;
        assign corner_col_cb[10*g +: 10] = cb_col;
        assign corner_row_cr[10*g +: 10] = cr_row;
        assign corner_col_cr[10*g +: 10] = cr_col;
      end

      always @(posedge clk) begin
        if (!rst_n || picture_start) begin
          row_top_y[g] <= 1'b0;
          if (g < 16) begin
            row_top_cb[g%16] <= 1'b0;
            row_top_cr[g%16] <= 1'b0;
          end
        end
        else if (row_cover) begin
          if (act_comp == 2'd0)
            row_top_y[g] <= row_hit;
          if (g < 16 && act_comp == 2'd1)
            row_top_cb[g%16] <= row_hit;
          if (g < 16 && act_comp == 2'd2)
            row_top_cr[g%16] <= row_hit;
        end
      end
    end
  endgenerate

  // Raise the decoded depth of a luma block's columns when it is issued
  reg  [191:0] depth_q;
  wire [5:0]   act_bottom = {1'b0, act_row_group} + act_rows;

  generate
    for (g = 0; g < 32; g = g + 1) begin : depth_entry
      wire covered = act_valid && (act_comp == 2'd0) && column_span[g];
      always @(posedge clk) begin
        if (!rst_n || picture_start || ctu_request)
          depth_q[6*g +: 6] <= 6'd0;
        else if (covered)
          depth_q[6*g +: 6] <= act_bottom;
      end
    end
  endgenerate

  assign depth = depth_q;

  // Line SRAM transfer at a CTU change: bottom-row write of the old CTU, then the read of the new one
  localparam [1:0] LINE_IDLE = 2'd0;
  localparam [1:0] LINE_WRITE = 2'd1;
  localparam [1:0] LINE_READ = 2'd2;
  localparam [1:0] LINE_DRAIN = 2'd3;

  reg  [1:0] line_state;
  reg  [1:0] line_step;
  reg  [4:0] line_word;
  reg        line_read_pending;
  reg  [1:0] line_macro;
  reg  [7:0] line_address;
  reg  [1:0] drain_count;
  reg        done_q;

  wire [4:0] words_per_ctu = (cfg_ctu_size == 2'd0) ? 5'd3 : ((cfg_ctu_size == 2'd2) ? 5'd11 : 5'd6);
  wire [4:0] read_words = (cfg_ctu_size == 2'd0) ? 5'd9 : ((cfg_ctu_size == 2'd2) ? 5'd17 : 5'd12);

  // Place word 0 of a CTU: the linear word c * words_per_ctu lies in macro a % 3 at a / 3
  function automatic [9:0] word_place(input [7:0] ctu, input [1:0] size);
    reg [7:0] twice;
    reg [6:0] third;
    reg [1:0] remainder;
    begin
      twice = {ctu[6:0], 1'b0};
      third = twice[6:0] / 7'd3;
      remainder = twice[1:0] - third[1:0] - {third[0], 1'b0};
      case (size)
        2'd0: word_place = {ctu, 2'd0};
        2'd2: word_place = {ctu[5:0] * 8'd3 + {1'b0, third}, remainder};
        default: word_place = {twice, 2'd0};
      endcase
    end
  endfunction

  wire [9:0] old_place = word_place(ctu_old, cfg_ctu_size);
  wire [9:0] new_place = word_place(ctu_new, cfg_ctu_size);
  wire       writing = line_state == LINE_WRITE;
  wire       word_done = !writing || (line_step == 2'd2);
  wire       line_last = word_done && (writing ? (line_word + 5'd1 == words_per_ctu) : (line_word + 5'd1 == read_words));

  always @(posedge clk) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
      line_step <= 2'd0;
      line_word <= 5'd0;
      line_read_pending <= 1'b0;
      line_macro <= 2'd0;
      line_address <= 8'd0;
      drain_count <= 2'd0;
      done_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      case (line_state)
        LINE_IDLE: begin
          if (ctu_request) begin
            line_word <= 5'd0;
            line_step <= 2'd0;
            line_read_pending <= ctu_read;
            if (ctu_write) begin
              line_state <= LINE_WRITE;
              line_macro <= old_place[1:0];
              line_address <= old_place[9:2];
            end
            else if (ctu_read) begin
              line_state <= LINE_READ;
              line_macro <= new_place[1:0];
              line_address <= new_place[9:2];
            end
            else begin
              line_state <= LINE_DRAIN;
              drain_count <= 2'd0;
            end
          end
        end
        LINE_WRITE, LINE_READ: begin
          line_step <= word_done ? 2'd0 : line_step + 2'd1;
          if (word_done) begin
            line_word <= line_word + 5'd1;
            line_macro <= (line_macro == 2'd2) ? 2'd0 : line_macro + 2'd1;
            if (line_macro == 2'd2)
              line_address <= line_address + 8'd1;
          end
          if (line_last) begin
            line_word <= 5'd0;
            if (line_state == LINE_WRITE && line_read_pending) begin
              line_state <= LINE_READ;
              line_macro <= new_place[1:0];
              line_address <= new_place[9:2];
            end
            else begin
              line_state <= LINE_DRAIN;
              drain_count <= 2'd0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            line_state <= LINE_IDLE;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Read the bottom-row word from the column stores: luma word w is groups 3w to 3w+2, chroma
  // pairs 6w to 6w+5 start two samples into group 3w/2 when w is odd, Cb in one step, Cr in the next
  wire [5:0] luma_group = {line_word, 1'b0} + {1'b0, line_word};
  wire [5:0] chroma_group = luma_group >> 1;

  assign read_comp = writing ? line_step : store_comp;
  assign read_left = writing ? 1'b0 : store_left;
  assign read_group = writing ? ((line_step == 2'd0) ? luma_group : chroma_group) : store_group;

  wire [59:0] chroma_read = line_word[0] ? store_data[79:20] : store_data[59:0];

  // Drive the macros from flops
  reg [2:0]   macro_ce;
  reg         macro_we;
  reg [7:0]   macro_address;
  reg [119:0] macro_luma;
  wire [119:0] macro_chroma;
  reg [2:0]   read_select;
  reg [2:0]   read_select_d;
  reg         read_valid;
  reg         read_valid_d;
  reg [4:0]   read_word_q;
  reg [4:0]   read_word_d;

  wire issue = (writing && line_step == 2'd2) || (line_state == LINE_READ);

  // Follow a read for the two cycles until its word is at rd_out
  always @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 3'd0;
      macro_we <= 1'b0;
      macro_address <= 8'd0;
      read_select <= 3'd0;
      read_select_d <= 3'd0;
      read_valid <= 1'b0;
      read_valid_d <= 1'b0;
      read_word_q <= 5'd0;
      read_word_d <= 5'd0;
      read_capture_valid <= 1'b0;
      read_capture_word <= 5'd0;
    end
    else begin
      macro_ce <= issue ? (3'd1 << line_macro) : 3'd0;
      macro_we <= line_state == LINE_WRITE;
      macro_address <= line_address;
      read_select <= (line_state == LINE_READ) ? (3'd1 << line_macro) : 3'd0;
      read_select_d <= read_select;
      read_valid <= line_state == LINE_READ;
      read_valid_d <= read_valid;
      read_word_q <= line_word;
      read_word_d <= read_word_q;
      read_capture_valid <= read_valid_d;
      read_capture_word <= read_word_d;
    end
  end

  // Collect the bottom-row word in three steps, luma, Cb and Cr, each behind a clock gate
  wire       luma_word_clk;
  wire       cb_word_clk;
  wire       cr_word_clk;
  reg [59:0] macro_cb;
  reg [59:0] macro_cr;

  clock_gate u_cg_luma_word (
    .clk         (clk),
    .enable      (writing && line_step == 2'd0),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (luma_word_clk)
  );

  clock_gate u_cg_cb_word (
    .clk         (clk),
    .enable      (writing && line_step == 2'd1),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (cb_word_clk)
  );

  clock_gate u_cg_cr_word (
    .clk         (clk),
    .enable      (writing && line_step == 2'd2),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (cr_word_clk)
  );

  always @(posedge luma_word_clk) begin
    macro_luma <= store_data[119:0];
  end

  always @(posedge cb_word_clk) begin
    macro_cb <= chroma_read;
  end

  always @(posedge cr_word_clk) begin
    macro_cr <= chroma_read;
  end

  generate
    for (g = 0; g < 6; g = g + 1) begin : write_pair
      assign macro_chroma[20*g +: 20] = {macro_cr[10*g +: 10], macro_cb[10*g +: 10]};
    end
  endgenerate

  // Capture the read word through one AND-OR level, behind a clock gate
  wire read_clk;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_valid_d),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_luma <= (line_rdata[119:0] & {120{read_select_d[0]}}) | (line_rdata[247:128] & {120{read_select_d[1]}}) | (line_rdata[375:256] & {120{read_select_d[2]}});
    read_chroma <= (line_rdata[503:384] & {120{read_select_d[0]}}) | (line_rdata[631:512] & {120{read_select_d[1]}}) | (line_rdata[759:640] & {120{read_select_d[2]}});
  end

  assign line_ce = {macro_ce, macro_ce};
  assign line_we = {6{macro_we}};
  assign line_addr = {6{macro_address}};
  assign line_wdata = {{2{8'd0, macro_chroma}}, 8'd0, macro_chroma, {2{8'd0, macro_luma}}, 8'd0, macro_luma};
  assign ctu_done = done_q;
  assign active = rec_valid | act_valid | ctu_request | picture_start | (line_state != LINE_IDLE) | done_q | read_valid | read_valid_d | read_capture_valid;

endmodule

// Window shifter

module window_shifter (
  input              clk,
  input              beat_valid,
  input              beat_pass,
  input        [5:0] beat_x,
  input        [5:0] beat_y,
  input              beat_shape,
  input        [2:0] blk_log2w,
  input        [2:0] blk_log2h,
  input       [15:0] blk_mode_entry,
  input        [9:0] ref_corner,
  input     [1279:0] ref_top,
  input     [1279:0] ref_left,
  input      [639:0] ref_ext0,
  input      [639:0] ref_ext1,
  output     [319:0] lane_taps,
  output      [39:0] lane_fraction,
  output reg         horizontal,
  output reg   [9:0] left_row0,
  output reg   [9:0] left_row1,
  output      [79:0] top_column,
  output reg   [9:0] top_right,
  output reg   [9:0] bottom_left
);

  localparam integer WINDOW = 24;
  localparam integer COARSE = WINDOW + 7;
  localparam integer SOURCE = 193;

  genvar k;
  genvar l;
  genvar u;

  // Take class, angle and magnitude of the mode, looked up a cycle ahead by the sequencer
  wire       [15:0] mode_entry = blk_mode_entry;

  wire              horizontal_class = mode_entry[15];
  wire signed [7:0] angle = mode_entry[14:7];
  wire        [6:0] magnitude = mode_entry[6:0];
  wire              negative = angle[7];

  // Find the first beat of a block
  wire first = (beat_x == 6'd0) && (beat_y == 6'd0);

  // Form multiples of the angle
  wire signed [13:0] angle_x1 = {{6{angle[7]}}, angle};
  wire signed [13:0] angle_x2 = angle_x1 <<< 1;
  wire signed [13:0] angle_x4 = angle_x1 <<< 2;
  wire signed [13:0] angle_x8 = angle_x1 <<< 3;

  // Position of the lane that opens the window, on the first beat
  reg signed [13:0] first_position;

  always @* begin
    if (!negative)
      first_position = angle_x1;
    else if (horizontal_class && !beat_shape)
      first_position = angle_x8;
    else if (horizontal_class)
      first_position = angle_x4;
    else if (beat_shape)
      first_position = angle_x2;
    else
      first_position = angle_x1;
  end

  // Take the position predicted by the previous beat of this pass
  reg signed [13:0] position_pass0;
  reg signed [13:0] position_pass1;
  reg         [5:0] coarse_pass0;
  reg         [5:0] coarse_pass1;

  wire signed [13:0] position_predicted = beat_pass ? position_pass1 : position_pass0;
  wire         [5:0] coarse_predicted = beat_pass ? coarse_pass1 : coarse_pass0;
  wire signed [13:0] position = first ? first_position : position_predicted;
  wire         [5:0] coarse_first = negative ? 6'd7 : 6'd8;
  wire         [5:0] coarse = first ? coarse_first : coarse_predicted;

  // Place the window base inside its group of eight
  wire [2:0] row_low = horizontal_class ? beat_y[2:0] : beat_x[2:0];
  wire [2:0] fine_next = row_low + position[7:5];

  // Predict the next beat of this pass in raster order
  wire        [5:0] last_x = (6'd1 << blk_log2w) - 6'd8;
  wire              row_end = beat_shape || (beat_x == last_x);
  reg signed [13:0] next_base;
  reg signed [13:0] next_step;
  reg         [6:0] next_row_part;

  // Form the next position as one sum, and its window index in the same sum with the row part
  // above the fraction bits, rather than from the position in a second adder
  always @* begin
    if (horizontal_class) begin
      next_base = row_end ? first_position : position;
      next_step = row_end ? 14'sd0 : angle_x8;
      next_row_part = {1'b0, beat_y} + {5'd0, beat_shape, row_end & ~beat_shape};
    end
    else begin
      next_base = position;
      next_step = beat_shape ? angle_x2 : (row_end ? angle_x1 : 14'sd0);
      next_row_part = row_end ? 7'd0 : {1'b0, beat_x} + 7'd8;
    end
  end

  wire signed [13:0] next_position = next_base + next_step;
  wire         [7:0] next_row_index = {1'b0, next_row_part} + 8'd64;
  wire        [13:0] next_sum = {1'b0, next_row_index, 5'd0} + next_base + next_step;
  wire         [8:0] next_index = next_sum[13:5];

  always @(posedge clk) begin
    if (beat_valid && !beat_pass) begin
      position_pass0 <= next_position;
      coarse_pass0 <= next_index[8:3];
    end
    if (beat_valid && beat_pass) begin
      position_pass1 <= next_position;
      coarse_pass1 <= next_index[8:3];
    end
  end

  // Form multiples of the magnitude for the lane offsets
  wire [9:0] magnitude_x1 = {3'd0, magnitude};
  wire [9:0] magnitude_x2 = {2'd0, magnitude, 1'b0};
  wire [9:0] magnitude_x4 = {1'd0, magnitude, 2'b0};
  wire [9:0] magnitude_x3 = magnitude_x1 + magnitude_x2;
  wire [9:0] magnitude_x5 = magnitude_x4 + magnitude_x1;
  wire [9:0] magnitude_x6 = magnitude_x4 + magnitude_x2;
  wire [9:0] magnitude_x7 = {magnitude, 3'b0} - magnitude_x1;
  wire [79:0] multiples = {magnitude_x7, magnitude_x6, magnitude_x5, magnitude_x4,
                           magnitude_x3, magnitude_x2, magnitude_x1, 10'd0};

  // Offset and phase of each lane inside the window
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      localparam integer BITS = (k < 3) ? 3 : ((k < 6) ? 4 : 5);
      localparam [BITS-1:0] ROW_OFFSET = k;
      localparam [BITS-1:0] SHAPE_OFFSET = k % 4;
      localparam [BITS-1:0] SECOND_ROW = (k >= 4) ? 1 : 0;
      reg  [BITS+4:0] step;
      wire [BITS+4:0] phase;
      wire [BITS-1:0] row_offset;
      wire [BITS-1:0] offset;
      reg  [BITS-1:0] offset_q;
      reg  [4:0] fraction_q;

      always @* begin
        if (horizontal_class && beat_shape)
          step = negative ? multiples[10*(3-(k%4)) +: BITS+5] : multiples[10*(k%4) +: BITS+5];
        else if (horizontal_class)
          step = negative ? multiples[10*(7-k) +: BITS+5] : multiples[10*k +: BITS+5];
        else if (beat_shape && (negative ? (k < 4) : (k >= 4)))
          step = magnitude_x1[BITS+4:0];
        else
          step = {(BITS+5){1'b0}};
      end

      assign phase = {{BITS{1'b0}}, position[4:0]} + step;
      assign row_offset = horizontal_class ? (beat_shape ? SECOND_ROW : {BITS{1'b0}}) : (beat_shape ? SHAPE_OFFSET : ROW_OFFSET);
      assign offset = row_offset + phase[BITS+4:5];

      always @(posedge clk) begin
        offset_q <= offset;
        fraction_q <= phase[4:0];
      end

      assign lane_fraction[5*k +: 5] = fraction_q;
    end
  endgenerate

  // Gather ref[-64 .. 128] of the class
  wire [639:0] extension = ref_ext0;
  wire [1279:0] side = horizontal_class ? ref_left : ref_top;
  wire [10*SOURCE-1:0] source;

  generate
    for (u = 0; u < 64; u = u + 1) begin : source_extension
      assign source[10*u +: 10] = extension[10*(63-u) +: 10];
    end
  endgenerate

  assign source[649:640] = ref_corner;
  assign source[10*SOURCE-1:650] = side;

  // Shift by whole groups of eight samples
  generate
    for (l = 0; l <= 5; l = l + 1) begin : coarse_level
      localparam integer SIZE = COARSE + 8 * ((1 << l) - 1);
      wire [10*SIZE-1:0] data;
      if (l == 5) begin : padded
        assign data = {{(10*(SIZE-SOURCE)){1'b0}}, source};
      end
      else begin : shifted
        assign data = coarse[l] ? coarse_level[l+1].data[10*SIZE+80*(1<<l)-1:80*(1<<l)]
                                : coarse_level[l+1].data[10*SIZE-1:0];
      end
    end
  endgenerate

  // Repeat the last sample beyond twice the block size. The limit 64 + 2N is a multiple of 8
  // (blocks are at least 4 wide), so entry u of the window lies beyond it exactly when
  // coarse + ceil(u / 8) > limit / 8, and the window needs five compares.
  wire [2:0] log2_along = horizontal_class ? blk_log2h : blk_log2w;
  wire [5:0] limit_group = 6'd8 + (6'd1 << (log2_along - 3'd2));
  wire [4:0] beyond_group;
  reg  [9:0] last_sample;

  generate
    for (u = 0; u < 5; u = u + 1) begin : beyond_compare
      localparam [6:0] GROUP = u;
      assign beyond_group[u] = ({1'b0, coarse} + GROUP) > {1'b0, limit_group};
    end
  endgenerate

  always @* begin
    case (log2_along)
      3'd2: last_sample = side[79:70];
      3'd3: last_sample = side[159:150];
      3'd4: last_sample = side[319:310];
      3'd5: last_sample = side[639:630];
      default: last_sample = side[1279:1270];
    endcase
  end

  wire [10*COARSE-1:0] coarse_window;

  generate
    for (u = 0; u < COARSE; u = u + 1) begin : clamp
      wire beyond = beyond_group[(u + 7) / 8];
      reg [9:0] sample_q;
      always @(posedge clk) begin
        sample_q <= beyond ? last_sample : coarse_level[0].data[10*u +: 10];
      end
      assign coarse_window[10*u +: 10] = sample_q;
    end
  endgenerate

  reg [2:0] fine;

  always @(posedge clk) begin
    fine <= fine_next;
    horizontal <= horizontal_class;
  end

  // Select the side samples for bilinear prediction and the post-prediction filter
  wire [9:0] top_array [0:127];
  wire [9:0] left_array [0:127];

  generate
    for (u = 0; u < 128; u = u + 1) begin : array
      assign top_array[u] = ref_top[10*u +: 10];
      assign left_array[u] = ref_left[10*u +: 10];
    end
  endgenerate

  // Rows y and y + 1 of a 4-wide beat share one pair of entries
  wire [19:0] left_pair = {left_array[{1'b0, beat_y[5:1], 1'b1}], left_array[{1'b0, beat_y[5:1], 1'b0}]};

  always @(posedge clk) begin
    left_row0 <= beat_y[0] ? left_pair[19:10] : left_pair[9:0];
    left_row1 <= left_pair[19:10];
  end

  // Take T[W] and L[H] for bilinear prediction
  always @(posedge clk) begin
    case (blk_log2w)
      3'd2: top_right <= top_array[4];
      3'd3: top_right <= top_array[8];
      3'd4: top_right <= top_array[16];
      3'd5: top_right <= top_array[32];
      default: top_right <= top_array[64];
    endcase
    case (blk_log2h)
      3'd2: bottom_left <= left_array[4];
      3'd3: bottom_left <= left_array[8];
      3'd4: bottom_left <= left_array[16];
      3'd5: bottom_left <= left_array[32];
      default: bottom_left <= left_array[64];
    endcase
  end

  generate
    for (k = 0; k < 8; k = k + 1) begin : column
      localparam [2:0] ROW_COLUMN = k;
      localparam [2:0] SHAPE_COLUMN = k % 4;
      wire [2:0] lane_column = beat_shape ? SHAPE_COLUMN : ROW_COLUMN;
      reg  [9:0] sample_q;
      always @(posedge clk) begin
        sample_q <= top_array[{1'b0, beat_x[5:3], lane_column}];
      end
      assign top_column[10*k +: 10] = sample_q;
    end
  endgenerate

  // Shift by the remaining samples
  generate
    for (l = 0; l <= 3; l = l + 1) begin : fine_level
      localparam integer SIZE = WINDOW + (1 << l) - 1;
      wire [10*SIZE-1:0] data;
      if (l == 3) begin : registered
        assign data = coarse_window;
      end
      else begin : shifted
        assign data = fine[l] ? fine_level[l+1].data[10*SIZE+10*(1<<l)-1:10*(1<<l)]
                              : fine_level[l+1].data[10*SIZE-1:0];
      end
    end
  endgenerate

  // Select four taps a lane inside the window
  generate
    for (k = 0; k < 8; k = k + 1) begin : tap
      localparam integer BITS = (k < 3) ? 3 : ((k < 6) ? 4 : 5);
      for (l = 0; l <= BITS; l = l + 1) begin : level
        localparam integer SIZE = 4 + (1 << l) - 1;
        wire [10*SIZE-1:0] data;
        if (l == BITS && SIZE > WINDOW) begin : padded
          assign data = {{(10*(SIZE-WINDOW)){1'b0}}, fine_level[0].data};
        end
        else if (l == BITS) begin : window
          assign data = fine_level[0].data[10*SIZE-1:0];
        end
        else begin : shifted
          assign data = lane[k].offset_q[l] ? level[l+1].data[10*SIZE+10*(1<<l)-1:10*(1<<l)]
                                            : level[l+1].data[10*SIZE-1:0];
        end
      end
      assign lane_taps[40*k +: 40] = level[0].data;
    end
  endgenerate

endmodule

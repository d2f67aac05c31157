// Reference builder

module reference_builder (
  input               clk,
  input               rst_n,
  input               test_enable,
  input      [1:0]    cfg_ctu_size,
  input      [13:0]   cfg_pic_width,
  input      [13:0]   cfg_pic_height,
  input               load_start,
  input      [1:0]    load_comp,
  input      [12:0]   load_x,
  input      [12:0]   load_y,
  input      [2:0]    load_log2w,
  input      [2:0]    load_log2h,
  input               load_dependent,
  input               load_capture,
  input               load_bd10,
  output              load_done,
  output              load_linked,
  input               activate,
  input               issue,
  input      [6:0]    issue_mode,
  output     [1:0]    store_comp,
  output              store_left,
  output     [5:0]    store_group,
  input      [159:0]  store_data,
  output     [1:0]    corner_comp,
  output     [4:0]    corner_x4,
  output     [4:0]    corner_y4,
  input      [9:0]    corner_value,
  output              corner_read,
  input      [191:0]  depth,
  output     [9:0]    save_top_right,
  output     [9:0]    save_bottom_left,
  output     [49:0]   capture_top,
  output     [49:0]   capture_left,
  input               rec_valid,
  input      [1:0]    rec_comp,
  input      [12:0]   rec_x,
  input      [12:0]   rec_y,
  input               rec_shape,
  input      [79:0]   rec_data,
  output reg [9:0]    ref_corner,
  output reg [1279:0] ref_top,
  output reg [1279:0] ref_left,
  output     [639:0]  ref_ext0,
  output     [639:0]  ref_ext1,
  output reg [9:0]    dc_value,
  output reg [10:0]   plane_a,
  output reg [10:0]   plane_b,
  output reg [10:0]   plane_c
);

  genvar i;
  genvar k;

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_SETUP = 4'd1;
  localparam [3:0] STATE_COUNT = 4'd8;
  localparam [3:0] STATE_TOP = 4'd2;
  localparam [3:0] STATE_LEFT = 4'd3;
  localparam [3:0] STATE_FLUSH = 4'd4;
  localparam [3:0] STATE_DRAIN = 4'd6;
  localparam [3:0] STATE_READY = 4'd5;
  localparam [3:0] STATE_CAPTURE = 4'd7;

  // Block in the next copy
  reg  [3:0]  state;
  reg  [3:0]  phase;
  reg  [1:0]  block_comp;
  reg  [12:0] block_x;
  reg  [12:0] block_y;
  reg  [2:0]  block_log2w;
  reg  [2:0]  block_log2h;
  reg         block_bd10;
  reg         block_capture;

  // Sizes of the block in its component
  wire        chroma = block_comp != 2'd0;
  wire [7:0]  ctu = (cfg_ctu_size == 2'd0) ? 8'd32 : ((cfg_ctu_size == 2'd2) ? 8'd128 : 8'd64);
  wire [7:0]  ctu_comp = chroma ? {1'b0, ctu[7:1]} : ctu;
  wire [6:0]  luma_mask = (cfg_ctu_size == 2'd0) ? 7'd31 : ((cfg_ctu_size == 2'd2) ? 7'd127 : 7'd63);
  wire [6:0]  position_mask = (load_comp != 2'd0) ? {1'b0, luma_mask[6:1]} : luma_mask;
  reg  [6:0]  column;
  reg  [6:0]  row;
  wire [7:0]  width = 8'd1 << block_log2w;
  wire [7:0]  height = 8'd1 << block_log2h;
  wire [13:0] picture_width = chroma ? {1'b0, cfg_pic_width[13:1]} : cfg_pic_width;
  wire [13:0] picture_height = chroma ? {1'b0, cfg_pic_height[13:1]} : cfg_pic_height;
  reg         top_ok;
  reg         left_ok;
  wire [9:0]  middle = block_bd10 ? 10'd512 : 10'd128;

  // Decoded 4-column groups at the row above the block
  wire [5:0]  depth_threshold = chroma ? row[6:1] : {1'b0, row[6:2]};
  wire [47:0] group_decoded;

  generate
    for (i = 0; i < 48; i = i + 1) begin : decoded
      localparam [7:0] GROUP_COLUMN = 4 * i;
      wire [5:0] luma_depth = depth[6*(i%32) +: 6];
      wire [5:0] chroma_depth = depth[6*((2*i)%32) +: 6];
      wire       in_ctu = GROUP_COLUMN < ctu_comp;
      wire [5:0] group_depth = chroma ? chroma_depth : luma_depth;
      assign group_decoded[i] = in_ctu ? (group_depth >= depth_threshold) : (row == 7'd0);
    end
  endgenerate

  // Count the above-right groups that are available, as a prefix
  wire [5:0]  right_group = column[6:2] + {1'b0, width[6:2]};

  // Register the decoded groups and the depth left of the block in setup, count in the next step
  reg  [47:0] decoded_q;
  reg  [5:0]  left_depth_q;

  wire [63:0] right_padded = {16'd0, decoded_q};
  wire [15:0] right_shifted = right_padded[right_group +: 16];
  wire [13:0] right_room_d = picture_width - block_x - {6'd0, width};
  reg  [13:0] right_room;
  // Find the run of available groups from the first one on, in parallel
  wire [15:0] right_candidate;
  wire [15:0] right_run;

  generate
    for (i = 0; i < 16; i = i + 1) begin : right_entry
      localparam [5:0] GROUP = i;
      assign right_candidate[i] = right_shifted[i] && (GROUP < {1'b0, width[6:2]}) && !right_room[13] && ({6'd0, GROUP, 2'd0} < right_room);
      assign right_run[i] = &right_candidate[i:0];
    end
  endgenerate

  wire [4:0]  right_groups = {4'd0, right_run[0]} + {4'd0, right_run[1]} + {4'd0, right_run[2]} + {4'd0, right_run[3]}
                           + {4'd0, right_run[4]} + {4'd0, right_run[5]} + {4'd0, right_run[6]} + {4'd0, right_run[7]}
                           + {4'd0, right_run[8]} + {4'd0, right_run[9]} + {4'd0, right_run[10]} + {4'd0, right_run[11]}
                           + {4'd0, right_run[12]} + {4'd0, right_run[13]} + {4'd0, right_run[14]} + {4'd0, right_run[15]};

  // Count the below-left rows that are available
  wire [4:0]  left_depth_group = chroma ? (column[5:1] - 5'd1) : (column[6:2] - 5'd1);
  wire [5:0]  left_depth = depth[6*left_depth_group +: 6];
  wire [7:0]  left_limit = (column == 7'd0) ? ctu_comp : (chroma ? {1'b0, left_depth_q, 1'b0} : {left_depth_q, 2'd0});
  wire signed [14:0] rows_ctu = $signed({7'd0, left_limit}) - $signed({8'd0, row}) - $signed({7'd0, height});
  wire signed [14:0] rows_picture_d = $signed({1'b0, picture_height}) - $signed({2'd0, block_y}) - $signed({7'd0, height});
  reg  signed [14:0] rows_picture;
  wire signed [14:0] rows_room = (rows_ctu < rows_picture) ? rows_ctu : rows_picture;
  wire [7:0]  left_extra = (rows_room < 15'sd0) ? 8'd0 : ((rows_room > $signed({7'd0, height})) ? height : rows_room[7:0]);

  always @(posedge clk) begin
    if (state == STATE_SETUP) begin
      decoded_q <= group_decoded;
      left_depth_q <= left_depth;
      right_room <= right_room_d;
      rows_picture <= rows_picture_d;
    end
  end

  wire [7:0]  top_count = top_ok ? width + {1'b0, right_groups, 2'd0} : 8'd0;
  wire [7:0]  left_count = left_ok ? height + left_extra : 8'd0;

  function automatic signed [8:0] clamp_offset(input signed [14:0] offset);
    begin
      if (offset < -15'sd128)
        clamp_offset = -9'sd128;
      else if (offset > 15'sd255)
        clamp_offset = 9'sd255;
      else
        clamp_offset = offset[8:0];
    end
  endfunction

  // Relation to the block loaded before, whose edge arrives through the bypass
  wire [7:0]  load_width = 8'd1 << load_log2w;
  wire [7:0]  load_height = 8'd1 << load_log2h;
  wire [13:0] previous_right = {1'b0, block_x} + (14'd1 << block_log2w);
  wire [13:0] previous_bottom = {1'b0, block_y} + (14'd1 << block_log2h);
  wire        previous_same = load_dependent && (block_comp == load_comp);
  wire        relation_top = previous_same && (previous_bottom == {1'b0, load_y}) && ({1'b0, block_x} < {1'b0, load_x} + {5'd0, load_width, 1'b0}) && (previous_right > {1'b0, load_x});
  wire        relation_left = previous_same && (previous_right == {1'b0, load_x}) && ({1'b0, block_y} < {1'b0, load_y} + {5'd0, load_height, 1'b0}) && (previous_bottom > {1'b0, load_y});
  wire signed [14:0] top_low = $signed({2'd0, block_x}) - $signed({2'd0, load_x});
  wire signed [14:0] top_high = $signed({1'b0, previous_right}) - $signed({2'd0, load_x});
  wire signed [14:0] left_low = $signed({2'd0, block_y}) - $signed({2'd0, load_y});
  wire signed [14:0] left_high = $signed({1'b0, previous_bottom}) - $signed({2'd0, load_y});

  reg         linked_top;
  reg         linked_left;
  reg  signed [8:0] excluded_top_low;
  reg  signed [8:0] excluded_top_high;
  reg  signed [8:0] excluded_left_low;
  reg  signed [8:0] excluded_left_high;
  reg  [7:0]  count_top;
  reg  [7:0]  count_left;
  reg  [9:0]  corner;

  // Step through setup, the top groups and the left groups
  wire [3:0]  top_phases = count_top[7:4] - {3'd0, count_top[3:0] == 4'd0};
  wire [3:0]  left_phases = count_left[7:4] - {3'd0, count_left[3:0] == 4'd0};
  wire        loading_top = state == STATE_TOP;
  wire        loading_left = state == STATE_LEFT;

  reg  [3:0]  state_next;
  reg  [3:0]  phase_next;

  always @(*) begin
    state_next = state;
    phase_next = phase;
    case (state)
      STATE_SETUP: state_next = STATE_COUNT;
      STATE_COUNT: begin
        phase_next = 4'd0;
        if (top_ok)
          state_next = STATE_TOP;
        else if (left_ok)
          state_next = STATE_LEFT;
        else
          state_next = block_capture ? STATE_CAPTURE : STATE_FLUSH;
      end
      STATE_TOP: begin
        phase_next = phase + 4'd1;
        if (phase == top_phases) begin
          phase_next = 4'd0;
          state_next = left_ok ? STATE_LEFT : (block_capture ? STATE_CAPTURE : STATE_FLUSH);
        end
      end
      STATE_LEFT: begin
        phase_next = phase + 4'd1;
        if (phase == left_phases) begin
          phase_next = 4'd0;
          state_next = block_capture ? STATE_CAPTURE : STATE_FLUSH;
        end
      end
      STATE_CAPTURE: begin
        phase_next = phase + 4'd1;
        if (phase == 4'd5)
          state_next = STATE_FLUSH;
      end
      STATE_FLUSH: begin
        phase_next = 4'd0;
        state_next = STATE_DRAIN;
      end
      STATE_DRAIN: begin
        phase_next = phase + 4'd1;
        if (phase == 4'd1)
          state_next = STATE_READY;
      end
      default: begin
        if (activate)
          state_next = STATE_IDLE;
      end
    endcase
    if (load_start)
      state_next = STATE_SETUP;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= 4'd0;
      linked_top <= 1'b0;
      linked_left <= 1'b0;
    end
    else begin
      state <= state_next;
      phase <= phase_next;
      if (load_start) begin
        linked_top <= relation_top;
        linked_left <= relation_left;
      end
      else if (activate) begin
        linked_top <= 1'b0;
        linked_left <= 1'b0;
      end
    end
  end

  // Take the block's geometry at the load start, and its counts and corner after the setup,
  // each set behind a clock gate
  wire block_clk;
  wire count_clk;

  clock_gate u_cg_block (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (block_clk)
  );

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (state == STATE_COUNT),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (count_clk)
  );

  always @(posedge block_clk) begin
    excluded_top_low <= relation_top ? clamp_offset(top_low) : 9'sd0;
    excluded_top_high <= relation_top ? clamp_offset(top_high) : 9'sd0;
    excluded_left_low <= relation_left ? clamp_offset(left_low) : 9'sd0;
    excluded_left_high <= relation_left ? clamp_offset(left_high) : 9'sd0;
    block_comp <= load_comp;
    block_x <= load_x;
    block_y <= load_y;
    block_log2w <= load_log2w;
    block_log2h <= load_log2h;
    block_bd10 <= load_bd10;
    block_capture <= load_capture;
    top_ok <= load_y != 13'd0;
    left_ok <= load_x != 13'd0;
    column <= load_x[6:0] & position_mask;
    row <= load_y[6:0] & position_mask;
  end

  always @(posedge count_clk) begin
    corner <= corner_value;
    count_top <= top_count;
    count_left <= left_count;
  end

  // Capture the owner's luma neighbors at offsets 0, 4, 8, 16 and 32 in three reads an edge
  wire        capturing = state == STATE_CAPTURE;

  // Form the store read of the next step from the next state, so that the read starts from flops
  wire        next_capturing = state_next == STATE_CAPTURE;
  wire        next_capture_left = next_capturing && (phase_next >= 4'd3);
  wire [2:0]  next_step = next_capture_left ? phase_next[2:0] - 3'd3 : phase_next[2:0];
  wire        next_read_left = (state_next == STATE_LEFT) || next_capture_left;
  reg         read_left;
  reg  [5:0]  read_group;

  always @(posedge clk) begin
    read_left <= next_read_left;
    read_group <= (next_read_left ? {1'b0, row[6:2]} : {1'b0, column[6:2]}) + {1'b0, next_step, 2'd0};
  end

  assign store_comp = block_comp;
  assign store_left = read_left;
  assign store_group = read_group;

  // Hold each capture step's samples behind a clock gate
  wire [5:0] capture_clk;

  generate
    for (i = 0; i < 6; i = i + 1) begin : capture_step_gate
      clock_gate u_cg_capture (
        .clk         (clk),
        .enable      (capturing && (phase[2:0] == i)),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (capture_clk[i])
      );
    end
  endgenerate

  reg [29:0] capture_top_near;
  reg [9:0]  capture_top_16;
  reg [9:0]  capture_top_32;
  reg [29:0] capture_left_near;
  reg [9:0]  capture_left_16;
  reg [9:0]  capture_left_32;

  always @(posedge capture_clk[0]) begin
    capture_top_near <= {store_data[89:80], store_data[49:40], store_data[9:0]};
  end

  always @(posedge capture_clk[1]) begin
    capture_top_16 <= store_data[9:0];
  end

  always @(posedge capture_clk[2]) begin
    capture_top_32 <= store_data[9:0];
  end

  always @(posedge capture_clk[3]) begin
    capture_left_near <= {store_data[89:80], store_data[49:40], store_data[9:0]};
  end

  always @(posedge capture_clk[4]) begin
    capture_left_16 <= store_data[9:0];
  end

  always @(posedge capture_clk[5]) begin
    capture_left_32 <= store_data[9:0];
  end

  assign capture_top = {capture_top_32, capture_top_16, capture_top_near};
  assign capture_left = {capture_left_32, capture_left_16, capture_left_near};
  assign corner_comp = block_comp;
  assign corner_read = state == STATE_SETUP;
  assign corner_x4 = column[6:2];
  assign corner_y4 = row[6:2];
  assign load_done = state == STATE_READY;
  assign load_linked = linked_top | linked_left;

  // Compare the reconstructed beat with positions prepared at the load start: the beat row that
  // ends above the block and the beat column that ends left of it, for beats of one row of 8 and
  // of two rows of 4
  reg  [12:0] above_row;
  reg  [12:0] above_pair;
  reg  [12:0] left_column;
  reg  [12:0] left_pair;
  reg  [11:0] edge_group_end;
  reg  [13:0] edge_row_end;
  reg  [11:0] group_window_end;
  reg  [13:0] row_window_end;

  always @(posedge block_clk) begin
    above_row <= load_y - 13'd1;
    above_pair <= load_y - 13'd2;
    left_column <= load_x - 13'd8;
    left_pair <= load_x - 13'd4;
    edge_group_end <= {1'b0, load_x[12:2]} + {6'd0, load_width[7:2]};
    edge_row_end <= {1'b0, load_y} + {6'd0, load_height};
    group_window_end <= {1'b0, load_x[12:2]} + 12'd32;
    row_window_end <= {1'b0, load_y} + 14'd128;
  end

  wire        bypass_match = rec_valid && (rec_comp == block_comp) && (state != STATE_IDLE);
  wire        bypass_top = bypass_match && linked_top && (rec_y == (rec_shape ? above_pair : above_row));
  wire        bypass_left = bypass_match && linked_left && (rec_x == (rec_shape ? left_pair : left_column));
  wire signed [11:0] bypass_group = $signed({1'b0, rec_x[12:2]}) - $signed({1'b0, block_x[12:2]});
  wire signed [14:0] bypass_row = $signed({2'd0, rec_y}) - $signed({2'd0, block_y});
  wire        [11:0] rec_group_next = {1'b0, rec_x[12:2]} + 12'd1;
  wire        [13:0] rec_row_next = {1'b0, rec_y} + 14'd1;
  wire         [5:0] group_offset = rec_x[7:2] - block_x[7:2];
  wire         [6:0] row_offset = rec_y[6:0] - block_y[6:0];

  // Decode the bypassed groups and rows once for all entries
  // Compare with bounds prepared at the load start and decode the low bits of the offset alone
  wire        group_inside = (rec_group_next >= {1'b0, block_x[12:2]}) && ({1'b0, rec_x[12:2]} < group_window_end);
  wire [5:0]  group_index = group_offset + 6'd1;
  wire [32:0] group_hit = group_inside ? (33'd1 << group_index) : 33'd0;
  wire [31:0] group_low = rec_shape ? 32'd0 : group_hit[32:1];
  wire [31:0] group_high = rec_shape ? group_hit[32:1] : group_hit[31:0];
  wire        row_inside = (rec_y >= block_y) && ({1'b0, rec_y} < row_window_end);
  wire [127:0] row_first = row_inside ? (128'd1 << row_offset) : 128'd0;
  wire [127:0] row_second = rec_shape ? {row_first[126:0], 1'b0} : 128'd0;

  // Steer the bypassed beat by the parity of the entry it reaches: the low half of a row of 8
  // goes to its own group, the high half and the lower row of a 4-wide beat to the next entry
  wire [39:0] bypass_even = (!rec_shape && !bypass_group[0]) ? rec_data[39:0] : rec_data[79:40];
  wire [39:0] bypass_odd = (!rec_shape && bypass_group[0]) ? rec_data[39:0] : rec_data[79:40];
  wire [9:0]  bypass_left_even = (rec_shape && !bypass_row[0]) ? rec_data[39:30] : rec_data[79:70];
  wire [9:0]  bypass_left_odd = (rec_shape && bypass_row[0]) ? rec_data[39:30] : rec_data[79:70];

  // Next copy: loaded groups and bypassed edges, a clock gate for each top group and left entry
  wire [1279:0] next_top;
  wire [1279:0] next_left;
  wire          top_write_first;
  wire          left_write_first;

  generate
    for (i = 0; i < 32; i = i + 1) begin : top_group
      localparam integer PHASE = i / 4;
      wire       low = group_low[i];
      wire       high = group_high[i];
      wire       bypass_hit = bypass_top && (low || high);
      wire       load_hit = loading_top && (phase == PHASE[3:0]);
      wire       group_clk;
      reg [39:0] samples;

      clock_gate u_cg_group (
        .clk         (clk),
        .enable      (bypass_hit | load_hit),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        samples <= bypass_hit ? ((i % 2 == 1) ? bypass_odd : bypass_even) : store_data[40*(i%4) +: 40];
      end

      assign next_top[40*i +: 40] = samples;
      if (i == 0) begin : first_write
        assign top_write_first = bypass_hit | load_hit;
      end
    end
  endgenerate

  generate
    for (i = 0; i < 128; i = i + 1) begin : left_entry
      localparam integer PHASE = i / 16;
      wire       first = row_first[i];
      wire       second = row_second[i];
      wire       bypass_hit = bypass_left && (first || second);
      wire       load_hit = loading_left && (phase == PHASE[3:0]);
      wire       entry_clk;
      reg  [9:0] sample;

      clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (bypass_hit | load_hit),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        sample <= bypass_hit ? ((i % 2 == 1) ? bypass_left_odd : bypass_left_even) : store_data[10*(i%16) +: 10];
      end

      assign next_left[10*i +: 10] = sample;
      if (i == 0) begin : first_write
        assign left_write_first = bypass_hit | load_hit;
      end
    end
  endgenerate

  // Follow the first and last available samples of each edge
  reg  [9:0] top_first;
  reg  [9:0] top_last;
  reg  [9:0] left_first;
  reg  [9:0] left_last;
  wire [6:0] top_last_index = count_top[6:0] - 7'd1;
  wire [6:0] left_last_index = count_left[6:0] - 7'd1;
  wire       top_last_load = loading_top && (phase[2:0] == top_last_index[6:4]);
  wire       left_last_load = loading_left && (phase[2:0] == left_last_index[6:4]);
  wire signed [11:0] top_last_group = {7'd0, top_last_index[6:2]};
  wire       top_last_low = !rec_shape && (bypass_group == top_last_group);
  wire       top_last_high = rec_shape ? (bypass_group == top_last_group) : (bypass_group + 12'sd1 == top_last_group);
  wire       top_last_bypass = bypass_top && (top_last_low || top_last_high);
  wire [9:0] top_last_sample = top_last_high ? rec_data[40 + 10*top_last_index[1:0] +: 10] : rec_data[10*top_last_index[1:0] +: 10];
  wire signed [14:0] left_last_row = {8'd0, left_last_index};
  wire       left_last_first = bypass_row == left_last_row;
  wire       left_last_second = rec_shape && (bypass_row + 15'sd1 == left_last_row);
  wire       left_last_bypass = bypass_left && (left_last_first || left_last_second);
  wire [9:0] left_last_sample = (rec_shape && !left_last_second) ? rec_data[39:30] : rec_data[79:70];
  wire       top_first_bypass = bypass_top && (group_low[0] || group_high[0]);
  wire [9:0] top_first_sample = group_high[0] ? rec_data[49:40] : rec_data[9:0];
  wire [9:0] left_first_sample = (rec_shape && !row_second[0]) ? rec_data[39:30] : rec_data[79:70];

  // Samples of the last load step, also summed below
  reg  [159:0] load_data_a;

  // Take the last loaded sample from the registered load data a cycle later, unless the bypass
  // wrote that entry since the read, so that the select stays off the store read path
  reg        top_last_loaded;
  reg        left_last_loaded;
  reg        top_last_bypassed;
  reg        left_last_bypassed;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_last_loaded <= 1'b0;
      left_last_loaded <= 1'b0;
      top_last_bypassed <= 1'b0;
      left_last_bypassed <= 1'b0;
    end
    else begin
      top_last_loaded <= top_last_load;
      left_last_loaded <= left_last_load;
      top_last_bypassed <= top_last_bypass;
      left_last_bypassed <= left_last_bypass;
    end
  end

  always @(posedge clk) begin
    if (top_write_first)
      top_first <= top_first_bypass ? top_first_sample : store_data[9:0];
    if (top_last_bypass)
      top_last <= top_last_sample;
    else if (top_last_loaded && !top_last_bypassed)
      top_last <= load_data_a[10*top_last_index[3:0] +: 10];
    if (left_write_first)
      left_first <= (bypass_left && (row_first[0] || row_second[0])) ? left_first_sample : store_data[9:0];
    if (left_last_bypass)
      left_last <= left_last_sample;
    else if (left_last_loaded && !left_last_bypassed)
      left_last <= load_data_a[10*left_last_index[3:0] +: 10];
  end

  // Substitute the unavailable samples, in scan order from L[2H-1] to T[2W-1]; the block becomes
  // active a cycle after its last bypassed sample is written, so the registers hold every sample
  wire       corner_ok = top_ok && left_ok;
  wire [9:0] corner_d = corner_ok ? corner : (left_ok ? left_first : (top_ok ? top_first : middle));
  wire [9:0] top_fill = (count_top != 8'd0) ? top_last : (left_ok ? left_first : middle);
  wire [9:0] left_fill = (count_left != 8'd0) ? left_last : (top_ok ? top_first : middle);
  wire [1279:0] top_final;
  wire [1279:0] left_final;

  // Decode "entry below the count" from shared compares of its group of 16 and its place in it
  // (a count of 128 puts every group below)
  wire [7:0]  top_group_below;
  wire [7:0]  top_group_at;
  wire [14:0] top_place_below;
  wire [7:0]  left_group_below;
  wire [7:0]  left_group_at;
  wire [14:0] left_place_below;

  generate
    for (i = 0; i < 8; i = i + 1) begin : count_group
      localparam [3:0] GROUP = i;
      assign top_group_below[i] = count_top[7:4] > GROUP;
      assign top_group_at[i] = count_top[7:4] == GROUP;
      assign left_group_below[i] = count_left[7:4] > GROUP;
      assign left_group_at[i] = count_left[7:4] == GROUP;
    end
    for (i = 0; i < 15; i = i + 1) begin : count_place
      localparam [3:0] PLACE = i;
      assign top_place_below[i] = count_top[3:0] > PLACE;
      assign left_place_below[i] = count_left[3:0] > PLACE;
    end
    for (i = 0; i < 128; i = i + 1) begin : substitute
      wire top_valid;
      wire left_valid;
      if (i % 16 == 15) begin : last_place
        assign top_valid = top_group_below[i/16];
        assign left_valid = left_group_below[i/16];
      end
      else begin : other_place
        assign top_valid = top_group_below[i/16] || (top_group_at[i/16] && top_place_below[i%16]);
        assign left_valid = left_group_below[i/16] || (left_group_at[i/16] && left_place_below[i%16]);
      end
      assign top_final[10*i +: 10] = top_valid ? next_top[10*i +: 10] : top_fill;
      assign left_final[10*i +: 10] = left_valid ? next_left[10*i +: 10] : left_fill;
    end
  endgenerate

  // Save the corner samples of the block when it is issued
  reg [9:0] top_right_sample;
  reg [9:0] bottom_left_sample;

  always @(*) begin
    case (block_log2w)
      3'd2: top_right_sample = top_final[39:30];
      3'd3: top_right_sample = top_final[79:70];
      3'd4: top_right_sample = top_final[159:150];
      3'd5: top_right_sample = top_final[319:310];
      default: top_right_sample = top_final[639:630];
    endcase
    case (block_log2h)
      3'd2: bottom_left_sample = left_final[39:30];
      3'd3: bottom_left_sample = left_final[79:70];
      3'd4: bottom_left_sample = left_final[159:150];
      3'd5: bottom_left_sample = left_final[319:310];
      default: bottom_left_sample = left_final[639:630];
    endcase
  end

  assign save_top_right = top_right_sample;
  assign save_bottom_left = bottom_left_sample;

  // Look up the class and inverse-angle index of a negative-angle mode
  function automatic [4:0] negative_mode(input [6:0] mode);
    begin
      case (mode)
        7'd13: negative_mode = {1'b0, 4'd1};
        7'd14: negative_mode = {1'b0, 4'd3};
        7'd15: negative_mode = {1'b0, 4'd5};
        7'd16: negative_mode = {1'b0, 4'd7};
        7'd17: negative_mode = {1'b0, 4'd9};
        7'd18: negative_mode = {1'b0, 4'd11};
        7'd19: negative_mode = {1'b1, 4'd9};
        7'd20: negative_mode = {1'b1, 4'd7};
        7'd21: negative_mode = {1'b1, 4'd5};
        7'd22: negative_mode = {1'b1, 4'd3};
        7'd23: negative_mode = {1'b1, 4'd1};
        7'd43: negative_mode = {1'b0, 4'd0};
        7'd44: negative_mode = {1'b0, 4'd2};
        7'd45: negative_mode = {1'b0, 4'd4};
        7'd46: negative_mode = {1'b0, 4'd6};
        7'd47: negative_mode = {1'b0, 4'd8};
        7'd48: negative_mode = {1'b0, 4'd10};
        7'd49: negative_mode = {1'b1, 4'd10};
        7'd50: negative_mode = {1'b1, 4'd8};
        7'd51: negative_mode = {1'b1, 4'd6};
        7'd52: negative_mode = {1'b1, 4'd4};
        7'd53: negative_mode = {1'b1, 4'd2};
        7'd54: negative_mode = {1'b1, 4'd0};
        default: negative_mode = 5'd0;
      endcase
    end
  endfunction

  // Side entry that extension entry k samples for inverse-angle index a, capped at 127
  function automatic integer extension_source(input integer entry, input integer angle_index);
    integer magnitude;
    integer inverse;
    integer source;
    begin
      case (angle_index)
        0: magnitude = 2;
        1: magnitude = 4;
        2: magnitude = 6;
        3: magnitude = 8;
        4: magnitude = 10;
        5: magnitude = 13;
        6: magnitude = 16;
        7: magnitude = 19;
        8: magnitude = 22;
        9: magnitude = 26;
        10: magnitude = 29;
        default: magnitude = 32;
      endcase
      inverse = (8192 + magnitude / 2) / magnitude;
      source = ((entry * inverse + 128) >> 8) - 1;
      if (entry > 2 * magnitude)
        extension_source = -1;
      else if (source > 127)
        extension_source = 127;
      else
        extension_source = source;
    end
  endfunction

  // Gather the extension from the substituted side of the mode's class
  wire [4:0]    mode_info = negative_mode(issue_mode);
  wire [639:0]  side;
  wire [639:0]  extension;

  generate
    for (i = 0; i < 64; i = i + 1) begin : side_entry
      wire [9:0] top_sample = activate ? top_final[10*i +: 10] : ref_top[10*i +: 10];
      wire [9:0] left_sample = activate ? left_final[10*i +: 10] : ref_left[10*i +: 10];
      assign side[10*i +: 10] = mode_info[4] ? top_sample : left_sample;
    end
  endgenerate

  generate
    for (k = 1; k <= 64; k = k + 1) begin : extension_entry
      localparam integer S0 = extension_source(k, 0);
      localparam integer S1 = extension_source(k, 1);
      localparam integer S2 = extension_source(k, 2);
      localparam integer S3 = extension_source(k, 3);
      localparam integer S4 = extension_source(k, 4);
      localparam integer S5 = extension_source(k, 5);
      localparam integer S6 = extension_source(k, 6);
      localparam integer S7 = extension_source(k, 7);
      localparam integer S8 = extension_source(k, 8);
      localparam integer S9 = extension_source(k, 9);
      localparam integer S10 = extension_source(k, 10);
      localparam integer S11 = extension_source(k, 11);
      reg [9:0] sample;
      always @(*) begin
        case (mode_info[3:0])
          4'd0: sample = side[10*((S0 < 0) ? S11 : S0) +: 10];
          4'd1: sample = side[10*((S1 < 0) ? S11 : S1) +: 10];
          4'd2: sample = side[10*((S2 < 0) ? S11 : S2) +: 10];
          4'd3: sample = side[10*((S3 < 0) ? S11 : S3) +: 10];
          4'd4: sample = side[10*((S4 < 0) ? S11 : S4) +: 10];
          4'd5: sample = side[10*((S5 < 0) ? S11 : S5) +: 10];
          4'd6: sample = side[10*((S6 < 0) ? S11 : S6) +: 10];
          4'd7: sample = side[10*((S7 < 0) ? S11 : S7) +: 10];
          4'd8: sample = side[10*((S8 < 0) ? S11 : S8) +: 10];
          4'd9: sample = side[10*((S9 < 0) ? S11 : S9) +: 10];
          4'd10: sample = side[10*((S10 < 0) ? S11 : S10) +: 10];
          default: sample = side[10*S11 +: 10];
        endcase
      end
      assign extension[10*(k-1) +: 10] = sample;
    end
  endgenerate

  // Sums of the DC and plane modes, from loaded groups and bypassed samples
  wire        dc_both = top_ok && left_ok;
  wire [3:0]  top_shift = dc_both ? {1'b0, block_log2h} : 4'd0;
  wire [3:0]  left_shift = dc_both ? {1'b0, block_log2w} : 4'd0;
  wire        corner_from_top = top_ok && !left_ok;
  wire        corner_from_left = left_ok && !top_ok;
  wire signed [8:0] top_limit = $signed({1'b0, width});
  wire signed [8:0] left_limit_sum = $signed({1'b0, height});

  // Load contribution: register the 16 samples of one edge with the entries that count
  wire signed [8:0] load_base = {2'd0, phase[2:0], 4'd0};
  wire [15:0]  load_mask;

  generate
    for (i = 0; i < 16; i = i + 1) begin : load_entry
      wire signed [8:0] entry = load_base + i;
      assign load_mask[i] = (loading_top && (entry < top_limit) && !((entry >= excluded_top_low) && (entry < excluded_top_high)))
                            || (loading_left && (entry < left_limit_sum) && !((entry >= excluded_left_low) && (entry < excluded_left_high)));
    end
  endgenerate

  reg         load_valid_a;
  reg         load_top_a;
  reg  signed [8:0] load_base_a;
  reg  [15:0] load_mask_a;

  always @(posedge clk) begin
    if (!rst_n)
      load_valid_a <= 1'b0;
    else
      load_valid_a <= loading_top | loading_left;
  end

  always @(posedge clk) begin
    load_top_a <= loading_top;
    load_base_a <= load_base;
    load_mask_a <= load_mask;
    load_data_a <= store_data;
  end

  // Sum the counted samples and their positions in a tree
  wire [159:0] load_terms;

  generate
    for (i = 0; i < 16; i = i + 1) begin : load_term
      assign load_terms[10*i +: 10] = load_mask_a[i] ? load_data_a[10*i +: 10] : 10'd0;
    end
  endgenerate

  function automatic [13:0] sum8(input [79:0] terms);
    begin
      sum8 = {4'd0, terms[9:0]} + {4'd0, terms[19:10]} + {4'd0, terms[29:20]} + {4'd0, terms[39:30]}
           + {4'd0, terms[49:40]} + {4'd0, terms[59:50]} + {4'd0, terms[69:60]} + {4'd0, terms[79:70]};
    end
  endfunction

  wire [13:0] load_low = sum8(load_terms[79:0]);
  wire [13:0] load_high = sum8(load_terms[159:80]);
  wire [13:0] load_odd1 = sum8({load_terms[159:150], load_terms[139:130], load_terms[119:110], load_terms[99:90],
                                load_terms[79:70], load_terms[59:50], load_terms[39:30], load_terms[19:10]});
  wire [13:0] load_odd2 = sum8({load_terms[159:150], load_terms[149:140], load_terms[119:110], load_terms[109:100],
                                load_terms[79:70], load_terms[69:60], load_terms[39:30], load_terms[29:20]});
  wire [13:0] load_odd4 = sum8({load_terms[159:150], load_terms[149:140], load_terms[139:130], load_terms[129:120],
                                load_terms[79:70], load_terms[69:60], load_terms[59:50], load_terms[49:40]});
  // Register the partial sums before combining them
  reg         load_valid_p;
  reg         load_top_p;
  reg  signed [8:0] load_base_p;
  reg  [13:0] load_low_p;
  reg  [13:0] load_high_p;
  reg  [13:0] load_odd1_p;
  reg  [13:0] load_odd2_p;
  reg  [13:0] load_odd4_p;
  reg  [9:0]  load_first_p;

  always @(posedge clk) begin
    if (!rst_n)
      load_valid_p <= 1'b0;
    else
      load_valid_p <= load_valid_a;
  end

  always @(posedge clk) begin
    load_top_p <= load_top_a;
    load_base_p <= load_base_a;
    load_low_p <= load_low;
    load_high_p <= load_high;
    load_odd1_p <= load_odd1;
    load_odd2_p <= load_odd2;
    load_odd4_p <= load_odd4;
    load_first_p <= (load_base_a == 9'sd0 && load_mask_a[0]) ? load_data_a[9:0] : 10'd0;
  end

  wire [13:0] load_sum = load_low_p + load_high_p;
  wire [17:0] load_moment = {4'd0, load_odd1_p} + {3'd0, load_odd2_p, 1'b0} + {2'd0, load_odd4_p, 2'b0} + {1'b0, load_high_p, 3'b0};
  wire [9:0]  load_first = load_first_p;

  // Bypass contribution: the halves of a beat on the top edge, or its one or two samples on the
  // left edge, placed at their entries from the base entry on. The beat position is compared
  // with edge bounds prepared at the load start, to keep these selects off the sums' path.
  wire        edge_group_inside = (rec_x[12:2] >= block_x[12:2]) && ({1'b0, rec_x[12:2]} < edge_group_end);
  wire        edge_group_next_inside = (rec_group_next >= {1'b0, block_x[12:2]}) && (rec_group_next < edge_group_end);
  wire        low_valid = !rec_shape && edge_group_inside;
  wire        high_valid = rec_shape ? edge_group_inside : edge_group_next_inside;
  wire        row0_valid = (rec_y >= block_y) && ({1'b0, rec_y} < edge_row_end);
  wire        row1_valid = rec_shape && (rec_row_next >= {1'b0, block_y}) && (rec_row_next < edge_row_end);
  wire        group_first = rec_x[12:2] == block_x[12:2];
  wire        group_before = rec_group_next == {1'b0, block_x[12:2]};
  wire        row_first_entry = rec_y == block_y;
  wire        row_before = rec_row_next == {1'b0, block_y};
  // Sum and weigh each half of the beat from the beat register, then apply the masks, which come
  // from the compares above in parallel
  wire [11:0] low_raw = {2'd0, rec_data[9:0]} + {2'd0, rec_data[19:10]} + {2'd0, rec_data[29:20]} + {2'd0, rec_data[39:30]};
  wire [11:0] high_raw = {2'd0, rec_data[49:40]} + {2'd0, rec_data[59:50]} + {2'd0, rec_data[69:60]} + {2'd0, rec_data[79:70]};
  wire [12:0] low_raw_moment = {3'd0, rec_data[19:10]} + {2'd0, rec_data[29:20], 1'b0} + {3'd0, rec_data[39:30]} + {2'd0, rec_data[39:30], 1'b0};
  wire [12:0] high_raw_moment = {3'd0, rec_data[59:50]} + {2'd0, rec_data[69:60], 1'b0} + {3'd0, rec_data[79:70]} + {2'd0, rec_data[79:70], 1'b0};
  wire [13:0] top_sum = (low_valid ? {2'd0, low_raw} : 14'd0) + (high_valid ? {2'd0, high_raw} : 14'd0);
  wire [16:0] top_moment = (low_valid ? {4'd0, low_raw_moment} : 17'd0) + (high_valid ? {4'd0, high_raw_moment} : 17'd0)
                         + ((high_valid && !rec_shape) ? {3'd0, high_raw, 2'd0} : 17'd0);
  wire [9:0]  left_sample0 = rec_shape ? rec_data[39:30] : rec_data[79:70];
  wire [9:0]  left_term0 = row0_valid ? left_sample0 : 10'd0;
  wire [9:0]  left_term1 = row1_valid ? rec_data[79:70] : 10'd0;
  wire [13:0] left_sum = {4'd0, left_term0} + {4'd0, left_term1};
  wire [16:0] left_moment = {7'd0, left_term1};

  wire signed [8:0] bypass_base = bypass_top ? clamp_offset({bypass_group[11], bypass_group, 2'd0}) : clamp_offset(bypass_row);

  // Sample at entry 0, where the substituted corner copies it
  wire [9:0]  top_low0 = low_valid ? rec_data[9:0] : 10'd0;
  wire [9:0]  top_high0 = high_valid ? rec_data[49:40] : 10'd0;
  wire [9:0]  bypass_first = bypass_top ? (group_first ? (rec_shape ? top_high0 : top_low0) : (group_before ? top_high0 : 10'd0))
                                        : (row_first_entry ? left_term0 : (row_before ? left_term1 : 10'd0));

  // Register both contributions with their plane weights, then accumulate
  // The plane weight of entry e is e + 1 - size/2; the corner adds -size/2 to entry 0 where it copies it
  wire signed [8:0]  top_offset = 9'sd1 - $signed({2'd0, width[7:1]});
  wire signed [8:0]  left_offset = 9'sd1 - $signed({2'd0, height[7:1]});
  wire signed [8:0]  load_offset = load_top_p ? top_offset : left_offset;
  wire signed [8:0]  bypass_offset = bypass_top ? top_offset : left_offset;
  wire [2:0]         top_corner_shift = block_log2w - 3'd1;
  wire [2:0]         left_corner_shift = block_log2h - 3'd1;
  wire               load_corner = load_top_p ? corner_from_top : corner_from_left;
  wire               bypass_corner = bypass_top ? corner_from_top : corner_from_left;

  // Keep each contribution apart by edge, zero when absent, so that the sums need no select
  reg  signed [9:0] load_weight_q;
  reg  [13:0]       load_top_sum_q;
  reg  [13:0]       load_left_sum_q;
  reg  [17:0]       load_top_moment_q;
  reg  [17:0]       load_left_moment_q;
  reg  [15:0]       load_top_corner_q;
  reg  [15:0]       load_left_corner_q;
  reg  [19:0]       load_dc_q;
  reg  signed [9:0] bypass_weight_q;
  reg  [13:0]       bypass_top_sum_q;
  reg  [13:0]       bypass_left_sum_q;
  reg  [16:0]       bypass_top_moment_q;
  reg  [16:0]       bypass_left_moment_q;
  reg  [15:0]       bypass_top_corner_q;
  reg  [15:0]       bypass_left_corner_q;

  wire        load_on_top = load_valid_p && load_top_p;
  wire        load_on_left = load_valid_p && !load_top_p;
  wire [15:0] load_corner_term = load_corner ? ({6'd0, load_first} << (load_top_p ? top_corner_shift : left_corner_shift)) : 16'd0;
  wire [15:0] bypass_corner_term = bypass_corner ? ({6'd0, bypass_first} << (bypass_top ? top_corner_shift : left_corner_shift)) : 16'd0;

  always @(posedge clk) begin
    load_weight_q <= {load_base_p[8], load_base_p} + {load_offset[8], load_offset};
    load_top_sum_q <= load_on_top ? load_sum : 14'd0;
    load_left_sum_q <= load_on_left ? load_sum : 14'd0;
    load_top_moment_q <= load_on_top ? load_moment : 18'd0;
    load_left_moment_q <= load_on_left ? load_moment : 18'd0;
    load_top_corner_q <= load_on_top ? load_corner_term : 16'd0;
    load_left_corner_q <= load_on_left ? load_corner_term : 16'd0;
    load_dc_q <= load_valid_p ? ({6'd0, load_sum} << (load_top_p ? top_shift : left_shift)) : 20'd0;
    bypass_weight_q <= {bypass_base[8], bypass_base} + {bypass_offset[8], bypass_offset};
    bypass_top_sum_q <= bypass_top ? top_sum : 14'd0;
    bypass_left_sum_q <= bypass_left ? left_sum : 14'd0;
    bypass_top_moment_q <= bypass_top ? top_moment : 17'd0;
    bypass_left_moment_q <= bypass_left ? left_moment : 17'd0;
    bypass_top_corner_q <= bypass_top ? bypass_corner_term : 16'd0;
    bypass_left_corner_q <= bypass_left ? bypass_corner_term : 16'd0;
  end

  reg  [24:0]        dc_sum;
  reg  signed [24:0] gradient_top;
  reg  signed [24:0] gradient_left;

  // Start the DC sum with its rounding term
  wire [24:0]        dc_start = dc_both ? (25'd1 << ({1'b0, block_log2w} + {1'b0, block_log2h})) : (top_ok ? {18'd0, width[7:1]} : {18'd0, height[7:1]});
  // The corner term joins in the step after the count, from the registered corner
  reg                corner_due;

  always @(posedge clk) begin
    if (!rst_n)
      corner_due <= 1'b0;
    else
      corner_due <= state == STATE_COUNT;
  end

  wire               corner_step = corner_due && corner_ok;
  wire signed [24:0] corner_top = corner_step ? -($signed({15'd0, corner}) <<< (block_log2w - 3'd1)) : 25'sd0;
  wire signed [24:0] corner_left = corner_step ? -($signed({15'd0, corner}) <<< (block_log2h - 3'd1)) : 25'sd0;

  // Weigh each edge's load contribution a stage before it is summed, the corner term with it.
  // The load has cycles to spare until activation, the bypass none.
  reg  signed [24:0] load_top_term;
  reg  signed [24:0] load_left_term;

  always @(posedge clk) begin
    load_top_term <= corner_top + load_weight_q * $signed({1'b0, load_top_sum_q}) + $signed({7'd0, load_top_moment_q}) - $signed({9'd0, load_top_corner_q});
    load_left_term <= corner_left + load_weight_q * $signed({1'b0, load_left_sum_q}) + $signed({7'd0, load_left_moment_q}) - $signed({9'd0, load_left_corner_q});
  end

  always @(posedge clk) begin
    if (state == STATE_SETUP) begin
      dc_sum <= dc_start;
      gradient_top <= 25'sd0;
      gradient_left <= 25'sd0;
    end
    else begin
      dc_sum <= dc_sum + {5'd0, load_dc_q} + ({11'd0, bypass_top_sum_q} << top_shift) + ({11'd0, bypass_left_sum_q} << left_shift);
      gradient_top <= gradient_top + load_top_term
                      + bypass_weight_q * $signed({1'b0, bypass_top_sum_q}) + $signed({8'd0, bypass_top_moment_q}) - $signed({9'd0, bypass_top_corner_q});
      gradient_left <= gradient_left + load_left_term
                       + bypass_weight_q * $signed({1'b0, bypass_left_sum_q}) + $signed({8'd0, bypass_left_moment_q}) - $signed({9'd0, bypass_left_corner_q});
    end
  end

  // Scale a plane gradient by the size's multiplier and shift, rounded, on one multiplier
  function automatic signed [10:0] plane_slope(input signed [24:0] gradient, input [2:0] size);
    reg        [4:0]  multiplier;
    reg signed [30:0] rounding;
    reg signed [30:0] product;
    reg signed [30:0] scaled;
    begin
      case (size)
        3'd2: multiplier = 5'd13;
        3'd3: multiplier = 5'd17;
        3'd4: multiplier = 5'd5;
        3'd5: multiplier = 5'd11;
        default: multiplier = 5'd23;
      endcase
      case (size)
        3'd2: rounding = 31'sd64;
        3'd3: rounding = 31'sd512;
        3'd4: rounding = 31'sd1024;
        3'd5: rounding = 31'sd16384;
        default: rounding = 31'sd262144;
      endcase
      product = {{6{gradient[24]}}, gradient} * $signed({26'd0, multiplier}) + rounding;
      case (size)
        3'd2: scaled = product >>> 7;
        3'd3: scaled = product >>> 10;
        3'd4: scaled = product >>> 11;
        3'd5: scaled = product >>> 15;
        default: scaled = product >>> 19;
      endcase
      plane_slope = scaled[10:0];
    end
  endfunction

  wire [3:0]         dc_shift = dc_both ? block_log2w + block_log2h + 4'd1 : (top_ok ? {1'b0, block_log2w} : {1'b0, block_log2h});
  wire [24:0]        dc_scaled = dc_sum >> dc_shift;
  // A gradient stays 0 for an edge that is not available: no sample of it is loaded or bypassed
  wire signed [10:0] plane_top_slope = plane_slope(gradient_top, block_log2w);
  wire signed [10:0] plane_left_slope = plane_slope(gradient_left, block_log2h);
  wire [10:0]        plane_corners = {1'b0, bottom_left_sample} + {1'b0, top_right_sample};

  // Clock the active copy only when a block becomes active, its DC and plane values a cycle
  // later, and the extension with every beat
  reg  sums_due;
  wire copy_clk;
  wire sums_clk;
  wire extension_clk;

  always @(posedge clk) begin
    if (!rst_n)
      sums_due <= 1'b0;
    else
      sums_due <= activate;
  end

  clock_gate u_cg_copy (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (copy_clk)
  );

  clock_gate u_cg_sums (
    .clk         (clk),
    .enable      (sums_due),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (sums_clk)
  );

  clock_gate u_cg_extension (
    .clk         (clk),
    .enable      (activate | issue),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (extension_clk)
  );

  // Gather the extension of the mode of the beat in the beat register, from the copy it reads
  reg [639:0] extension_q;

  always @(posedge extension_clk) begin
    extension_q <= extension;
  end

  assign ref_ext0 = extension_q;
  assign ref_ext1 = extension_q;

  // Swap the next copy into the copy that the lanes read
  always @(posedge copy_clk) begin
    ref_corner <= corner_d;
    ref_top <= top_final;
    ref_left <= left_final;
  end

  // Form DC and plane values a cycle after the swap, when the sums hold the last bypassed beat.
  // The lanes read them a cycle after the issue, and the next load starts no earlier than this
  // cycle, so the block's geometry, sums and next copy are still those of the block.
  always @(posedge sums_clk) begin
    dc_value <= (top_ok || left_ok) ? dc_scaled[9:0] : middle;
    plane_a <= plane_corners;
    plane_b <= plane_top_slope;
    plane_c <= plane_left_slope;
  end

endmodule

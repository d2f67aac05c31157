// Angular predictor

module angular_predictor (
  input             clk,
  input             rst_n,
  input       [9:0] ref_corner,
  input    [1279:0] ref_top,
  input    [1279:0] ref_left,
  input     [639:0] ref_ext0,
  input     [639:0] ref_ext1,
  input       [9:0] dc_value,
  input      [10:0] plane_a,
  input      [10:0] plane_b,
  input      [10:0] plane_c,
  input             beat_valid,
  input             beat_pass,
  input       [5:0] beat_x,
  input       [5:0] beat_y,
  input             beat_shape,
  input             beat_last,
  input       [2:0] blk_log2w,
  input       [2:0] blk_log2h,
  input       [6:0] blk_mode,
  input      [15:0] blk_mode_entry,
  input             blk_filter_set,
  input             blk_ipf,
  input             blk_sawp,
  input       [5:0] blk_partition,
  input             blk_tscpm,
  input             blk_bd10,
  input       [7:0] blk_tag,
  input      [79:0] tscpm_samples,
  output            busy,
  output            pred_valid,
  output     [79:0] pred_data,
  output      [7:0] pred_tag,
  output            pred_last
);

  localparam integer LANES = 8;
  localparam [1:0] KIND_ANGULAR = 2'd0;
  localparam [1:0] KIND_DC = 2'd1;
  localparam [1:0] KIND_PLANE = 2'd2;
  localparam [1:0] KIND_BILINEAR = 2'd3;

  genvar k;

  // Register the beat in stage 4
  reg         stage4_valid;
  reg         stage4_pass;
  reg         stage4_last;
  reg   [7:0] stage4_tag;
  reg   [1:0] stage4_kind;
  reg         stage4_filter_set;
  reg         stage4_bd10;
  reg         stage4_ipf;
  reg         stage4_sawp;
  reg   [5:0] stage4_partition;
  reg         stage4_tscpm;
  reg   [5:0] stage4_x;
  reg   [5:0] stage4_y;
  reg         stage4_shape;
  reg   [2:0] stage4_log2w;
  reg   [2:0] stage4_log2h;
  reg   [1:0] kind;

  always @* begin
    case (blk_mode)
      7'd0: kind = KIND_DC;
      7'd1: kind = KIND_PLANE;
      7'd2: kind = KIND_BILINEAR;
      default: kind = KIND_ANGULAR;
    endcase
  end

  always @(posedge clk) begin
    stage4_pass <= beat_pass;
    stage4_last <= beat_last;
    stage4_tag <= blk_tag;
    stage4_kind <= kind;
    stage4_filter_set <= blk_filter_set;
    stage4_bd10 <= blk_bd10;
    stage4_ipf <= blk_ipf;
    stage4_sawp <= blk_sawp;
    stage4_partition <= blk_partition;
    stage4_tscpm <= blk_tscpm;
    stage4_x <= beat_x;
    stage4_y <= beat_y;
    stage4_shape <= beat_shape;
    stage4_log2w <= blk_log2w;
    stage4_log2h <= blk_log2h;
  end

  // Carry the beat through stages 5 to 7
  reg         stage5_valid;
  reg         stage5_pass;
  reg         stage5_last;
  reg   [7:0] stage5_tag;
  reg         stage5_sawp;
  reg         stage5_tscpm;
  reg         stage5_bd10;
  reg  [11:0] stage5_addend;
  reg         stage6_valid;
  reg         stage6_pass;
  reg         stage6_last;
  reg   [7:0] stage6_tag;
  reg         stage6_sawp;
  reg         stage6_tscpm;
  reg         stage6_bd10;
  reg  [11:0] stage6_addend;
  reg         stage7_valid;
  reg         stage7_pass;
  reg         stage7_last;
  reg   [7:0] stage7_tag;
  reg         stage7_sawp;
  reg         stage7_tscpm;

  // Plane prediction adds its doubled offset 2a + 32, every other kind only the rounding 32.
  // Since a = (L + T) * 16, the sum is (L + T + 1) * 32 and only its multiple of 32 is kept,
  // so plane_a carries L + T.
  // DC and plane values are read in stage 4, a cycle after the issue: the reference builder
  // forms them a cycle after the copy is swapped, so a dependent block can issue as early as
  // an angular one.
  wire [11:0] addend = (stage4_kind == KIND_PLANE) ? {1'b0, plane_a} + 12'd1 : 12'd1;

  always @(posedge clk) begin
    stage5_pass <= stage4_pass;
    stage5_last <= stage4_last;
    stage5_tag <= stage4_tag;
    stage5_sawp <= stage4_sawp;
    stage5_tscpm <= stage4_tscpm;
    stage5_bd10 <= stage4_bd10;
    stage5_addend <= addend;
    stage6_pass <= stage5_pass;
    stage6_last <= stage5_last;
    stage6_tag <= stage5_tag;
    stage6_sawp <= stage5_sawp;
    stage6_tscpm <= stage5_tscpm;
    stage6_bd10 <= stage5_bd10;
    stage6_addend <= stage5_addend;
    stage7_pass <= stage6_pass;
    stage7_last <= stage6_last;
    stage7_tag <= stage6_tag;
    stage7_sawp <= stage6_sawp;
    stage7_tscpm <= stage6_tscpm;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end
    else begin
      stage4_valid <= beat_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  assign busy = beat_valid || stage4_valid || stage5_valid || stage6_valid || stage7_valid || pred_valid;

  // Window and side samples
  wire [319:0] lane_taps;
  wire  [39:0] lane_fraction;
  wire   [9:0] left_row0;
  wire   [9:0] left_row1;
  wire  [79:0] top_column;
  wire   [9:0] top_right;
  wire   [9:0] bottom_left;
  wire         horizontal;

  window_shifter u_window_shifter (
    .clk           (clk),
    .beat_valid    (beat_valid),
    .beat_pass     (beat_pass),
    .beat_x        (beat_x),
    .beat_y        (beat_y),
    .beat_shape    (beat_shape),
    .blk_log2w     (blk_log2w),
    .blk_log2h     (blk_log2h),
    .blk_mode_entry (blk_mode_entry),
    .ref_corner    (ref_corner),
    .ref_top       (ref_top),
    .ref_left      (ref_left),
    .ref_ext0      (ref_ext0),
    .ref_ext1      (ref_ext1),
    .lane_taps     (lane_taps),
    .lane_fraction (lane_fraction),
    .horizontal    (horizontal),
    .left_row0     (left_row0),
    .left_row1     (left_row1),
    .top_column    (top_column),
    .top_right     (top_right),
    .bottom_left   (bottom_left)
  );

  // Row terms of bilinear and plane prediction, for row y and row y + 1 of a 4-wide beat
  wire  [6:0] second_row = {1'b0, stage4_y} + 7'd1;
  wire [11:0] row_scaled0 = {second_row, 5'd0} >> stage4_log2h;
  wire [11:0] row_scaled1 = {second_row + 7'd1, 5'd0} >> stage4_log2h;
  wire  [7:0] row_distance0 = {1'b0, stage4_y, 1'b0} - (8'd1 << stage4_log2h) + 8'd2;
  wire  [7:0] row_distance1 = row_distance0 + 8'd2;
  wire  [6:0] row_magnitude0 = row_distance0[7] ? 7'd0 - row_distance0[6:0] : row_distance0[6:0];
  wire  [6:0] row_magnitude1 = row_distance1[7] ? 7'd0 - row_distance1[6:0] : row_distance1[6:0];

  // Lanes
  wire [79:0] lane_samples;
  wire [10:0] plane_b_negated = 11'd0 - plane_b;
  wire [10:0] plane_c_negated = 11'd0 - plane_c;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      wire       second = (k >= 4) && stage4_shape;
      wire [9:0] left_sample = second ? left_row1 : left_row0;

      angular_lane #(
        .LANE (k)
      ) u_lane (
        .clk             (clk),
        .window_taps     (lane_taps[40*k +: 40]),
        .fraction        (lane_fraction[5*k +: 5]),
        .kind            (stage4_kind),
        .filter_set      (stage4_filter_set),
        .beat_x          (stage4_x),
        .beat_shape      (stage4_shape),
        .log2w           (stage4_log2w),
        .row_weight      (second ? row_scaled1[6:0] : row_scaled0[6:0]),
        .row_magnitude   (second ? row_magnitude1 : row_magnitude0),
        .row_negative    (second ? row_distance1[7] : row_distance0[7]),
        .left_sample     (left_sample),
        .top_sample      (top_column[10*k +: 10]),
        .top_right       (top_right),
        .bottom_left     (bottom_left),
        .dc_value        (dc_value),
        .plane_b         (plane_b),
        .plane_b_negated (plane_b_negated),
        .plane_c         (plane_c),
        .plane_c_negated (plane_c_negated),
        .addend          (stage6_addend),
        .bd10            (stage6_bd10),
        .sample          (lane_samples[10*k +: 10])
      );
    end
  endgenerate

  // Post-prediction filter, SAWP blend and output
  wire angular = (stage4_kind == KIND_ANGULAR);

  weighting u_weighting (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_group    (stage4_x[5:3]),
    .beat_y        (stage4_y),
    .beat_shape    (stage4_shape),
    .log2w         (stage4_log2w),
    .log2h         (stage4_log2h),
    .ipf_left      (stage4_ipf && !(angular && horizontal)),
    .ipf_top       (stage4_ipf && !(angular && !horizontal)),
    .partition     (stage4_partition),
    .left_row0     (left_row0),
    .left_row1     (left_row1),
    .top_column    (top_column),
    .stage6_sawp   (stage6_sawp),
    .stage7_valid  (stage7_valid),
    .stage7_pass   (stage7_pass),
    .stage7_sawp   (stage7_sawp),
    .stage7_tscpm  (stage7_tscpm),
    .stage7_tag    (stage7_tag),
    .stage7_last   (stage7_last),
    .lane_samples  (lane_samples),
    .tscpm_samples (tscpm_samples),
    .pred_valid    (pred_valid),
    .pred_data     (pred_data),
    .pred_tag      (pred_tag),
    .pred_last     (pred_last)
  );

endmodule

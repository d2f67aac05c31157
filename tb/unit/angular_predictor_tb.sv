// Prediction datapath unit bench

module angular_predictor_tb;

  localparam integer DEPTH = 1 << 22;

  reg          clk;
  reg          rst_n;
  reg    [9:0] ref_corner;
  reg [1279:0] ref_top;
  reg [1279:0] ref_left;
  reg  [639:0] ref_ext0;
  reg  [639:0] ref_ext1;
  reg    [9:0] dc_value;
  reg   [10:0] plane_a;
  reg   [16:0] plane_b;
  reg   [16:0] plane_c;
  reg          beat_valid;
  reg          beat_pass;
  reg    [5:0] beat_x;
  reg    [5:0] beat_y;
  reg          beat_shape;
  reg          beat_last;
  reg    [2:0] blk_log2w;
  reg    [2:0] blk_log2h;
  reg    [6:0] blk_mode;
  wire  [15:0] blk_mode_entry;
  reg          blk_filter_set;
  reg          blk_ipf;
  reg          blk_sawp;
  reg    [5:0] blk_partition;
  reg          blk_bd10;
  reg    [7:0] blk_tag;
  wire         busy;
  wire         pred_valid;
  wire  [79:0] pred_data;
  wire   [7:0] pred_tag;
  wire         pred_last;

  angular_predictor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ref_corner     (ref_corner),
    .ref_top        (ref_top),
    .ref_left       (ref_left),
    .ref_ext0       (ref_ext0),
    .ref_ext1       (ref_ext1),
    .dc_value       (dc_value),
    .plane_a        (plane_a),
    .plane_b        (plane_b),
    .plane_c        (plane_c),
    .beat_valid     (beat_valid),
    .beat_pass      (beat_pass),
    .beat_x         (beat_x),
    .beat_y         (beat_y),
    .beat_shape     (beat_shape),
    .beat_last      (beat_last),
    .blk_log2w      (blk_log2w),
    .blk_log2h      (blk_log2h),
    .blk_mode       (blk_mode),
    .blk_mode_entry (blk_mode_entry),
    .blk_filter_set (blk_filter_set),
    .blk_ipf        (blk_ipf),
    .blk_sawp       (blk_sawp),
    .blk_partition  (blk_partition),
    .blk_tscpm      (1'b0),
    .blk_bd10       (blk_bd10),
    .blk_tag        (blk_tag),
    .tscpm_samples  (80'd0),
    .busy           (busy),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .pred_last      (pred_last)
  );

  // Look up the mode entry as the sequencer does with the beat register
  mode_table u_mode_table (
    .mode       (blk_mode),
    .mode_entry (blk_mode_entry)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  reg [31:0] vectors [0:DEPTH-1];
  integer    cycle;
  integer    errors;
  integer    checked;
  integer    blocks;
  integer    seed;
  integer    gaps;

  // Expected beats in issue order
  reg  [79:0] expect_data [$];
  reg   [7:0] expect_tag [$];
  reg         expect_last [$];
  integer     expect_cycle [$];
  integer     expect_block [$];

  reg beat_final;

  // Present the DC and plane values a cycle after the first issue of their block, as the
  // reference builder does
  reg         sums_pending;
  reg   [9:0] next_dc_value;
  reg  [10:0] next_plane_a;
  reg  [16:0] next_plane_b;
  reg  [16:0] next_plane_c;

  always @(posedge clk) begin
    if (sums_pending) begin
      #0.1;
      dc_value = next_dc_value;
      plane_a = next_plane_a;
      plane_b = next_plane_b;
      plane_c = next_plane_c;
      sums_pending = 1'b0;
    end
  end

  // Time every beat at the edge that samples it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (beat_valid && beat_final)
      expect_cycle.push_back(cycle);
  end

  // Check every predicted beat against the model
  always @(posedge clk) begin
    if (rst_n && pred_valid) begin
      if (expect_data.size() == 0) begin
        $display("FAIL cycle %0d: predicted beat with none expected", cycle);
        errors = errors + 1;
      end
      else begin
        if (cycle != expect_cycle[0] + 5 || pred_tag !== expect_tag[0] || pred_last !== expect_last[0]
            || pred_data !== expect_data[0]) begin
          if (errors < 20)
            $display("FAIL block %0d tag %0d/%0d: cycle %0d (issued %0d), last %b/%b, data %h expected %h",
                     expect_block[0], pred_tag, expect_tag[0], cycle, expect_cycle[0], pred_last,
                     expect_last[0], pred_data, expect_data[0]);
          errors = errors + 1;
        end
        checked = checked + 1;
        void'(expect_data.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_last.pop_front());
        void'(expect_cycle.pop_front());
        void'(expect_block.pop_front());
      end
    end
  end

  // Issue one beat in the next cycle
  task issue(input pass, input [5:0] x, input [5:0] y, input shape, input last, input [79:0] data,
             input final_pass);
    reg [7:0] tag;
    begin
      tag = blk_tag + 8'd1;
      @(posedge clk);
      #0.1;
      beat_valid = 1'b1;
      beat_pass = pass;
      beat_x = x;
      beat_y = y;
      beat_shape = shape;
      beat_last = last;
      blk_tag = tag;
      beat_final = final_pass;
      if (final_pass) begin
        expect_data.push_back(data);
        expect_tag.push_back(tag);
        expect_last.push_back(last);
        expect_block.push_back(blocks);
      end
    end
  endtask

  task idle;
    begin
      @(posedge clk);
      #0.1;
      beat_valid = 1'b0;
    end
  endtask

  integer base;
  integer beats;
  integer beat;
  integer width;
  integer height;
  integer x;
  integer y;
  integer i;
  integer pass;
  integer passes;
  reg [31:0] header;
  reg [79:0] data;
  string     path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "intra.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 4;
    // A missing or empty file leaves the end mark, so the bench checks nothing and fails
    vectors[0] = 32'h80000000;
    $readmemh(path, vectors);
    errors = 0;
    checked = 0;
    blocks = 0;
    cycle = 0;
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat_pass = 1'b0;
    beat_x = 6'd0;
    beat_y = 6'd0;
    beat_shape = 1'b0;
    beat_last = 1'b0;
    beat_final = 1'b0;
    sums_pending = 1'b0;
    blk_tag = 8'd0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    base = 0;
    header = vectors[0];
    while (header[31] === 1'b0 && base < DEPTH - 8192) begin
      width = 1 << header[18:16];
      height = 1 << header[22:20];
      beats = vectors[base + 1][17:8];
      passes = header[27] ? 2 : 1;
      beat = 0;
      for (y = 0; y < height; y = y + ((width == 4) ? 2 : 1)) begin
        for (x = 0; x < width; x = x + 8) begin
          for (i = 0; i < 8; i = i + 1)
            data[10*i +: 10] = vectors[base + 391 + 8 * beat + i][9:0];
          for (pass = 0; pass < passes; pass = pass + 1) begin
            if (pass == 0 && gaps > 0 && ($urandom(seed) % gaps) == 0) begin
              seed = seed + 1;
              repeat (1 + $urandom(seed) % 3) idle;
            end
            seed = seed + 1;
            issue(pass[0], x[5:0], y[5:0], width == 4, beat == beats - 1, data, pass == passes - 1);
            blk_mode = (pass == 1) ? header[14:8] : header[6:0];
            // The extension follows the mode of each pass, as the reference builder gathers it
            for (i = 0; i < 64; i = i + 1) begin
              ref_ext0[10*i +: 10] = vectors[base + ((pass == 1) ? 323 : 259) + i][9:0];
              ref_ext1[10*i +: 10] = vectors[base + ((pass == 1) ? 323 : 259) + i][9:0];
            end
            // Switch the reference copy with the first beat of the block
            if (beat == 0 && pass == 0) begin
              blk_log2w = header[18:16];
              blk_log2h = header[22:20];
              blk_filter_set = header[24];
              blk_bd10 = header[25];
              blk_ipf = header[26];
              blk_sawp = header[27];
              blk_partition = vectors[base + 1][5:0];
              ref_corner = vectors[base + 2][9:0];
              for (i = 0; i < 128; i = i + 1) begin
                ref_top[10*i +: 10] = vectors[base + 3 + i][9:0];
                ref_left[10*i +: 10] = vectors[base + 131 + i][9:0];
              end
              next_dc_value = vectors[base + 387][9:0];
              // The vector holds a = (L + T) * 16, the port L + T
              next_plane_a = vectors[base + 388][14:4];
              next_plane_b = vectors[base + 389][16:0];
              next_plane_c = vectors[base + 390][16:0];
              sums_pending = 1'b1;
            end
          end
          beat = beat + 1;
          if (width == 4)
            x = width;
        end
      end
      blocks = blocks + 1;
      base = base + 391 + 8 * beats;
      header = vectors[base];
    end
    idle;
    repeat (10) @(posedge clk);
    if (expect_data.size() != 0) begin
      $display("FAIL %0d expected beats never came", expect_data.size());
      errors = errors + 1;
    end
    $display("angular_predictor_tb: %0d blocks, %0d beats checked, %0d errors", blocks, checked, errors);
    if (checked == 0) begin
      $display("FAIL no beat was checked");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("UNIT PASS angular_predictor");
    else
      $display("UNIT FAIL angular_predictor");
    $finish;
  end

endmodule

// Cross-component unit bench

module cross_component_tb;

  localparam integer DEPTH = 1 << 21;

  reg           clk;
  reg           rst_n;
  reg           ccp_wr_valid;
  reg           ccp_wr_half;
  reg     [5:0] ccp_wr_x;
  reg     [5:0] ccp_wr_y;
  reg           ccp_wr_shape;
  reg    [79:0] ccp_wr_data;
  reg           fit_start;
  reg           blk_ccp_half;
  reg    [49:0] capture_top;
  reg    [49:0] capture_left;
  reg  [1279:0] ref_top;
  reg  [1279:0] ref_left;
  reg     [2:0] blk_log2w;
  reg     [2:0] blk_log2h;
  reg           blk_bd10;
  reg           blk_top_avail;
  reg           blk_left_avail;
  reg           beat_valid;
  reg     [5:0] beat_x;
  reg     [5:0] beat_y;
  reg           beat_shape;
  reg           beat_last;
  reg     [7:0] blk_tag;
  wire          fit_done;
  wire          ccp_owner_written;
  wire    [3:0] mem_ce;
  wire    [3:0] mem_we;
  wire   [31:0] mem_addr;
  wire  [511:0] mem_wdata;
  wire  [511:0] mem_rdata;
  wire   [79:0] tscpm_samples;
  wire          cross_busy;
  wire          predictor_busy;
  wire          pred_valid;
  wire   [79:0] pred_data;
  wire    [7:0] pred_tag;
  wire          pred_last;

  cross_component dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .ccp_wr_valid      (ccp_wr_valid),
    .ccp_wr_half       (ccp_wr_half),
    .ccp_wr_x          (ccp_wr_x),
    .ccp_wr_y          (ccp_wr_y),
    .ccp_wr_shape      (ccp_wr_shape),
    .ccp_wr_data       (ccp_wr_data),
    .fit_start         (fit_start),
    .blk_ccp_half      (blk_ccp_half),
    .capture_top       (capture_top),
    .capture_left      (capture_left),
    .ref_top           (ref_top),
    .ref_left          (ref_left),
    .blk_log2w         (blk_log2w),
    .blk_log2h         (blk_log2h),
    .blk_bd10          (blk_bd10),
    .blk_top_avail     (blk_top_avail),
    .blk_left_avail    (blk_left_avail),
    .blk_tscpm         (1'b1),
    .beat_valid        (beat_valid),
    .beat_x            (beat_x),
    .beat_y            (beat_y),
    .beat_shape        (beat_shape),
    .beat_last         (beat_last),
    .fit_done          (fit_done),
    .ccp_owner_written (ccp_owner_written),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_rdata         (mem_rdata),
    .tscpm_samples     (tscpm_samples),
    .busy              (cross_busy)
  );

  genvar m;

  generate
    for (m = 0; m < 4; m = m + 1) begin : macro
      sram_256x128 u_mem (
        .clk       (clk),
        .bist_mode (1'b0),
        .ce        (mem_ce[m]),
        .we        (mem_we[m]),
        .addr      (mem_addr[8*m +: 8]),
        .wdata     (mem_wdata[128*m +: 128]),
        .rdata     (mem_rdata[128*m +: 128]),
        .bist_ce   (1'b0),
        .bist_we   (1'b0),
        .bist_addr (8'd0),
        .bist_data (1'b0)
      );
    end
  endgenerate

  // The predictor carries the beat and takes the TSCPM samples into its output register
  angular_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_n),
    .ref_corner     (10'd0),
    .ref_top        (ref_top),
    .ref_left       (ref_left),
    .ref_ext0       (640'd0),
    .ref_ext1       (640'd0),
    .dc_value       (10'd0),
    .plane_a        (11'd0),
    .plane_b        (17'd0),
    .plane_c        (17'd0),
    .beat_valid     (beat_valid),
    .beat_pass      (1'b0),
    .beat_x         (beat_x),
    .beat_y         (beat_y),
    .beat_shape     (beat_shape),
    .beat_last      (beat_last),
    .blk_log2w      (blk_log2w),
    .blk_log2h      (blk_log2h),
    .blk_mode       (7'd0),
    .blk_filter_set (1'b1),
    .blk_ipf        (1'b0),
    .blk_sawp       (1'b0),
    .blk_partition  (6'd0),
    .blk_tscpm      (1'b1),
    .blk_bd10       (blk_bd10),
    .blk_tag        (blk_tag),
    .tscpm_samples  (tscpm_samples),
    .busy           (predictor_busy),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .pred_last      (pred_last)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Stop a bench that hangs
  initial begin
    #5000000;
    $display("FAIL time-out");
    $display("UNIT FAIL cross_component");
    $finish;
  end

  reg [31:0] vectors [0:DEPTH-1];
  integer    cycle;
  integer    errors;
  integer    checked;
  integer    owners;
  integer    seed;
  integer    waits;

  reg  [79:0] expect_data [$];
  reg   [7:0] expect_tag [$];
  reg         expect_last [$];
  integer     expect_cycle [$];

  // Time every beat at the edge that samples it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (beat_valid)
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
            $display("FAIL owner %0d tag %0d/%0d: cycle %0d (issued %0d), last %b/%b, data %h expected %h",
                     owners, pred_tag, expect_tag[0], cycle, expect_cycle[0], pred_last, expect_last[0],
                     pred_data, expect_data[0]);
          errors = errors + 1;
        end
        checked = checked + 1;
        void'(expect_data.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_last.pop_front());
        void'(expect_cycle.pop_front());
      end
    end
  end

  task step;
    begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // Write the luma blocks of one owner through the CCP port
  integer luma_base;
  integer luma_blocks;
  integer luma_written;
  reg     luma_half;

  task write_luma;
    integer block;
    integer width;
    integer height;
    integer bx;
    integer by;
    integer x;
    integer y;
    integer i;
    integer p;
    begin
      p = luma_base;
      for (block = 0; block < luma_blocks; block = block + 1) begin
        bx = vectors[p][7:0];
        by = vectors[p][15:8];
        width = 1 << vectors[p][18:16];
        height = 1 << vectors[p][22:20];
        p = p + 1;
        for (y = 0; y < height; y = y + ((width == 4) ? 2 : 1)) begin
          for (x = 0; x < width; x = x + 8) begin
            if (($urandom(seed) % 4) == 0) begin
              ccp_wr_valid = 1'b0;
              step;
            end
            seed = seed + 1;
            ccp_wr_valid = 1'b1;
            ccp_wr_half = luma_half;
            ccp_wr_x = bx + x;
            ccp_wr_y = by + y;
            ccp_wr_shape = (width == 4);
            for (i = 0; i < 8; i = i + 1)
              ccp_wr_data[10*i +: 10] = vectors[p + i][9:0];
            p = p + 8;
            step;
            luma_written = luma_written + 1;
            if (width == 4)
              x = width;
          end
        end
      end
      ccp_wr_valid = 1'b0;
    end
  endtask

  // Fit and predict one chroma block
  task predict_chroma(input integer p, input integer log2w, input integer log2h, input bd10,
                      input half);
    integer width;
    integer height;
    integer beats;
    integer beat;
    integer x;
    integer y;
    integer i;
    reg [79:0] data;
    begin
      width = 1 << log2w;
      height = 1 << log2h;
      beats = (width * height) / 8;
      blk_log2w = log2w;
      blk_log2h = log2h;
      blk_bd10 = bd10;
      blk_ccp_half = half;
      blk_top_avail = vectors[p][0];
      blk_left_avail = vectors[p][1];
      for (i = 0; i < 5; i = i + 1) begin
        capture_top[10*i +: 10] = vectors[p + 1 + i][9:0];
        capture_left[10*i +: 10] = vectors[p + 6 + i][9:0];
      end
      for (i = 0; i < 17; i = i + 1) begin
        ref_top[10*i +: 10] = vectors[p + 11 + i][9:0];
        ref_left[10*i +: 10] = vectors[p + 28 + i][9:0];
      end
      fit_start = 1'b1;
      step;
      fit_start = 1'b0;
      blk_top_avail = 1'bx;
      blk_left_avail = 1'bx;
      capture_top = {50{1'bx}};
      capture_left = {50{1'bx}};
      step;
      waits = 0;
      while (fit_done !== 1'b1) begin
        step;
        waits = waits + 1;
        if (waits > 100000) begin
          $display("FAIL owner %0d: fit_done never rose", owners);
          errors = errors + 1;
          $finish;
        end
      end
      beat = 0;
      for (y = 0; y < height; y = y + ((width == 4) ? 2 : 1)) begin
        for (x = 0; x < width; x = x + 8) begin
          for (i = 0; i < 8; i = i + 1)
            data[10*i +: 10] = vectors[p + 45 + 8 * beat + i][9:0];
          beat_valid = 1'b1;
          beat_x = x;
          beat_y = y;
          beat_shape = (width == 4);
          beat_last = (beat == beats - 1);
          blk_tag = blk_tag + 8'd1;
          expect_data.push_back(data);
          expect_tag.push_back(blk_tag);
          expect_last.push_back(beat == beats - 1);
          step;
          beat_valid = 1'b0;
          repeat (1 + (($urandom(seed) % 3 == 0) ? $urandom(seed + 7) % 3 : 0)) step;
          seed = seed + 2;
          beat = beat + 1;
          if (width == 4)
            x = width;
        end
      end
    end
  endtask

  // Skip one chroma record
  function integer chroma_words(input integer log2w, input integer log2h);
    chroma_words = 45 + (1 << (log2w + log2h));
  endfunction

  integer base;
  integer p;
  integer block;
  integer log2w;
  integer log2h;
  integer early;
  integer first_chroma;
  reg [31:0] header;
  string     path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tscpm.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // A missing or empty file leaves the end mark, so the bench checks nothing and fails
    vectors[0] = 32'h80000000;
    $readmemh(path, vectors);
    $display("cross_component_tb: vectors from %0s", path);
    errors = 0;
    checked = 0;
    owners = 0;
    cycle = 0;
    rst_n = 1'b0;
    ccp_wr_valid = 1'b0;
    fit_start = 1'b0;
    beat_valid = 1'b0;
    beat_last = 1'b0;
    blk_tag = 8'd0;
    ref_top = {1280{1'b0}};
    ref_left = {1280{1'b0}};
    repeat (4) step;
    rst_n = 1'b1;
    base = 0;
    header = vectors[0];
    while (header[31] === 1'b0 && base < DEPTH - 8192) begin
      log2w = header[3:0];
      log2h = header[7:4];
      luma_blocks = header[15:12];
      luma_half = header[9];
      luma_base = base + 1;
      luma_written = 0;
      p = luma_base;
      for (block = 0; block < luma_blocks; block = block + 1)
        p = p + 1 + (1 << (32'd0 + vectors[p][18:16] + vectors[p][22:20]));
      first_chroma = p;
      if (owners % 100 == 0) begin
        $display("owner %0d: %0dx%0d luma in %0d blocks, cycle %0d", owners, 1 << log2w, 1 << log2h,
                 luma_blocks, cycle);
        $fflush();
      end
      early = vectors[p][2];
      if (early) begin
        // Start the fit while the owner's luma is still being written
        fork
          write_luma;
          begin
            while (luma_written == 0)
              step;
            predict_chroma(first_chroma, log2w - 1, log2h - 1, header[8], header[9]);
          end
        join
      end
      else begin
        write_luma;
        predict_chroma(first_chroma, log2w - 1, log2h - 1, header[8], header[9]);
      end
      p = first_chroma + chroma_words(log2w - 1, log2h - 1);
      predict_chroma(p, log2w - 1, log2h - 1, header[8], header[9]);
      owners = owners + 1;
      base = p + chroma_words(log2w - 1, log2h - 1);
      header = vectors[base];
    end
    repeat (10) step;
    if (expect_data.size() != 0) begin
      $display("FAIL %0d expected beats never came", expect_data.size());
      errors = errors + 1;
    end
    $display("cross_component_tb: %0d owners, %0d beats checked, %0d errors", owners, checked, errors);
    if (checked == 0) begin
      $display("FAIL no beat was checked");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("UNIT PASS cross_component");
    else
      $display("UNIT FAIL cross_component");
    $finish;
  end

endmodule

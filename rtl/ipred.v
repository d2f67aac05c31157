// Intra prediction and reconstruction top

module ipred #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          cmd_valid,
  output         cmd_ready,
  input  [63:0]  cmd_data,
  input          res_valid,
  output         res_ready,
  input  [12*LANES-1:0] res_data,
  output         pix_valid,
  output [10*LANES-1:0] pix_data,
  output [1:0]   pix_comp,
  output [12:0]  pix_x,
  output [12:0]  pix_y,
  output         pix_shape,
  output         pix_last,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          bist_mode,
  input          bist_start,
  output         bist_done,
  output [15:0]  bist_fail
);

  // Root clock
  wire clk_root;

  clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  // Boundary registers of reset and BIST controls
  reg reset_n_q;
  reg bist_mode_q;
  reg bist_start_q;

  always @(posedge clk_root) begin
    reset_n_q <= rst_n;
  end

  // Sample the BIST controls also in reset, so that ready stays low when a reset ends in BIST
  always @(posedge clk_root) begin
    bist_mode_q <= bist_mode;
    bist_start_q <= bist_start;
  end

  // Give each SRAM wrapper its own copy of the BIST select, equal to bist_mode_q, so that each
  // copy can be placed beside its macro's 138 mux inputs
  reg [15:0] macro_bist_mode;

  always @(posedge clk_root) begin
    macro_bist_mode <= {16{bist_mode}};
  end

  // Scan chains are connected by scan insertion
  assign scan_out = 16'd0;

  // Residual port register
  reg         res_port_valid;
  reg  [95:0] res_port_data;

  // Unit clocks
  wire clk_res_port;
  wire clk_command;
  wire clk_sequencer;
  wire clk_neighbor;
  wire clk_reference;
  wire clk_reconstruction;
  wire clk_predictor;
  wire clk_cross;
  wire clk_residual;
  wire clk_bist;

  wire command_active;
  wire sequencer_active;
  wire neighbor_active;
  wire datapath_active;
  wire residual_active;
  wire bist_active;

  // Residual port register
  always @(posedge clk_res_port) begin
    if (!reset_n_q)
      res_port_valid <= 1'b0;
    else
      res_port_valid <= res_valid & res_ready;
  end

  always @(posedge clk_res_port) begin
    res_port_data <= res_data;
  end

  // Residual ready falls in the cycle after rst_n falls and while BIST owns the macros
  wire residual_ready_enable = rst_n & ~bist_mode_q;

  // Configuration
  wire        cfg_bd10;
  wire [1:0]  cfg_ctu_size;
  wire [13:0] cfg_pic_width;
  wire [13:0] cfg_pic_height;
  wire        cfg_tscpm;
  wire        picture_start;
  wire        drain_idle;

  // Decoded commands
  wire        command_valid;
  wire        command_ready;
  wire        command_node;
  wire [10:0] command_x;
  wire [10:0] command_y;
  wire [2:0]  command_log2w;
  wire [2:0]  command_log2h;
  wire [2:0]  command_dt_split;
  wire        command_has_chroma;
  wire        command_ipf;
  wire        command_sawp;
  wire [5:0]  command_partition;
  wire [5:0]  command_cbf;
  wire [27:0] command_modes;
  wire [6:0]  command_chroma_mode;
  wire        command_tscpm;

  command_decoder u_command_decoder (
    .clk                 (clk_command),
    .rst_n               (reset_n_q),
    .test_enable         (scan_en),
    .port_rst_n          (rst_n),
    .bist_mode           (bist_mode_q),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .drain_idle          (drain_idle),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_node        (command_node),
    .command_x           (command_x),
    .command_y           (command_y),
    .command_log2w       (command_log2w),
    .command_log2h       (command_log2h),
    .command_dt_split    (command_dt_split),
    .command_has_chroma  (command_has_chroma),
    .command_ipf         (command_ipf),
    .command_sawp        (command_sawp),
    .command_partition   (command_partition),
    .command_cbf         (command_cbf),
    .command_modes       (command_modes),
    .command_chroma_mode (command_chroma_mode),
    .command_tscpm       (command_tscpm),
    .cfg_bd10            (cfg_bd10),
    .cfg_ctu_size        (cfg_ctu_size),
    .cfg_pic_width       (cfg_pic_width),
    .cfg_pic_height      (cfg_pic_height),
    .cfg_tscpm           (cfg_tscpm),
    .picture_start       (picture_start),
    .active              (command_active)
  );

  // Reference loads
  wire        load_start;
  wire [1:0]  load_comp;
  wire [12:0] load_x;
  wire [12:0] load_y;
  wire [2:0]  load_log2w;
  wire [2:0]  load_log2h;
  wire        load_dependent;
  wire        load_capture;
  wire        load_done;
  wire        load_linked;
  wire        activate;
  wire        issue;
  wire [6:0]  issue_mode;

  // Beat issue
  wire        beat_valid;
  wire        beat_pass;
  wire [5:0]  beat_x;
  wire [5:0]  beat_y;
  wire        beat_shape;
  wire        beat_last;
  wire [2:0]  blk_log2w;
  wire [2:0]  blk_log2h;
  wire [6:0]  blk_mode;
  wire [15:0] blk_mode_entry;
  wire        blk_filter_set;
  wire        blk_ipf;
  wire        blk_sawp;
  wire [5:0]  blk_partition;
  wire        blk_tscpm;
  wire        blk_bd10;
  wire        blk_top_avail;
  wire        blk_left_avail;
  wire [7:0]  blk_tag;
  wire        blk_ccp_half;
  wire        fit_start;
  wire        fit_done;
  wire        ccp_owner_written;

  // Block descriptors for reconstruction
  wire        desc_valid;
  wire [1:0]  desc_slot;
  wire [1:0]  desc_comp;
  wire [12:0] desc_x;
  wire [12:0] desc_y;
  wire [2:0]  desc_log2w;
  wire        desc_cbf;
  wire        desc_ccp;
  wire        desc_ccp_half;
  wire [5:0]  desc_ccp_x;
  wire [5:0]  desc_ccp_y;

  // Neighbor store updates at issue
  wire        act_valid;
  wire [1:0]  act_comp;
  wire [6:2]  act_x;
  wire [6:2]  act_y;
  wire [2:0]  act_log2w;
  wire [2:0]  act_log2h;
  wire [9:0]  save_top_right;
  wire [9:0]  save_bottom_left;

  // CTU transitions
  wire        ctu_request;
  wire        ctu_write;
  wire        ctu_read;
  wire [7:0]  ctu_old;
  wire [7:0]  ctu_new;
  wire        ctu_done;

  // Reconstructed beats
  wire        rec_valid;
  wire [1:0]  rec_comp;
  wire [12:0] rec_x;
  wire [12:0] rec_y;
  wire        rec_shape;
  wire [79:0] rec_data;
  wire        rec_last;

  // Predicted beats
  wire        pred_valid;
  wire [79:0] pred_data;
  wire [7:0]  pred_tag;
  wire        pred_last;

  block_sequencer u_block_sequencer (
    .clk                 (clk_sequencer),
    .rst_n               (reset_n_q),
    .test_enable         (scan_en),
    .cfg_bd10            (cfg_bd10),
    .cfg_ctu_size        (cfg_ctu_size),
    .cfg_tscpm           (cfg_tscpm),
    .picture_start       (picture_start),
    .drain_idle          (drain_idle),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_node        (command_node),
    .command_x           (command_x),
    .command_y           (command_y),
    .command_log2w       (command_log2w),
    .command_log2h       (command_log2h),
    .command_dt_split    (command_dt_split),
    .command_has_chroma  (command_has_chroma),
    .command_ipf         (command_ipf),
    .command_sawp        (command_sawp),
    .command_partition   (command_partition),
    .command_cbf         (command_cbf),
    .command_modes       (command_modes),
    .command_chroma_mode (command_chroma_mode),
    .command_tscpm       (command_tscpm),
    .res_accept          (res_port_valid),
    .load_start          (load_start),
    .load_comp           (load_comp),
    .load_x              (load_x),
    .load_y              (load_y),
    .load_log2w          (load_log2w),
    .load_log2h          (load_log2h),
    .load_dependent      (load_dependent),
    .load_capture        (load_capture),
    .load_done           (load_done),
    .load_linked         (load_linked),
    .activate            (activate),
    .issue               (issue),
    .issue_mode          (issue_mode),
    .beat_valid          (beat_valid),
    .beat_pass           (beat_pass),
    .beat_x              (beat_x),
    .beat_y              (beat_y),
    .beat_shape          (beat_shape),
    .beat_last           (beat_last),
    .blk_log2w           (blk_log2w),
    .blk_log2h           (blk_log2h),
    .blk_mode            (blk_mode),
    .blk_mode_entry      (blk_mode_entry),
    .blk_filter_set      (blk_filter_set),
    .blk_ipf             (blk_ipf),
    .blk_sawp            (blk_sawp),
    .blk_partition       (blk_partition),
    .blk_tscpm           (blk_tscpm),
    .blk_bd10            (blk_bd10),
    .blk_top_avail       (blk_top_avail),
    .blk_left_avail      (blk_left_avail),
    .blk_tag             (blk_tag),
    .blk_ccp_half        (blk_ccp_half),
    .fit_start           (fit_start),
    .fit_done            (fit_done),
    .ccp_owner_written   (ccp_owner_written),
    .desc_valid          (desc_valid),
    .desc_slot           (desc_slot),
    .desc_comp           (desc_comp),
    .desc_x              (desc_x),
    .desc_y              (desc_y),
    .desc_log2w          (desc_log2w),
    .desc_cbf            (desc_cbf),
    .desc_ccp            (desc_ccp),
    .desc_ccp_half       (desc_ccp_half),
    .desc_ccp_x          (desc_ccp_x),
    .desc_ccp_y          (desc_ccp_y),
    .act_valid           (act_valid),
    .act_comp            (act_comp),
    .act_x               (act_x),
    .act_y               (act_y),
    .act_log2w           (act_log2w),
    .act_log2h           (act_log2h),
    .ctu_request         (ctu_request),
    .ctu_write           (ctu_write),
    .ctu_read            (ctu_read),
    .ctu_old             (ctu_old),
    .ctu_new             (ctu_new),
    .ctu_done            (ctu_done),
    .rec_valid           (rec_valid),
    .rec_last            (rec_last),
    .active              (sequencer_active),
    .datapath_active     (datapath_active)
  );

  // Neighbor stores and line SRAMs
  wire [1:0]   store_comp;
  wire         store_left;
  wire [5:0]   store_group;
  wire [159:0] store_data;
  wire [1:0]   corner_comp;
  wire [4:0]   corner_x4;
  wire [4:0]   corner_y4;
  wire [9:0]   corner_value;
  wire         corner_read;
  wire [191:0] depth;
  wire [49:0]  capture_top;
  wire [49:0]  capture_left;
  wire [5:0]   line_ce;
  wire [5:0]   line_we;
  wire [47:0]  line_addr;
  wire [767:0] line_wdata;
  wire [767:0] line_rdata;

  neighbor_store u_neighbor_store (
    .clk              (clk_neighbor),
    .rst_n            (reset_n_q),
    .test_enable      (scan_en),
    .cfg_ctu_size     (cfg_ctu_size),
    .picture_start    (picture_start),
    .rec_valid        (rec_valid),
    .rec_comp         (rec_comp),
    .rec_x            (rec_x[6:2]),
    .rec_y            (rec_y[6:0]),
    .rec_shape        (rec_shape),
    .rec_data         (rec_data),
    .store_comp       (store_comp),
    .store_left       (store_left),
    .store_group      (store_group),
    .store_data       (store_data),
    .corner_comp      (corner_comp),
    .corner_x4        (corner_x4),
    .corner_y4        (corner_y4),
    .corner_value     (corner_value),
    .depth            (depth),
    .act_valid        (act_valid),
    .act_comp         (act_comp),
    .act_x            (act_x),
    .act_y            (act_y),
    .act_log2w        (act_log2w),
    .act_log2h        (act_log2h),
    .save_top_right   (save_top_right),
    .save_bottom_left (save_bottom_left),
    .ctu_request      (ctu_request),
    .ctu_write        (ctu_write),
    .ctu_read         (ctu_read),
    .ctu_old          (ctu_old),
    .ctu_new          (ctu_new),
    .ctu_done         (ctu_done),
    .line_ce          (line_ce),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .line_wdata       (line_wdata),
    .line_rdata       (line_rdata),
    .active           (neighbor_active)
  );

  // Reference array
  wire [9:0]    ref_corner;
  wire [1279:0] ref_top;
  wire [1279:0] ref_left;
  wire [639:0]  ref_ext0;
  wire [639:0]  ref_ext1;
  wire [9:0]    dc_value;
  wire [10:0]   plane_a;
  wire [10:0]   plane_b;
  wire [10:0]   plane_c;

  reference_builder u_reference_builder (
    .clk              (clk_reference),
    .rst_n            (reset_n_q),
    .test_enable      (scan_en),
    .cfg_ctu_size     (cfg_ctu_size),
    .cfg_pic_width    (cfg_pic_width),
    .cfg_pic_height   (cfg_pic_height),
    .load_start       (load_start),
    .load_comp        (load_comp),
    .load_x           (load_x),
    .load_y           (load_y),
    .load_log2w       (load_log2w),
    .load_log2h       (load_log2h),
    .load_dependent   (load_dependent),
    .load_capture     (load_capture),
    .load_bd10        (cfg_bd10),
    .load_done        (load_done),
    .load_linked      (load_linked),
    .activate         (activate),
    .issue            (issue),
    .issue_mode       (issue_mode),
    .store_comp       (store_comp),
    .store_left       (store_left),
    .store_group      (store_group),
    .store_data       (store_data),
    .corner_comp      (corner_comp),
    .corner_x4        (corner_x4),
    .corner_y4        (corner_y4),
    .corner_value     (corner_value),
    .corner_read      (corner_read),
    .depth            (depth),
    .save_top_right   (save_top_right),
    .save_bottom_left (save_bottom_left),
    .capture_top      (capture_top),
    .capture_left     (capture_left),
    .rec_valid        (rec_valid),
    .rec_comp         (rec_comp),
    .rec_x            (rec_x),
    .rec_y            (rec_y),
    .rec_shape        (rec_shape),
    .rec_data         (rec_data),
    .ref_corner       (ref_corner),
    .ref_top          (ref_top),
    .ref_left         (ref_left),
    .ref_ext0         (ref_ext0),
    .ref_ext1         (ref_ext1),
    .dc_value         (dc_value),
    .plane_a          (plane_a),
    .plane_b          (plane_b),
    .plane_c          (plane_c)
  );

  // Prediction
  wire [79:0] tscpm_samples;
  wire        predictor_busy;

  angular_predictor u_angular_predictor (
    .clk            (clk_predictor),
    .rst_n          (reset_n_q),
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
    .blk_tscpm      (blk_tscpm),
    .blk_bd10       (blk_bd10),
    .blk_tag        (blk_tag),
    .tscpm_samples  (tscpm_samples),
    .busy           (predictor_busy),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .pred_last      (pred_last)
  );

  // Cross-component prediction and CCP buffer
  wire         cross_busy;
  wire [3:0]   ccp_mem_ce;
  wire [3:0]   ccp_mem_we;
  wire [31:0]  ccp_mem_addr;
  wire [511:0] ccp_mem_wdata;
  wire [511:0] ccp_mem_rdata;
  wire         ccp_wr_valid;
  wire         ccp_wr_half;
  wire [5:0]   ccp_wr_x;
  wire [5:0]   ccp_wr_y;
  wire         ccp_wr_shape;
  wire [79:0]  ccp_wr_data;

  cross_component u_cross_component (
    .clk               (clk_cross),
    .rst_n             (reset_n_q),
    .test_enable       (scan_en),
    .beat_valid        (beat_valid),
    .beat_x            (beat_x),
    .beat_y            (beat_y),
    .beat_shape        (beat_shape),
    .beat_last         (beat_last),
    .blk_log2w         (blk_log2w),
    .blk_log2h         (blk_log2h),
    .blk_tscpm         (blk_tscpm),
    .blk_bd10          (blk_bd10),
    .blk_top_avail     (blk_top_avail),
    .blk_left_avail    (blk_left_avail),
    .blk_ccp_half      (blk_ccp_half),
    .fit_start         (fit_start),
    .fit_done          (fit_done),
    .ccp_owner_written (ccp_owner_written),
    .capture_top       (capture_top),
    .capture_left      (capture_left),
    .ref_top           (ref_top),
    .ref_left          (ref_left),
    .ccp_wr_valid      (ccp_wr_valid),
    .ccp_wr_half       (ccp_wr_half),
    .ccp_wr_x          (ccp_wr_x),
    .ccp_wr_y          (ccp_wr_y),
    .ccp_wr_shape      (ccp_wr_shape),
    .ccp_wr_data       (ccp_wr_data),
    .tscpm_samples     (tscpm_samples),
    .busy              (cross_busy),
    .mem_ce            (ccp_mem_ce),
    .mem_we            (ccp_mem_we),
    .mem_addr          (ccp_mem_addr),
    .mem_wdata         (ccp_mem_wdata),
    .mem_rdata         (ccp_mem_rdata)
  );

  // Residual buffer
  wire         residual_valid;
  wire [95:0]  residual_data;
  wire         residual_pop;
  wire         residual_busy;
  wire [5:0]   residual_mem_ce;
  wire [5:0]   residual_mem_we;
  wire [47:0]  residual_mem_addr;
  wire [767:0] residual_mem_wdata;
  wire [767:0] residual_mem_rdata;

  residual_buffer u_residual_buffer (
    .clk          (clk_residual),
    .rst_n        (reset_n_q),
    .test_enable  (scan_en),
    .ready_enable (residual_ready_enable),
    .in_valid     (res_port_valid),
    .in_ready     (res_ready),
    .in_data      (res_port_data),
    .out_valid    (residual_valid),
    .out_data     (residual_data),
    .out_pop      (residual_pop),
    .busy         (residual_busy),
    .mem_ce       (residual_mem_ce),
    .mem_we       (residual_mem_we),
    .mem_addr     (residual_mem_addr),
    .mem_wdata    (residual_mem_wdata),
    .mem_rdata    (residual_mem_rdata)
  );

  // Clock the residual buffer for beats, pops and its own work
  assign residual_active = res_port_valid | residual_pop | residual_busy;

  // Reconstruction
  reconstruction u_reconstruction (
    .clk            (clk_reconstruction),
    .rst_n          (reset_n_q),
    .bist_mode      (bist_mode_q),
    .cfg_bd10       (cfg_bd10),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_comp      (desc_comp),
    .desc_x         (desc_x),
    .desc_y         (desc_y),
    .desc_log2w     (desc_log2w),
    .desc_cbf       (desc_cbf),
    .desc_ccp       (desc_ccp),
    .desc_ccp_half  (desc_ccp_half),
    .desc_ccp_x     (desc_ccp_x),
    .desc_ccp_y     (desc_ccp_y),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .pred_last      (pred_last),
    .residual_valid (residual_valid),
    .residual_data  (residual_data),
    .residual_pop   (residual_pop),
    .rec_valid      (rec_valid),
    .rec_comp       (rec_comp),
    .rec_x          (rec_x),
    .rec_y          (rec_y),
    .rec_shape      (rec_shape),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .ccp_wr_valid   (ccp_wr_valid),
    .ccp_wr_half    (ccp_wr_half),
    .ccp_wr_x       (ccp_wr_x),
    .ccp_wr_y       (ccp_wr_y),
    .ccp_wr_shape   (ccp_wr_shape),
    .ccp_wr_data    (ccp_wr_data),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_comp       (pix_comp),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_shape      (pix_shape),
    .pix_last       (pix_last)
  );

  // Unit clock gates
  clock_gate u_cg_res_port (
    .clk         (clk_root),
    .enable      (res_valid | res_port_valid),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_res_port)
  );

  clock_gate u_cg_command (
    .clk         (clk_root),
    .enable      (command_active),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_command)
  );

  clock_gate u_cg_sequencer (
    .clk         (clk_root),
    .enable      (sequencer_active),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_sequencer)
  );

  // Clock the neighbor stores also while the reference builder reads the corner
  clock_gate u_cg_neighbor (
    .clk         (clk_root),
    .enable      (neighbor_active | corner_read),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_neighbor)
  );

  clock_gate u_cg_reference (
    .clk         (clk_root),
    .enable      (datapath_active),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_reference)
  );

  clock_gate u_cg_reconstruction (
    .clk         (clk_root),
    .enable      (datapath_active | rec_valid | pix_valid),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_reconstruction)
  );

  clock_gate u_cg_predictor (
    .clk         (clk_root),
    .enable      (beat_valid | predictor_busy),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_predictor)
  );

  clock_gate u_cg_cross (
    .clk         (clk_root),
    .enable      (datapath_active | cross_busy),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_cross)
  );

  clock_gate u_cg_residual (
    .clk         (clk_root),
    .enable      (residual_active),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_residual)
  );

  clock_gate u_cg_bist (
    .clk         (clk_root),
    .enable      (bist_active),
    .test_enable (scan_en),
    .rst_n       (reset_n_q),
    .gated_clk   (clk_bist)
  );

  // Memory BIST
  wire [15:0]   bist_ce;
  wire [15:0]   bist_we;
  wire [127:0]  bist_addr;
  wire [15:0]   bist_data;
  wire [2047:0] mem_rdata;

  memory_bist u_memory_bist (
    .clk        (clk_bist),
    .rst_n      (reset_n_q),
    .bist_mode  (bist_mode_q),
    .bist_start (bist_start_q),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_data   (bist_data),
    .mem_rdata  (mem_rdata),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  assign bist_active = bist_mode_q | bist_start_q;

  // Read data of every macro in BIST order
  assign line_rdata = mem_rdata[767:0];
  assign ccp_mem_rdata = mem_rdata[1279:768];
  assign residual_mem_rdata = mem_rdata[2047:1280];

  // Luma line SRAMs
  sram_256x128 u_mem_luma_line0 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[0]),
    .ce        (line_ce[0]),
    .we        (line_we[0]),
    .addr      (line_addr[7:0]),
    .wdata     (line_wdata[127:0]),
    .rdata     (mem_rdata[127:0]),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we[0]),
    .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data[0])
  );

  sram_256x128 u_mem_luma_line1 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[1]),
    .ce        (line_ce[1]),
    .we        (line_we[1]),
    .addr      (line_addr[15:8]),
    .wdata     (line_wdata[255:128]),
    .rdata     (mem_rdata[255:128]),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we[1]),
    .bist_addr (bist_addr[15:8]),
    .bist_data (bist_data[1])
  );

  sram_256x128 u_mem_luma_line2 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[2]),
    .ce        (line_ce[2]),
    .we        (line_we[2]),
    .addr      (line_addr[23:16]),
    .wdata     (line_wdata[383:256]),
    .rdata     (mem_rdata[383:256]),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we[2]),
    .bist_addr (bist_addr[23:16]),
    .bist_data (bist_data[2])
  );

  // Chroma line SRAMs
  sram_256x128 u_mem_chroma_line0 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[3]),
    .ce        (line_ce[3]),
    .we        (line_we[3]),
    .addr      (line_addr[31:24]),
    .wdata     (line_wdata[511:384]),
    .rdata     (mem_rdata[511:384]),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we[3]),
    .bist_addr (bist_addr[31:24]),
    .bist_data (bist_data[3])
  );

  sram_256x128 u_mem_chroma_line1 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[4]),
    .ce        (line_ce[4]),
    .we        (line_we[4]),
    .addr      (line_addr[39:32]),
    .wdata     (line_wdata[639:512]),
    .rdata     (mem_rdata[639:512]),
    .bist_ce   (bist_ce[4]),
    .bist_we   (bist_we[4]),
    .bist_addr (bist_addr[39:32]),
    .bist_data (bist_data[4])
  );

  sram_256x128 u_mem_chroma_line2 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[5]),
    .ce        (line_ce[5]),
    .we        (line_we[5]),
    .addr      (line_addr[47:40]),
    .wdata     (line_wdata[767:640]),
    .rdata     (mem_rdata[767:640]),
    .bist_ce   (bist_ce[5]),
    .bist_we   (bist_we[5]),
    .bist_addr (bist_addr[47:40]),
    .bist_data (bist_data[5])
  );

  // CCP luma SRAMs
  sram_256x128 u_mem_ccp0 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[6]),
    .ce        (ccp_mem_ce[0]),
    .we        (ccp_mem_we[0]),
    .addr      (ccp_mem_addr[7:0]),
    .wdata     (ccp_mem_wdata[127:0]),
    .rdata     (mem_rdata[895:768]),
    .bist_ce   (bist_ce[6]),
    .bist_we   (bist_we[6]),
    .bist_addr (bist_addr[55:48]),
    .bist_data (bist_data[6])
  );

  sram_256x128 u_mem_ccp1 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[7]),
    .ce        (ccp_mem_ce[1]),
    .we        (ccp_mem_we[1]),
    .addr      (ccp_mem_addr[15:8]),
    .wdata     (ccp_mem_wdata[255:128]),
    .rdata     (mem_rdata[1023:896]),
    .bist_ce   (bist_ce[7]),
    .bist_we   (bist_we[7]),
    .bist_addr (bist_addr[63:56]),
    .bist_data (bist_data[7])
  );

  sram_256x128 u_mem_ccp2 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[8]),
    .ce        (ccp_mem_ce[2]),
    .we        (ccp_mem_we[2]),
    .addr      (ccp_mem_addr[23:16]),
    .wdata     (ccp_mem_wdata[383:256]),
    .rdata     (mem_rdata[1151:1024]),
    .bist_ce   (bist_ce[8]),
    .bist_we   (bist_we[8]),
    .bist_addr (bist_addr[71:64]),
    .bist_data (bist_data[8])
  );

  sram_256x128 u_mem_ccp3 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[9]),
    .ce        (ccp_mem_ce[3]),
    .we        (ccp_mem_we[3]),
    .addr      (ccp_mem_addr[31:24]),
    .wdata     (ccp_mem_wdata[511:384]),
    .rdata     (mem_rdata[1279:1152]),
    .bist_ce   (bist_ce[9]),
    .bist_we   (bist_we[9]),
    .bist_addr (bist_addr[79:72]),
    .bist_data (bist_data[9])
  );

  // Residual SRAMs
  sram_256x128 u_mem_residual0 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[10]),
    .ce        (residual_mem_ce[0]),
    .we        (residual_mem_we[0]),
    .addr      (residual_mem_addr[7:0]),
    .wdata     (residual_mem_wdata[127:0]),
    .rdata     (mem_rdata[1407:1280]),
    .bist_ce   (bist_ce[10]),
    .bist_we   (bist_we[10]),
    .bist_addr (bist_addr[87:80]),
    .bist_data (bist_data[10])
  );

  sram_256x128 u_mem_residual1 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[11]),
    .ce        (residual_mem_ce[1]),
    .we        (residual_mem_we[1]),
    .addr      (residual_mem_addr[15:8]),
    .wdata     (residual_mem_wdata[255:128]),
    .rdata     (mem_rdata[1535:1408]),
    .bist_ce   (bist_ce[11]),
    .bist_we   (bist_we[11]),
    .bist_addr (bist_addr[95:88]),
    .bist_data (bist_data[11])
  );

  sram_256x128 u_mem_residual2 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[12]),
    .ce        (residual_mem_ce[2]),
    .we        (residual_mem_we[2]),
    .addr      (residual_mem_addr[23:16]),
    .wdata     (residual_mem_wdata[383:256]),
    .rdata     (mem_rdata[1663:1536]),
    .bist_ce   (bist_ce[12]),
    .bist_we   (bist_we[12]),
    .bist_addr (bist_addr[103:96]),
    .bist_data (bist_data[12])
  );

  sram_256x128 u_mem_residual3 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[13]),
    .ce        (residual_mem_ce[3]),
    .we        (residual_mem_we[3]),
    .addr      (residual_mem_addr[31:24]),
    .wdata     (residual_mem_wdata[511:384]),
    .rdata     (mem_rdata[1791:1664]),
    .bist_ce   (bist_ce[13]),
    .bist_we   (bist_we[13]),
    .bist_addr (bist_addr[111:104]),
    .bist_data (bist_data[13])
  );

  sram_256x128 u_mem_residual4 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[14]),
    .ce        (residual_mem_ce[4]),
    .we        (residual_mem_we[4]),
    .addr      (residual_mem_addr[39:32]),
    .wdata     (residual_mem_wdata[639:512]),
    .rdata     (mem_rdata[1919:1792]),
    .bist_ce   (bist_ce[14]),
    .bist_we   (bist_we[14]),
    .bist_addr (bist_addr[119:112]),
    .bist_data (bist_data[14])
  );

  sram_256x128 u_mem_residual5 (
    .clk       (clk_root),
    .bist_mode (macro_bist_mode[15]),
    .ce        (residual_mem_ce[5]),
    .we        (residual_mem_we[5]),
    .addr      (residual_mem_addr[47:40]),
    .wdata     (residual_mem_wdata[767:640]),
    .rdata     (mem_rdata[2047:1920]),
    .bist_ce   (bist_ce[15]),
    .bist_we   (bist_we[15]),
    .bist_addr (bist_addr[127:120]),
    .bist_data (bist_data[15])
  );

endmodule

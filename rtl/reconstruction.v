// Reconstruction and pix_ output

module reconstruction (
  input             clk,
  input             rst_n,
  input             bist_mode,
  input             cfg_bd10,
  input             desc_valid,
  input      [1:0]  desc_slot,
  input      [1:0]  desc_comp,
  input      [12:0] desc_x,
  input      [12:0] desc_y,
  input      [2:0]  desc_log2w,
  input             desc_cbf,
  input             desc_ccp,
  input             desc_ccp_half,
  input      [5:0]  desc_ccp_x,
  input      [5:0]  desc_ccp_y,
  input             pred_valid,
  input      [79:0] pred_data,
  input      [7:0]  pred_tag,
  input             pred_last,
  input             residual_valid,
  input      [95:0] residual_data,
  output            residual_pop,
  output reg        rec_valid,
  output reg [1:0]  rec_comp,
  output reg [12:0] rec_x,
  output reg [12:0] rec_y,
  output reg        rec_shape,
  output reg [79:0] rec_data,
  output reg        rec_last,
  output            ccp_wr_valid,
  output reg        ccp_wr_half,
  output reg [5:0]  ccp_wr_x,
  output reg [5:0]  ccp_wr_y,
  output            ccp_wr_shape,
  output     [79:0] ccp_wr_data,
  output reg        pix_valid,
  output reg [79:0] pix_data,
  output reg [1:0]  pix_comp,
  output reg [12:0] pix_x,
  output reg [12:0] pix_y,
  output reg        pix_shape,
  output reg        pix_last
);

  // Block descriptors, indexed by the beat tag
  reg [1:0]  slot_comp [0:3];
  reg [12:0] slot_x [0:3];
  reg [12:0] slot_y [0:3];
  reg [2:0]  slot_log2w [0:3];
  reg        slot_cbf [0:3];
  reg        slot_ccp [0:3];
  reg        slot_ccp_half [0:3];
  reg [5:0]  slot_ccp_x [0:3];
  reg [5:0]  slot_ccp_y [0:3];

  always @(posedge clk) begin
    if (desc_valid) begin
      slot_comp[desc_slot] <= desc_comp;
      slot_x[desc_slot] <= desc_x;
      slot_y[desc_slot] <= desc_y;
      slot_log2w[desc_slot] <= desc_log2w;
      slot_cbf[desc_slot] <= desc_cbf;
      slot_ccp[desc_slot] <= desc_ccp;
      slot_ccp_half[desc_slot] <= desc_ccp_half;
      slot_ccp_x[desc_slot] <= desc_ccp_x;
      slot_ccp_y[desc_slot] <= desc_ccp_y;
    end
  end

  wire [1:0] slot = pred_tag[1:0];
  wire [2:0] log2w = slot_log2w[slot];
  wire       narrow = log2w == 3'd2;
  wire       cbf = slot_cbf[slot];

  // Track the beat position inside the block
  reg  [5:0] beat_x;
  reg  [5:0] beat_y;
  wire [6:0] width = 7'd1 << log2w;
  wire       row_end = narrow | ({1'b0, beat_x} + 7'd8 == width);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_x <= 6'd0;
      beat_y <= 6'd0;
    end
    else if (pred_valid) begin
      if (pred_last) begin
        beat_x <= 6'd0;
        beat_y <= 6'd0;
      end
      else if (row_end) begin
        beat_x <= 6'd0;
        beat_y <= beat_y + (narrow ? 6'd2 : 6'd1);
      end
      else
        beat_x <= beat_x + 6'd8;
    end
  end

  // Add the residual and clip
  assign residual_pop = pred_valid & cbf & residual_valid;

  wire [79:0] sum;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : sample
      wire signed [11:0] residual = cbf ? residual_data[12*k +: 12] : 12'sd0;
      wire signed [13:0] total = $signed({4'd0, pred_data[10*k +: 10]}) + {{2{residual[11]}}, residual};
      wire        [9:0]  maximum = cfg_bd10 ? 10'd1023 : 10'd255;
      assign sum[10*k +: 10] = total[13] ? 10'd0 : ((total[12:0] > {3'd0, maximum}) ? maximum : total[9:0]);
    end
  endgenerate

  // Register the reconstructed beat
  reg rec_ccp;

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_comp <= 2'd0;
      rec_x <= 13'd0;
      rec_y <= 13'd0;
      rec_shape <= 1'b0;
      rec_last <= 1'b0;
      rec_ccp <= 1'b0;
      ccp_wr_half <= 1'b0;
      ccp_wr_x <= 6'd0;
      ccp_wr_y <= 6'd0;
    end
    else begin
      rec_valid <= pred_valid;
      if (pred_valid) begin
        rec_comp <= slot_comp[slot];
        rec_x <= slot_x[slot] + {7'd0, beat_x};
        rec_y <= slot_y[slot] + {7'd0, beat_y};
        rec_shape <= narrow;
        rec_last <= pred_last;
        rec_ccp <= slot_ccp[slot];
        ccp_wr_half <= slot_ccp_half[slot];
        ccp_wr_x <= slot_ccp_x[slot] + beat_x;
        ccp_wr_y <= slot_ccp_y[slot] + beat_y;
      end
    end
  end

  // Register the reconstructed samples every cycle; every reader takes them with rec_valid only,
  // so they need neither a reset nor a hold
  always @(posedge clk) begin
    rec_data <= sum;
  end

  assign ccp_wr_valid = rec_valid & rec_ccp;
  assign ccp_wr_shape = rec_shape;
  assign ccp_wr_data = rec_data;

  // Drive pix_ and hold it between beats
  always @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= 80'd0;
      pix_comp <= 2'd0;
      pix_x <= 13'd0;
      pix_y <= 13'd0;
      pix_shape <= 1'b0;
      pix_last <= 1'b0;
    end
    else begin
      pix_valid <= rec_valid & ~bist_mode;
      if (rec_valid) begin
        pix_data <= rec_data;
        pix_comp <= rec_comp;
        pix_x <= rec_x;
        pix_y <= rec_y;
        pix_shape <= rec_shape;
        pix_last <= rec_last;
      end
    end
  end

  // Check the fixed depth from predicted beat to pix_valid, outside reset; a run from a random
  // register state drops this check until its first reset
  always @(posedge clk) begin
    if (rst_n)
      assert (pix_valid == ($past(pred_valid, 2) && !$past(bist_mode))) else $error("pix_valid differs from the predicted beat valid two cycles before");
  end

endmodule

// Reference builder

module reference_builder (
  input            clk,
  input            rst_n,
  input  [1:0]     cfg_ctu_size,
  input  [13:0]    cfg_pic_width,
  input  [13:0]    cfg_pic_height,
  input            load_start,
  input  [1:0]     load_comp,
  input  [12:0]    load_x,
  input  [12:0]    load_y,
  input  [2:0]     load_log2w,
  input  [2:0]     load_log2h,
  input  [6:0]     load_mode0,
  input  [6:0]     load_mode1,
  input            load_dependent,
  input            load_bd10,
  output           load_done,
  output           load_linked,
  input            activate,
  output [1:0]     store_comp,
  output           store_left,
  output [5:0]     store_group,
  input  [159:0]   store_data,
  output [1:0]     corner_comp,
  output [4:0]     corner_x4,
  output [4:0]     corner_y4,
  input  [9:0]     corner_value,
  input  [191:0]   depth,
  output [9:0]     save_top_right,
  output [9:0]     save_bottom_left,
  input            rec_valid,
  input  [1:0]     rec_comp,
  input  [12:0]    rec_x,
  input  [12:0]    rec_y,
  input            rec_shape,
  input  [79:0]    rec_data,
  output [9:0]     ref_corner,
  output [1279:0]  ref_top,
  output [1279:0]  ref_left,
  output [639:0]   ref_ext0,
  output [639:0]   ref_ext1,
  output [9:0]     dc_value,
  output [15:0]    plane_a,
  output [15:0]    plane_b,
  output [15:0]    plane_c
);

  reg [3950:0] state;
  wire [554:0] inputs = {rst_n, cfg_ctu_size, cfg_pic_width, cfg_pic_height, load_start, load_comp, load_x, load_y, load_log2w, load_log2h, load_mode0, load_mode1, load_dependent, load_bd10, activate, store_data, corner_value, depth, rec_valid, rec_comp, rec_x, rec_y, rec_shape, rec_data};
  integer i;
  reg [3950:0] fold;
  always @* begin
    fold = state;
    for (i = 0; i < 555; i = i + 1)
      fold[i % 3951] = fold[i % 3951] ^ inputs[i];
  end
  always @(posedge clk) begin
    state <= {fold[3949:0], fold[3950]};
  end
  assign load_done = state[0:0];
  assign load_linked = state[1:1];
  assign store_comp = state[3:2];
  assign store_left = state[4:4];
  assign store_group = state[10:5];
  assign corner_comp = state[12:11];
  assign corner_x4 = state[17:13];
  assign corner_y4 = state[22:18];
  assign save_top_right = state[32:23];
  assign save_bottom_left = state[42:33];
  assign ref_corner = state[52:43];
  assign ref_top = state[1332:53];
  assign ref_left = state[2612:1333];
  assign ref_ext0 = state[3252:2613];
  assign ref_ext1 = state[3892:3253];
  assign dc_value = state[3902:3893];
  assign plane_a = state[3918:3903];
  assign plane_b = state[3934:3919];
  assign plane_c = state[3950:3935];

endmodule

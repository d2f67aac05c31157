// Neighbor stores

module neighbor_store (
  input            clk,
  input            rst_n,
  input  [1:0]     cfg_ctu_size,
  input            picture_start,
  input            rec_valid,
  input  [1:0]     rec_comp,
  input  [12:0]    rec_x,
  input  [12:0]    rec_y,
  input            rec_shape,
  input  [79:0]    rec_data,
  input  [1:0]     store_comp,
  input            store_left,
  input  [5:0]     store_group,
  output [159:0]   store_data,
  input  [1:0]     corner_comp,
  input  [4:0]     corner_x4,
  input  [4:0]     corner_y4,
  output [9:0]     corner_value,
  output [191:0]   depth,
  input            act_valid,
  input  [1:0]     act_comp,
  input  [6:0]     act_x,
  input  [6:0]     act_y,
  input  [2:0]     act_log2w,
  input  [2:0]     act_log2h,
  input            act_capture,
  input  [9:0]     save_top_right,
  input  [9:0]     save_bottom_left,
  output [49:0]    capture_top,
  output [49:0]    capture_left,
  input            ctu_request,
  input            ctu_write,
  input            ctu_read,
  input  [7:0]     ctu_old,
  input  [7:0]     ctu_new,
  output           ctu_done,
  output [5:0]     line_ce,
  output [5:0]     line_we,
  output [47:0]    line_addr,
  output [767:0]   line_wdata,
  input  [767:0]   line_rdata,
  output           active
);

  reg [1291:0] state;
  wire [965:0] inputs = {rst_n, cfg_ctu_size, picture_start, rec_valid, rec_comp, rec_x, rec_y, rec_shape, rec_data, store_comp, store_left, store_group, corner_comp, corner_x4, corner_y4, act_valid, act_comp, act_x, act_y, act_log2w, act_log2h, act_capture, save_top_right, save_bottom_left, ctu_request, ctu_write, ctu_read, ctu_old, ctu_new, line_rdata};
  integer i;
  reg [1291:0] fold;
  always @* begin
    fold = state;
    for (i = 0; i < 966; i = i + 1)
      fold[i % 1292] = fold[i % 1292] ^ inputs[i];
  end
  always @(posedge clk) begin
    state <= {fold[1290:0], fold[1291]};
  end
  assign store_data = state[159:0];
  assign corner_value = state[169:160];
  assign depth = state[361:170];
  assign capture_top = state[411:362];
  assign capture_left = state[461:412];
  assign ctu_done = state[462:462];
  assign line_ce = state[468:463];
  assign line_we = state[474:469];
  assign line_addr = state[522:475];
  assign line_wdata = state[1290:523];
  assign active = state[1291:1291];

endmodule

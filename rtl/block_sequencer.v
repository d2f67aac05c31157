// Block sequencer

module block_sequencer (
  input            clk,
  input            rst_n,
  input            cfg_bd10,
  input  [1:0]     cfg_ctu_size,
  input            cfg_tscpm,
  input            picture_start,
  output           drain_idle,
  input            command_valid,
  output           command_ready,
  input            command_node,
  input  [10:0]    command_x,
  input  [10:0]    command_y,
  input  [2:0]     command_log2w,
  input  [2:0]     command_log2h,
  input  [2:0]     command_dt_split,
  input            command_has_chroma,
  input            command_ipf,
  input            command_sawp,
  input  [5:0]     command_partition,
  input  [5:0]     command_cbf,
  input  [27:0]    command_modes,
  input  [6:0]     command_chroma_mode,
  input            command_tscpm,
  input            res_accept,
  output           load_start,
  output [1:0]     load_comp,
  output [12:0]    load_x,
  output [12:0]    load_y,
  output [2:0]     load_log2w,
  output [2:0]     load_log2h,
  output [6:0]     load_mode0,
  output [6:0]     load_mode1,
  output           load_dependent,
  input            load_done,
  input            load_linked,
  output           activate,
  output           beat_valid,
  output           beat_pass,
  output [5:0]     beat_x,
  output [5:0]     beat_y,
  output           beat_shape,
  output           beat_last,
  output [2:0]     blk_log2w,
  output [2:0]     blk_log2h,
  output [6:0]     blk_mode,
  output           blk_filter_set,
  output           blk_ipf,
  output           blk_sawp,
  output [5:0]     blk_partition,
  output           blk_tscpm,
  output           blk_bd10,
  output           blk_top_avail,
  output           blk_left_avail,
  output [7:0]     blk_tag,
  output           blk_ccp_half,
  output           fit_start,
  input            fit_done,
  input            ccp_owner_written,
  output           desc_valid,
  output [1:0]     desc_slot,
  output [1:0]     desc_comp,
  output [12:0]    desc_x,
  output [12:0]    desc_y,
  output [2:0]     desc_log2w,
  output           desc_cbf,
  output           desc_ccp,
  output           desc_ccp_half,
  output [5:0]     desc_ccp_x,
  output [5:0]     desc_ccp_y,
  output           act_valid,
  output [1:0]     act_comp,
  output [6:0]     act_x,
  output [6:0]     act_y,
  output [2:0]     act_log2w,
  output [2:0]     act_log2h,
  output           act_capture,
  output           ctu_request,
  output           ctu_write,
  output           ctu_read,
  output [7:0]     ctu_old,
  output [7:0]     ctu_new,
  input            ctu_done,
  input            pred_valid,
  input            pred_last,
  input            rec_valid,
  input            rec_first,
  input            rec_last,
  output           active,
  output           datapath_active
);

  reg [198:0] state;
  wire [100:0] inputs = {rst_n, cfg_bd10, cfg_ctu_size, cfg_tscpm, picture_start, command_valid, command_node, command_x, command_y, command_log2w, command_log2h, command_dt_split, command_has_chroma, command_ipf, command_sawp, command_partition, command_cbf, command_modes, command_chroma_mode, command_tscpm, res_accept, load_done, load_linked, fit_done, ccp_owner_written, ctu_done, pred_valid, pred_last, rec_valid, rec_first, rec_last};
  integer i;
  reg [198:0] fold;
  always @* begin
    fold = state;
    for (i = 0; i < 101; i = i + 1)
      fold[i % 199] = fold[i % 199] ^ inputs[i];
  end
  always @(posedge clk) begin
    state <= {fold[197:0], fold[198]};
  end
  assign drain_idle = state[0:0];
  assign command_ready = state[1:1];
  assign load_start = state[2:2];
  assign load_comp = state[4:3];
  assign load_x = state[17:5];
  assign load_y = state[30:18];
  assign load_log2w = state[33:31];
  assign load_log2h = state[36:34];
  assign load_mode0 = state[43:37];
  assign load_mode1 = state[50:44];
  assign load_dependent = state[51:51];
  assign activate = state[52:52];
  assign beat_valid = state[53:53];
  assign beat_pass = state[54:54];
  assign beat_x = state[60:55];
  assign beat_y = state[66:61];
  assign beat_shape = state[67:67];
  assign beat_last = state[68:68];
  assign blk_log2w = state[71:69];
  assign blk_log2h = state[74:72];
  assign blk_mode = state[81:75];
  assign blk_filter_set = state[82:82];
  assign blk_ipf = state[83:83];
  assign blk_sawp = state[84:84];
  assign blk_partition = state[90:85];
  assign blk_tscpm = state[91:91];
  assign blk_bd10 = state[92:92];
  assign blk_top_avail = state[93:93];
  assign blk_left_avail = state[94:94];
  assign blk_tag = state[102:95];
  assign blk_ccp_half = state[103:103];
  assign fit_start = state[104:104];
  assign desc_valid = state[105:105];
  assign desc_slot = state[107:106];
  assign desc_comp = state[109:108];
  assign desc_x = state[122:110];
  assign desc_y = state[135:123];
  assign desc_log2w = state[138:136];
  assign desc_cbf = state[139:139];
  assign desc_ccp = state[140:140];
  assign desc_ccp_half = state[141:141];
  assign desc_ccp_x = state[147:142];
  assign desc_ccp_y = state[153:148];
  assign act_valid = state[154:154];
  assign act_comp = state[156:155];
  assign act_x = state[163:157];
  assign act_y = state[170:164];
  assign act_log2w = state[173:171];
  assign act_log2h = state[176:174];
  assign act_capture = state[177:177];
  assign ctu_request = state[178:178];
  assign ctu_write = state[179:179];
  assign ctu_read = state[180:180];
  assign ctu_old = state[188:181];
  assign ctu_new = state[196:189];
  assign active = state[197:197];
  assign datapath_active = state[198:198];

endmodule

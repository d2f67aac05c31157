// Command decoder

module command_decoder (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             port_rst_n,
  input             bist_mode,
  input             cmd_valid,
  output            cmd_ready,
  input      [63:0] cmd_data,
  input             drain_idle,
  output            command_valid,
  input             command_ready,
  output reg        command_node,
  output reg [10:0] command_x,
  output reg [10:0] command_y,
  output reg [2:0]  command_log2w,
  output reg [2:0]  command_log2h,
  output reg [2:0]  command_dt_split,
  output reg        command_has_chroma,
  output reg        command_ipf,
  output reg        command_sawp,
  output reg [5:0]  command_partition,
  output reg [5:0]  command_cbf,
  output reg [27:0] command_modes,
  output reg [6:0]  command_chroma_mode,
  output reg        command_tscpm,
  output reg        cfg_bd10,
  output reg [1:0]  cfg_ctu_size,
  output reg [13:0] cfg_pic_width,
  output reg [13:0] cfg_pic_height,
  output reg        cfg_tscpm,
  output            picture_start,
  output            active
);

  localparam DEPTH = 4;

  // Tool enables
  reg cfg_ipf;
  reg cfg_sawp;
  reg cfg_dt;
  reg cfg_eipm;

  // Skid buffer
  wire [53*DEPTH-1:0] fifo_data;
  reg  [1:0]  fifo_head;
  reg  [1:0]  fifo_tail;
  reg  [2:0]  fifo_count;
  reg         cmd_ready_q;
  reg         command_valid_q;
  reg         picture_start_q;
  reg         word0_pending;
  reg  [59:11] word0;

  // Register the port, then push the word
  reg         port_valid;
  reg  [63:11] port_data;

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= cmd_valid & cmd_ready_q;
  end

  always @(posedge clk) begin
    port_data <= cmd_data[63:11];
  end

  wire        push = port_valid;
  wire [63:11] head = fifo_data[53*fifo_head +: 53];
  wire        head_valid = fifo_count != 3'd0;
  wire [3:0]  head_type = head[63:60];

  // Decide what the head word does this cycle
  wire output_free = ~command_valid_q | command_ready;
  wire is_config = head_type == 4'd0;
  wire is_word0 = head_type == 4'd1;
  wire is_word1 = head_type == 4'd2;
  wire is_node = head_type == 4'd3;
  wire config_apply = head_valid & is_config & drain_idle & ~command_valid_q & ~picture_start_q;
  wire emit_cu = head_valid & is_word1 & word0_pending & output_free;
  wire emit_node = head_valid & is_node & output_free;
  wire drop = head_valid & ~is_config & ~is_word0 & ~(is_word1 & word0_pending) & ~is_node;
  wire pop = config_apply | emit_cu | emit_node | drop | (head_valid & is_word0);

  wire [2:0] count_next = fifo_count + {2'd0, push} - {2'd0, pop};
  // Leave room for the word in the port register and one more, without waiting for cmd_valid
  wire       ready_next = port_rst_n & ~bist_mode & (count_next <= DEPTH - 2);

  // Fill and drain the skid buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      cmd_ready_q <= 1'b0;
    end
    else begin
      if (push)
        fifo_tail <= fifo_tail + 2'd1;
      if (pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= count_next;
      cmd_ready_q <= ready_next;
    end
  end

  // Write each entry behind a clock gate of its own
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : skid_entry
      wire         entry_clk;
      reg  [63:11] word;

      clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (push && (fifo_tail == entry)),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= port_data;
      end

      assign fifo_data[53*entry +: 53] = word;
    end
  endgenerate

  // Keep the first word of a CU until its second word
  wire word0_clk;

  clock_gate u_cg_word0 (
    .clk         (clk),
    .enable      (head_valid && is_word0),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (word0_clk)
  );

  always @(posedge word0_clk) begin
    word0 <= head[59:11];
  end

  always @(posedge clk) begin
    if (!rst_n)
      word0_pending <= 1'b0;
    else if (head_valid && is_word0)
      word0_pending <= 1'b1;
    else if (head_valid && (is_word1 ? emit_cu : (~is_config | config_apply)))
      word0_pending <= 1'b0;
  end

  // Legalize a luma mode
  function automatic [6:0] luma_mode(input [6:0] mode, input eipm);
    begin
      if (mode > 7'd65 || (mode > 7'd32 && !eipm))
        luma_mode = 7'd0;
      else
        luma_mode = mode;
    end
  endfunction

  function automatic angular(input [6:0] mode);
    begin
      angular = mode > 7'd2;
    end
  endfunction

  // Map a chroma mode to its luma mode, DM to the owner's mode
  function automatic [6:0] chroma_luma_mode(input [2:0] mode, input [6:0] dm);
    begin
      case (mode)
        3'd0: chroma_luma_mode = dm;
        3'd2: chroma_luma_mode = 7'd24;
        3'd3: chroma_luma_mode = 7'd12;
        3'd4: chroma_luma_mode = 7'd2;
        default: chroma_luma_mode = 7'd0;
      endcase
    end
  endfunction

  function automatic [2:0] chroma_mode_legal(input [2:0] mode, input tscpm);
    begin
      if (mode > 3'd5 || (mode == 3'd5 && !tscpm))
        chroma_mode_legal = 3'd0;
      else
        chroma_mode_legal = mode;
    end
  endfunction

  // Legalize a CU
  wire [2:0] cu_size_w = (word0[37:35] > 3'd4) ? 3'd4 : word0[37:35];
  wire [2:0] cu_size_h = (word0[34:32] > 3'd4) ? 3'd4 : word0[34:32];
  wire       dt_size_ok = (cu_size_w >= 3'd2) && (cu_size_w <= 3'd4) && (cu_size_h >= 3'd2) && (cu_size_h <= 3'd4);
  wire [2:0] cu_dt = (cfg_dt && dt_size_ok && word0[31:29] != 3'd7) ? word0[31:29] : 3'd0;
  wire [6:0] cu_mode0 = luma_mode(head[59:53], cfg_eipm);
  wire [6:0] cu_mode1 = luma_mode(head[52:46], cfg_eipm);
  wire [6:0] cu_mode2 = luma_mode(head[45:39], cfg_eipm);
  wire [6:0] cu_mode3 = luma_mode(head[38:32], cfg_eipm);
  wire       cu_small = (cu_size_w == 3'd0) || (cu_size_h == 3'd0);
  wire       cu_sawp = cfg_sawp & word0[26] & (cu_dt == 3'd0) & ~cu_small & angular(cu_mode0) & angular(cu_mode1);
  wire       cu_ipf = cfg_ipf & word0[27] & ~cu_sawp;
  wire [2:0] cu_chroma = chroma_mode_legal(word0[13:11], cfg_tscpm);

  // Legalize a chroma-only node
  wire [2:0] node_size_w = (head[37:35] == 3'd0) ? 3'd1 : ((head[37:35] > 3'd3) ? 3'd3 : head[37:35]);
  wire [2:0] node_size_h = (head[34:32] == 3'd0) ? 3'd1 : ((head[34:32] > 3'd3) ? 3'd3 : head[34:32]);
  wire [2:0] node_chroma = chroma_mode_legal(head[31:29], cfg_tscpm);
  wire [6:0] node_dm = luma_mode(head[26:20], cfg_eipm);

  // Register the decoded command
  always @(posedge clk) begin
    if (!rst_n)
      command_valid_q <= 1'b0;
    else if (emit_cu || emit_node)
      command_valid_q <= 1'b1;
    else if (command_ready)
      command_valid_q <= 1'b0;
  end

  // Hold the decoded fields behind a clock gate; the sequencer reads them with command_valid only
  wire command_clk;

  clock_gate u_cg_command (
    .clk         (clk),
    .enable      (emit_cu | emit_node),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    if (emit_cu) begin
      command_node <= 1'b0;
      command_x <= word0[59:49];
      command_y <= word0[48:38];
      command_log2w <= cu_size_w + 3'd2;
      command_log2h <= cu_size_h + 3'd2;
      command_dt_split <= cu_dt;
      command_has_chroma <= word0[28] & ~cu_small;
      command_ipf <= cu_ipf;
      command_sawp <= cu_sawp;
      command_partition <= (word0[25:20] > 6'd55) ? 6'd0 : word0[25:20];
      command_cbf <= {word0[14], word0[15], word0[19:16]};
      command_modes <= {cu_mode3, cu_mode2, cu_mode1, cu_mode0};
      command_chroma_mode <= chroma_luma_mode(cu_chroma, cu_mode0);
      command_tscpm <= cu_chroma == 3'd5;
    end
    else begin
      command_node <= 1'b1;
      command_x <= head[59:49];
      command_y <= head[48:38];
      command_log2w <= node_size_w + 3'd2;
      command_log2h <= node_size_h + 3'd2;
      command_dt_split <= 3'd0;
      command_has_chroma <= 1'b1;
      command_ipf <= 1'b0;
      command_sawp <= 1'b0;
      command_partition <= 6'd0;
      command_cbf <= {head[27], head[28], 4'd0};
      command_modes <= 28'd0;
      command_chroma_mode <= chroma_luma_mode(node_chroma, node_dm);
      command_tscpm <= node_chroma == 3'd5;
    end
  end

  // Round the picture size down to 8 and clamp it to 8..8192
  function automatic [13:0] picture_size(input [13:0] size);
    begin
      if (size > 14'd8192)
        picture_size = 14'd8192;
      else if (size < 14'd8)
        picture_size = 14'd8;
      else
        picture_size = {size[13:3], 3'd0};
    end
  endfunction

  // Apply a configuration once the block has drained
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_bd10 <= 1'b1;
      cfg_ctu_size <= 2'd1;
      cfg_pic_width <= 14'd3840;
      cfg_pic_height <= 14'd2160;
      cfg_ipf <= 1'b0;
      cfg_sawp <= 1'b0;
      cfg_tscpm <= 1'b0;
      cfg_dt <= 1'b0;
      cfg_eipm <= 1'b0;
      picture_start_q <= 1'b0;
    end
    else begin
      picture_start_q <= config_apply;
      if (config_apply) begin
        cfg_bd10 <= head[59];
        cfg_ctu_size <= (head[58:57] == 2'd3) ? 2'd1 : head[58:57];
        cfg_pic_width <= picture_size(head[56:43]);
        cfg_pic_height <= picture_size(head[42:29]);
        cfg_ipf <= head[28];
        cfg_sawp <= head[27];
        cfg_tscpm <= head[26];
        cfg_dt <= head[25];
        cfg_eipm <= head[24];
      end
    end
  end

  assign cmd_ready = cmd_ready_q;
  assign command_valid = command_valid_q;
  assign picture_start = picture_start_q;
  // With no word held, ready only follows reset and BIST
  assign active = cmd_valid | port_valid | head_valid | command_valid_q | picture_start_q | (cmd_ready_q ^ (port_rst_n & ~bist_mode));

endmodule

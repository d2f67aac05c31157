// Block sequencer

module block_sequencer (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             cfg_bd10,
  input      [1:0]  cfg_ctu_size,
  input             cfg_tscpm,
  input             picture_start,
  output            drain_idle,
  input             command_valid,
  output            command_ready,
  input             command_node,
  input      [10:0] command_x,
  input      [10:0] command_y,
  input      [2:0]  command_log2w,
  input      [2:0]  command_log2h,
  input      [2:0]  command_dt_split,
  input             command_has_chroma,
  input             command_ipf,
  input             command_sawp,
  input      [5:0]  command_partition,
  input      [5:0]  command_cbf,
  input      [27:0] command_modes,
  input      [6:0]  command_chroma_mode,
  input             command_tscpm,
  input             res_accept,
  output            load_start,
  output     [1:0]  load_comp,
  output     [12:0] load_x,
  output     [12:0] load_y,
  output     [2:0]  load_log2w,
  output     [2:0]  load_log2h,
  output            load_dependent,
  output            load_capture,
  input             load_done,
  input             load_linked,
  output            activate,
  output            issue,
  output     [6:0]  issue_mode,
  output reg        beat_valid,
  output reg        beat_pass,
  output reg [5:0]  beat_x,
  output reg [5:0]  beat_y,
  output reg        beat_shape,
  output reg        beat_last,
  output reg [2:0]  blk_log2w,
  output reg [2:0]  blk_log2h,
  output reg [6:0]  blk_mode,
  output reg [15:0] blk_mode_entry,
  output reg        blk_filter_set,
  output reg        blk_ipf,
  output reg        blk_sawp,
  output reg [5:0]  blk_partition,
  output reg        blk_tscpm,
  output            blk_bd10,
  output reg        blk_top_avail,
  output reg        blk_left_avail,
  output     [7:0]  blk_tag,
  output reg        blk_ccp_half,
  output reg        fit_start,
  input             fit_done,
  input             ccp_owner_written,
  output            desc_valid,
  output     [1:0]  desc_slot,
  output     [1:0]  desc_comp,
  output     [12:0] desc_x,
  output     [12:0] desc_y,
  output     [2:0]  desc_log2w,
  output            desc_cbf,
  output            desc_ccp,
  output            desc_ccp_half,
  output     [5:0]  desc_ccp_x,
  output     [5:0]  desc_ccp_y,
  output            act_valid,
  output     [1:0]  act_comp,
  output     [6:2]  act_x,
  output     [6:2]  act_y,
  output     [2:0]  act_log2w,
  output     [2:0]  act_log2h,
  output            ctu_request,
  output            ctu_write,
  output            ctu_read,
  output     [7:0]  ctu_old,
  output     [7:0]  ctu_new,
  input             ctu_done,
  input             rec_valid,
  input             rec_last,
  output            active,
  output            datapath_active
);

  // Block descriptor fields, packed
  localparam integer F_COMP = 0;
  localparam integer F_X = 2;
  localparam integer F_Y = 15;
  localparam integer F_LOG2W = 28;
  localparam integer F_LOG2H = 31;
  localparam integer F_MODE0 = 34;
  localparam integer F_MODE1 = 41;
  localparam integer F_SAWP = 48;
  localparam integer F_IPF = 49;
  localparam integer F_PARTITION = 50;
  localparam integer F_TSCPM = 56;
  localparam integer F_CBF = 57;
  localparam integer F_CCP = 58;
  localparam integer F_HALF = 59;
  localparam integer F_CCP_X = 60;
  localparam integer F_CCP_Y = 66;
  localparam integer F_CAPTURE = 72;
  localparam integer BITS = 73;

  // Block generation from commands
  reg  [2:0]  part;
  reg         owner_open;
  reg         owner_half;
  reg  [10:0] owner_x;
  reg  [10:0] owner_y;
  reg  [BITS-1:0] pending;
  reg         pending_valid;

  wire        derived = command_dt_split != 3'd0;
  wire        stacked = derived && (command_dt_split <= 3'd3);
  wire [2:0]  luma_parts = command_node ? 3'd0 : (derived ? 3'd4 : 3'd1);
  wire [2:0]  all_parts = luma_parts + (command_has_chroma ? 3'd2 : 3'd0);
  wire        is_luma = part < luma_parts;
  wire        is_cb = part == luma_parts;
  wire        last_part = part + 3'd1 == all_parts;
  wire        pending_taken;
  wire        generate_block = command_valid && (!pending_valid || pending_taken);

  // Owner of this command: a CU with chroma is its own owner, other CUs join the open node
  wire        new_owner = !command_node && (command_has_chroma || !owner_open);
  wire        half = new_owner ? ~owner_half : owner_half;
  wire [10:0] origin_x = new_owner ? command_x : owner_x;
  wire [10:0] origin_y = new_owner ? command_y : owner_y;

  // Geometry of luma block i of a derived-tree CU
  wire [1:0]  index = part[1:0];
  wire [2:0]  quarter_w = command_log2w - 3'd2;
  wire [2:0]  quarter_h = command_log2h - 3'd2;
  wire [2:0]  luma_log2w = (derived && !stacked) ? quarter_w : command_log2w;
  wire [2:0]  luma_log2h = stacked ? quarter_h : command_log2h;
  wire [12:0] luma_x = {command_x, 2'd0} + ((derived && !stacked) ? ({11'd0, index} << quarter_w) : 13'd0);
  wire [12:0] luma_y = {command_y, 2'd0} + (stacked ? ({11'd0, index} << quarter_h) : 13'd0);

  // Mode of luma block i
  reg  [6:0] luma_mode;

  always @(*) begin
    case (command_dt_split)
      3'd1, 3'd4: luma_mode = command_modes[7*index +: 7];
      3'd2, 3'd5: luma_mode = (index == 2'd0) ? command_modes[6:0] : command_modes[13:7];
      3'd3, 3'd6: luma_mode = (index == 2'd3) ? command_modes[13:7] : command_modes[6:0];
      default: luma_mode = command_modes[6:0];
    endcase
  end

  // Assemble the block
  wire [12:0] chroma_x = {1'b0, command_x, 1'b0};
  wire [12:0] chroma_y = {1'b0, command_y, 1'b0};
  wire [12:0] block_x = is_luma ? luma_x : chroma_x;
  wire [12:0] block_y = is_luma ? luma_y : chroma_y;
  wire [5:0]  owner_offset_x = luma_x[5:0] - {origin_x[3:0], 2'd0};
  wire [5:0]  owner_offset_y = luma_y[5:0] - {origin_y[3:0], 2'd0};
  reg  [BITS-1:0] block;

  always @(*) begin
    block = {BITS{1'b0}};
    block[F_COMP +: 2] = is_luma ? 2'd0 : (is_cb ? 2'd1 : 2'd2);
    block[F_X +: 13] = block_x;
    block[F_Y +: 13] = block_y;
    block[F_LOG2W +: 3] = is_luma ? luma_log2w : command_log2w - 3'd1;
    block[F_LOG2H +: 3] = is_luma ? luma_log2h : command_log2h - 3'd1;
    block[F_MODE0 +: 7] = is_luma ? luma_mode : command_chroma_mode;
    block[F_MODE1 +: 7] = command_modes[13:7];
    block[F_SAWP] = is_luma && command_sawp;
    block[F_IPF] = is_luma && command_ipf;
    block[F_PARTITION +: 6] = command_partition;
    block[F_TSCPM] = !is_luma && command_tscpm;
    block[F_CBF] = is_luma ? command_cbf[{1'b0, index}] : (is_cb ? command_cbf[4] : command_cbf[5]);
    block[F_CCP] = is_luma && cfg_tscpm;
    block[F_HALF] = half;
    block[F_CCP_X +: 6] = owner_offset_x[5:0];
    block[F_CCP_Y +: 6] = owner_offset_y[5:0];
    block[F_CAPTURE] = is_luma && new_owner && (part == 3'd0) && cfg_tscpm && (!command_has_chroma || command_tscpm);
  end

  // Step through the blocks of the command and track the chroma owner
  always @(posedge clk) begin
    if (!rst_n || picture_start) begin
      part <= 3'd0;
      owner_open <= 1'b0;
      owner_half <= 1'b1;
      owner_x <= 11'd0;
      owner_y <= 11'd0;
    end
    else if (generate_block) begin
      part <= last_part ? 3'd0 : part + 3'd1;
      if (last_part) begin
        owner_half <= half;
        owner_x <= origin_x;
        owner_y <= origin_y;
        owner_open <= !command_node && !command_has_chroma;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (generate_block)
      pending_valid <= 1'b1;
    else if (pending_taken)
      pending_valid <= 1'b0;
  end

  // Place the block in its CTU as it is generated, since the CTU size holds while blocks are pending
  wire [2:0]  ctu_log2 = (cfg_ctu_size == 2'd0) ? 3'd5 : ((cfg_ctu_size == 2'd2) ? 3'd7 : 3'd6);
  reg  [7:0]  pending_ctu_x;
  reg  [7:0]  pending_ctu_y;

  wire        pending_clk;

  clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (generate_block),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending <= block;
    pending_ctu_x <= block_x[12:5] >> (ctu_log2 - 3'd5);
    pending_ctu_y <= block_y[12:5] >> (ctu_log2 - 3'd5);
  end

  assign command_ready = generate_block && last_part;

  // Blocks activated and not yet completely reconstructed
  reg  [2:0] in_flight;
  reg  [1:0] oldest_comp;
  reg  [1:0] newest_comp;
  reg        oldest_started;
  wire       completing = rec_valid && rec_last;

  // CTU of the pending block
  wire [12:0] pending_x = pending[F_X +: 13];
  wire [12:0] pending_y = pending[F_Y +: 13];
  wire        pending_luma = pending[F_COMP +: 2] == 2'd0;
  reg         ctu_valid;
  reg  [7:0]  ctu_x;
  reg  [7:0]  ctu_y;
  wire        ctu_change = pending_luma && (!ctu_valid || (pending_ctu_x != ctu_x) || (pending_ctu_y != ctu_y));

  // Next copy: the block being loaded or waiting for activation
  reg  [BITS-1:0] next;
  reg         next_valid;
  reg  [1:0]  previous_comp;
  reg         previous_valid;

  // CTU transfer before the first block of a CTU is loaded
  reg         transfer_busy;
  reg         request_q;

  wire        same_comp = previous_valid && (previous_comp == pending[F_COMP +: 2]);
  wire        started = oldest_started || rec_valid;
  // Wait for every block of the same component two or more places ahead; the predecessor may still
  // be reconstructed only if it has not started, so that its whole edge goes through the bypass
  wire        interlock_ok = (in_flight == 3'd0) || ((in_flight == 3'd1) && !(same_comp && started))
                             || ((in_flight == 3'd2) && (oldest_comp != pending[F_COMP +: 2]));
  wire        can_load = pending_valid && !next_valid && !transfer_busy && !request_q;
  wire        start_transfer = can_load && ctu_change && (in_flight == 3'd0);
  assign      pending_taken = can_load && !ctu_change && interlock_ok;

  always @(posedge clk) begin
    if (!rst_n || picture_start) begin
      ctu_valid <= 1'b0;
      ctu_x <= 8'd0;
      ctu_y <= 8'd0;
      transfer_busy <= 1'b0;
      request_q <= 1'b0;
    end
    else begin
      request_q <= start_transfer;
      if (start_transfer)
        transfer_busy <= 1'b1;
      else if (ctu_done)
        transfer_busy <= 1'b0;
      if (start_transfer) begin
        ctu_valid <= 1'b1;
        ctu_x <= pending_ctu_x;
        ctu_y <= pending_ctu_y;
      end
    end
  end

  reg        request_write;
  reg [7:0]  request_old;

  always @(posedge clk) begin
    if (start_transfer) begin
      request_write <= ctu_valid;
      request_old <= ctu_x;
    end
  end

  assign ctu_request = request_q;
  assign ctu_write = request_write;
  assign ctu_read = ctu_y != 8'd0;
  assign ctu_old = request_old;
  assign ctu_new = ctu_x;

  assign load_start = pending_taken;
  assign load_comp = pending[F_COMP +: 2];
  assign load_x = pending_x;
  assign load_y = pending_y;
  assign load_log2w = pending[F_LOG2W +: 3];
  assign load_log2h = pending[F_LOG2H +: 3];
  assign load_capture = pending[F_CAPTURE];
  assign load_dependent = same_comp && ((in_flight == 3'd2) || ((in_flight == 3'd1) && !started));

  // Active block: beats are issued from it
  reg  [BITS-1:0] current;
  reg         issuing;
  reg  [5:0]  next_x;
  reg  [5:0]  next_y;
  reg         next_pass;
  reg  [1:0]  slot;
  reg  [1:0]  fit_state;
  reg         tscpm_gap;
  reg  [11:0] credits;

  wire [2:0]  next_log2w = next[F_LOG2W +: 3];
  wire        linked_ready = in_flight == 3'd0;
  wire        credit_ok = credits != 12'd0;
  wire        first_ok = next[F_TSCPM] || !next[F_CBF] || credit_ok;
  wire        activation = next_valid && load_done && !issuing && (!load_linked || linked_ready) && first_ok;

  // Beat of the active block this cycle
  wire [2:0]  log2w = current[F_LOG2W +: 3];
  wire [2:0]  log2h = current[F_LOG2H +: 3];
  wire        narrow = log2w == 3'd2;
  wire [6:0]  width = 7'd1 << log2w;
  wire [6:0]  height = 7'd1 << log2h;
  wire        row_end = narrow || ({1'b0, next_x} + 7'd8 == width);
  wire        final_row = narrow ? ({1'b0, next_y} + 7'd2 == height) : ({1'b0, next_y} + 7'd1 == height);
  wire        final_beat = row_end && final_row;
  wire        sawp = current[F_SAWP];
  wire        tscpm = current[F_TSCPM];
  wire        beat_credit_ok = next_pass || !current[F_CBF] || credit_ok;
  wire        fit_ready = !tscpm || ((fit_state == 2'd3) && !tscpm_gap);
  wire        issue_next = issuing && beat_credit_ok && fit_ready;
  wire        issue_first = activation && !next[F_TSCPM];
  wire        consume = (issue_next && !next_pass && current[F_CBF]) || (issue_first && next[F_CBF]);
  wire        finish_beat = !sawp || next_pass;

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 12'd0;
    else
      credits <= credits + {11'd0, res_accept} - {11'd0, consume};
  end

  // Take a loaded block into the active copy
  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      previous_valid <= 1'b0;
      previous_comp <= 2'd0;
    end
    else begin
      if (picture_start)
        previous_valid <= 1'b0;
      if (pending_taken) begin
        next_valid <= 1'b1;
        previous_valid <= 1'b1;
        previous_comp <= pending[F_COMP +: 2];
      end
      else if (activation)
        next_valid <= 1'b0;
    end
  end

  // Hold the descriptors behind clock gates of their own
  wire next_clk;
  wire current_clk;

  clock_gate u_cg_next (
    .clk         (clk),
    .enable      (pending_taken),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (next_clk)
  );

  clock_gate u_cg_current (
    .clk         (clk),
    .enable      (activation),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (current_clk)
  );

  always @(posedge next_clk) begin
    next <= pending;
  end

  always @(posedge current_clk) begin
    current <= next;
  end

  // Issue beats in raster order, both SAWP passes in consecutive cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_x <= 6'd0;
      next_y <= 6'd0;
      next_pass <= 1'b0;
      slot <= 2'd0;
      fit_state <= 2'd0;
      tscpm_gap <= 1'b0;
      fit_start <= 1'b0;
    end
    else begin
      fit_start <= activation && next[F_TSCPM];
      tscpm_gap <= issue_next && tscpm;
      if (activation) begin
        slot <= slot + 2'd1;
        fit_state <= next[F_TSCPM] ? 2'd1 : 2'd3;
        next_pass <= 1'b0;
        if (next[F_TSCPM]) begin
          issuing <= 1'b1;
          next_x <= 6'd0;
          next_y <= 6'd0;
        end
        else if (next[F_SAWP]) begin
          issuing <= 1'b1;
          next_x <= 6'd0;
          next_y <= 6'd0;
          next_pass <= 1'b1;
        end
        else begin
          issuing <= 1'b1;
          next_x <= (next_log2w == 3'd2) ? 6'd0 : ((next_log2w == 3'd3) ? 6'd0 : 6'd8);
          next_y <= (next_log2w == 3'd2) ? 6'd2 : ((next_log2w == 3'd3) ? 6'd1 : 6'd0);
        end
      end
      else if (issue_next) begin
        if (finish_beat) begin
          next_pass <= 1'b0;
          if (final_beat)
            issuing <= 1'b0;
          if (row_end) begin
            next_x <= 6'd0;
            next_y <= next_y + (narrow ? 6'd2 : 6'd1);
          end
          else
            next_x <= next_x + 6'd8;
        end
        else
          next_pass <= 1'b1;
      end
      if (fit_state == 2'd1)
        fit_state <= 2'd2;
      else if (fit_state == 2'd2 && fit_done && ccp_owner_written)
        fit_state <= 2'd3;
    end
  end

  // Register the beat and the block it belongs to
  wire [BITS-1:0] beat_block = activation ? next : current;
  wire [2:0]  beat_log2w = beat_block[F_LOG2W +: 3];
  wire [2:0]  beat_log2h = beat_block[F_LOG2H +: 3];
  wire [5:0]  out_x = activation ? 6'd0 : next_x;
  wire [5:0]  out_y = activation ? 6'd0 : next_y;
  wire        out_pass = activation ? 1'b0 : next_pass;
  wire        out_narrow = beat_log2w == 3'd2;
  wire        out_final = !activation && final_beat;
  wire        out_sawp = beat_block[F_SAWP];
  wire [6:0]  out_mode = out_pass ? beat_block[F_MODE1 +: 7] : beat_block[F_MODE0 +: 7];
  wire [15:0] out_mode_entry;

  // Look up the mode's class and angle here, so that the window shifter starts from a register
  mode_table u_mode_table (
    .mode       (out_mode),
    .mode_entry (out_mode_entry)
  );
  wire        out_luma = beat_block[F_COMP +: 2] == 2'd0;
  wire        out_sharp = out_luma && ({1'b0, beat_log2w} + {1'b0, beat_log2h} <= 4'd8);

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= issue_first || issue_next;
  end

  always @(posedge clk) begin
    if (activation || issue_next) begin
      beat_pass <= out_pass;
      beat_x <= out_x;
      beat_y <= out_y;
      beat_shape <= out_narrow;
      beat_last <= out_final && (!out_sawp || out_pass);
      blk_mode <= out_mode;
      blk_mode_entry <= out_mode_entry;
    end
    if (activation) begin
      blk_log2w <= beat_log2w;
      blk_log2h <= beat_log2h;
      blk_filter_set <= !out_sharp;
      blk_ipf <= beat_block[F_IPF];
      blk_sawp <= beat_block[F_SAWP];
      blk_partition <= beat_block[F_PARTITION +: 6];
      blk_tscpm <= beat_block[F_TSCPM];
      blk_top_avail <= beat_block[F_Y +: 13] != 13'd0;
      blk_left_avail <= beat_block[F_X +: 13] != 13'd0;
      blk_ccp_half <= beat_block[F_HALF];
    end
  end

  assign blk_bd10 = cfg_bd10;
  assign blk_tag = {6'd0, slot};
  assign activate = activation;
  assign issue = activation || issue_next;
  assign issue_mode = out_mode;

  // Descriptor of the block for reconstruction, written as it becomes active
  assign desc_valid = activation;
  assign desc_slot = slot + 2'd1;
  assign desc_comp = next[F_COMP +: 2];
  assign desc_x = next[F_X +: 13];
  assign desc_y = next[F_Y +: 13];
  assign desc_log2w = next[F_LOG2W +: 3];
  assign desc_cbf = next[F_CBF];
  assign desc_ccp = next[F_CCP];
  assign desc_ccp_half = next[F_HALF];
  assign desc_ccp_x = next[F_CCP_X +: 6];
  assign desc_ccp_y = next[F_CCP_Y +: 6];

  // Neighbor store updates of the block as it becomes active
  wire [6:2] luma_mask = {cfg_ctu_size == 2'd2, cfg_ctu_size != 2'd0, 3'b111};
  wire [6:2] comp_mask = (next[F_COMP +: 2] == 2'd0) ? luma_mask : {1'b0, luma_mask[6:3]};
  assign act_valid = activation;
  assign act_comp = next[F_COMP +: 2];
  assign act_x = next[F_X + 2 +: 5] & comp_mask;
  assign act_y = next[F_Y + 2 +: 5] & comp_mask;
  assign act_log2w = next[F_LOG2W +: 3];
  assign act_log2h = next[F_LOG2H +: 3];

  // Track reconstruction of the active blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      oldest_started <= 1'b0;
      oldest_comp <= 2'd0;
      newest_comp <= 2'd0;
    end
    else begin
      in_flight <= in_flight + {2'd0, activation} - {2'd0, completing};
      if (activation) begin
        newest_comp <= next[F_COMP +: 2];
        oldest_comp <= newest_comp;
      end
      if (completing)
        oldest_started <= 1'b0;
      else if (rec_valid)
        oldest_started <= 1'b1;
    end
  end

  // Report an empty pipeline one cycle after the last beat, when it has left on pix_
  reg idle_q;
  wire idle_now = !command_valid && !pending_valid && !next_valid && !issuing && (in_flight == 3'd0) && !transfer_busy && !request_q && !beat_valid && !rec_valid;

  always @(posedge clk) begin
    if (!rst_n)
      idle_q <= 1'b0;
    else
      idle_q <= idle_now;
  end

  assign drain_idle = idle_q;
  assign active = command_valid | pending_valid | next_valid | issuing | (in_flight != 3'd0) | transfer_busy | request_q
                  | beat_valid | res_accept | (fit_state == 2'd1) | (fit_state == 2'd2) | picture_start | (idle_q ^ idle_now);
  assign datapath_active = pending_valid | next_valid | issuing | beat_valid | (in_flight != 3'd0) | transfer_busy | request_q | picture_start;

endmodule

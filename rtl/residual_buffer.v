// Residual beat buffer

module residual_buffer (
  input          clk,
  input          rst_n,
  input          test_enable,
  input          ready_enable,
  input          in_valid,
  output         in_ready,
  input  [95:0]  in_data,
  output         out_valid,
  output [95:0]  out_data,
  input          out_pop,
  output         busy,
  output [5:0]   mem_ce,
  output [5:0]   mem_we,
  output [47:0]  mem_addr,
  output [767:0] mem_wdata,
  input  [767:0] mem_rdata
);

  localparam CAPACITY = 1536;
  localparam SLOTS = 8;

  // Position of a beat: {half, address, macro within the half}
  function automatic [10:0] next_position(input [10:0] position);
    begin
      if (position[1:0] == 2'd2)
        next_position = {position[10:2] + 9'd1, 2'd0};
      else
        next_position = {position[10:2], position[1:0] + 2'd1};
    end
  endfunction

  function automatic [5:0] macro_select(input half, input [1:0] lane);
    begin
      macro_select = 6'd0;
      macro_select[{2'd0, half} * 3 + {1'b0, lane}] = 1'b1;
    end
  endfunction

  reg  [10:0]  tail_position;
  reg  [2:0]   tail_slot;
  reg  [7:0]   head_select;
  reg  [10:0]  fetch_position;
  reg  [10:0]  fetch_next_position;
  reg  [2:0]   fetch_slot;
  reg          skip;
  reg  [10:0]  occupancy;
  reg  [3:0]   staged;
  reg  [10:0]  pending;
  reg          pending_zero;
  reg          pending_window;
  reg          in_ready_q;
  reg  [383:0] window;
  wire [767:0] slot_data;
  reg  [7:0]   slot_full;
  reg  [5:0]   mem_ce_q;
  reg  [5:0]   mem_we_q;
  reg  [47:0]  mem_addr_q;
  reg  [2:0]   read1_slot;
  reg  [5:0]   capture_select;
  reg  [2:0]   read2_slot;
  reg  [191:0] capture_data;
  reg          read3_valid;
  reg          read3_half;
  reg  [2:0]   read3_slot;

  // Classify the next beat to stage
  wire slot_room = staged < SLOTS;
  wire slot_room_two = staged < SLOTS - 1;
  wire fetch_conflict = in_valid & (fetch_position[10] == tail_position[10]) & (fetch_position[1:0] == tail_position[1:0]);

  // Choose one staging action a cycle
  // A beat whose macro is written this cycle is passed over once for the beat after it, which
  // lies in another macro. The passed-over beat is read in the next cycle, when the writer has
  // moved on to the next macro, so that read never collides. A collision needs the fetch and
  // tail positions a multiple of three apart, so the passed-over beat is at least six behind the
  // tail and the beat after it is always in a macro, never in the window.
  wire direct_fill = ~skip & pending_zero & in_valid & slot_room;
  wire window_fill = ~skip & ~pending_zero & pending_window & slot_room;
  wire macro_fill = ~skip & ~pending_window & slot_room & ~fetch_conflict;
  wire skip_fill = ~skip & ~pending_window & slot_room_two & fetch_conflict;
  wire forced_fill = skip;

  wire single_fill = direct_fill | window_fill | macro_fill;
  wire [3:0] reserved = {2'd0, skip_fill, single_fill};

  // Select the staging data that comes from flops or from the input
  wire [1:0]  window_index = pending[1:0] - 2'd1;
  wire [95:0] window_pick = window[96 * window_index +: 96];
  wire        fill_write = direct_fill | window_fill;
  wire [95:0] fill_data = direct_fill ? in_data : window_pick;

  // Select the macro read
  wire        read_request = macro_fill | skip_fill | forced_fill;
  wire [10:0] read_position = skip_fill ? fetch_next_position : fetch_position;
  wire [2:0]  read_slot = skip_fill ? fetch_slot + 3'd1 : fetch_slot;
  wire [5:0]  read_macros = read_request ? macro_select(read_position[10], read_position[1:0]) : 6'd0;

  // Write every beat that is not staged on arrival
  wire        write_request = in_valid & ~direct_fill;
  wire [5:0]  write_macros = write_request ? macro_select(tail_position[10], tail_position[1:0]) : 6'd0;

  // Select the data returned by the macros three cycles after the request
  wire [95:0] return_data = capture_data[96 * read3_half +: 96];

  wire pop = out_pop & out_valid;

  // Count the space for the beats that may still arrive
  wire [11:0] committed = {1'b0, occupancy} + {11'd0, in_valid} + {11'd0, in_ready_q};
  wire        ready_next = ready_enable & (pop ? committed <= CAPACITY : committed <= CAPACITY - 1);

  // Look ahead at the pending flags for every change of the count, to keep the compare off the
  // staging decision
  reg pending_zero_next;
  reg pending_window_next;
  always @(*) begin
    case ({in_valid, reserved[1:0]})
      3'b000: pending_zero_next = pending == 11'd0;
      3'b001: pending_zero_next = pending == 11'd1;
      3'b010: pending_zero_next = pending == 11'd2;
      3'b101: pending_zero_next = pending == 11'd0;
      3'b110: pending_zero_next = pending == 11'd1;
      default: pending_zero_next = 1'b0;
    endcase
    case ({in_valid, reserved[1:0]})
      3'b000: pending_window_next = pending <= 11'd4;
      3'b001: pending_window_next = pending <= 11'd5;
      3'b010: pending_window_next = pending <= 11'd6;
      3'b101: pending_window_next = pending <= 11'd4;
      3'b110: pending_window_next = pending <= 11'd5;
      default: pending_window_next = pending <= 11'd3;
    endcase
  end

  // Select the head slot
  reg [95:0] head_data;
  integer select;
  always @(*) begin
    head_data = 96'd0;
    for (select = 0; select < SLOTS; select = select + 1)
      head_data = head_data | (slot_data[96 * select +: 96] & {96{head_select[select]}});
  end

  // Track the input side
  always @(posedge clk) begin
    if (!rst_n) begin
      tail_position <= 11'd0;
      tail_slot <= 3'd0;
      in_ready_q <= 1'b0;
    end
    else begin
      if (in_valid) begin
        tail_position <= next_position(tail_position);
        tail_slot <= tail_slot + 3'd1;
      end
      in_ready_q <= ready_next;
    end
  end

  // Shift accepted beats into the window; its data is read only where a beat was accepted, so it
  // has no reset, and its clock runs only with an accepted beat
  wire window_clk;

  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    window <= {window[287:0], in_data};
  end

  // Track the staging side
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_position <= 11'd0;
      fetch_next_position <= 11'd1;
      fetch_slot <= 3'd0;
      skip <= 1'b0;
    end
    else begin
      if (single_fill) begin
        fetch_position <= fetch_next_position;
        fetch_next_position <= next_position(fetch_next_position);
        fetch_slot <= fetch_slot + 3'd1;
      end
      if (forced_fill) begin
        fetch_position <= next_position(fetch_next_position);
        fetch_next_position <= next_position(next_position(fetch_next_position));
        fetch_slot <= fetch_slot + 3'd2;
      end
      skip <= skip_fill;
    end
  end

  // Count beats held, staged and waiting
  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 11'd0;
      staged <= 4'd0;
      pending <= 11'd0;
      pending_zero <= 1'b1;
      pending_window <= 1'b1;
      head_select <= 8'd1;
    end
    else begin
      occupancy <= occupancy + {10'd0, in_valid} - {10'd0, pop};
      staged <= staged + reserved - {3'd0, pop};
      pending <= pending + {10'd0, in_valid} - {7'd0, reserved};
      pending_zero <= pending_zero_next;
      pending_window <= pending_window_next;
      if (pop)
        head_select <= {head_select[6:0], head_select[7]};
    end
  end

  // Write the slots from the input side and from the macro returns, a clock gate for each slot;
  // a slot is read only while it is full, so its data has no reset
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire fill_here = fill_write && (fetch_slot == slot);
      wire return_here = read3_valid && (read3_slot == slot);
      wire slot_clk;

      clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (fill_here | return_here),
        .test_enable (test_enable),
        .rst_n       (1'b1),
        .gated_clk   (slot_clk)
      );

      reg [95:0] data;

      always @(posedge slot_clk) begin
        data <= fill_here ? fill_data : return_data;
      end

      assign slot_data[96 * slot +: 96] = data;

      always @(posedge clk) begin
        if (!rst_n)
          slot_full[slot] <= 1'b0;
        else if (fill_here || return_here)
          slot_full[slot] <= 1'b1;
        else if (pop && head_select[slot])
          slot_full[slot] <= 1'b0;
      end
    end
  endgenerate

  // Drive the macro inputs from flops, writes first
  genvar macro;
  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : g_macro
      always @(posedge clk) begin
        if (!rst_n) begin
          mem_ce_q[macro] <= 1'b0;
          mem_we_q[macro] <= 1'b0;
          mem_addr_q[8 * macro +: 8] <= 8'd0;
        end
        else begin
          mem_ce_q[macro] <= write_macros[macro] | read_macros[macro];
          mem_we_q[macro] <= write_macros[macro];
          if (write_macros[macro])
            mem_addr_q[8 * macro +: 8] <= tail_position[9:2];
          else if (read_macros[macro])
            mem_addr_q[8 * macro +: 8] <= read_position[9:2];
        end
      end
      assign mem_wdata[128 * macro +: 128] = {32'd0, window[95:0]};
    end
  endgenerate

  // Follow each read to its slot
  always @(posedge clk) begin
    if (!rst_n) begin
      read1_slot <= 3'd0;
      capture_select <= 6'd0;
      read2_slot <= 3'd0;
      read3_valid <= 1'b0;
      read3_half <= 1'b0;
      read3_slot <= 3'd0;
    end
    else begin
      if (read_request)
        read1_slot <= read_slot;
      capture_select <= mem_ce_q & ~mem_we_q;
      read2_slot <= read1_slot;
      read3_valid <= |capture_select;
      read3_half <= |capture_select[5:3];
      read3_slot <= read2_slot;
    end
  end

  // Capture the read word of each half through one AND-OR level; it is used only where a read
  // returned, so it has no reset
  always @(posedge clk) begin
    capture_data[95:0] <= (mem_rdata[95:0] & {96{capture_select[0]}}) | (mem_rdata[223:128] & {96{capture_select[1]}}) | (mem_rdata[351:256] & {96{capture_select[2]}});
    capture_data[191:96] <= (mem_rdata[479:384] & {96{capture_select[3]}}) | (mem_rdata[607:512] & {96{capture_select[4]}}) | (mem_rdata[735:640] & {96{capture_select[5]}});
  end

  assign in_ready = in_ready_q;
  assign out_valid = |(slot_full & head_select);
  assign out_data = head_data;
  // Keep the clock running while macro accesses are in flight, beats wait for a free slot or
  // in_ready is about to change
  wire ready_target = ready_enable & (committed <= CAPACITY - 1);
  assign busy = (|mem_ce_q) | (|capture_select) | read3_valid | skip | (~pending_zero & slot_room) | (in_ready_q ^ ready_target);

  assign mem_ce = mem_ce_q;
  assign mem_we = mem_we_q;
  assign mem_addr = mem_addr_q;

endmodule

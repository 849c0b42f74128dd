// Tile slot control
module rms_tile_control
  import rms_pkg::*;
(
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  tile_id,
  input  wire        stall,
  input  wire        slot_start,
  input  wire        batch,
  input  wire        row_phase,
  input  wire        win_valid,
  input  wire [4:0]  win_index,
  output wire        step,
  output wire        w0_enable,
  output wire  [3:0] w0_address,
  output logic [5:0] column_load,
  output wire  [3:0] r0_address,
  output wire  [3:0] r1_address,
  output wire  [3:0] r2_address,
  output wire        operand_port,
  output wire  [2:0] operand_byte,
  output wire        operand_spread,
  output wire        acc_enable,
  output wire        acc_first,
  output wire        hold_copy,
  output wire        layer3_load,
  output wire  [1:0] requant_layer,
  output wire  [3:0] requant_channel,
  output wire        w1_enable,
  output wire  [3:0] w1_address,
  output wire  [7:0] w1_byte_enable,
  output logic       guide_phase,
  output wire        tap_valid,
  output wire  [1:0] tap_position,
  output wire        wbar_load,
  output wire  [3:0] guide_position,
  output wire  [3:0] fusion_position,
  output wire        residual_high,
  output wire        hold_shift,
  output wire        quad_shift,
  output wire        luma_load,
  output logic       quad_valid
);

  // MAC schedule, in slot cycles
  localparam logic [5:0] LAST_CYCLE       = 6'(SLOT_CYCLES - 1);
  localparam logic [5:0] LAYER1_WORDS     = 6'd36;
  localparam logic [5:0] LAYER2_FIRST     = 6'd36;
  localparam logic [5:0] LAYER3_FIRST     = 6'd52;
  localparam logic [5:0] ACC_DELAY        = 6'd2;

  // Requantizer reads and register file writes
  localparam logic [5:0] LAYER1_READ      = 6'd39;
  localparam logic [5:0] LAYER2_READ      = 6'd55;
  localparam logic [5:0] LAYER3_READ      = 6'd11;
  localparam logic [5:0] REQUANT_DEPTH    = 6'd4;
  localparam logic [5:0] LAYER1_WRITE     = LAYER1_READ + REQUANT_DEPTH;
  localparam logic [5:0] LAYER3_WRITE     = LAYER3_READ + REQUANT_DEPTH;

  // Guide path and fusion
  localparam logic [5:0] RESIDUAL_READ    = 6'd16;
  localparam logic [5:0] FUSION_FIRST     = RESIDUAL_READ + 6'd1;
  localparam logic [5:0] QUAD_FIRST       = FUSION_FIRST + 6'd2;
  localparam logic [5:0] TAP_FIRST        = QUAD_FIRST;
  localparam logic [5:0] WBAR_CYCLE       = TAP_FIRST + 6'd1;
  localparam logic [5:0] SHIFT_CYCLE      = TAP_FIRST + 6'd2;
  localparam logic [5:0] GUIDE_FIRST      = TAP_FIRST + 6'd3;
  localparam logic [5:0] QUAD_SET         = 6'(QUAD_CYCLE - 2);

  // Register file entries
  localparam logic [3:0] LAYER1_ENTRY     = 4'd12;
  localparam logic [3:0] LAYER2_ENTRY     = 4'd14;
  localparam logic [3:0] WINDOW_ENTRIES   = 4'd6;

  // Flags registered for the cycle they serve
  typedef struct packed {
    logic       acc_enable;
    logic       acc_first;
    logic       hold_copy;
    logic       layer3_load;
    logic       w1_enable;
    logic [3:0] w1_address;
    logic [7:0] w1_byte_enable;
    logic       wbar_load;
    logic       hold_shift;
    logic       residual_high;
    logic       quad_shift;
    logic       luma_load;
    logic [3:0] guide_position;
    logic [3:0] fusion_position;
  } schedule_t;

  // Codes registered two cycles ahead, which the units decode into select flops
  typedef struct packed {
    logic [3:0] r0_address;
    logic [1:0] r1_entry;
    logic       r2_entry;
    logic       operand_port;
    logic [2:0] operand_byte;
    logic       operand_spread;
    logic [1:0] requant_layer;
    logic [3:0] requant_channel;
    logic       tap_valid;
    logic [1:0] tap_position;
  } lookahead_t;

  // Decode the flags of slot cycle c
  function automatic schedule_t schedule(input logic [5:0] c);
    logic [3:0] layer1_channel;
    logic [3:0] layer2_channel;
    logic [1:0] layer3_channel;
    logic [2:0] w1_byte;

    layer1_channel = 4'(c - LAYER1_WRITE);
    layer2_channel = (c == LAST_CYCLE) ? 4'd0 : 4'(c + 6'd1);
    layer3_channel = 2'(c - LAYER3_WRITE);
    schedule = '0;
    schedule.acc_enable = c >= ACC_DELAY && c < 6'(MAC_CYCLES) + ACC_DELAY;
    schedule.acc_first = c == ACC_DELAY || c == LAYER2_FIRST + ACC_DELAY || c == LAYER3_FIRST + ACC_DELAY;
    schedule.hold_copy = c == LAYER2_FIRST + ACC_DELAY || c == LAYER3_FIRST + ACC_DELAY;
    schedule.layer3_load = c == 6'(MAC_CYCLES) + ACC_DELAY;

    // Route requantized bytes through W1
    w1_byte = 3'd0;
    schedule.w1_address = LAYER1_ENTRY;
    if (c >= LAYER1_WRITE && c < LAYER1_WRITE + 6'd16) begin
      schedule.w1_enable = 1'b1;
      schedule.w1_address = LAYER1_ENTRY + {3'd0, layer1_channel[3]};
      w1_byte = layer1_channel[2:0];
    end else if (c == LAST_CYCLE || c < LAYER3_WRITE) begin
      schedule.w1_enable = 1'b1;
      schedule.w1_address = LAYER2_ENTRY + {3'd0, layer2_channel[3]};
      w1_byte = layer2_channel[2:0];
    end else if (c < LAYER3_WRITE + 6'd4) begin
      schedule.w1_enable = 1'b1;
      schedule.w1_address = {3'd0, layer3_channel[1]};
      w1_byte = {2'b11, layer3_channel[0]};
    end
    schedule.w1_byte_enable = 8'd1 << w1_byte;

    // Guide path and fusion
    schedule.wbar_load = c == WBAR_CYCLE;
    schedule.hold_shift = c == SHIFT_CYCLE;
    schedule.residual_high = c == RESIDUAL_READ + 6'd1 || c == RESIDUAL_READ + 6'd3;
    schedule.quad_shift = c >= QUAD_FIRST && c < QUAD_FIRST + 6'd4;
    schedule.luma_load = c == QUAD_FIRST;
    for (int p = 0; p < 4; p++) begin
      schedule.guide_position[p] = c == GUIDE_FIRST + 6'(p);
      schedule.fusion_position[p] = c == FUSION_FIRST + 6'(p);
    end
  endfunction

  // Decode the codes for slot cycle c, two cycles ahead
  function automatic lookahead_t lookahead(input logic [5:0] c, input logic read_buffer);
    logic [3:0] column;

    column = 4'(c / 6'd6);
    lookahead = '0;

    // Read ports and operand source
    lookahead.r0_address = LAYER2_ENTRY;
    lookahead.r1_entry = 2'd3;
    lookahead.operand_byte = 3'(c % 6'd6);
    if (c < LAYER1_WORDS) begin
      lookahead.r0_address = read_buffer ? WINDOW_ENTRIES + column : column;
    end else if (c < LAYER3_FIRST) begin
      lookahead.r1_entry = {1'b0, c >= LAYER2_FIRST + 6'd8};
      lookahead.operand_port = 1'b1;
      lookahead.operand_byte = 3'(c - LAYER2_FIRST);
    end else if (c < 6'(MAC_CYCLES)) begin
      lookahead.operand_byte = 3'(c - LAYER3_FIRST);
      lookahead.operand_spread = 1'b1;
    end
    lookahead.r2_entry = c >= RESIDUAL_READ + 6'd2;

    // Requantizer channel
    if (c >= LAYER1_READ && c < LAYER2_READ) begin
      lookahead.requant_layer = 2'd1;
      lookahead.requant_channel = 4'(c - LAYER1_READ);
    end else if (c >= LAYER2_READ) begin
      lookahead.requant_layer = 2'd2;
      lookahead.requant_channel = 4'(c - LAYER2_READ);
    end else if (c < LAYER3_READ) begin
      lookahead.requant_layer = 2'd2;
      lookahead.requant_channel = 4'(c + (6'(SLOT_CYCLES) - LAYER2_READ));
    end else if (c < LAYER3_READ + 6'd4) begin
      lookahead.requant_layer = 2'd3;
      lookahead.requant_channel = 4'(c - LAYER3_READ);
    end

    // Guide taps
    lookahead.tap_valid = c >= TAP_FIRST && c < TAP_FIRST + 6'd4;
    lookahead.tap_position = 2'(c - TAP_FIRST);
  endfunction

  logic       last_cycle;
  logic [5:0] cycle;
  logic [5:0] cycle_next;
  logic [5:0] cycle_after;
  logic       in_slot;
  logic       write_buffer;
  logic       read_buffer;
  logic [4:0] batch_valid;
  logic       arrive_phase;
  logic [4:0] column;
  schedule_t  now;
  lookahead_t ahead;

  // Count only unstalled cycles of a slot
  assign step = !stall && (in_slot || slot_start);
  assign last_cycle = cycle == LAST_CYCLE;
  assign cycle_next = last_cycle ? '0 : cycle + 6'd1;
  assign cycle_after = (cycle >= LAST_CYCLE - 6'd1) ? cycle - (LAST_CYCLE - 6'd1) : cycle + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      in_slot <= 1'b0;
      write_buffer <= 1'b0;
    end else if (step) begin
      cycle <= cycle_next;
      in_slot <= !last_cycle;
      write_buffer <= write_buffer ^ last_cycle;
    end
  end

  // Latch batch flag and row phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= '0;
      arrive_phase <= 1'b0;
      guide_phase <= 1'b0;
    end else if (step && cycle == '0) begin
      batch_valid <= {batch_valid[3:0], batch};
      arrive_phase <= row_phase;
      guide_phase <= arrive_phase;
    end
  end

  // Register the schedule, reset to wait for cycle 0. A lookahead that
  // lands in the next slot reads the buffer this slot writes.
  assign read_buffer = (cycle >= LAST_CYCLE - 6'd1) ? write_buffer : !write_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= schedule(6'd0);
      ahead <= lookahead(6'd1, 1'b1);
    end else if (step) begin
      now <= schedule(cycle_next);
      ahead <= lookahead(cycle_after, read_buffer);
    end
  end

  assign acc_enable = now.acc_enable;
  assign acc_first = now.acc_first;
  assign hold_copy = now.hold_copy;
  assign layer3_load = now.layer3_load;
  assign w1_enable = now.w1_enable;
  assign w1_address = now.w1_address;
  assign w1_byte_enable = now.w1_byte_enable;
  assign wbar_load = now.wbar_load;
  assign hold_shift = now.hold_shift;
  assign residual_high = now.residual_high;
  assign quad_shift = now.quad_shift;
  assign luma_load = now.luma_load;
  assign guide_position = now.guide_position;
  assign fusion_position = now.fusion_position;
  assign r0_address = ahead.r0_address;
  assign r1_address = {2'b11, ahead.r1_entry};
  assign r2_address = {3'd0, ahead.r2_entry};
  assign operand_port = ahead.operand_port;
  assign operand_byte = ahead.operand_byte;
  assign operand_spread = ahead.operand_spread;
  assign requant_layer = ahead.requant_layer;
  assign requant_channel = ahead.requant_channel;
  assign tap_valid = ahead.tap_valid;
  assign tap_position = ahead.tap_position;

  // Place window slices
  assign column = win_index - {1'b0, tile_id, 1'b0};
  assign w0_enable = win_valid && column < 5'd6;
  assign w0_address = write_buffer ? WINDOW_ENTRIES + column[3:0] : column[3:0];

  always_comb begin
    for (int v = 0; v < 6; v++) begin
      column_load[v] = step && w0_enable && column == 5'(v);
    end
  end

  // Raise quad_valid once per real batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= step && batch_valid[4] && cycle == QUAD_SET + {3'd0, tile_id};
    end
  end

endmodule

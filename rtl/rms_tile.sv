// Remosaic tile
module rms_tile
  import rms_pkg::*;
(
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire  [7:0]   scan_in,
  output wire  [7:0]   scan_out,
  input  wire  [2:0]   ctl_tile_id,
  input  wire          ctl_stall,
  input  wire          ctl_slot_start,
  input  wire          ctl_batch,
  input  wire          ctl_row_phase,
  input  wire          win_valid,
  input  wire  [4:0]   win_index,
  input  wire  [71:0]  win_data,
  input  wire          wgt_param,
  input  wire  [3:0]   wgt_index,
  input  wire  [127:0] wgt_data,
  output wire          quad_valid,
  output wire  [95:0]  quad_data
);

  logic         stall_q;
  logic         slot_start_q;
  logic         batch_q;
  logic         win_valid_q;
  logic         param_q;
  logic         row_phase_q;
  logic [2:0]   tile_id_q;
  logic [4:0]   win_index_q;
  logic [71:0]  win_data_q;
  logic [3:0]   param_index_q;
  logic [127:0] weight_q;

  logic         step;
  logic         w0_enable;
  logic [3:0]   w0_address;
  logic [47:0]  w0_data;
  logic [5:0]   column_load;
  logic [3:0]   r0_address;
  logic [3:0]   r1_address;
  logic [3:0]   r2_address;
  logic [63:0]  r0_data;
  logic [63:0]  r1_data;
  logic [15:0]  r2_data;
  logic         operand_port;
  logic [2:0]   operand_byte;
  logic         operand_spread;
  logic [31:0]  activation;
  logic         acc_enable;
  logic         acc_first;
  logic         hold_copy;
  logic         layer3_load;
  logic [511:0] accumulator;
  logic [511:0] hold;
  logic [1:0]   requant_layer;
  logic [3:0]   requant_channel;
  logic [7:0]   requant_result;
  logic         w1_enable;
  logic [3:0]   w1_address;
  logic [7:0]   w1_byte_enable;
  logic [255:0] m1;
  logic [255:0] m2;
  logic [63:0]  m3;
  logic [79:0]  s1;
  logic [79:0]  s2;
  logic [19:0]  s3;
  logic [255:0] coefficient;
  logic [63:0]  gain;
  logic [11:0]  knee;
  logic [7:0]   slope;
  logic         guide_phase;
  logic         tap_valid;
  logic [1:0]   tap_position;
  logic         wbar_load;
  logic [3:0]   guide_position;
  logic [3:0]   fusion_position;
  logic         residual_high;
  logic         hold_shift;
  logic         quad_shift;
  logic         luma_load;
  logic [47:0]  colour;
  logic [59:0]  guided;
  logic [47:0]  luma;
  logic [7:0]   alpha;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Capture every input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      slot_start_q <= 1'b0;
      batch_q <= 1'b0;
      win_valid_q <= 1'b0;
      param_q <= 1'b0;
    end else begin
      stall_q <= ctl_stall;
      slot_start_q <= ctl_slot_start;
      batch_q <= ctl_batch;
      win_valid_q <= win_valid;
      param_q <= wgt_param;
    end
  end

  always_ff @(posedge clk) begin
    row_phase_q <= ctl_row_phase;
    tile_id_q <= ctl_tile_id;
    win_index_q <= win_index;
    win_data_q <= win_data;
    param_index_q <= wgt_index;
    weight_q <= wgt_data;
  end

  // Slot control
  rms_tile_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_id         (tile_id_q),
    .stall           (stall_q),
    .slot_start      (slot_start_q),
    .batch           (batch_q),
    .row_phase       (row_phase_q),
    .win_valid       (win_valid_q),
    .win_index       (win_index_q),
    .step            (step),
    .w0_enable       (w0_enable),
    .w0_address      (w0_address),
    .column_load     (column_load),
    .r0_address      (r0_address),
    .r1_address      (r1_address),
    .r2_address      (r2_address),
    .operand_port    (operand_port),
    .operand_byte    (operand_byte),
    .operand_spread  (operand_spread),
    .acc_enable      (acc_enable),
    .acc_first       (acc_first),
    .hold_copy       (hold_copy),
    .layer3_load     (layer3_load),
    .requant_layer   (requant_layer),
    .requant_channel (requant_channel),
    .w1_enable       (w1_enable),
    .w1_address      (w1_address),
    .w1_byte_enable  (w1_byte_enable),
    .guide_phase     (guide_phase),
    .tap_valid       (tap_valid),
    .tap_position    (tap_position),
    .wbar_load       (wbar_load),
    .guide_position  (guide_position),
    .fusion_position (fusion_position),
    .residual_high   (residual_high),
    .hold_shift      (hold_shift),
    .quad_shift      (quad_shift),
    .luma_load       (luma_load),
    .quad_valid      (quad_valid)
  );

  // Normalize the slice to INT8, (X >> 4) - 128
  always_comb begin
    for (int u = 0; u < 6; u++) begin
      w0_data[8*u +: 8] = {!win_data_q[12*u + 11], win_data_q[12*u + 4 +: 7]};
    end
  end

  // Register file
  rms_tile_regfile u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .step           (step),
    .w0_enable      (w0_enable),
    .w0_address     (w0_address),
    .w0_data        (w0_data),
    .w1_enable      (w1_enable),
    .w1_address     (w1_address),
    .w1_byte_enable (w1_byte_enable),
    .w1_data        (requant_result),
    .r0_address     (r0_address),
    .r1_address     (r1_address),
    .r2_address     (r2_address),
    .r0_data        (r0_data),
    .r1_data        (r1_data),
    .r2_data        (r2_data)
  );

  // Activation operands
  rms_tile_operand u_operand (
    .clk            (clk),
    .scan_en        (scan_en),
    .step           (step),
    .operand_port   (operand_port),
    .operand_byte   (operand_byte),
    .operand_spread (operand_spread),
    .r0_data        (r0_data),
    .r1_data        (r1_data),
    .activation     (activation)
  );

  // MAC lanes
  for (genvar j = 0; j < MAC_LANES; j++) begin : g_lane
    rms_tile_mac_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .step        (step),
      .acc_enable  (acc_enable),
      .acc_first   (acc_first),
      .hold_copy   (hold_copy),
      .activation  (activation[8*(j % LANE_GROUPS) +: 8]),
      .weight      (weight_q[8*j +: 8]),
      .accumulator (accumulator[32*j +: 32]),
      .hold        (hold[32*j +: 32])
    );
  end

  // Requantizer
  rms_tile_requant u_requant (
    .clk             (clk),
    .scan_en         (scan_en),
    .step            (step),
    .layer3_load     (layer3_load),
    .requant_layer   (requant_layer),
    .requant_channel (requant_channel),
    .hold            (hold),
    .accumulator     (accumulator),
    .m1              (m1),
    .m2              (m2),
    .m3              (m3),
    .s1              (s1),
    .s2              (s2),
    .s3              (s3),
    .result          (requant_result)
  );

  // Parameters, loaded between frames
  rms_tile_params u_params (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (param_q && !stall_q),
    .index       (param_index_q),
    .data        (weight_q),
    .tile_parity (tile_id_q[0]),
    .m1          (m1),
    .m2          (m2),
    .m3          (m3),
    .s1          (s1),
    .s2          (s2),
    .s3          (s3),
    .coefficient (coefficient),
    .gain        (gain),
    .knee        (knee),
    .slope       (slope)
  );

  // Guide path
  rms_tile_guide u_guide (
    .clk            (clk),
    .scan_en        (scan_en),
    .step           (step),
    .column_load    (column_load),
    .win_data       (win_data_q),
    .tile_parity    (tile_id_q[0]),
    .guide_phase    (guide_phase),
    .tap_valid      (tap_valid),
    .tap_position   (tap_position),
    .wbar_load      (wbar_load),
    .hold_shift     (hold_shift),
    .guide_position (guide_position),
    .coefficient    (coefficient),
    .gain           (gain),
    .knee           (knee),
    .slope          (slope),
    .colour         (colour),
    .guided         (guided),
    .luma           (luma),
    .alpha          (alpha)
  );

  // Fusion
  rms_tile_fusion u_fusion (
    .clk             (clk),
    .scan_en         (scan_en),
    .step            (step),
    .hold_shift      (hold_shift),
    .fusion_position (fusion_position),
    .residual_high   (residual_high),
    .r2_data         (r2_data),
    .quad_shift      (quad_shift),
    .luma_load       (luma_load),
    .colour          (colour),
    .guided          (guided),
    .luma            (luma),
    .alpha           (alpha),
    .quad_data       (quad_data)
  );

endmodule

// Fusion and quad output
module rms_tile_fusion (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         step,
  input  wire         hold_shift,
  input  wire  [3:0]  fusion_position,
  input  wire         residual_high,
  input  wire  [15:0] r2_data,
  input  wire         quad_shift,
  input  wire         luma_load,
  input  wire  [47:0] colour,
  input  wire  [59:0] guided,
  input  wire  [47:0] luma,
  input  wire  [7:0]  alpha,
  output wire  [95:0] quad_data
);

  localparam int BATCH_BITS = 164;

  logic                  step_clk;
  logic                  shift_clk;
  logic                  quad_clk;
  logic                  luma_clk;
  logic [BATCH_BITS-1:0] older;
  logic [BATCH_BITS-1:0] oldest;
  logic [47:0]           held_colour;
  logic [59:0]           held_guided;
  logic [47:0]           held_luma;
  logic [7:0]            held_alpha;
  logic [7:0]            residual;
  logic [11:0]           colour_value;
  logic [14:0]           guided_value;
  logic signed [15:0]    fused_next;
  logic signed [15:0]    fused;
  logic signed [15:0]    difference;
  logic signed [15:0]    product_fused;
  logic signed [23:0]    product;
  logic signed [17:0]    scaled;
  logic [11:0]           output_value;
  logic [47:0]           quad_colour;
  logic [47:0]           quad_luma;

  rms_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rms_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (step && hold_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  rms_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (step && quad_shift),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  rms_clock_gate u_luma_gate (
    .clk         (clk),
    .enable      (step && luma_load),
    .test_enable (scan_en),
    .gated_clk   (luma_clk)
  );

  // Hold guide results until the residual is ready
  always_ff @(posedge shift_clk) begin
    older <= {alpha, luma, guided, colour};
    oldest <= older;
  end

  assign {held_alpha, held_luma, held_guided, held_colour} = oldest;

  // Take one residual byte of R2
  always_ff @(posedge step_clk) begin
    residual <= residual_high ? r2_data[15:8] : r2_data[7:0];
  end

  // Add the residual at four times its scale
  always_comb begin
    colour_value = '0;
    guided_value = '0;
    for (int p = 0; p < 4; p++) begin
      colour_value = colour_value | ({12{fusion_position[p]}} & held_colour[12*p +: 12]);
      guided_value = guided_value | ({15{fusion_position[p]}} & held_guided[15*p +: 15]);
    end
  end

  assign fused_next = $signed({guided_value[14], guided_value}) + $signed({{6{residual[7]}}, residual, 2'd0});

  always_ff @(posedge step_clk) begin
    fused <= fused_next;
    difference <= $signed({4'd0, colour_value}) - fused_next;
  end

  // Blend toward the colour-only estimate. F * (256 - alpha) + O * alpha is
  // taken as 256 * F + alpha * (O - F), which needs one multiplier.
  always_ff @(posedge step_clk) begin
    product <= $signed({{8{difference[15]}}, difference}) * $signed({16'd0, held_alpha});
    product_fused <= fused;
  end

  // Round half up and clip
  assign scaled = 18'(($signed({{2{product_fused[15]}}, product_fused, 8'd0}) + $signed({{2{product[23]}}, product}) + 26'sd128) >>> 8);
  assign output_value = scaled[17] ? 12'd0 : ((|scaled[16:12]) ? 12'd4095 : scaled[11:0]);

  always_ff @(posedge quad_clk) begin
    quad_colour <= {output_value, quad_colour[47:12]};
  end

  always_ff @(posedge luma_clk) begin
    quad_luma <= held_luma;
  end

  assign quad_data = {quad_luma, quad_colour};

endmodule

// Requantizer
module rms_tile_requant
  import rms_pkg::*;
(
  input  wire          clk,
  input  wire          scan_en,
  input  wire          step,
  input  wire          layer3_load,
  input  wire  [1:0]   requant_layer,
  input  wire  [3:0]   requant_channel,
  input  wire  [511:0] hold,
  input  wire  [511:0] accumulator,
  input  wire  [255:0] m1,
  input  wire  [255:0] m2,
  input  wire  [63:0]  m3,
  input  wire  [79:0]  s1,
  input  wire  [79:0]  s2,
  input  wire  [19:0]  s3,
  output logic [7:0]   result
);

  localparam int CHANNELS = MAC_LANES;
  localparam int OUTPUTS  = 4;

  logic               step_clk;
  logic               layer3_clk;
  logic [31:0]        layer3 [OUTPUTS];
  logic [CHANNELS-1:0] select1;
  logic [CHANNELS-1:0] select2;
  logic [OUTPUTS-1:0] select3;
  logic               relu_select;
  logic [31:0]        value;
  logic [15:0]        multiplier;
  logic [4:0]         shift;

  logic [31:0]        stage0_value;
  logic [15:0]        stage0_multiplier;
  logic [4:0]         stage0_shift;
  logic               stage0_relu;
  logic signed [39:0] low_product;
  logic signed [39:0] high_product;
  logic signed [39:0] stage1_low;
  logic signed [39:0] stage1_high;
  logic [4:0]         stage1_shift;
  logic               stage1_relu;
  logic               stage1_negative;
  logic [30:0]        rounding;
  logic signed [47:0] stage2_total;
  logic [4:0]         stage2_shift;
  logic               stage2_relu;
  logic [7:0]         shifted;
  logic [47:0]        sign_mask;
  logic               in_range;
  logic [7:0]         saturated;

  rms_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rms_clock_gate u_layer3_gate (
    .clk         (clk),
    .enable      (step && layer3_load),
    .test_enable (scan_en),
    .gated_clk   (layer3_clk)
  );

  // Add the four partial sums of each layer 3 output
  always_ff @(posedge layer3_clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      layer3[o] <= accumulator[128*o +: 32] + accumulator[128*o + 32 +: 32] + accumulator[128*o + 64 +: 32] + accumulator[128*o + 96 +: 32];
    end
  end

  // Decode the channel a cycle early
  always_ff @(posedge step_clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      select1[j] <= requant_layer == 2'd1 && requant_channel == 4'(j);
      select2[j] <= requant_layer == 2'd2 && requant_channel == 4'(j);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      select3[o] <= requant_layer == 2'd3 && requant_channel == 4'(o);
    end
    relu_select <= requant_layer != 2'd3;
  end

  // Read the sum and its parameters
  always_comb begin
    value = '0;
    multiplier = '0;
    shift = '0;
    for (int j = 0; j < CHANNELS; j++) begin
      value = value | ({32{select1[j] || select2[j]}} & hold[32*j +: 32]);
      multiplier = multiplier | ({16{select1[j]}} & m1[16*j +: 16]) | ({16{select2[j]}} & m2[16*j +: 16]);
      shift = shift | ({5{select1[j]}} & s1[5*j +: 5]) | ({5{select2[j]}} & s2[5*j +: 5]);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      value = value | ({32{select3[o]}} & layer3[o]);
      multiplier = multiplier | ({16{select3[o]}} & m3[16*o +: 16]);
      shift = shift | ({5{select3[o]}} & s3[5*o +: 5]);
    end
  end

  always_ff @(posedge step_clk) begin
    stage0_value <= value;
    stage0_multiplier <= multiplier;
    stage0_shift <= shift;
    stage0_relu <= relu_select;
  end

  // Multiply by each multiplier byte
  assign low_product = $signed({{8{stage0_value[31]}}, stage0_value}) * $signed({32'd0, stage0_multiplier[7:0]});
  assign high_product = $signed({{8{stage0_value[31]}}, stage0_value}) * $signed({32'd0, stage0_multiplier[15:8]});

  always_ff @(posedge step_clk) begin
    stage1_low <= low_product;
    stage1_high <= high_product;
    stage1_shift <= stage0_shift;
    stage1_relu <= stage0_relu;
    stage1_negative <= stage0_value[31];
  end

  // Add the halves with the rounding constant 2**(s-1). A negative product
  // takes one less, the ones below bit s-1, which turns the floor of the shift
  // into rounding half away from zero.
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      rounding[i] = stage1_negative ? (5'(i + 1) < stage1_shift) : (5'(i + 1) == stage1_shift);
    end
  end

  always_ff @(posedge step_clk) begin
    stage2_total <= {{8{stage1_low[39]}}, stage1_low} + {stage1_high, 8'd0} + {17'd0, rounding};
    stage2_shift <= stage1_shift;
    stage2_relu <= stage1_relu;
  end

  // Shift, saturate to INT8 and clamp hidden layers at zero. The result fits
  // when bits 47 to s+7 of the sum all equal its sign, which a mask tests
  // beside the shifter.
  assign shifted = 8'(stage2_total >>> stage2_shift);
  assign sign_mask = {48{1'b1}} << (6'd7 + {1'b0, stage2_shift});
  assign in_range = ((stage2_total & sign_mask) == sign_mask) || ((stage2_total & sign_mask) == '0);
  assign saturated = in_range ? shifted : (stage2_total[47] ? 8'h80 : 8'h7f);

  always_ff @(posedge step_clk) begin
    result <= (stage2_relu && saturated[7]) ? 8'h00 : saturated;
  end

endmodule

// MAC lane
module rms_tile_mac_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         step,
  input  wire         acc_enable,
  input  wire         acc_first,
  input  wire         hold_copy,
  input  wire  [7:0]  activation,
  input  wire  [7:0]  weight,
  output logic [31:0] accumulator,
  output logic [31:0] hold
);

  logic               step_clk;
  logic               acc_clk;
  logic               hold_clk;
  logic [7:0]         weight_operand;
  logic signed [15:0] product;
  logic [31:0]        sum;

  rms_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rms_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (step && acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  rms_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step && hold_copy),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Register weight and product
  always_ff @(posedge step_clk) begin
    weight_operand <= weight;
    product <= $signed(activation) * $signed(weight_operand);
  end

  // Accumulate, restarting at the first word of a layer. The restart selects
  // after the adder, which keeps the flag's 512 loads off the carry path.
  assign sum = accumulator + {{16{product[15]}}, product};

  always_ff @(posedge acc_clk) begin
    accumulator <= acc_first ? {{16{product[15]}}, product} : sum;
  end

  // Copy the sum for the requantizer
  always_ff @(posedge hold_clk) begin
    hold <= accumulator;
  end

endmodule

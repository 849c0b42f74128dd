// Lane activation operands
module rms_tile_operand
  import rms_pkg::*;
(
  input  wire         clk,
  input  wire         scan_en,
  input  wire         step,
  input  wire         operand_port,
  input  wire  [2:0]  operand_byte,
  input  wire         operand_spread,
  input  wire  [63:0] r0_data,
  input  wire  [63:0] r1_data,
  output wire  [31:0] activation
);

  logic step_clk;

  rms_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Group g serves lanes g, g+4, g+8 and g+12. In layer 3 it takes byte
  // 4*(g mod 2)+k of R0 (groups 0, 1) or R1 (groups 2, 3), so only group 1
  // ever reads R0 bytes 6 and 7.
  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_group
    localparam int          R0_BYTES    = (g == 1) ? 8 : 6;
    localparam logic        SPREAD_PORT = (g >= 2);
    localparam logic [2:0]  SPREAD_BASE = 3'(4 * (g % 2));

    logic [R0_BYTES-1:0] r0_select;
    logic [7:0]          r1_select;
    logic [7:0]          source;
    logic [7:0]          operand;
    logic [2:0]          spread_byte;

    // Decode the source one cycle early
    assign spread_byte = SPREAD_BASE + {1'b0, operand_byte[1:0]};

    always_ff @(posedge step_clk) begin
      for (int b = 0; b < R0_BYTES; b++) begin
        r0_select[b] <= operand_spread ? (!SPREAD_PORT && spread_byte == 3'(b)) : (!operand_port && operand_byte == 3'(b));
      end
      for (int b = 0; b < 8; b++) begin
        r1_select[b] <= operand_spread ? (SPREAD_PORT && spread_byte == 3'(b)) : (operand_port && operand_byte == 3'(b));
      end
    end

    // Select one byte of R0 or R1
    always_comb begin
      source = '0;
      for (int b = 0; b < R0_BYTES; b++) begin
        source = source | ({8{r0_select[b]}} & r0_data[8*b +: 8]);
      end
      for (int b = 0; b < 8; b++) begin
        source = source | ({8{r1_select[b]}} & r1_data[8*b +: 8]);
      end
    end

    always_ff @(posedge step_clk) begin
      operand <= source;
    end

    assign activation[8*g +: 8] = operand;
  end

endmodule

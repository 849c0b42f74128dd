// Tile register file
module rms_tile_regfile (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         step,
  input  wire         w0_enable,
  input  wire  [3:0]  w0_address,
  input  wire  [47:0] w0_data,
  input  wire         w1_enable,
  input  wire  [3:0]  w1_address,
  input  wire  [7:0]  w1_byte_enable,
  input  wire  [7:0]  w1_data,
  input  wire  [3:0]  r0_address,
  input  wire  [3:0]  r1_address,
  input  wire  [3:0]  r2_address,
  output logic [63:0] r0_data,
  output logic [63:0] r1_data,
  output logic [15:0] r2_data
);

  // Entries 0 to 11 hold two windows in bytes [47:0]. Only entries 0 and 1 carry
  // the residual in [63:48], so the other window entries have no flops there.
  localparam int WINDOW_ENTRIES   = 12;
  localparam int RESIDUAL_ENTRIES = 2;
  localparam int LAYER_FIRST      = 12;
  localparam int LAYER_ENTRIES    = 4;
  localparam int R0_LAYER_ENTRY   = 14;

  wire  [47:0] window   [WINDOW_ENTRIES];
  wire  [15:0] residual [RESIDUAL_ENTRIES];
  wire  [63:0] layer    [LAYER_ENTRIES];

  logic        select_clk;
  logic [11:0] r0_window_select [3];
  logic [2:0]  r0_layer_select;
  logic        r0_high_select;
  logic [2:0]  r1_select [4];
  logic [1:0]  r2_select;

  // W0 writes a normalized slice
  for (genvar e = 0; e < WINDOW_ENTRIES; e++) begin : g_window
    logic        write_clk;
    logic [47:0] value;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (step && w0_enable && w0_address == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= w0_data;
    end

    assign window[e] = value;
  end

  // W1 writes residual bytes
  for (genvar e = 0; e < RESIDUAL_ENTRIES; e++) begin : g_residual
    for (genvar b = 0; b < 2; b++) begin : g_byte
      logic       write_clk;
      logic [7:0] value;

      rms_clock_gate u_gate (
        .clk         (clk),
        .enable      (step && w1_enable && w1_address == 4'(e) && w1_byte_enable[6 + b]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= w1_data;
      end

      assign residual[e][8*b +: 8] = value;
    end
  end

  // W1 writes layer outputs
  for (genvar e = 0; e < LAYER_ENTRIES; e++) begin : g_layer
    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic       write_clk;
      logic [7:0] value;

      rms_clock_gate u_gate (
        .clk         (clk),
        .enable      (step && w1_enable && w1_address == 4'(LAYER_FIRST + e) && w1_byte_enable[b]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= w1_data;
      end

      assign layer[e][8*b +: 8] = value;
    end
  end

  // Decode read addresses a cycle early, one select copy per 16-bit slice
  rms_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        r0_window_select[s][e] <= r0_address == 4'(e);
      end
      r0_layer_select[s] <= r0_address == 4'(R0_LAYER_ENTRY);
    end
    r0_high_select <= r0_address == 4'(R0_LAYER_ENTRY);
    for (int s = 0; s < 4; s++) begin
      r1_select[s][0] <= r1_address == 4'(LAYER_FIRST);
      r1_select[s][1] <= r1_address == 4'(LAYER_FIRST + 1);
      r1_select[s][2] <= r1_address == 4'(LAYER_FIRST + 3);
    end
    for (int e = 0; e < RESIDUAL_ENTRIES; e++) begin
      r2_select[e] <= r2_address == 4'(e);
    end
  end

  // R0 reads windows and the low half of layer 2
  always_comb begin
    r0_data = '0;
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        r0_data[16*s +: 16] = r0_data[16*s +: 16] | ({16{r0_window_select[s][e]}} & window[e][16*s +: 16]);
      end
      r0_data[16*s +: 16] = r0_data[16*s +: 16] | ({16{r0_layer_select[s]}} & layer[R0_LAYER_ENTRY - LAYER_FIRST][16*s +: 16]);
    end
    r0_data[63:48] = {16{r0_high_select}} & layer[R0_LAYER_ENTRY - LAYER_FIRST][63:48];
  end

  // R1 reads layer 1 and the high half of layer 2
  always_comb begin
    r1_data = '0;
    for (int s = 0; s < 4; s++) begin
      r1_data[16*s +: 16] = ({16{r1_select[s][0]}} & layer[0][16*s +: 16])
                          | ({16{r1_select[s][1]}} & layer[1][16*s +: 16])
                          | ({16{r1_select[s][2]}} & layer[3][16*s +: 16]);
    end
  end

  // R2 reads the residual
  always_comb begin
    r2_data = '0;
    for (int e = 0; e < RESIDUAL_ENTRIES; e++) begin
      r2_data = r2_data | ({16{r2_select[e]}} & residual[e]);
    end
  end

endmodule

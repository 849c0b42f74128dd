// Tile parameter registers
module rms_tile_params (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          load,
  input  wire  [3:0]   index,
  input  wire  [127:0] data,
  input  wire          tile_parity,
  output wire  [255:0] m1,
  output wire  [255:0] m2,
  output logic [63:0]  m3,
  output logic [79:0]  s1,
  output logic [79:0]  s2,
  output logic [19:0]  s3,
  output wire  [255:0] coefficient,
  output logic [63:0]  gain,
  output logic [11:0]  knee,
  output logic [7:0]   slope
);

  // Parameter word 56 + index
  localparam int M1_WORD   = 0;
  localparam int M2_WORD   = 2;
  localparam int M3_WORD   = 4;
  localparam int S1_WORD   = 5;
  localparam int S2_WORD   = 6;
  localparam int S3_WORD   = 7;
  localparam int A_WORD    = 8;
  localparam int G_WORD    = 12;
  localparam int BLEND_WORD = 13;
  localparam int GROUPS    = 12;

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;
  logic [127:0]      m1_low;
  logic [127:0]      m1_high;
  logic [127:0]      m2_low;
  logic [127:0]      m2_high;
  logic [127:0]      even_row_coefficient;
  logic [127:0]      odd_row_coefficient;
  logic [31:0]       even_row_gain;
  logic [31:0]       odd_row_gain;

  // Match the word to its register group. A tile keeps the coefficients of
  // phases tile_parity and 2 + tile_parity, indexed by the quad row parity.
  always_comb begin
    group_load[0] = load && index == 4'(M1_WORD);
    group_load[1] = load && index == 4'(M1_WORD + 1);
    group_load[2] = load && index == 4'(M2_WORD);
    group_load[3] = load && index == 4'(M2_WORD + 1);
    group_load[4] = load && index == 4'(M3_WORD);
    group_load[5] = load && index == 4'(S1_WORD);
    group_load[6] = load && index == 4'(S2_WORD);
    group_load[7] = load && index == 4'(S3_WORD);
    group_load[8] = load && index == 4'(A_WORD) + {3'd0, tile_parity};
    group_load[9] = load && index == 4'(A_WORD + 2) + {3'd0, tile_parity};
    group_load[10] = load && index == 4'(G_WORD);
    group_load[11] = load && index == 4'(BLEND_WORD);
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_gate
    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[k]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[k])
    );
  end

  // Requantization multipliers
  always_ff @(posedge group_clk[0]) begin
    m1_low <= data;
  end

  always_ff @(posedge group_clk[1]) begin
    m1_high <= data;
  end

  always_ff @(posedge group_clk[2]) begin
    m2_low <= data;
  end

  always_ff @(posedge group_clk[3]) begin
    m2_high <= data;
  end

  assign m1 = {m1_high, m1_low};
  assign m2 = {m2_high, m2_low};

  always_ff @(posedge group_clk[4]) begin
    m3 <= data[63:0];
  end

  // Requantization shifts, bits [4:0] of each byte
  always_ff @(posedge group_clk[5]) begin
    for (int c = 0; c < 16; c++) begin
      s1[5*c +: 5] <= data[8*c +: 5];
    end
  end

  always_ff @(posedge group_clk[6]) begin
    for (int c = 0; c < 16; c++) begin
      s2[5*c +: 5] <= data[8*c +: 5];
    end
  end

  always_ff @(posedge group_clk[7]) begin
    for (int c = 0; c < 4; c++) begin
      s3[5*c +: 5] <= data[8*c +: 5];
    end
  end

  // Guide coefficients of both row parities
  always_ff @(posedge group_clk[8]) begin
    even_row_coefficient <= data;
  end

  always_ff @(posedge group_clk[9]) begin
    odd_row_coefficient <= data;
  end

  assign coefficient = {odd_row_coefficient, even_row_coefficient};

  assign even_row_gain = tile_parity ? data[63:32] : data[31:0];
  assign odd_row_gain = tile_parity ? data[127:96] : data[95:64];

  always_ff @(posedge group_clk[10]) begin
    gain <= {odd_row_gain, even_row_gain};
  end

  // Blend knee and slope
  always_ff @(posedge group_clk[11]) begin
    knee <= data[11:0];
    slope <= data[23:16];
  end

endmodule

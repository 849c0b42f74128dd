// Guide path
module rms_tile_guide (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          step,
  input  wire  [5:0]   column_load,
  input  wire  [71:0]  win_data,
  input  wire          tile_parity,
  input  wire          guide_phase,
  input  wire          tap_valid,
  input  wire  [1:0]   tap_position,
  input  wire          wbar_load,
  input  wire          hold_shift,
  input  wire  [3:0]   guide_position,
  input  wire  [255:0] coefficient,
  input  wire  [63:0]  gain,
  input  wire  [11:0]  knee,
  input  wire  [7:0]   slope,
  output wire  [47:0]  colour,
  output wire  [59:0]  guided,
  output logic [47:0]  luma,
  output logic [7:0]   alpha
);

  // Window sites that some phase reads, as (row, column)
  localparam int SITES = 24;
  localparam int SITE_ROW    [SITES] = '{0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 5, 5};
  localparam int SITE_COLUMN [SITES] = '{1, 3, 0, 1, 2, 3, 4, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 1, 2, 3, 4, 5, 2, 4};

  // Taps as site numbers, 16 per phase and 4 per position
  localparam int TAP_SITE [64] = '{
    9, 14, 9, 14, 4, 16, 1, 7, 7, 19, 4, 12, 6, 17, 21, 23,
    7, 12, 16, 11, 9, 6, 14, 0, 14, 9, 17, 2, 19, 4, 22, 1,
    4, 1, 19, 22, 9, 6, 14, 0, 14, 9, 17, 2, 16, 7, 11, 12,
    0, 2, 6, 17, 4, 16, 1, 7, 7, 19, 4, 12, 9, 14, 9, 14
  };

  // Sites that tap k reads in some phase and position
  localparam logic [SITES-1:0] TAP_USE [4] = '{
    24'b000010010100001011010001,
    24'b000010110101001011010110,
    24'b011010110100101001010010,
    24'b110000100101100010000111
  };

  // White sites of the central block, and the whites around positions 1 and 2
  localparam int WHITE [8] = '{3, 5, 8, 10, 13, 15, 18, 20};
  localparam int X13 = 5;
  localparam int X22 = 8;
  localparam int X24 = 10;
  localparam int X31 = 13;
  localparam int X33 = 15;
  localparam int X42 = 18;

  wire  [11:0]        site [SITES];
  wire  [SITES-1:0]   tap_select [4];
  logic [5:0]         column_clk;
  logic               step_clk;
  logic               wbar_clk;
  logic               batch_clk;
  logic [1:0]         phase_index;
  logic [7:0]         coefficient_select;
  logic [11:0]        tap_next [4];
  logic [7:0]         coefficient_next [4];
  logic [11:0]        tap [4];
  logic [7:0]         tap_coefficient [4];
  logic [19:0]        product [4];
  logic [15:0]        colour_scaled;
  logic [11:0]        colour_value;
  logic [11:0]        stage_colour;
  logic signed [12:0] stage_difference;
  logic [7:0]         gain_value;
  logic [11:0]        white_value;
  logic [14:0]        guided_value;
  logic [14:0]        white_sum;
  logic [11:0]        wbar;
  logic [11:0]        pair_peak [4];
  logic [11:0]        peak_left;
  logic [11:0]        peak_right;
  logic [11:0]        peak;
  logic [11:0]        excess;
  logic [15:0]        blend;
  logic [11:0]        white1;
  logic [11:0]        white2;

  for (genvar v = 0; v < 6; v++) begin : g_column_gate
    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_load[v]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[v])
    );
  end

  rms_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rms_clock_gate u_wbar_gate (
    .clk         (clk),
    .enable      (step && wbar_load),
    .test_enable (scan_en),
    .gated_clk   (wbar_clk)
  );

  rms_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (step && hold_shift),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  // Keep the raw sites of the window
  for (genvar i = 0; i < SITES; i++) begin : g_site
    logic [11:0] pixel;

    always_ff @(posedge column_clk[SITE_COLUMN[i]]) begin
      pixel <= win_data[12*SITE_ROW[i] +: 12];
    end

    assign site[i] = pixel;
  end

  // Decode taps and coefficients a cycle early. The phase is 2 * row parity
  // + tile parity, and the selects hold it, so no phase mux is in the datapath.
  assign phase_index = {guide_phase, tile_parity};

  for (genvar k = 0; k < 4; k++) begin : g_tap
    for (genvar i = 0; i < SITES; i++) begin : g_site
      if (TAP_USE[k][i]) begin : g_used
        logic selected;

        always_ff @(posedge step_clk) begin
          selected <= tap_valid && TAP_SITE[16*phase_index + 4*tap_position + k] == i;
        end

        assign tap_select[k][i] = selected;
      end else begin : g_unused
        assign tap_select[k][i] = 1'b0;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 4; p++) begin
        coefficient_select[4*r + p] <= tap_valid && guide_phase == r[0] && tap_position == 2'(p);
      end
    end
  end

  // Select taps and coefficients
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_next[k] = '0;
      coefficient_next[k] = '0;
      for (int i = 0; i < SITES; i++) begin
        tap_next[k] = tap_next[k] | ({12{tap_select[k][i]}} & site[i]);
      end
      for (int j = 0; j < 8; j++) begin
        coefficient_next[k] = coefficient_next[k] | ({8{coefficient_select[j]}} & coefficient[32*j + 8*k +: 8]);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 4; k++) begin
      tap[k] <= tap_next[k];
      tap_coefficient[k] <= coefficient_next[k];
    end
  end

  // Multiply the taps
  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= {8'd0, tap[k]} * {12'd0, tap_coefficient[k]};
    end
  end

  // Round, clip and take the colour difference
  assign colour_scaled = 16'(({2'd0, product[0]} + {2'd0, product[1]} + {2'd0, product[2]} + {2'd0, product[3]} + 22'd32) >> 6);
  assign colour_value = (colour_scaled > 16'd4095) ? 12'd4095 : colour_scaled[11:0];

  always_ff @(posedge step_clk) begin
    stage_colour <= colour_value;
    stage_difference <= $signed({1'b0, colour_value}) - $signed({1'b0, wbar});
  end

  // Scale the difference by the gain and add the white
  always_comb begin
    gain_value = '0;
    white_value = '0;
    for (int p = 0; p < 4; p++) begin
      gain_value = gain_value | ({8{guide_position[p] && !guide_phase}} & gain[8*p +: 8]) | ({8{guide_position[p] && guide_phase}} & gain[32 + 8*p +: 8]);
      white_value = white_value | ({12{guide_position[p]}} & luma[12*p +: 12]);
    end
  end

  assign guided_value = 15'(($signed({{9{stage_difference[12]}}, stage_difference}) * $signed({14'd0, gain_value}) + $signed({3'd0, white_value, 7'd0}) + 22'sd64) >>> 7);

  // Store the results of each position
  for (genvar p = 0; p < 4; p++) begin : g_result
    logic        result_clk;
    logic [11:0] colour_result;
    logic [14:0] guided_result;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (step && guide_position[p]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      colour_result <= stage_colour;
      guided_result <= guided_value;
    end

    assign colour[12*p +: 12] = colour_result;
    assign guided[15*p +: 15] = guided_result;
  end

  // Average the central whites
  always_comb begin
    white_sum = '0;
    for (int w = 0; w < 8; w++) begin
      white_sum = white_sum + {3'd0, site[WHITE[w]]};
    end
  end

  always_ff @(posedge wbar_clk) begin
    wbar <= 12'((white_sum + 15'd4) >> 3);
  end

  // Find the white peak and the blend factor over three cycles
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_peak[j] = (site[WHITE[2*j]] > site[WHITE[2*j + 1]]) ? site[WHITE[2*j]] : site[WHITE[2*j + 1]];
    end
  end

  assign peak = (peak_left > peak_right) ? peak_left : peak_right;
  assign blend = 16'(({8'd0, excess} * {12'd0, slope}) >> 4);

  always_ff @(posedge step_clk) begin
    peak_left <= (pair_peak[0] > pair_peak[1]) ? pair_peak[0] : pair_peak[1];
    peak_right <= (pair_peak[2] > pair_peak[3]) ? pair_peak[2] : pair_peak[3];
    excess <= (peak > knee) ? peak - knee : 12'd0;
  end

  // Store white levels and blend factor of the batch
  assign white1 = 12'(({2'd0, site[X13]} + {2'd0, site[X33]} + {2'd0, site[X22]} + {2'd0, site[X24]} + 14'd2) >> 2);
  assign white2 = 12'(({2'd0, site[X22]} + {2'd0, site[X42]} + {2'd0, site[X31]} + {2'd0, site[X33]} + 14'd2) >> 2);

  always_ff @(posedge batch_clk) begin
    luma <= {site[X33], white2, white1, site[X22]};
    alpha <= (blend > 16'd255) ? 8'd255 : blend[7:0];
  end

endmodule

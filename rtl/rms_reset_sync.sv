// Reset synchronizer
module rms_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic rst_n_synced;
  logic functional_mode;

  // Sample the raw reset as data
  rms_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_synced)
  );

  // Bypass in test mode so that scan controls the reset directly
  // The bypass is a kit AND-OR cell, so that synthesis cannot add a consensus term that would let the raw reset
  // reach the registers in functional mode.
  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional_mode),
    .B2(rst_n_synced),
    .Y(rst_n_out)
  );

endmodule

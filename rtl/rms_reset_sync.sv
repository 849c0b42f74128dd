// Reset synchronizer
module rms_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic rst_n_synced;

  // Sample the raw reset as data
  rms_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_synced)
  );

  // Bypass in test mode so that scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule

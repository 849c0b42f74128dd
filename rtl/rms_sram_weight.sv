// Weight store macro wrapper
module rms_sram_weight (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

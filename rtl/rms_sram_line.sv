// Line store macro wrapper
module rms_sram_line (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [10:0] address,
  input  wire [38:0] write_data,
  output wire [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

// Line store macro wrapper
module rms_sram_line (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        ce,
  input  wire        we,
  input  wire [10:0] address,
  input  wire [38:0] write_data,
  output wire [38:0] read_data
);

  // Clock the macro only in cycles that access it
  // Its clock pin draws most of its power, and a macro can stand idle for whole frames at narrow widths.
  wire macro_clk;

  rms_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

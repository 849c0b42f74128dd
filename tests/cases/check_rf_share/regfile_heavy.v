// Tile with its register file holding most of the cell area, for scripts/rf_share.tcl
module rms_tile(clk);
  input clk;
  rms_tile_regfile u_regfile (
    .clk(clk)
  );
endmodule

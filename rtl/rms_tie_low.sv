// Tie-low cell wrapper
module rms_tie_low (
  output wire value
);

  TIELOx1_ASAP7_75t_R u_cell (
    .L(value)
  );

endmodule

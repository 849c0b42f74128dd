// Tie-high cell wrapper
module rms_tie_high (
  output wire value
);

  TIEHIx1_ASAP7_75t_R u_cell (
    .H(value)
  );

endmodule

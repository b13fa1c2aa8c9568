// Behavioural model of the kit's tie-high cell, for simulations run outside sign-off.
module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule

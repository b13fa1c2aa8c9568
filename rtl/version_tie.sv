// One metal-programmable bit: a tie-high and a tie-low cell side by side, the bit on the one that VALUE selects.
module version_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // TIE PAIR
  // Both cells are kept, so that the bit can move to the other one by a change of metal and vias alone.
  logic high;
  logic low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule

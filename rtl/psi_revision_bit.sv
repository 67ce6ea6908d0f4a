// One revision bit from its own pair of tie cells.
// The cell that does not give the bit is kept beside it, so that a later release can
// change the bit in the metal layers alone.
module psi_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule

// One bit of the revision number, from a pair of tie cells that metal can swap
module rxe_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule

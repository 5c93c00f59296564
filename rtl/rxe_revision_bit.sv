// One bit of the revision number, for metal-only changes. The wrapper places one
// tie-high and one tie-low cell of the kit and connects the bit to the one that
// VALUE names. A metal-only change moves the bit's readers to the other cell's
// output; no cell is added, moved or removed. Synthesis and layout keep both cells
// (dont_touch), and layout places them beside the register port's read logic.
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

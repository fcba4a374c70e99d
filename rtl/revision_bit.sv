// One bit of the revision field, taken from a tie cell that a metal change can swap.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in every bit, the unused one too, so that a new revision
  // needs only a change of metal and vias at the driver's input.
  (* keep, dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H(high));
  (* keep, dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_lo (.L(low));

  (* keep, dont_touch = "true" *) BUFx2_ASAP7_75t_R u_drive (
    .A(VALUE ? high : low),
    .Y(value)
  );

endmodule

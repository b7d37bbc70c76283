module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells stay, side by side, so that a metal change can move the bit to
  // the other one without new base layers.
  (* keep *) logic high;
  (* keep *) logic low;

  (* keep *) TIEHIx1_ASAP7_75t_R tie_high (
    .H(high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule

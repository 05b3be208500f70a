// One bit of the metal-programmable version byte
//
// Both tie cells are kept, and the bit's net sits on one of them. A later
// revision moves the net to the other cell in metal alone, so the flow must
// keep the unloaded cell through dead-logic removal and tie repair.
module acm_version_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule

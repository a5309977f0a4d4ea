module stepping_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // One tie cell per bit, so that a metal change can move the bit's connection to the tie of
  // the other value placed beside it.
  if (VALUE) begin : g_cell
    TIEHIx1_ASAP7_75t_L u_stepping (
      .H(value)
    );
  end else begin : g_cell
    TIELOx1_ASAP7_75t_L u_stepping (
      .L(value)
    );
  end

endmodule

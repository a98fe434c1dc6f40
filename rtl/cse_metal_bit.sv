// Metal-programmable constant bit

module cse_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // verilator lint_off UNUSEDSIGNAL
  logic high;
  logic low;
  // verilator lint_on UNUSEDSIGNAL

  // Both cells stay in the base, side by side, so that a change of the M1 and M2 wiring
  // alone moves the bit from one to the other.
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule

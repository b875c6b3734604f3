// ============================================================================
// metal_revision.sv
// Metal revision bits from paired tie cells
// ============================================================================

module metal_revision #(
  parameter int WIDTH = 4
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie-high and a tie-low cell side by side, and reads the
  // tie-low one. A metal-only change moves a bit by moving the read logic's
  // input onto the other cell's output, so both cells are kept, and so is
  // the open wire of the tie-high one. The tie-low cell drives the output
  // itself, because synthesis puts a buffer behind a named wire here.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    (* keep *) logic high;

    (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
      .L (value[bit_index])
    );
  end

endmodule

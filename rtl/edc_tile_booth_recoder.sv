// =============================================================================
// edc_tile_booth_recoder.sv    Radix-4 Booth digits of an 8-bit coefficient
// =============================================================================

module edc_tile_booth_recoder (
  input  logic [7:0]  coefficient,
  output logic [11:0] digits
);

  // ---------------------------------------------------------------------------
  // Digit 0
  // ---------------------------------------------------------------------------

  // The usual selects of digit 0 are coefficient bits 0 and 1 themselves,
  // which would then drive a whole row. Digit 0 is therefore given as three
  // one-hot selects (plus one, minus one, minus two), each a gate of its own.
  assign digits[0] = ~coefficient[1] & coefficient[0];
  assign digits[1] = coefficient[1] & coefficient[0];
  assign digits[2] = coefficient[1] & ~coefficient[0];

  // ---------------------------------------------------------------------------
  // Digits 1 to 3
  // ---------------------------------------------------------------------------

  // Each digit is given as one, two and negative. Negative is cleared for the
  // digit -0 so that the row needs no correction.
  for (genvar i = 1; i < 4; i++) begin : digit
    logic [2:0] group;

    assign group = coefficient[2*i-1 +: 3];

    assign digits[3*i]   = group[1] ^ group[0];
    assign digits[3*i+1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign digits[3*i+2] = group[2] & ~(group[1] & group[0]);
  end

endmodule

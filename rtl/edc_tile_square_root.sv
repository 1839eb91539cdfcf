// =============================================================================
// edc_tile_square_root.sv    Intensity to field mapper
// =============================================================================

module edc_tile_square_root (
  input  logic [7:0] intensity,
  output logic [6:0] field
);

  // ---------------------------------------------------------------------------
  // Table of floor(sqrt(64 I))
  // ---------------------------------------------------------------------------

  function automatic logic [7*256-1:0] root_table();
    logic [7*256-1:0] entry;
    entry = '0;
    for (int i = 0; i < 256; i++) begin
      for (int r = 1; r < 128; r++) begin
        if (r * r <= 64 * i) begin
          entry[7*i +: 7] = 7'(r);
        end
      end
    end
    return entry;
  endfunction

  localparam logic [7*256-1:0] ROOT = root_table();

  assign field = ROOT[7*intensity +: 7];

endmodule

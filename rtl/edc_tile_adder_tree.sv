// =============================================================================
// edc_tile_adder_tree.sv    Carry-save adder tree with final adder
// =============================================================================

module edc_tile_adder_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] row,
  output logic [WIDTH-1:0]           sum
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  // ---------------------------------------------------------------------------
  // Reduction to two rows
  // ---------------------------------------------------------------------------

  // Rows are unsigned and every sum wraps at WIDTH bits, so signed rows must
  // arrive sign-extended or biased to WIDTH.
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] reduction;

  assign reduction[0] = row;

  for (genvar l = 0; l < LEVELS; l++) begin : reduce
    localparam int GROUPS    = rows_at(l) / 3;
    localparam int REMAINING = rows_at(l) % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = reduction[l][3*g];
      assign b = reduction[l][3*g+1];
      assign c = reduction[l][3*g+2];

      assign reduction[l+1][2*g]   = a ^ b ^ c;
      assign reduction[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < REMAINING; r++) begin : pass
      assign reduction[l+1][2*GROUPS+r] = reduction[l][3*GROUPS+r];
    end

    for (genvar r = rows_at(l + 1); r < ROWS; r++) begin : empty
      assign reduction[l+1][r] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Final adder
  // ---------------------------------------------------------------------------

  if (ROWS == 1) begin : single
    assign sum = reduction[LEVELS][0];
  end
  else begin : carry_propagate
    assign sum = reduction[LEVELS][0] + reduction[LEVELS][1];
  end

endmodule

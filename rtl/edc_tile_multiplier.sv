// =============================================================================
// edc_tile_multiplier.sv    Booth multiplier on a recoded 8-bit coefficient
// =============================================================================

module edc_tile_multiplier #(
  parameter int DATA_WIDTH    = 8,
  parameter int PRODUCT_WIDTH = 16
) (
  input  logic [11:0]              digits,
  input  logic [DATA_WIDTH-1:0]    data,
  output logic [PRODUCT_WIDTH-1:0] product
);

  localparam int ROW_WIDTH = DATA_WIDTH + 1;

  // ---------------------------------------------------------------------------
  // Sign bias
  // ---------------------------------------------------------------------------

  // Every row is a signed multiple with its sign bit inverted, which adds
  // 2^(ROW_WIDTH-1) at the row's weight. The bias row takes those amounts
  // back once, so no row needs sign extension.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_bias();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_BIAS = sign_bias();

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [ROW_WIDTH-1:0]          times_one;
  logic [ROW_WIDTH-1:0]          times_two;
  logic [3:0][ROW_WIDTH-1:0]     partial;
  logic [3:0]                    negative;
  logic [4:0][PRODUCT_WIDTH-1:0] row;
  logic [PRODUCT_WIDTH-1:0]      increment;

  assign times_one = {data[DATA_WIDTH-1], data};
  assign times_two = {data, 1'b0};

  // Digit 0: plus one, minus one, minus two
  assign partial[0]  = ({ROW_WIDTH{digits[0]}} & times_one) | ({ROW_WIDTH{digits[1]}} & ~times_one) | ({ROW_WIDTH{digits[2]}} & ~times_two);
  assign negative[0] = digits[1] | digits[2];

  // Digits 1 to 3: one, two, negative
  for (genvar i = 1; i < 4; i++) begin : digit
    assign partial[i]  = (({ROW_WIDTH{digits[3*i]}} & times_one) | ({ROW_WIDTH{digits[3*i+1]}} & times_two)) ^ {ROW_WIDTH{digits[3*i+2]}};
    assign negative[i] = digits[3*i+2];
  end

  for (genvar i = 0; i < 4; i++) begin : shift
    assign row[i] = PRODUCT_WIDTH'({~partial[i][ROW_WIDTH-1], partial[i][ROW_WIDTH-2:0]}) << (2 * i);
  end

  // The increments of the negative rows sit below the lowest bias bit when
  // DATA_WIDTH is 7 or more, so they share the bias row.
  always_comb begin
    increment = '0;
    for (int i = 0; i < 4; i++) begin
      increment[2*i] = negative[i];
    end
  end

  assign row[4] = SIGN_BIAS | increment;

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  edc_tile_adder_tree #(
    .ROWS  (5),
    .WIDTH (PRODUCT_WIDTH)
  ) tree (
    .row (row),
    .sum (product)
  );

endmodule

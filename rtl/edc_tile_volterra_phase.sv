// =============================================================================
// edc_tile_volterra_phase.sv    Volterra drive correction of one sample phase
// =============================================================================

module edc_tile_volterra_phase (
  input  logic             clk,
  input  logic [7:0]       x,
  input  logic [7:0]       x1,
  input  logic [14:0]      x_x,
  input  logic [15:0]      x_x1,
  input  logic [14:0]      x1_x1,
  input  logic [7:0]       offset,
  input  logic [2:1][7:0]  linear,
  input  logic [5:3][11:0] quadratic,
  output logic [7:0]       code
);

  // ---------------------------------------------------------------------------
  // Stage 11: coefficient products
  // ---------------------------------------------------------------------------

  // The quadratic coefficients arrive as Booth digits
  logic [2:1][11:0] linear_digits;
  logic [15:0]      linear_x;
  logic [15:0]      linear_x1;
  logic [21:0]      quadratic_x_x;
  logic [21:0]      quadratic_x_x1;
  logic [21:0]      quadratic_x1_x1;

  for (genvar c = 1; c <= 2; c++) begin : linear_recoder
    edc_tile_booth_recoder recoder (
      .coefficient (linear[c]),
      .digits      (linear_digits[c])
    );
  end

  edc_tile_multiplier #(
    .DATA_WIDTH    (8),
    .PRODUCT_WIDTH (16)
  ) multiplier_1 (
    .digits  (linear_digits[1]),
    .data    (x),
    .product (linear_x)
  );

  edc_tile_multiplier #(
    .DATA_WIDTH    (8),
    .PRODUCT_WIDTH (16)
  ) multiplier_2 (
    .digits  (linear_digits[2]),
    .data    (x1),
    .product (linear_x1)
  );

  edc_tile_multiplier #(
    .DATA_WIDTH    (16),
    .PRODUCT_WIDTH (22)
  ) multiplier_3 (
    .digits  (quadratic[3]),
    .data    ({1'b0, x_x}),
    .product (quadratic_x_x)
  );

  edc_tile_multiplier #(
    .DATA_WIDTH    (16),
    .PRODUCT_WIDTH (22)
  ) multiplier_4 (
    .digits  (quadratic[4]),
    .data    (x_x1),
    .product (quadratic_x_x1)
  );

  edc_tile_multiplier #(
    .DATA_WIDTH    (16),
    .PRODUCT_WIDTH (22)
  ) multiplier_5 (
    .digits  (quadratic[5]),
    .data    ({1'b0, x1_x1}),
    .product (quadratic_x1_x1)
  );

  logic [15:0] stage11_linear_x;
  logic [15:0] stage11_linear_x1;
  logic [21:0] stage11_quadratic_x_x;
  logic [21:0] stage11_quadratic_x_x1;
  logic [21:0] stage11_quadratic_x1_x1;

  always_ff @(posedge clk) begin
    stage11_linear_x        <= linear_x;
    stage11_linear_x1       <= linear_x1;
    stage11_quadratic_x_x   <= quadratic_x_x;
    stage11_quadratic_x_x1  <= quadratic_x_x1;
    stage11_quadratic_x1_x1 <= quadratic_x1_x1;
  end

  // ---------------------------------------------------------------------------
  // Stage 12: sum, rounding, saturation and offset binary
  // ---------------------------------------------------------------------------

  // The rounding half (2048) fills the empty low bits of the offset term
  logic [5:0][24:0]   term;
  logic [24:0]        sum;
  logic signed [12:0] scaled;
  logic [7:0]         limited;

  assign term[0] = {{5{offset[7]}}, offset, 12'h800};
  assign term[1] = {{3{stage11_linear_x[15]}}, stage11_linear_x, 6'b0};
  assign term[2] = {{3{stage11_linear_x1[15]}}, stage11_linear_x1, 6'b0};
  assign term[3] = {{3{stage11_quadratic_x_x[21]}}, stage11_quadratic_x_x};
  assign term[4] = {{3{stage11_quadratic_x_x1[21]}}, stage11_quadratic_x_x1};
  assign term[5] = {{3{stage11_quadratic_x1_x1[21]}}, stage11_quadratic_x1_x1};

  edc_tile_adder_tree #(
    .ROWS  (6),
    .WIDTH (25)
  ) tree (
    .row (term),
    .sum (sum)
  );

  assign scaled = 13'(sum >> 12);

  assign limited = (scaled > 127)  ? 8'h7f :
                   (scaled < -128) ? 8'h80 :
                                     scaled[7:0];

  always_ff @(posedge clk) begin
    code <= {~limited[7], limited[6:0]};
  end

endmodule

// =============================================================================
// edc_tile_fir_phase.sv    Field FIR of one sample phase
// =============================================================================

module edc_tile_fir_phase #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic [TAPS-1:0][6:0] window,
  input  logic [TAPS-1:0][7:0] tap,
  output logic [7:0]           x
);

  // Each product is at most 16,256 in magnitude
  localparam int SUM_WIDTH = (TAPS <= 3) ? 17 : 18;

  // ---------------------------------------------------------------------------
  // Stage 6: tap products
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][14:0] product;
  logic [TAPS-1:0][14:0] stage6_product;

  for (genvar k = 0; k < TAPS; k++) begin : tap_product
    logic [11:0] digits;

    edc_tile_booth_recoder recoder (
      .coefficient (tap[k]),
      .digits      (digits)
    );

    edc_tile_multiplier #(
      .DATA_WIDTH    (8),
      .PRODUCT_WIDTH (15)
    ) multiplier (
      .digits  (digits),
      .data    ({1'b0, window[k]}),
      .product (product[k])
    );
  end

  always_ff @(posedge clk) begin
    stage6_product <= product;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: product sum
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][SUM_WIDTH-1:0] extended;
  logic [SUM_WIDTH-1:0]           sum;
  logic [SUM_WIDTH-1:5]           stage7_sum;

  for (genvar k = 0; k < TAPS; k++) begin : sign_extend
    assign extended[k] = {{(SUM_WIDTH - 15){stage6_product[k][14]}}, stage6_product[k]};
  end

  edc_tile_adder_tree #(
    .ROWS  (TAPS),
    .WIDTH (SUM_WIDTH)
  ) tree (
    .row (extended),
    .sum (sum)
  );

  // Bits below the rounding half cannot carry into x, so they are dropped
  always_ff @(posedge clk) begin
    stage7_sum <= (SUM_WIDTH - 5)'(sum >> 5);
  end

  // ---------------------------------------------------------------------------
  // Stage 8: rounding and saturation
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-7:0] scaled;
  logic [7:0]                  limited;

  // Adding 1 at bit 5 is the 32 of the half-up rounding
  assign scaled = (SUM_WIDTH - 6)'((stage7_sum + 1'b1) >> 1);

  assign limited = (scaled > 127)  ? 8'h7f :
                   (scaled < -128) ? 8'h80 :
                                     scaled[7:0];

  always_ff @(posedge clk) begin
    x <= limited;
  end

endmodule

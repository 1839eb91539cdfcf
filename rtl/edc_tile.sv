// =============================================================================
// edc_tile.sv    Four-phase precompensator tile
// =============================================================================

module edc_tile #(
  parameter  int TAPS = 7,
  localparam int H    = (TAPS - 1) / 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          in_data,
  output logic                 out_valid,
  output logic [31:0]          out_data,
  output logic [7*H-1:0]       prev_field,
  output logic [7*H-1:0]       prev_field_early,
  input  logic [7*H-1:0]       prev_field_in,
  input  logic [7:0]           prev_x_in,
  input  logic [8*TAPS+47:0]   krn_data,
  input  logic                 krn_load,
  input  logic                 krn_swap,
  output logic [7*H-1:0]       next_field,
  output logic [7:0]           next_x,
  input  logic [7*H-1:0]       next_field_in,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and valid pipeline
  // ---------------------------------------------------------------------------

  logic        reset;
  logic [12:2] valid;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[11:2], in_valid};
    end
  end

  assign out_valid = valid[12];

  // ---------------------------------------------------------------------------
  // Kernel registers
  // ---------------------------------------------------------------------------

  logic [3:0][TAPS-1:0][7:0] tap;
  logic [3:0][7:0]           offset;
  logic [3:0][2:1][7:0]      linear;
  logic [3:0][5:3][11:0]     quadratic;

  edc_tile_kernel #(
    .TAPS (TAPS)
  ) kernel (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .krn_data  (krn_data),
    .krn_load  (krn_load),
    .krn_swap  (krn_swap),
    .tap       (tap),
    .offset    (offset),
    .linear    (linear),
    .quadratic (quadratic)
  );

  // ---------------------------------------------------------------------------
  // Stages 2 to 4: input, square root and field delay
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] stage2_intensity;
  logic [3:0][6:0] field;
  logic [3:0][6:0] stage3_field;
  logic [3:0][6:0] stage4_field;

  always_ff @(posedge clk) begin
    stage2_intensity <= in_data;
  end

  for (genvar j = 0; j < 4; j++) begin : mapper
    edc_tile_square_root root (
      .intensity (stage2_intensity[j]),
      .field     (field[j])
    );
  end

  always_ff @(posedge clk) begin
    stage3_field <= field;
    stage4_field <= stage3_field;
  end

  // The early samples leave one stage ahead, because tile 15 takes them from
  // tile 0 as the first samples of the next vector.
  assign prev_field_early = stage3_field[H-1:0];
  assign prev_field       = stage4_field[H-1:0];
  assign next_field       = stage4_field[3:4-H];

  // ---------------------------------------------------------------------------
  // Stage 5: FIR window
  // ---------------------------------------------------------------------------

  logic [2*H+3:0][6:0] stage5_window;

  always_ff @(posedge clk) begin
    stage5_window <= {next_field_in, stage4_field, prev_field_in};
  end

  // ---------------------------------------------------------------------------
  // Stages 6 to 8: field FIR
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] x;

  for (genvar j = 0; j < 4; j++) begin : fir
    edc_tile_fir_phase #(
      .TAPS (TAPS)
    ) phase (
      .clk    (clk),
      .window (stage5_window[j+2*H:j]),
      .tap    (tap[j]),
      .x      (x[j])
    );
  end

  assign next_x = x[3];

  // ---------------------------------------------------------------------------
  // Stages 9 and 10: previous sample, squares and cross products
  // ---------------------------------------------------------------------------

  // Sample 0 is x of the last phase of tile k-1, samples 1 to 4 are this
  // tile's phases, so phase j reads x from sample j+1 and x1 from sample j.
  logic [4:0][7:0]  stage9_sample;
  logic [4:0][14:0] square;
  logic [3:0][15:0] cross_product;
  logic [4:0][7:0]  stage10_sample;
  logic [4:0][14:2] stage10_square;
  logic [3:0][15:0] stage10_cross;

  always_ff @(posedge clk) begin
    stage9_sample <= {x, prev_x_in};
  end

  for (genvar i = 0; i < 5; i++) begin : squarer
    logic [11:0] digits;

    edc_tile_booth_recoder recoder (
      .coefficient (stage9_sample[i]),
      .digits      (digits)
    );

    edc_tile_multiplier #(
      .DATA_WIDTH    (8),
      .PRODUCT_WIDTH (15)
    ) multiplier (
      .digits  (digits),
      .data    (stage9_sample[i]),
      .product (square[i])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : cross_multiplier
    logic [11:0] digits;

    edc_tile_booth_recoder recoder (
      .coefficient (stage9_sample[j+1]),
      .digits      (digits)
    );

    edc_tile_multiplier #(
      .DATA_WIDTH    (8),
      .PRODUCT_WIDTH (16)
    ) multiplier (
      .digits  (digits),
      .data    (stage9_sample[j]),
      .product (cross_product[j])
    );
  end

  // Bit 1 of a square is always 0 and bit 0 is bit 0 of the sample, so
  // only bits 14 to 2 are registered.
  always_ff @(posedge clk) begin
    stage10_sample <= stage9_sample;
    stage10_cross  <= cross_product;
    for (int i = 0; i < 5; i++) begin
      stage10_square[i] <= 13'(square[i] >> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 11 and 12: Volterra correction and output
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : volterra
    edc_tile_volterra_phase phase (
      .clk       (clk),
      .x         (stage10_sample[j+1]),
      .x1        (stage10_sample[j]),
      .x_x       ({stage10_square[j+1], 1'b0, stage10_sample[j+1][0]}),
      .x_x1      (stage10_cross[j]),
      .x1_x1     ({stage10_square[j], 1'b0, stage10_sample[j][0]}),
      .offset    (offset[j]),
      .linear    (linear[j]),
      .quadratic (quadratic[j]),
      .code      (out_data[8*j +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, which connects scan_in and
  // rewires scan_out.
  assign scan_out = '0;

endmodule

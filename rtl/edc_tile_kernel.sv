// =============================================================================
// edc_tile_kernel.sv    Kernel shadow, swap strobe and active registers
// =============================================================================

module edc_tile_kernel #(
  parameter  int TAPS  = 7,
  localparam int WIDTH = 8 * TAPS + 48
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [WIDTH-1:0]          krn_data,
  input  logic                      krn_load,
  input  logic                      krn_swap,
  output logic [3:0][TAPS-1:0][7:0] tap,
  output logic [3:0][7:0]           offset,
  output logic [3:0][2:1][7:0]      linear,
  output logic [3:0][5:3][11:0]     quadratic
);

  // ---------------------------------------------------------------------------
  // Pass-through kernel
  // ---------------------------------------------------------------------------

  localparam int H = (TAPS - 1) / 2;

  localparam logic [8*TAPS-1:0] PASS_TAPS      = (8 * TAPS)'(64) << (8 * H);
  localparam logic [7:0]        PASS_OFFSET    = 8'd0;
  localparam logic [15:0]       PASS_LINEAR    = 16'd64;
  localparam logic [23:0]       PASS_QUADRATIC = 24'd0;
  localparam logic [WIDTH-1:0]  PASS_KERNEL    = {PASS_QUADRATIC, PASS_LINEAR, PASS_OFFSET, PASS_TAPS};

  // The Booth digits of a zero coefficient are all zero
  localparam logic [35:0]       PASS_DIGITS    = 36'd0;

  // ---------------------------------------------------------------------------
  // Shadow register
  // ---------------------------------------------------------------------------

  logic             shadow_clk;
  logic [WIDTH-1:0] shadow;

  // krn_load drives this gate's enable straight from the port, because the
  // shadow must hold the profile in the next cycle. The gate's setup is then
  // part of the port's input budget inside the tile.
  edc_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (krn_load | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow <= PASS_KERNEL;
    end
    else begin
      shadow <= krn_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Quadratic coefficient recoding
  // ---------------------------------------------------------------------------

  // The quadratic products have 16-bit operands, so a coefficient bit that
  // selected their rows through gates would carry too many loads. Their
  // active registers hold the Booth digits, one register for each row select.
  logic [5:3][11:0] quadratic_digits;

  for (genvar c = 3; c <= 5; c++) begin : quadratic_recoder
    edc_tile_booth_recoder recoder (
      .coefficient (shadow[8*TAPS+8*c +: 8]),
      .digits      (quadratic_digits[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Swap strobe pipeline
  // ---------------------------------------------------------------------------

  // New taps are in use two cycles after krn_swap, the product coefficients
  // five cycles and the offset six cycles after the taps. Each copy meets the
  // first vector of the new kernel at the stage that reads it.
  logic [7:1] strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe <= '0;
    end
    else begin
      strobe <= {strobe[6:1], krn_swap};
    end
  end

  logic tap_enable;
  logic coefficient_enable;
  logic offset_enable;

  assign tap_enable         = strobe[1] | reset;
  assign coefficient_enable = strobe[6] | reset;
  assign offset_enable      = strobe[7] | reset;

  // ---------------------------------------------------------------------------
  // Active registers, one set per phase
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : phase
    logic                 tap_clk;
    logic                 coefficient_clk;
    logic                 offset_clk;
    logic [TAPS-1:0][7:0] active_tap;
    logic [2:1][7:0]      active_linear;
    logic [5:3][11:0]     active_quadratic;
    logic [7:0]           active_offset;

    edc_clock_gate tap_gate (
      .clk         (clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    edc_clock_gate coefficient_gate (
      .clk         (clk),
      .enable      (coefficient_enable),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    edc_clock_gate offset_gate (
      .clk         (clk),
      .enable      (offset_enable),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (reset) begin
        active_tap <= PASS_TAPS;
      end
      else begin
        active_tap <= shadow[8*TAPS-1:0];
      end
    end

    always_ff @(posedge coefficient_clk) begin
      if (reset) begin
        active_linear    <= PASS_LINEAR;
        active_quadratic <= PASS_DIGITS;
      end
      else begin
        active_linear    <= shadow[8*TAPS+8 +: 16];
        active_quadratic <= quadratic_digits;
      end
    end

    always_ff @(posedge offset_clk) begin
      if (reset) begin
        active_offset <= PASS_OFFSET;
      end
      else begin
        active_offset <= shadow[8*TAPS +: 8];
      end
    end

    assign tap[j]       = active_tap;
    assign offset[j]    = active_offset;
    assign linear[j]    = active_linear;
    assign quadratic[j] = active_quadratic;
  end

endmodule

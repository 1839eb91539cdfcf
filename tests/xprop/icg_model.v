// =============================================================================
// icg_model.v    Behavioural model of the kit's clock gate
// =============================================================================

// The kit's own model clocks its latch from the delayed signals of a timing
// check, which Icarus leaves undriven, and the cell models written from the
// Liberty leave this cell out. This one is a latch open while CLK is low and
// an AND gate.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// =============================================================================
// edc_reset_sync.sv    Two-stage synchronizer for the reset input
// =============================================================================

module edc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Both edges of rst_n are synchronized, because the kit's scan flip-flops
  // have no asynchronous reset.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n;

endmodule

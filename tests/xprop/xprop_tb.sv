// =============================================================================
// xprop_tb.sv    Control outputs known after reset, from X
// =============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_FALL = 2;
  localparam int RESET_RISE = 18;
  localparam int LAST_CYCLE = RESET_RISE + 40;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic [511:0] smp_data;
  logic         dac_valid;
  logic [511:0] dac_data;
  logic         dac_align;
  logic         pkt_in_valid;
  logic         pkt_in_ready;
  logic [31:0]  pkt_in_data;
  logic         pkt_in_first;
  logic         pkt_in_last;
  logic         pkt_out_valid;
  logic         pkt_out_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_first;
  logic         pkt_out_last;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  always #0.5 clk = ~clk;

  vandalia_edc dut (.*);

  // ---------------------------------------------------------------------------
  // Tile valid outputs
  // ---------------------------------------------------------------------------

  logic [15:0] tile_valid;

  for (genvar k = 0; k < 16; k++) begin : g_probe
    assign tile_valid[k] = dut.g_tile[k].u_tile.out_valid;
  end

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------

  // Inputs are driven at the falling edge. A value read there is the one
  // that the next rising edge samples, which ends the cycle of that number.
  int errors = 0;

  task automatic expect_known(string name, logic [15:0] value, int cycle);
    if ($isunknown(value)) begin
      $display("FAIL cycle %0d: %s is %0b", cycle, name, value);
      errors++;
    end
  endtask

  task automatic expect_low(string name, logic [15:0] value, int cycle);
    if (value !== '0) begin
      $display("FAIL cycle %0d: %s is %0b in reset", cycle, name, value);
      errors++;
    end
  endtask

  initial begin
    rst_n         = 1'bx;
    smp_valid     = 1'b1;
    smp_data      = 'x;
    dac_align     = 1'b0;
    pkt_in_valid  = 1'b0;
    pkt_in_data   = 'x;
    pkt_in_first  = 1'b0;
    pkt_in_last   = 1'b0;
    pkt_out_ready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 8'd0;

    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_FALL) begin
        rst_n = (cycle >= RESET_RISE);
      end

      // In reset
      if (cycle >= RESET_FALL + 6 && cycle <= RESET_RISE + 5) begin
        expect_low("pkt_in_ready", pkt_in_ready, cycle);
        expect_low("pkt_out_valid", pkt_out_valid, cycle);
        expect_low("dac_valid", dac_valid, cycle);
        expect_low("tile out_valid", tile_valid, cycle);
        expect_known("pkt_out_first", pkt_out_first, cycle);
        expect_known("pkt_out_last", pkt_out_last, cycle);
      end

      // After reset
      if (cycle >= RESET_RISE + 6) begin
        expect_known("pkt_in_ready", pkt_in_ready, cycle);
        expect_known("pkt_out_valid", pkt_out_valid, cycle);
        expect_known("pkt_out_first", pkt_out_first, cycle);
        expect_known("pkt_out_last", pkt_out_last, cycle);
        expect_known("dac_valid", dac_valid, cycle);
        expect_known("tile out_valid", tile_valid, cycle);
      end
      if (cycle == RESET_RISE + 6 && pkt_in_ready !== 1'b1) begin
        $display("FAIL cycle %0d: pkt_in_ready is %b, not high after reset", cycle, pkt_in_ready);
        errors++;
      end
    end

    if (dac_valid !== 1'b1) begin
      $display("FAIL dac_valid is %b with smp_valid held high", dac_valid);
      errors++;
    end
    if (errors) begin
      $fatal(1, "FAIL xprop: %0d errors", errors);
    end
    $display("PASS xprop: reset in cycles %0d to %0d, outputs known to cycle %0d",
             RESET_FALL, RESET_RISE - 1, LAST_CYCLE);
    $finish;
  end

endmodule

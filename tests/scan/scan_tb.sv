// =============================================================================
// scan_tb.sv    Shift a random pattern through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int DEPTH  = 32768;

  // ---------------------------------------------------------------------------
  // Level under test
  // ---------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift runs at 100 MHz
  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  vandalia_edc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .dac_valid     (),
    .dac_data      (),
    .dac_align     (1'b0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (),
    .pkt_in_data   ('0),
    .pkt_in_first  (1'b0),
    .pkt_in_last   (1'b0),
    .pkt_out_valid (),
    .pkt_out_ready (1'b0),
    .pkt_out_data  (),
    .pkt_out_first (),
    .pkt_out_last  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  edc_tile dut (
    .clk              (clk),
    .rst              (1'b0),
    .in_valid         (1'b0),
    .in_data          ('0),
    .out_valid        (),
    .out_data         (),
    .prev_field       (),
    .prev_field_early (),
    .prev_field_in    ('0),
    .prev_x_in        ('0),
    .krn_data         ('0),
    .krn_load         (1'b0),
    .krn_swap         (1'b0),
    .next_field       (),
    .next_x           (),
    .next_field_in    ('0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent     [DEPTH];
  logic [CHAINS-1:0] received [DEPTH];

  // Delay and inversion at which chain c repeats what was sent, or -1
  function automatic int delay_of(int chain, int expected_invert);
    for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
      int match = 1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        logic [CHAINS-1:0] now;
        logic [CHAINS-1:0] then;
        now  = received[cycle];
        then = sent[cycle-delay];
        if (now[chain] !== (then[chain] ^ expected_invert[0])) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int longest = 0;
  int errors  = 0;
  int value;
  int found;
  int found_invert;

  // Pattern from a xorshift register, the same in every simulator
  logic [31:0] pattern = 32'h2545_f491;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $fatal(1, "FAIL chain %0d has no traced length", c);
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $fatal(1, "FAIL chain %0d has no traced inversion", c);
      end
      invert[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH) begin
      $fatal(1, "FAIL chains of %0d flops are longer than the bench's %0d cycles", longest, DEPTH);
    end

    // A value read before a rising edge is the one that edge samples, so
    // chain c repeats at cycle t what scan_in carried at cycle t - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      pattern ^= pattern << 13;
      pattern ^= pattern >> 17;
      pattern ^= pattern << 5;
      scan_in = pattern[CHAINS-1:0];
      sent[cycle]     = scan_in;
      received[cycle] = scan_out;
    end

    $display("chain  traced  shifted  inverts  result");
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        found_invert = invert[c] ^ polarity;
        found = delay_of(c, found_invert);
      end
      if (found != length[c] || found_invert != invert[c]) begin
        errors++;
      end
      if (found < 0) begin
        $display("%5d  %6d  %7s  %7s  FAIL", c, length[c], "none", "-");
      end
      else begin
        $display("%5d  %6d  %7d  %7d  %s", c, length[c], found, found_invert,
                 (found == length[c] && found_invert == invert[c]) ? "ok" : "FAIL");
      end
    end

    if (errors) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains", errors, CHAINS);
    end
    $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

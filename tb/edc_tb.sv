// ==============================================================================
// edc_tb.sv    Vandalia-EDC top-level testbench
// ==============================================================================

`timescale 1ns/1ps

module edc_tb;

  import edc_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Clock, ports and design
  // ----------------------------------------------------------------------------

  real period_ns = 1.0;
  logic clk      = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         rst_n         = 1'b0;
  logic         smp_valid     = 1'b0;
  logic [511:0] smp_data      = '0;
  logic         dac_valid;
  logic [511:0] dac_data;
  logic         dac_align     = 1'b0;
  logic         pkt_in_valid  = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_in_data   = '0;
  logic         pkt_in_first  = 1'b0;
  logic         pkt_in_last   = 1'b0;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b1;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_first;
  logic         pkt_out_last;
  logic [7:0]   scan_out;

  vandalia_edc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data),
    .dac_align     (dac_align),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_first  (pkt_in_first),
    .pkt_in_last   (pkt_in_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_first (pkt_out_first),
    .pkt_out_last  (pkt_out_last),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  localparam int MODE_PAM4    = 0;
  localparam int MODE_UNIFORM = 1;
  localparam int MODE_EXTREME = 2;
  localparam int MODE_FULL    = 3;
  localparam int MODE_LEVEL   = 4;
  localparam int MODE_FLAT    = 5;

  localparam int GAP_NONE      = 0;
  localparam int GAP_RANDOM    = 1;
  localparam int GAP_ALTERNATE = 2;
  localparam int GAP_BURST     = 3;
  localparam int GAP_SINGLE    = 4;

  edc_model     model;
  random_source generator;
  string        test_name;
  string        run_names[$];
  int           runs_left   = 0;
  int           run_start   = 0;
  int           seed;
  int           cycle       = 0;
  int           max_cycles  = 6000;
  bit           golden_mode = 1'b0;

  // samples
  int sample_mode     = MODE_PAM4;
  int uniform_percent = 10;
  int sample_level    = 0;
  int gap_mode        = GAP_NONE;
  int gap_percent     = 0;
  int gap_spacing     = 8;
  int valid_force     = 0;
  int burst_left      = 0;
  bit burst_valid     = 1'b1;

  // alignment, reset and outbound ready
  int align_period    = 0;
  int align_offset    = 0;
  bit align_at[int];
  int reset_from[$];
  int reset_to[$];
  int out_stall       = 0;
  int out_force[int];

  // outbound words checked one by one while a test listens
  bit          out_listen = 1'b0;
  logic [33:0] out_expected[$];
  int          out_taken  = 0;
  string       out_case;

  // inbound packet words
  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
    logic [31:0] packet_id;
    logic [15:0] gap;
    logic [3:0]  align_after;
    logic [3:0]  reset_after;
  } inbound_word;

  inbound_word inbound_queue[$];
  inbound_word presented;
  bit          presenting     = 1'b0;
  int          in_word_id     = 0;
  int          next_packet_id = 1;
  int          next_tag       = 0;
  int          first_transfer[int];
  int          last_transfer[int];

  // golden vectors
  localparam int GOLDEN_LINES = 8192;
  logic [551:0] golden_stimulus [GOLDEN_LINES];
  logic [515:0] golden_expect   [GOLDEN_LINES];
  int           golden_cycles = 0;
  int           golden_checked = 0;

  // ----------------------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------------------

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // ----------------------------------------------------------------------------
  // Sample generator
  // ----------------------------------------------------------------------------

  function automatic logic [511:0] sample_vector();
    logic [511:0] vector = '0;
    int           levels[4] = '{18, 72, 150, 238};
    int           mode = sample_mode;
    if (mode == MODE_PAM4 && generator.percent(uniform_percent)) mode = MODE_UNIFORM;
    case (mode)
      MODE_PAM4: begin
        for (int n = 0; n < PHASES; n++) begin
          int level = levels[generator.below(4)] + generator.below(17) - 8;
          if (level < 0) level = 0;
          if (level > 255) level = 255;
          vector[8 * n +: 8] = 8'(level);
        end
      end
      MODE_UNIFORM: for (int i = 0; i < 16; i++) vector[32 * i +: 32] = generator.next();
      MODE_EXTREME: begin
        int pattern = generator.below(8);
        for (int n = 0; n < PHASES; n++) begin
          case (pattern)
            0: vector[8 * n +: 8] = 8'h00;
            1: vector[8 * n +: 8] = 8'hff;
            2: vector[8 * n +: 8] = n[0] ? 8'hff : 8'h00;
            3: vector[8 * n +: 8] = n[1] ? 8'hff : 8'h00;
            4: vector[8 * n +: 8] = generator.percent(50) ? 8'hff : 8'h00;
            5: vector[8 * n +: 8] = generator.percent(50) ? 8'd64 : 8'd63;
            6: vector[8 * n +: 8] = 8'(generator.next());
            default: vector[8 * n +: 8] = (n < 32) ? 8'hff : 8'h01;
          endcase
        end
      end
      MODE_FULL: vector = '1;
      MODE_LEVEL: for (int n = 0; n < PHASES; n++) vector[8 * n +: 8] = 8'(sample_level);
      MODE_FLAT: begin
        if (generator.percent(50)) sample_level = generator.below(256);
        for (int n = 0; n < PHASES; n++) vector[8 * n +: 8] = 8'(sample_level);
      end
      default: vector = '0;
    endcase
    return vector;
  endfunction

  function automatic bit sample_valid(int c);
    if (valid_force >= 0) return valid_force[0];
    case (gap_mode)
      GAP_RANDOM:    return !generator.percent(gap_percent);
      GAP_ALTERNATE: return c[0];
      GAP_SINGLE:    return (c % gap_spacing) != 0;
      GAP_BURST: begin
        if (burst_left == 0) begin
          burst_valid = !burst_valid;
          burst_left  = burst_valid ? 1 + generator.below(20) : 1 + generator.below(12);
        end
        burst_left--;
        return burst_valid;
      end
      default:       return 1'b1;
    endcase
  endfunction

  function automatic bit in_reset_window(int c);
    foreach (reset_from[i]) if (c >= reset_from[i] && c < reset_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------------------

  // Every input is assigned here, once per rising edge, for the cycle that
  // the edge starts. The test sequences only fill the schedules and queues.
  always @(posedge clk) begin : drive
    int  ending;
    int  starting;
    bit  pulse;
    ending   = cycle;
    starting = cycle + 1;
    pulse    = align_at.exists(starting) || (align_period > 0 && starting % align_period == align_offset);

    if (golden_mode) begin
      logic [551:0] line;
      line = (starting < golden_cycles) ? golden_stimulus[starting] : '0;
      if (starting >= golden_cycles) line[551] = 1'b1;
      rst_n        <= line[551];
      smp_valid    <= line[550];
      dac_align    <= line[549];
      pkt_in_valid <= line[547];
      pkt_in_first <= line[546];
      pkt_in_last  <= line[545];
      pkt_in_data  <= line[543:512];
      smp_data     <= line[511:0];
      pkt_out_ready <= 1'b1;
    end
    else begin
      // inbound words
      if (pkt_in_valid && pkt_in_ready) begin
        if (presented.first) first_transfer[int'(presented.packet_id)] = ending;
        if (presented.last) last_transfer[int'(presented.packet_id)] = ending;
        if (presented.align_after == 1) pulse = 1'b1;
        if (presented.align_after > 1) align_at[ending + int'(presented.align_after)] = 1'b1;
        if (presented.reset_after > 0) begin
          reset_from.push_back(ending + int'(presented.reset_after));
          reset_to.push_back(ending + int'(presented.reset_after) + 16);
        end
        presenting = 1'b0;
      end
      if (!presenting && inbound_queue.size() > 0) begin
        if (inbound_queue[0].gap > 0) inbound_queue[0].gap = inbound_queue[0].gap - 1;
        else begin
          presented  = inbound_queue.pop_front();
          presenting = 1'b1;
        end
      end
      pkt_in_valid <= presenting;
      pkt_in_data  <= presenting ? presented.data : generator.next();
      pkt_in_first <= presenting ? presented.first : generator.next() % 2 == 0;
      pkt_in_last  <= presenting ? presented.last : generator.next() % 2 == 0;
      in_word_id   <= presenting ? int'(presented.packet_id) : 0;

      // samples, with noise on the data of vectors that are not valid
      smp_valid <= sample_valid(starting);
      smp_data  <= sample_vector();

      rst_n         <= !in_reset_window(starting);
      dac_align     <= pulse;
      pkt_out_ready <= out_force.exists(starting) ? out_force[starting][0] : !generator.percent(out_stall);
    end
  end

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin : monitor
    port_values p;
    p.rst_n         = rst_n;
    p.smp_valid     = smp_valid;
    p.smp_data      = smp_data;
    p.dac_align     = dac_align;
    p.pkt_in_valid  = pkt_in_valid;
    p.pkt_in_ready  = pkt_in_ready;
    p.pkt_in_data   = pkt_in_data;
    p.pkt_in_first  = pkt_in_first;
    p.pkt_in_last   = pkt_in_last;
    p.pkt_out_valid = pkt_out_valid;
    p.pkt_out_ready = pkt_out_ready;
    p.pkt_out_data  = pkt_out_data;
    p.pkt_out_first = pkt_out_first;
    p.pkt_out_last  = pkt_out_last;
    p.dac_valid     = dac_valid;
    p.dac_data      = dac_data;
    if (out_listen) listen(p);
    model.step(p, in_word_id);

    if (golden_mode) check_golden(cycle, p);

    if (cycle - run_start >= max_cycles) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, max_cycles));
      $finish;
    end
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Golden vectors
  // ----------------------------------------------------------------------------

  task automatic load_golden();
    for (int i = 0; i < GOLDEN_LINES; i++) golden_stimulus[i] = '1;
    $readmemh("tests/cases/model_stim.hex", golden_stimulus);
    $readmemh("tests/cases/model_expect.hex", golden_expect);
    while (golden_cycles < GOLDEN_LINES && golden_stimulus[golden_cycles] !== '1) golden_cycles++;
    if (golden_cycles < 30) fail("golden vectors missing or too short in tests/cases");
    $display("golden vectors: %0d cycles", golden_cycles);
  endtask

  function automatic void check_golden(int c, port_values p);
    logic [515:0] line;
    if (c >= golden_cycles) return;
    line = golden_expect[c];
    if (p.pkt_in_valid && !p.pkt_in_ready) fail("pkt_in_ready low under a golden packet word");
    if (!line[515]) return;
    golden_checked++;
    if (p.dac_valid !== line[514]) fail($sformatf("dac_valid %0d, golden %0d", p.dac_valid, line[514]));
    for (int n = 0; n < PHASES; n++) begin
      if (p.dac_data[8 * n +: 8] !== line[8 * n +: 8]) begin
        fail($sformatf("dac_data phase %0d is %02x, golden %02x", n, p.dac_data[8 * n +: 8], line[8 * n +: 8]));
        return;
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Packets
  // ----------------------------------------------------------------------------

  function automatic int post_words(logic [31:0] words[$], bit firsts[$], bit lasts[$],
                                    int gap = 0, int align_after = 0, int reset_after = 0);
    int id = next_packet_id++;
    foreach (words[i]) begin
      inbound_word word;
      word.data        = words[i];
      word.first       = firsts[i];
      word.last        = lasts[i];
      word.packet_id   = 32'(id);
      word.gap         = (i == 0) ? 16'(gap) : 16'h0;
      word.align_after = (i == words.size() - 1) ? 4'(align_after) : 4'h0;
      word.reset_after = (i == words.size() - 1) ? 4'(reset_after) : 4'h0;
      inbound_queue.push_back(word);
    end
    return id;
  endfunction

  function automatic int post(logic [3:0] opcode, logic [15:0] address, logic [31:0] payload[$],
                              int gap = 0, int align_after = 0, int reset_after = 0);
    logic [31:0] words[$];
    bit          firsts[$];
    bit          lasts[$];
    words.push_back(header(opcode, 4'(next_tag), address));
    next_tag = (next_tag + 1) % 16;
    foreach (payload[i]) words.push_back(payload[i]);
    foreach (words[i]) begin
      firsts.push_back(i == 0);
      lasts.push_back(i == words.size() - 1);
    end
    return post_words(words, firsts, lasts, gap, align_after, reset_after);
  endfunction

  function automatic int post_register_write(logic [15:0] address, logic [31:0] data, int align_after = 0);
    return post(OP_REGISTER_WRITE, address, '{data}, 0, align_after);
  endfunction

  function automatic int post_register_read(logic [15:0] address);
    return post(OP_REGISTER_READ, address, '{});
  endfunction

  function automatic int post_kernel_write(logic [15:0] address, logic [63:0] data, int gap = 0);
    return post(OP_KERNEL_WRITE, address, '{data[31:0], data[63:32]}, gap);
  endfunction

  function automatic int post_kernel_read(logic [15:0] address);
    return post(OP_KERNEL_READ, address, '{});
  endfunction

  function automatic int post_capture_read(logic [15:0] address);
    return post(OP_CAPTURE_READ, address, '{});
  endfunction

  // the report's tag field lies in the ignored bits 27:20
  function automatic int post_report(int index, bit sign, int number, int gap = 0);
    logic [31:0] word = {OP_REPORT, 8'(generator.next()), 4'(number), 3'b000, sign, 12'(index)};
    return post_words('{word}, '{1'b1}, '{1'b1}, gap);
  endfunction

  function automatic bit packet_done(int id);
    return last_transfer.exists(id) && cycle > last_transfer[id] + 1 && !model.outstanding.exists(id);
  endfunction

  task automatic wait_packet(int id);
    int limit = cycle + 3000;
    while (!packet_done(id)) begin
      if (cycle > limit) begin
        fail($sformatf("packet %0d not answered within 3000 cycles", id));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_quiet();
    int limit = cycle + 4000;
    while (inbound_queue.size() > 0 || presenting || model.expected.size() > 0 || model.in_open) begin
      if (cycle > limit) begin
        fail("packet traffic did not drain within 4000 cycles");
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    wait_packet(post_register_write(address, data));
  endtask

  function automatic logic [3:0] status_of(int id);
    return model.response_words.exists(id) ? model.response_words[id][0][23:20] : 4'hx;
  endfunction

  function automatic logic [31:0] data_of(int id);
    return model.response_words.exists(id) ? model.response_words[id][1] : 32'hxxxx_xxxx;
  endfunction

  task automatic expect_status(int id, logic [3:0] status, string what);
    wait_packet(id);
    require(status_of(id) === status, $sformatf("%s answered with status %0d, expected %0d", what, status_of(id), status));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    int id = post_register_read(address);
    wait_packet(id);
    data = model.response_words.exists(id) ? model.response_words[id][1] : '0;
  endtask

  // one register read serves REPORT_COUNT (k = -1) and every tap
  task automatic read_report_state(output logic [31:0] count, output logic [31:0] taps[TAPS]);
    logic [31:0] data;
    for (int k = -1; k < TAPS; k++) begin
      register_read((k < 0) ? REG_REPORT_COUNT : REG_TRAIN_TAP + 16'(k), data);
      if (k < 0) count = data;
      else taps[k] = data;
    end
  endtask

  task automatic kernel_write(int address, logic [63:0] data);
    wait_packet(post_kernel_write(16'(address), data));
  endtask

  task automatic kernel_read(int address);
    wait_packet(post_kernel_read(16'(address)));
  endtask

  task automatic load_profile(int profile, logic [127:0] kernel);
    kernel_write(2 * profile, kernel[63:0]);
    kernel_write(2 * profile + 1, kernel[127:64]);
  endtask

  // returns the cycle in which the write's last word was taken
  task automatic request_swap(int profile, bit immediate, output int taken, input int align_after = 0);
    int id = post_register_write(REG_SWAP_CTRL, {23'h0, immediate, 2'b00, 6'(profile)}, align_after);
    wait_packet(id);
    taken = last_transfer[id];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_swaps_idle();
    while (model.flight_valid || model.pending_valid || model.commit_waiting) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic wait_trainer_idle();
    logic [31:0] status;
    int          tries = 0;
    do begin
      register_read(REG_STATUS, status);
      tries++;
    end while ((status[5] || !model.trainer_settled) && tries < 200);
    require(tries < 200, "trainer stayed busy");
  endtask

  task automatic wait_capture_done();
    logic [31:0] control;
    int          tries = 0;
    do begin
      register_read(REG_CAPTURE_CTRL, control);
      tries++;
    end while ((control[0] || !control[12]) && tries < 200);
    require(tries < 200, "capture did not complete");
  endtask

  task automatic pulse_at(int target);
    align_at[target] = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Kernels
  // ----------------------------------------------------------------------------

  // Kernels are written as seven taps, of which the centre T are used. Bits
  // above the datapath's fields carry noise, which must be ignored.
  function automatic logic [127:0] kernel_of(int taps[7], int coef[6]);
    logic [63:0] low  = '0;
    logic [63:0] high = '0;
    for (int k = 0; k < TAPS; k++) low[8 * k +: 8] = 8'(taps[(7 - TAPS) / 2 + k]);
    for (int k = 0; k < 6; k++) high[8 * k +: 8] = 8'(coef[k]);
    for (int b = 8 * TAPS; b < 64; b++) low[b] = generator.next() % 2 == 1;
    high[63:48] = 16'(generator.next());
    return {high, low};
  endfunction

  localparam int PROFILE_SMOOTH  = 1;
  localparam int PROFILE_SHARP   = 2;
  localparam int PROFILE_OFFSET  = 3;
  localparam int PROFILE_PRODUCT = 4;
  localparam int PROFILE_WIDE    = 5;
  localparam int PROFILE_HIGH    = 63;
  localparam int PROFILE_LOW     = 0;
  localparam int PROFILE_SCRATCH = 40;

  function automatic logic [127:0] profile_kernel(int profile);
    case (profile)
      PROFILE_SMOOTH:  return kernel_of('{2, -5, 12, 50, 11, -4, -2}, '{-2, 60, -7, 3, -2, 1});
      PROFILE_SHARP:   return kernel_of('{-3, 8, -20, 90, -16, 6, -1}, '{4, 70, -12, -5, 6, -3});
      PROFILE_OFFSET:  return kernel_of('{-3, 8, -20, 90, -16, 6, -1}, '{-9, 70, -12, -5, 6, -3});
      PROFILE_PRODUCT: return kernel_of('{-3, 8, -20, 90, -16, 6, -1}, '{4, 58, 9, 7, -8, 4});
      PROFILE_WIDE:    return kernel_of('{6, 12, 12, 10, 12, 8, 4}, '{0, 64, 0, 0, 0, 0});
      PROFILE_HIGH:    return kernel_of('{1, 3, -9, 70, -8, 2, 5}, '{-1, 62, 5, -2, 3, -1});
      PROFILE_LOW:     return kernel_of('{0, 0, 0, 64, 0, 0, 0}, '{6, 64, 0, 0, 0, 0});
      10:        return kernel_of('{127, 127, 127, 127, 127, 127, 127}, '{0, 64, 0, 0, 0, 0});
      11:        return kernel_of('{-128, -128, -128, -128, -128, -128, -128}, '{0, 64, 0, 0, 0, 0});
      12:        return kernel_of('{0, 0, 0, 64, 0, 0, 0}, '{127, 127, 127, 127, 127, 127});
      13:        return kernel_of('{0, 0, 0, 64, 0, 0, 0}, '{-128, -128, -128, -128, -128, -128});
      14:        return kernel_of('{-128, 127, -128, 127, -128, 127, -128}, '{-128, 127, -128, 127, -128, 127});
      15:        return kernel_of('{0, 0, 0, 64, 0, 0, 0}, '{127, 64, 0, 0, 0, 0});
      16:        return kernel_of('{0, 0, 0, 64, 0, 0, 0}, '{-128, 64, 0, 0, 0, 0});
      17:        return kernel_of('{127, -128, 127, -128, 127, -128, 127}, '{0, -128, 127, -128, 127, -128});
      default: begin
        int taps[7];
        int coef[6];
        for (int k = 0; k < 7; k++) taps[k] = generator.below(61) - 30;
        taps[3] = 40 + generator.below(50);
        coef[0] = generator.below(21) - 10;
        coef[1] = 50 + generator.below(30);
        for (int k = 2; k < 6; k++) coef[k] = generator.below(31) - 15;
        return kernel_of(taps, coef);
      end
    endcase
  endfunction

  // Every tap and coefficient draws its own width, so that most kernels mix
  // large and small weights of both signs and most outputs stay inside the
  // limits, where a wrong product bit cannot hide behind saturation.
  function automatic int random_weight();
    int width = generator.below(8);
    return saturate8(generator.below(2 << width) - (1 << width));
  endfunction

  function automatic logic [127:0] random_kernel();
    int taps[7];
    int coef[6];
    foreach (taps[k]) taps[k] = random_weight();
    foreach (coef[k]) coef[k] = random_weight();
    return kernel_of(taps, coef);
  endfunction

  // Moves the sum of weights first to last onto target, keeping each in range.
  function automatic void balance(ref int weights[7], input int first, input int last, input int target);
    int excess = target;
    for (int k = first; k <= last; k++) excess -= weights[k];
    for (int k = first; k <= last; k++) begin
      int room = (excess > 0) ? 127 - weights[k] : -128 - weights[k];
      int change = (excess > 0) ? ((excess < room) ? excess : room) : ((excess > room) ? excess : room);
      weights[k] += change;
      excess     -= change;
    end
  endfunction

  // Full-range taps and coefficients whose sums are small. On a vector of
  // one intensity every product is large, yet x and y stay inside the limits.
  function automatic logic [127:0] balanced_kernel();
    int first_tap = (7 - TAPS) / 2;
    int taps[7];
    int coef[7];
    int coef_out[6];
    foreach (taps[k]) taps[k] = generator.below(256) - 128;
    foreach (coef[k]) coef[k] = generator.below(256) - 128;
    balance(taps, first_tap, first_tap + TAPS - 1, generator.below(129) - 64);
    balance(coef, 1, 2, generator.below(65) - 32);
    balance(coef, 3, 5, generator.below(17) - 8);
    coef[0] = generator.below(81) - 40;
    for (int k = 0; k < 6; k++) coef_out[k] = coef[k];
    return kernel_of(taps, coef_out);
  endfunction

  function automatic int modulo64(int value);
    return ((value % 64) + 64) % 64;
  endfunction

  function automatic int inverse64(int value);
    for (int i = 1; i < 64; i += 2) if (modulo64(i * value) == 1) return i;
    return 0;
  endfunction

  // A kernel and a constant intensity that put every FIR sum and every
  // Volterra sum of a vector on a half-up rounding tie, or one LSB below it.
  // The field and x are odd, so that every product has odd operands.
  function automatic logic [127:0] tie_kernel(output int level);
    int first_tap = (7 - TAPS) / 2;
    int centre    = first_tap + HALF;
    int taps[7];
    int coef[6];
    int field;
    int tap_sum;
    int x;
    int square;
    int quadratic;
    int linear_sum;
    int target;
    int partial;
    int base;
    forever begin
      level = 1 + generator.below(255);
      field = field_of(level);
      if (field % 2 == 0) continue;

      // FIR sum on 32 or 31 modulo 64, through the centre tap
      foreach (taps[k]) taps[k] = random_weight();
      tap_sum = modulo64((generator.percent(50) ? 32 : 31) * inverse64(field)) - (generator.percent(50) ? 64 : 0);
      taps[centre] = tap_sum;
      for (int k = first_tap; k < first_tap + TAPS; k++) if (k != centre) taps[centre] -= taps[k];
      if (taps[centre] < -128 || taps[centre] > 127) continue;
      x = (tap_sum * field + 32) >>> 6;
      if (x % 2 == 0 || x < -128 || x > 127) continue;

      // Volterra sum on 2048 or 2047 modulo 4096, with x1 equal to x
      square = x * x;
      target = generator.percent(50) ? 2048 : 2047;
      coef[3] = random_weight();
      coef[4] = random_weight();
      coef[5] = modulo64(modulo64(target) * inverse64(square) - coef[3] - coef[4]) - (generator.percent(50) ? 64 : 0);
      quadratic  = (coef[3] + coef[4] + coef[5]) * square;
      linear_sum = modulo64(modulo64((target - quadratic) >>> 6) * inverse64(x)) - (generator.percent(50) ? 64 : 0);
      coef[1] = random_weight();
      coef[2] = linear_sum - coef[1];
      if (coef[2] < -128 || coef[2] > 127) begin
        coef[1] = linear_sum / 2;
        coef[2] = linear_sum - coef[1];
      end
      partial = 64 * linear_sum * x + quadratic;
      base    = (partial + 2048) >>> 12;
      coef[0] = generator.below(41) - 20 - base;
      if (coef[0] < -128 || coef[0] > 127) continue;
      return kernel_of(taps, coef);
    end
  endfunction

  task automatic load_library(int profiles[$]);
    foreach (profiles[i]) load_profile(profiles[i], profile_kernel(profiles[i]));
  endtask

  // ----------------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------------

  // rst_n is low in cycles 0 to 9, and traffic starts after a gap long
  // enough to measure the latency
  task automatic bring_up(int traffic_start = 40);
    logic [31:0] id;
    valid_force = 0;
    wait_until(traffic_start - 1);
    valid_force = -1;
    register_read(REG_ID, id);
  endtask

  task automatic finish_run();
    wait_quiet();
    wait_cycles(LATENCY + 8);
    model.report_figures();
    $display("run %s: %0d vectors checked, %0d swaps landed, %0d dropped, %0d captures, %0d packets",
             test_name, model.vectors_checked, model.swaps_landed, model.swaps_dropped,
             model.captures_done, next_packet_id - 1);
    if (!golden_mode && model.vectors_checked < 100) fail("too few output vectors checked");
    if (runs_left > 0) return;
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    int          profiles[$] = '{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_HIGH, PROFILE_LOW};
    int          taken;
    int          end_cycle;
    logic [31:0] data;

    max_cycles = 4200;
    bring_up();
    model.throughput_first = cycle + 1;
    out_stall = 10;
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_HIGH, PROFILE_LOW, 20});
    align_period = 97;
    align_offset = 13;
    end_cycle = 3700;

    while (cycle < end_cycle - 150) begin
      int action = generator.below(10);
      case (action)
        0, 1, 2: begin
          wait_swaps_idle();
          request_swap(profiles[generator.below(profiles.size())], generator.percent(50), taken);
        end
        3: begin
          // deferred swap with a second request queued behind it
          wait_swaps_idle();
          request_swap(profiles[generator.below(profiles.size())], 1'b0, taken);
          request_swap(profiles[generator.below(profiles.size())], generator.percent(50), taken);
        end
        4: begin
          void'(post_register_read(REG_STATUS));
          void'(post_register_read(REG_ACTIVE));
          void'(post_register_read(REG_CAPTURE_CTRL));
        end
        5: begin
          int word = 2 * PROFILE_SCRATCH + generator.below(2);
          void'(post_kernel_write(16'(word), {generator.next(), generator.next()}));
          void'(post_kernel_read(16'(word)));
          void'(post_kernel_read(16'(2 * profiles[generator.below(profiles.size())])));
        end
        6: begin
          if (model.captures_done == 0 && !model.capture_busy()) begin
            register_write(REG_CAPTURE_CTRL, 32'h1);
            wait_capture_done();
            register_write(REG_TRAIN_CTRL, 32'h100 | 32'(20));
            wait_trainer_idle();
          end
          for (int i = 0; i < 12; i++) void'(post_report(generator.below(4096), generator.percent(50), model.window_id));
          void'(post_capture_read(16'(generator.below(1024))));
          wait_trainer_idle();
          for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
          void'(post_register_read(REG_REPORT_COUNT));
        end
        default: wait_cycles(10 + generator.below(40));
      endcase
      wait_quiet();
    end

    wait_until(end_cycle);
    model.throughput_last = cycle;
    wait_cycles(LATENCY + 4);
    if (model.throughput_inputs != model.throughput_last - model.throughput_first + 1)
      fail("workload input was not sustained");
    $display("FIGURE samples_per_cycle %0d",
             PHASES * model.throughput_valid / (model.throughput_last - model.throughput_first + 1));
    require(model.swaps_landed >= 8, "workload landed too few swaps");
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: reset
  // ----------------------------------------------------------------------------

  task automatic reset_for(int first, int length);
    reset_from.push_back(first);
    reset_to.push_back(first + length);
  endtask

  function automatic logic [31:0] reset_value(logic [15:0] address);
    if (address == REG_ID) return {24'h454443, 8'(TAPS)};
    if (address == REG_ACTIVE) return 32'h80;
    if (address == REG_TRAIN_STEP) return 32'h1;
    if (address == REG_TRAIN_TAP + 16'(HALF)) return 32'h40;
    return 32'h0;
  endfunction

  // the profile field of ACTIVE is left open after reset
  function automatic logic [31:0] reset_mask(logic [15:0] address);
    return (address == REG_ACTIVE) ? 32'hffff_ffc0 : 32'hffff_ffff;
  endfunction

  // Moves every register that a reset returns off its reset value, and
  // leaves a swap waiting, one pending and a capture running.
  task automatic leave_reset_values(int captures);
    int          taken;
    logic [31:0] data;
    int          profiles[4]   = '{PROFILE_WIDE, PROFILE_SHARP, PROFILE_SMOOTH, PROFILE_WIDE};
    bit          immediates[4] = '{1'b1, 1'b0, 1'b1, 1'b1};

    register_write(REG_TRAIN_STEP, 32'h6);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    repeat (captures) begin
      register_write(REG_CAPTURE_CTRL, 32'h3);
      wait_capture_done();
    end
    void'(post_report(1000, 1'b1, model.window_id));
    void'(post_report(1001, 1'b0, (model.window_id + 5) % 16));
    void'(post_words('{header(4'hf, 4'h0, 16'h0)}, '{1'b1}, '{1'b1}));
    wait_trainer_idle();

    // one swap lands, then one waits for its pulse and two are dropped
    foreach (profiles[i]) begin
      request_swap(profiles[i], immediates[i], taken);
      if (i == 0) wait_swaps_idle();
    end
    register_write(REG_CAPTURE_CTRL, 32'h3);
    register_read(REG_STATUS, data);
    require(data[8] && (data[2] || data[3]) && data[1],
            $sformatf("STATUS %08x before reset lacks swap_dropped, a capture or a pending swap", data));
  endtask

  // Reset in mid-traffic, then every readable register read back to back
  // from the first cycle after reset, starting with readable[first].
  task automatic read_after_reset(logic [15:0] readable[$], int first);
    int          ids[$];
    int          release_cycle;
    logic [31:0] data;
    logic [15:0] address;

    void'(post_register_read(REG_ACTIVE));
    void'(post_kernel_read(16'(2 * PROFILE_WIDE)));
    void'(post_register_read(REG_REPORT_COUNT));
    while (presenting || inbound_queue.size() > 0) @(negedge clk);
    reset_for(cycle + 1, 12);
    release_cycle = reset_to[$] + 6;
    wait_until(reset_from[$] + 7);
    for (int i = 0; i < readable.size(); i++) ids.push_back(post_register_read(readable[(first + i) % readable.size()]));
    wait_quiet();
    require(first_transfer[ids[0]] == release_cycle,
            $sformatf("first read after reset taken in cycle %0d, expected %0d", first_transfer[ids[0]], release_cycle));
    foreach (ids[i]) begin
      address = readable[(first + i) % readable.size()];
      data    = model.response_words.exists(ids[i]) ? model.response_words[ids[i]][1] : 32'hxxxx_xxxx;
      require(((data ^ reset_value(address)) & reset_mask(address)) === 32'h0,
              $sformatf("register %02x reads %08x after reset, reset value %08x", address, data, reset_value(address)));
    end
  endtask

  task automatic run_reset();
    int          taken;
    int          id;
    int          release_cycle;
    logic [31:0] data;
    logic [15:0] readable[$] = '{REG_ID, REG_STATUS, REG_SWAP_CTRL, REG_ACTIVE, REG_CAPTURE_CTRL, REG_TRAIN_CTRL,
                                 REG_TRAIN_STEP, REG_REPORT_COUNT, REG_PKT_ERRORS};
    int          index;
    int          expected_new[TAPS];
    int          expected_old[TAPS];
    logic [31:0] taps[TAPS];
    bit          stale_taps;

    for (int k = 0; k < TAPS; k++) readable.push_back(REG_TRAIN_TAP + 16'(k));
    max_cycles = 12000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE});
    register_write(REG_TRAIN_STEP, 32'h5);

    // mid-traffic, with a kernel swapped in
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_swaps_idle();
    wait_cycles(30);
    reset_for(cycle + 2, 18);
    wait_until(reset_to[$] + 8);
    register_read(REG_ACTIVE, data);
    register_read(REG_TRAIN_STEP, data);
    register_read(REG_STATUS, data);
    register_read(REG_CAPTURE_CTRL, data);
    register_read(REG_PKT_ERRORS, data);
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);

    // In the middle of a swap, from just before the tap copy in cycle E to
    // just before the offset copy in E+6, with a gap that measures the
    // latency after each reset. The write's last word in cycle w gives
    // E = w+8, and a reset from w+d reaches the control registers in w+d+6.
    for (int d = 1; d <= 7; d++) begin
      if (d == 4 || d == 6) continue;
      id = post(OP_REGISTER_WRITE, REG_SWAP_CTRL, '{32'h100 | 32'((d % 2 == 0) ? PROFILE_SMOOTH : PROFILE_WIDE)}, 0, 0, d);
      wait_packet(id);
      wait_until(reset_to[$] + 8);
      register_read(REG_ACTIVE, data);
      register_read(REG_STATUS, data);
      valid_force = 0;
      wait_cycles(24);
      valid_force = -1;
      wait_cycles(40);
    end

    // a deferred swap with a second one pending, both cancelled
    align_period = 0;
    request_swap(PROFILE_SHARP, 1'b0, taken);
    request_swap(PROFILE_SMOOTH, 1'b1, taken);
    register_read(REG_STATUS, data);
    reset_for(cycle + 2, 12);
    wait_until(reset_to[$] + 8);
    pulse_at(cycle + 4);
    wait_cycles(30);
    register_read(REG_ACTIVE, data);
    register_read(REG_STATUS, data);

    // a running capture and the trainer taps
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_cycles(20);
    reset_for(cycle + 2, 10);
    wait_until(reset_to[$] + 8);
    register_read(REG_CAPTURE_CTRL, data);
    register_read(REG_STATUS, data);
    void'(post_report(100, 1'b1, 0));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);

    // a kernel write cut by reset before its last word
    id = post_words('{header(OP_KERNEL_WRITE, 4'h9, 16'(2 * PROFILE_SCRATCH)), 32'h1234_5678},
                    '{1'b1, 1'b0}, '{1'b0, 1'b0});
    while (presenting || inbound_queue.size() > 0) @(negedge clk);
    wait_cycles(2);
    reset_for(cycle + 1, 14);
    wait_until(reset_from[$] + 7);
    void'(post_words('{32'h9abc_def0}, '{1'b0}, '{1'b1}));
    wait_until(reset_to[$] + 1);
    wait_quiet();
    kernel_write(2 * PROFILE_SCRATCH, 64'h0123_4567_89ab_cdef);
    kernel_read(2 * PROFILE_SCRATCH);
    register_read(REG_PKT_ERRORS, data);

    // a register write whose payload arrives after reset
    id = post_words('{header(OP_REGISTER_WRITE, 4'h3, REG_TRAIN_STEP)}, '{1'b1}, '{1'b0});
    while (presenting || inbound_queue.size() > 0) @(negedge clk);
    wait_cycles(2);
    reset_for(cycle + 1, 14);
    wait_until(reset_from[$] + 7);
    void'(post_words('{32'h0000_0009}, '{1'b0}, '{1'b1}));
    wait_until(reset_to[$] + 1);
    wait_quiet();
    register_read(REG_TRAIN_STEP, data);

    // a response cut by reset
    out_force[cycle + 1] = 0;
    for (int c = cycle + 2; c < cycle + 60; c++) out_force[c] = 0;
    id = post_kernel_read(16'(2 * PROFILE_SCRATCH));
    while (!pkt_out_valid) @(negedge clk);
    out_force[cycle + 1] = 1;
    wait_cycles(3);
    reset_for(cycle + 1, 10);
    wait_until(reset_to[$] + 8);
    for (int c = cycle; c < cycle + 60; c++) out_force.delete(c);

    // an access waiting through reset starts in the first cycle out of it
    reset_for(cycle + 2, 12);
    release_cycle = reset_to[$] + 6;
    wait_until(reset_from[$] + 7);
    id = post_register_read(REG_TRAIN_STEP);
    wait_packet(id);
    require(first_transfer[id] == release_cycle,
            $sformatf("first access after reset taken in cycle %0d, expected %0d", first_transfer[id], release_cycle));

    // the kernel store and a finished window keep their contents
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    reset_for(cycle + 2, 12);
    wait_until(reset_to[$] + 8);
    for (int q = 0; q < 8; q++) void'(post_capture_read(16'(generator.below(1024))));
    void'(post_kernel_read(16'(2 * PROFILE_WIDE + 1)));
    request_swap(PROFILE_WIDE, 1'b1, taken);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    // Reset values from the first cycle after reset, each readable register
    // in turn taken first. Windows 0 and 1 are captured before the first of
    // these resets, and window 0's samples are kept to compare with.
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    require(model.window_id == 0, $sformatf("window before reset numbered %0d, not 0", model.window_id));
    model.keep_window();
    for (int first = 0; first < readable.size(); first++) begin
      leave_reset_values(first == 0);
      read_after_reset(readable, first);
    end

    // A report for window 0 from before the resets, sent once the new
    // window 0 is complete. Its number matches, so the block applies it to
    // samples that the receiver never judged. The index is chosen where the
    // two windows give the taps different signs.
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    index = -1;
    for (int i = 2000; i < 4000 && index < 0; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        int j = i + k - HALF;
        if ((model.kept_sample(j) >= 64) != (model.window_sample(j) >= 64)) index = i;
      end
    end
    require(index >= 0, "no sample differs between the windows before and after reset");
    for (int k = 0; k < TAPS; k++) begin
      int j = index + k - HALF;
      int regressor_new = (model.window_sample(j) >= 64) ? 1 : -1;
      int regressor_old = (model.kept_sample(j) >= 64) ? 1 : -1;
      expected_new[k] = signed_byte(PASS_TAPS, k) - regressor_new;
      expected_old[k] = signed_byte(PASS_TAPS, k) - regressor_old;
    end
    void'(post_report(index, 1'b1, 0));
    wait_trainer_idle();
    read_report_state(data, taps);
    require(data === 32'h0000_0001, $sformatf("REPORT_COUNT %08x for the stale report, expected one applied", data));
    stale_taps = 1;
    for (int k = 0; k < TAPS; k++) begin
      require(taps[k] === 32'(expected_new[k]),
              $sformatf("TRAIN_TAP %0d reads %08x, expected %08x from the new window", k, taps[k],
                        32'(expected_new[k])));
      if (taps[k] !== 32'(expected_old[k])) stale_taps = 0;
    end
    require(!stale_taps, "stale report trained against the window from before reset");
    $display("stale report for window 0 sent at index %0d", index);

    // latency after reset
    valid_force = 0;
    wait_cycles(24);
    valid_force = -1;
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: gaps
  // ----------------------------------------------------------------------------

  task automatic run_gaps();
    int taken;
    max_cycles = 3600;
    bring_up();
    load_library('{PROFILE_SHARP, PROFILE_SMOOTH, 17});
    request_swap(PROFILE_SHARP, 1'b1, taken);

    gap_mode    = GAP_RANDOM;
    gap_percent = 30;
    sample_mode = MODE_UNIFORM;
    wait_cycles(400);
    align_period = 61;
    request_swap(PROFILE_SMOOTH, 1'b0, taken);
    gap_mode = GAP_BURST;
    wait_cycles(400);
    request_swap(17, 1'b1, taken);
    gap_mode = GAP_ALTERNATE;
    wait_cycles(300);

    // one invalid vector between full-intensity vectors
    request_swap(PROFILE_SHARP, 1'b1, taken);
    sample_mode = MODE_FULL;
    gap_mode    = GAP_SINGLE;
    gap_spacing = 5;
    wait_cycles(300);
    gap_spacing = 3;
    sample_mode = MODE_EXTREME;
    wait_cycles(300);

    // a capture stores invalid vectors as zero
    gap_mode    = GAP_RANDOM;
    gap_percent = 40;
    sample_mode = MODE_UNIFORM;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    for (int i = 0; i < 24; i++) void'(post_capture_read(16'(generator.below(1024))));
    wait_quiet();
    gap_mode = GAP_RANDOM;
    wait_cycles(200);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: swaps
  // ----------------------------------------------------------------------------

  task automatic run_swaps();
    int          taken;
    int          pulse;
    logic [31:0] data;

    max_cycles = 4000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_OFFSET, PROFILE_PRODUCT, PROFILE_WIDE, PROFILE_HIGH, PROFILE_LOW, 21, 22, 26, 27});
    sample_mode = MODE_UNIFORM;

    // immediate and deferred, between profiles that differ only in offset or
    // only in product coefficients
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_swaps_idle();
    request_swap(PROFILE_OFFSET, 1'b1, taken);
    wait_swaps_idle();
    request_swap(PROFILE_SHARP, 1'b0, taken);
    pulse_at(cycle + 20);
    wait_swaps_idle();
    request_swap(PROFILE_PRODUCT, 1'b0, taken);
    pulse_at(cycle + 9);
    wait_swaps_idle();
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_swaps_idle();
    request_swap(PROFILE_OFFSET, 1'b0, taken);
    pulse_at(cycle + 30);
    wait_swaps_idle();
    request_swap(PROFILE_PRODUCT, 1'b1, taken);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    // deferred in flight, immediate pending, third dropped
    request_swap(PROFILE_HIGH, 1'b0, taken);
    request_swap(PROFILE_LOW, 1'b1, taken);
    request_swap(PROFILE_WIDE, 1'b1, taken);
    register_read(REG_STATUS, data);
    require(model.swap_dropped, "third request not dropped by the model");
    register_write(REG_STATUS, 32'h100);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 10);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    // two immediate requests back to back
    request_swap(PROFILE_SMOOTH, 1'b1, taken);
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    // a pulse in the cycle before acceptance is used, one two cycles before is not
    request_swap(PROFILE_WIDE, 1'b0, taken, 2);
    wait_swaps_idle();
    request_swap(PROFILE_SMOOTH, 1'b0, taken, 1);
    wait_cycles(30);
    require(model.flight_valid, "deferred swap released by a pulse before its acceptance");
    pulse_at(cycle + 5);
    wait_swaps_idle();

    // Commits issued while a report is applied wait for it, and then queue
    // behind a deferred packet swap.
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    request_swap(PROFILE_WIDE, 1'b0, taken);
    void'(post_report(2047, 1'b1, model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'(26));
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 4);
    wait_swaps_idle();
    kernel_read(2 * 26);
    request_swap(PROFILE_SMOOTH, 1'b0, taken);
    void'(post_report(1000, 1'b0, model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(27));
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 4);
    pulse_at(cycle + 40);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    // a trainer commit queued behind a deferred packet swap
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();
    register_write(REG_TRAIN_STEP, 32'h4);
    void'(post_report(7, 1'b1, 0));
    wait_trainer_idle();
    request_swap(PROFILE_SHARP, 1'b0, taken);
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'(21));
    wait_cycles(COMMIT_BOUND + 4);
    request_swap(PROFILE_WIDE, 1'b1, taken);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 4);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 21);
    kernel_read(2 * 21 + 1);

    // A commit behind two packet requests, the first waiting for its pulse,
    // is refused. Taken again once the swaps have landed, it swaps alone.
    request_swap(PROFILE_HIGH, 1'b0, taken);
    request_swap(PROFILE_SMOOTH, 1'b1, taken);
    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'(22)), 4'h3,
                  "commit behind a waiting swap with the slot full");
    wait_cycles(COMMIT_BOUND + 4);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(22));
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 22);
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: contention
  // ----------------------------------------------------------------------------

  task automatic contend(int count);
    for (int i = 0; i < count; i++) begin
      case (generator.below(4))
        0: void'(post_kernel_read(16'(generator.below(128))));
        1: void'(post_kernel_write(16'(2 * PROFILE_SCRATCH + generator.below(4)), {generator.next(), generator.next()}));
        2: void'(post_kernel_read(16'(2 * PROFILE_SCRATCH + generator.below(4))));
        default: void'(post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH + generator.below(2))));
      endcase
    end
  endtask

  task automatic run_contention();
    int taken;
    int pulse;
    int profiles[$] = '{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_OFFSET};
    max_cycles = 4000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_OFFSET, PROFILE_SCRATCH, PROFILE_SCRATCH + 1});
    sample_mode = MODE_UNIFORM;

    // Deferred swaps released by a pulse in the request's own w+2 or w+1,
    // with packets and trainer loads after them.
    for (int round = 0; round < 6; round++) begin
      request_swap(profiles[round % profiles.size()], 1'b0, taken, (round % 2 == 0) ? 2 : 1);
      contend(8);
      pulse_at(cycle + 6 + generator.below(10));
      wait_quiet();
      wait_swaps_idle();
    end

    // A pending swap is accepted in E+6 of the one before, whatever the
    // packet unit and the trainer are doing, so a dense stream of accesses
    // is laid over that cycle at a different offset in every round.
    for (int round = 0; round < 14; round++) begin
      request_swap(profiles[round % profiles.size()], 1'b0, taken);
      request_swap(profiles[(round + 1) % profiles.size()], round % 3 != 0, taken);
      pulse = cycle + 4 + round % 7;
      pulse_at(pulse);
      if (round % 3 == 0) pulse_at(pulse + 40);
      contend(14);
      wait_quiet();
      wait_swaps_idle();
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: capture and training
  // ----------------------------------------------------------------------------

  // Checks REPORT_COUNT and the taps after one report and one arm, and
  // returns whether the report was applied.
  function automatic bit settle_outcome(bit report_first, int gap, int spacing, logic [31:0] count_before,
                                        logic [31:0] count, logic [31:0] taps[TAPS]);
    bit applied;
    bit early;
    bit late;
    applied = count[15:0] == count_before[15:0] + 16'h1;
    if (model.race_open) begin
      early = model.outcome_matches(1'b0, count, taps);
      late  = model.outcome_matches(1'b1, count, taps);
      require(early || late,
              $sformatf("report %0d cycles before an arm: REPORT_COUNT %08x and taps match neither outcome",
                        spacing, count));
      model.settle_race(late && !early);
    end
    else begin
      require(count === {16'(model.discarded), 16'(model.applied)},
              $sformatf("report %0d cycles %s an arm: REPORT_COUNT %08x, expected %08x",
                        spacing, report_first ? "before" : "after", count, {16'(model.discarded), 16'(model.applied)}));
    end
    require(count[31:16] + count[15:0] == count_before[31:16] + count_before[15:0] + 16'h1,
            $sformatf("REPORT_COUNT went from %08x to %08x, not by exactly one report", count_before, count));
    $display("report %s arm, %0d idle cycles between (%0d asked): %s",
             report_first ? "before" : "after", spacing, gap, applied ? "applied" : "discarded");
    return applied;
  endfunction

  // One report and one immediate arm, gap cycles apart on the inbound
  // stream. Returns the idle cycles seen between the two packets and
  // whether the report was applied.
  task automatic report_and_arm(bit report_first, int gap, int number, output int spacing, output bit applied);
    int          report_id;
    int          arm_id;
    int          index = 700 + 401 * gap;
    bit          sign  = gap % 2 == 1;
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] taps[TAPS];

    // The outcome is taken from the block's own count before and after, so
    // that a model that drifted earlier in the run does not decide it.
    wait_quiet();
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count_before);
    model.race_watch = 1;
    if (report_first) begin
      report_id = post_report(index, sign, number);
      arm_id    = post(OP_REGISTER_WRITE, REG_CAPTURE_CTRL, '{32'h3}, gap);
    end
    else begin
      arm_id    = post(OP_REGISTER_WRITE, REG_CAPTURE_CTRL, '{32'h3});
      report_id = post_report(index, sign, number, gap);
    end
    wait_packet(arm_id);
    wait_packet(report_id);
    spacing = report_first ? first_transfer[arm_id] - last_transfer[report_id] - 1
                           : first_transfer[report_id] - last_transfer[arm_id] - 1;
    wait_capture_done();
    wait_trainer_idle();

    // The first read decides which outcome stands, and the model checks the
    // second against it.
    for (int pass = 0; pass < 2; pass++) begin
      read_report_state(count, taps);
      model.race_watch = 0;
      if (pass == 0)
        applied = settle_outcome(report_first, gap, spacing, count_before, count, taps);
    end
  endtask

  task automatic run_capture_lms();
    int          taken;
    logic [31:0] data;
    int          edges[$] = '{0, 1, 2, 4093, 4094, 4095};
    int          number;
    int          spacing;
    bit          outcome;
    int          first_applied  = -1;
    int          last_discarded = -1;

    max_cycles = 12000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, 10, 11, 23, 24, 28});
    sample_mode = MODE_UNIFORM;
    gap_mode    = GAP_RANDOM;
    gap_percent = 5;

    // deferred capture and its read-back
    register_write(REG_TRAIN_STEP, 32'h3);
    register_write(REG_CAPTURE_CTRL, 32'h1);
    register_read(REG_CAPTURE_CTRL, data);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 30);
    wait_capture_done();
    register_read(REG_STATUS, data);
    for (int q = 0; q < 8; q++) void'(post_capture_read(16'(q)));
    for (int q = 0; q < 16; q++) void'(post_capture_read(16'(generator.below(1024))));
    void'(post_capture_read(16'd1023));
    wait_quiet();

    // training from reports, with the window edges
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();
    foreach (edges[i]) void'(post_report(edges[i], i % 2 == 0, 0));
    for (int i = 0; i < 24; i++) void'(post_report(generator.below(4096), generator.percent(50), 0));
    wait_trainer_idle();
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);
    register_read(REG_REPORT_COUNT, data);

    // Stale reports: one for a number that was never captured, then one for
    // the old window arriving during a new capture. A report that arrives
    // during a capture is held to its end, so one for the new capture counts.
    void'(post_report(300, 1'b1, 5));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    void'(post_report(400, 1'b0, number - 1));
    void'(post_capture_read(16'd5));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    void'(post_report(500, 1'b1, number));
    void'(post_report(501, 1'b1, number));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);
    register_read(REG_CAPTURE_CTRL, data);
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);

    // commit, deferred, to a fresh profile
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(23));
    wait_cycles(COMMIT_BOUND + 4);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 6);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 23);
    wait_cycles(40);

    // commit, immediate, with no swap in flight
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'(28));
    wait_cycles(COMMIT_BOUND + 20);
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 28);

    // trainer taps driven into both limits
    register_write(REG_TRAIN_STEP, 32'hf);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'd10);
    wait_trainer_idle();
    for (int i = 0; i < 40; i++) void'(post_report(64 * i + 7, 1'b1, model.window_id));
    wait_trainer_idle();
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'd11);
    wait_trainer_idle();
    for (int i = 0; i < 40; i++) void'(post_report(64 * i + 9, 1'b0, model.window_id));
    wait_trainer_idle();
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);
    register_read(REG_REPORT_COUNT, data);

    // Cancel a running capture and an armed one. The window stays invalid, so
    // a report for it is discarded.
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_cycles(20);
    register_write(REG_CAPTURE_CTRL, 32'h0);
    register_read(REG_CAPTURE_CTRL, data);
    register_read(REG_STATUS, data);
    register_write(REG_CAPTURE_CTRL, 32'h1);
    register_read(REG_STATUS, data);
    register_write(REG_CAPTURE_CTRL, 32'h0);
    pulse_at(cycle + 3);
    wait_cycles(90);
    register_read(REG_CAPTURE_CTRL, data);
    void'(post_report(600, 1'b1, model.window_id));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);

    // a deferred capture takes a pulse in cycle w+2, not one in w+1
    wait_packet(post(OP_REGISTER_WRITE, REG_CAPTURE_CTRL, '{32'h1}, 0, 2));
    wait_capture_done();
    for (int q = 0; q < 4; q++) void'(post_capture_read(16'(16 * q + generator.below(16))));
    wait_packet(post(OP_REGISTER_WRITE, REG_CAPTURE_CTRL, '{32'h1}, 0, 1));
    wait_cycles(20);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 5);
    wait_capture_done();
    for (int q = 0; q < 4; q++) void'(post_capture_read(16'(16 * q + generator.below(16))));

    // immediate capture, then commit that swaps at the next pulse
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    for (int q = 0; q < 12; q++) void'(post_capture_read(16'(generator.below(1024))));
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    for (int i = 0; i < 10; i++) void'(post_report(generator.below(4096), generator.percent(50), model.window_id));
    wait_trainer_idle();
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(24));
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 2);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);

    register_write(REG_TRAIN_STEP, 32'h3);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));

    // Report and immediate arm 0 to 6 cycles apart, in both orders. With the
    // report first, it is compared when the trainer reads the buffer, and the
    // interface gives no cycle for that read, so either outcome may stand at
    // each gap. Once a gap lets the report through, every longer gap must
    // too. With the arm first the report waits for the new window, so one for
    // the old window is discarded and one for the new window is applied.
    // Rounds 0 to 6 send the report first, and each later pair of rounds
    // sends the old and then the new window's report behind the arm.
    for (int round = 0; round < 21; round++) begin
      bit report_first = round < 7;
      bit new_window   = !report_first && round % 2 == 0;
      int gap          = report_first ? round : (round - 7) / 2;

      number = new_window ? model.next_id : model.window_id;
      report_and_arm(report_first, gap, number, spacing, outcome);
      if (!report_first)
        require(outcome == new_window,
                $sformatf("report for the %s window %s %0d cycles after an arm", new_window ? "new" : "old",
                          outcome ? "applied" : "discarded", spacing));
      else if (outcome)
        first_applied = (first_applied < 0 || spacing < first_applied) ? spacing : first_applied;
      else
        last_discarded = (spacing > last_discarded) ? spacing : last_discarded;
    end
    require(first_applied < 0 || last_discarded < first_applied,
            $sformatf("report before an arm applied at %0d idle cycles but discarded at %0d",
                      first_applied, last_discarded));
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: packets
  // ----------------------------------------------------------------------------

  task automatic malformed(logic [31:0] words[$], bit firsts[$], bit lasts[$]);
    logic [31:0] data;
    void'(post_words(words, firsts, lasts));
    register_read(REG_PKT_ERRORS, data);
  endtask

  localparam int HELD_KERNEL   = 0;
  localparam int HELD_REGISTER = 1;
  localparam int HELD_CAPTURE  = 2;
  localparam int HELD_WRITE    = 3;

  localparam logic [15:0] HELD_WRITE_WORD = 16'd100;
  localparam logic [63:0] HELD_WRITE_DATA = 64'h0123_4567_89ab_cdef;

  function automatic logic [31:0] window_word(int address);
    logic [31:0] word;
    require(model.buffer_known[address / 16], "bench scenario: capture read of an unknown window word");
    for (int j = 0; j < 4; j++) word[8 * j +: 8] = model.buffer[address / 16][4 * (address % 16) + j];
    return word;
  endfunction

  // Called from the monitor ahead of the model, so that a wrong word is
  // reported here first.
  function automatic void listen(port_values p);
    logic [33:0] word = {p.pkt_out_first, p.pkt_out_last, p.pkt_out_data};
    logic [33:0] want;
    if (!(p.pkt_out_valid === 1'b1 && p.pkt_out_ready === 1'b1)) return;
    if (out_taken >= out_expected.size()) begin
      fail($sformatf("%s: word %0d (%08x first %0d last %0d) taken after the last", out_case, out_taken,
                     word[31:0], word[33], word[32]));
    end
    else begin
      want = out_expected[out_taken];
      if (word !== want)
        fail($sformatf("%s: word %0d is %08x first %0d last %0d, expected %08x first %0d last %0d", out_case,
                       out_taken, word[31:0], word[33], word[32], want[31:0], want[33], want[32]));
    end
    out_taken++;
  endfunction

  // A read or a kernel write, then an error report, all taken with
  // pkt_out_ready low. Ready stays low until cycle w+start, w being the cycle
  // of the report's last word, and is then high, or high every other cycle
  // when toggle is set.
  task automatic held_behind_report(int kind, int start, bit toggle);
    string       names[4] = '{"kernel read", "register read", "capture read", "kernel write"};
    string       pattern  = toggle ? ", toggling" : "";
    int          saved    = out_stall;
    logic [3:0]  tag      = 4'(next_tag);
    logic [31:0] words[$];
    int          report_id;
    int          limit;
    int          from;

    wait_quiet();
    out_stall = 100;
    wait_cycles(2);

    case (kind)
      HELD_KERNEL: begin
        void'(post_kernel_read(16'd5));
        words = '{response_header(OP_KERNEL_READ, tag, 4'h0, 16'd5), 32'h5566_7788, 32'h1122_3344};
      end
      HELD_REGISTER: begin
        void'(post_register_read(REG_ID));
        words = '{response_header(OP_REGISTER_READ, tag, 4'h0, REG_ID), {24'h454443, 8'(TAPS)}};
      end
      HELD_CAPTURE: begin
        void'(post_capture_read(16'd517));
        words = '{response_header(OP_CAPTURE_READ, tag, 4'h0, 16'd517), window_word(517)};
      end
      default: begin
        void'(post_kernel_write(HELD_WRITE_WORD, HELD_WRITE_DATA));
        words = '{response_header(OP_KERNEL_WRITE, tag, 4'h0, HELD_WRITE_WORD)};
      end
    endcase
    report_id = post_report(100, 1'b1, model.window_id);

    out_case = $sformatf("%s held behind a report, ready from w+%0d%s", names[kind], start, pattern);
    out_expected.delete();
    foreach (words[i]) out_expected.push_back({i == 0, i == words.size() - 1, words[i]});
    out_taken  = 0;
    out_listen = 1'b1;

    // Ready is driven a cycle ahead, so the start is two cycles after the
    // report's last word at the earliest.
    limit = cycle + 40;
    while (!last_transfer.exists(report_id) && cycle < limit) @(negedge clk);
    if (!last_transfer.exists(report_id)) begin
      fail($sformatf("bench scenario: %s, report not taken while the response waited", out_case));
      from = cycle + 2;
    end
    else from = last_transfer[report_id] + start;
    for (int c = from; c < from + 20; c++) out_force[c] = toggle ? int'((c - from) % 2 == 0) : 1;
    wait_until(from + 20);

    out_listen = 1'b0;
    require(out_taken == out_expected.size(),
            $sformatf("%s: %0d words taken, expected %0d", out_case, out_taken, out_expected.size()));
    for (int c = from; c < from + 20; c++) out_force.delete(c);
    out_stall = saved;
    wait_quiet();
  endtask

  task automatic run_packets();
    logic [31:0] data;
    logic [15:0] unmapped[$] = '{16'h09, 16'h0f, REG_TRAIN_TAP + 16'(TAPS), 16'h1f, 16'h20, 16'h100, 16'hffff};
    logic [15:0] readable[$] = '{REG_ID, REG_STATUS, REG_SWAP_CTRL, REG_ACTIVE, REG_CAPTURE_CTRL,
                                 REG_TRAIN_CTRL, REG_TRAIN_STEP, REG_REPORT_COUNT, REG_PKT_ERRORS};
    int          ends[$]     = '{0, 1, 2, 3, 64, 125, 126, 127};

    max_cycles = 4000;
    bring_up();
    out_stall = 40;

    // every register, and the unmapped addresses
    foreach (readable[i]) void'(post_register_read(readable[i]));
    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
    foreach (unmapped[i]) void'(post_register_read(unmapped[i]));
    foreach (unmapped[i]) void'(post_register_write(unmapped[i], generator.next()));
    void'(post_register_write(REG_TRAIN_STEP, 32'hffff_fff7));
    void'(post_register_read(REG_TRAIN_STEP));
    wait_quiet();

    // kernel store, both ends and beyond
    foreach (ends[i]) void'(post_kernel_write(16'(ends[i]), {generator.next(), generator.next()}));
    for (int a = 0; a < 128; a += 9) void'(post_kernel_write(16'(a), {generator.next(), generator.next()}));
    for (int a = 0; a < 128; a += 9) void'(post_kernel_read(16'(a)));
    foreach (ends[i]) void'(post_kernel_read(16'(ends[i])));
    void'(post_kernel_write(16'd128, 64'h1111_2222_3333_4444));
    void'(post_kernel_write(16'hffff, 64'h5555_6666_7777_8888));
    void'(post_kernel_read(16'd128));
    void'(post_kernel_read(16'hffff));
    void'(post_kernel_read(16'd127));
    void'(post_capture_read(16'd1024));
    void'(post_capture_read(16'hffff));
    wait_quiet();

    // heavy backpressure with a long queue of requests
    out_stall = 85;
    for (int i = 0; i < 40; i++) begin
      case (generator.below(4))
        0: void'(post_register_read(readable[generator.below(readable.size())]));
        1: void'(post_kernel_read(16'(generator.below(128))));
        2: void'(post_kernel_write(16'(generator.below(128)), {generator.next(), generator.next()}));
        default: void'(post_register_write(REG_TRAIN_STEP, generator.next()));
      endcase
    end
    wait_quiet();
    out_stall = 20;

    // malformed packets, each followed by a read of the error count
    kernel_write(3, 64'h0f0e_0d0c_0b0a_0908);
    kernel_write(5, 64'h1f1e_1d1c_1b1a_1918);
    malformed('{header(4'h0, 4'h1, 16'h0)}, '{1'b1}, '{1'b1});
    malformed('{header(4'h7, 4'h2, 16'h0)}, '{1'b1}, '{1'b1});
    malformed('{header(4'hf, 4'h3, 16'h1), 32'h5, 32'h6}, '{1'b1, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b1});
    malformed('{header(OP_REGISTER_WRITE, 4'h4, REG_TRAIN_STEP)}, '{1'b1}, '{1'b1});
    malformed('{header(OP_REGISTER_WRITE, 4'h5, REG_TRAIN_STEP), 32'h2, 32'h3}, '{1'b1, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b1});
    malformed('{header(OP_REGISTER_READ, 4'h6, REG_ID), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
    malformed('{header(OP_KERNEL_WRITE, 4'h7, 16'd3), 32'h7}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
    malformed('{header(OP_KERNEL_WRITE, 4'h8, 16'd3), 32'h7, 32'h8, 32'h9}, '{1'b1, 1'b0, 1'b0, 1'b0},
              '{1'b0, 1'b0, 1'b0, 1'b1});
    malformed('{header(OP_KERNEL_READ, 4'h9, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
    malformed('{header(OP_REPORT, 4'ha, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
    malformed('{header(OP_CAPTURE_READ, 4'hb, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
    // Longer than any payload. A word count that wrapped after three payload
    // words would take these as a register write and a kernel write.
    malformed('{header(OP_REGISTER_WRITE, 4'h1, REG_TRAIN_STEP), 32'h2, 32'h3, 32'h4, 32'h5, 32'h6},
              '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
    malformed('{header(OP_KERNEL_WRITE, 4'h2, 16'd3), 32'h7, 32'h8, 32'h9, 32'ha, 32'hb, 32'hc},
              '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
    // cut short by the next packet's header, which is served
    malformed('{header(OP_REGISTER_WRITE, 4'hc, REG_TRAIN_STEP), header(OP_REGISTER_READ, 4'hd, REG_TRAIN_STEP)},
              '{1'b1, 1'b1}, '{1'b0, 1'b1});
    malformed('{header(OP_KERNEL_WRITE, 4'he, 16'd5), 32'h1, header(OP_KERNEL_READ, 4'hf, 16'd5)},
              '{1'b1, 1'b0, 1'b1}, '{1'b0, 1'b0, 1'b1});
    register_read(REG_TRAIN_STEP, data);
    kernel_read(3);
    kernel_read(5);

    // tags of every value and writes to the read-only-as-zero registers
    for (int i = 0; i < 16; i++) void'(post_register_read(readable[i % readable.size()]));
    void'(post_register_write(REG_STATUS, 32'h0));
    void'(post_register_read(REG_SWAP_CTRL));
    void'(post_register_read(REG_TRAIN_CTRL));
    void'(post_register_read(REG_PKT_ERRORS));
    wait_quiet();

    // responses held behind an error report
    kernel_write(5, 64'h1122_3344_5566_7788);
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    for (int kind = HELD_KERNEL; kind <= HELD_WRITE; kind++) begin
      for (int start = 2; start < 6; start++) begin
        held_behind_report(kind, start, 1'b0);
        held_behind_report(kind, start, 1'b1);
      end
    end
    kernel_read(HELD_WRITE_WORD);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: collisions
  // ----------------------------------------------------------------------------

  task automatic run_collisions();
    int          taken;
    logic [31:0] data;
    max_cycles = 4000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_SCRATCH, 25});
    sample_mode = MODE_UNIFORM;

    // a packet write to the profile that a swap is reading
    for (int gap = 0; gap < 6; gap++) begin
      logic [127:0] kernel = profile_kernel(PROFILE_SCRATCH + 1 + gap);
      void'(post_register_write(REG_SWAP_CTRL, 32'h100 | 32'(PROFILE_SCRATCH)));
      void'(post_kernel_write(16'(2 * PROFILE_SCRATCH + gap % 2), kernel[64 * (gap % 2) +: 64], gap));
      void'(post_kernel_read(16'(2 * PROFILE_SCRATCH + gap % 2)));
      wait_quiet();
      wait_swaps_idle();
      request_swap(PROFILE_SMOOTH, 1'b1, taken);
      wait_swaps_idle();
    end

    // a deferred swap reads its profile when requested, not at the pulse
    request_swap(PROFILE_SCRATCH, 1'b0, taken);
    load_profile(PROFILE_SCRATCH, profile_kernel(PROFILE_SCRATCH + 7));
    kernel_read(2 * PROFILE_SCRATCH);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    request_swap(PROFILE_SCRATCH, 1'b1, taken);
    wait_swaps_idle();

    // a kernel read of the profile a swap is reading
    void'(post_register_write(REG_SWAP_CTRL, 32'h100 | 32'(PROFILE_SHARP)));
    void'(post_kernel_read(16'(2 * PROFILE_SHARP)));
    void'(post_kernel_read(16'(2 * PROFILE_SHARP + 1)));
    wait_quiet();
    wait_swaps_idle();

    // Capture reads during a capture wait for it and return the new window.
    // One at a deferred capture that has had no pulse is answered at once
    // as pending.
    register_write(REG_CAPTURE_CTRL, 32'h3);
    for (int q = 0; q < 6; q++) void'(post_capture_read(16'(generator.below(1024))));
    wait_quiet();
    register_write(REG_CAPTURE_CTRL, 32'h1);
    expect_status(post_capture_read(16'd1000), 4'h2, "capture read at an armed capture");
    void'(post_register_read(REG_CAPTURE_CTRL));
    pulse_at(cycle + 40);
    wait_cycles(46);
    void'(post_capture_read(16'd1000));
    void'(post_register_read(REG_CAPTURE_CTRL));
    wait_quiet();
    wait_capture_done();

    // reports while the trainer is busy
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    for (int i = 0; i < 16; i++) void'(post_report(generator.below(4096), generator.percent(50), 1));
    void'(post_register_read(REG_REPORT_COUNT));
    wait_trainer_idle();
    for (int k = 0; k < TAPS; k++) register_read(REG_TRAIN_TAP + 16'(k), data);
    register_read(REG_REPORT_COUNT, data);

    // a commit behind a report
    void'(post_report(2000, 1'b1, 1));
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(25));
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 2);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 25);
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: saturation
  // ----------------------------------------------------------------------------

  task automatic run_saturation();
    int taken;
    int profiles[$] = '{10, 11, 12, 13, 14, 15, 16, 17};
    max_cycles = 3000;
    bring_up();
    load_library(profiles);
    sample_mode = MODE_EXTREME;
    gap_mode    = GAP_RANDOM;
    gap_percent = 10;
    foreach (profiles[i]) begin
      request_swap(profiles[i], 1'b1, taken);
      wait_cycles(180);
    end
    sample_mode = MODE_UNIFORM;
    request_swap(14, 1'b1, taken);
    wait_cycles(150);
    $display("saturations: field high %0d low %0d, drive high %0d low %0d, codes 00 %0d ff %0d",
             model.saturations[0], model.saturations[1], model.saturations[2], model.saturations[3],
             model.codes_low, model.codes_high);
    for (int i = 0; i < 4; i++) require(model.saturations[i] > 0, "a saturation limit was not reached");
    require(model.codes_low > 0 && model.codes_high > 0, "DAC codes 00 and ff not both reached");
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: random kernels
  // ----------------------------------------------------------------------------

  task automatic run_kernels();
    int taken;
    int modes[$] = '{MODE_UNIFORM, MODE_UNIFORM, MODE_UNIFORM, MODE_EXTREME, MODE_PAM4};
    int unsaturated;
    max_cycles = 17000;
    bring_up();

    // The next kernel is written while the one before is in use.
    for (int round = 0; cycle < 6000; round++) begin
      int profile = 30 + round % 8;
      load_profile(profile, random_kernel());
      request_swap(profile, 1'b1, taken);
      sample_mode = modes[generator.below(modes.size())];
      gap_mode    = generator.percent(20) ? GAP_RANDOM : GAP_NONE;
      gap_percent = 30;
      wait_swaps_idle();
      wait_cycles(10 + generator.below(30));
    end

    // balanced kernels on vectors of one intensity each
    sample_mode = MODE_FLAT;
    gap_mode    = GAP_NONE;
    for (int round = 0; cycle < 12000; round++) begin
      int profile = 30 + round % 8;
      load_profile(profile, balanced_kernel());
      request_swap(profile, 1'b1, taken);
      wait_swaps_idle();
      wait_cycles(10 + generator.below(30));
    end

    // rounding ties, with the intensity changed as the kernel lands
    gap_mode = GAP_NONE;
    for (int round = 0; cycle < 16000; round++) begin
      int profile = 30 + round % 8;
      int level;
      load_profile(profile, tie_kernel(level));
      request_swap(profile, 1'b1, taken);
      wait_swaps_idle();
      sample_mode  = MODE_LEVEL;
      sample_level = level;
      wait_cycles(20);
    end

    unsaturated = model.samples_tallied - model.saturations[0] - model.saturations[1];
    $display("random kernels: %0d samples, field saturated %0d, drive saturated %0d",
             model.samples_tallied, model.saturations[0] + model.saturations[1],
             model.saturations[2] + model.saturations[3]);
    require(2 * unsaturated > model.samples_tallied, "most FIR fields saturated");
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: trainer window ends and commit timing
  // ----------------------------------------------------------------------------

  task automatic read_trainer_taps();
    wait_trainer_idle();
    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
    void'(post_register_read(REG_REPORT_COUNT));
    wait_quiet();
  endtask

  task automatic run_training();
    int          ends[$] = '{0, 1, 2, 3, 4, 2047, 4091, 4092, 4093, 4094, 4095};
    int          commit_profiles[$] = '{37, 38, 39, 41};
    int          taken;
    int          number;
    logic [31:0] data;

    max_cycles = 9000;
    bring_up();
    load_profile(30, kernel_of('{5, -7, 3, 20, -4, 6, -2}, '{3, 58, 6, -4, 5, -3}));
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, 31, 32, 33, 34, 35, 36});
    sample_mode = MODE_UNIFORM;
    gap_mode    = GAP_RANDOM;
    gap_percent = 10;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();

    // Pairs of reports at the window ends, where each tap is in range for
    // one report and out of range for the other. The taps are read back
    // after every pair, so that two wrong moves cannot cancel.
    register_write(REG_TRAIN_STEP, 32'h3);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'd30);
    for (int round = 0; round < 48; round++) begin
      int first  = ends[generator.below(ends.size())];
      int second = ends[generator.below(ends.size())];
      void'(post_report(first, generator.percent(50), model.window_id));
      if (round % 3 == 2) read_trainer_taps();
      void'(post_report(second, generator.percent(50), model.window_id));
      read_trainer_taps();
    end

    // every end in turn, back to back
    foreach (ends[i]) void'(post_report(ends[i], i % 2 == 1, model.window_id));
    read_trainer_taps();
    for (int i = ends.size() - 1; i >= 0; i--) void'(post_report(ends[i], i % 2 == 0, model.window_id));
    read_trainer_taps();

    // edge reports held by a capture, then applied to the new window
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    void'(post_report(4095, 1'b1, number));
    void'(post_report(2, 1'b0, number));
    void'(post_report(4093, 1'b0, number));
    read_trainer_taps();

    // Deferred commit with no pulse for a long stretch. The kernel must not
    // change, and the pulse that follows then lands it.
    align_period = 0;
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_swaps_idle();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'd31);
    wait_cycles(COMMIT_BOUND + 200);
    require(model.flight_valid, "deferred commit landed without a pulse");
    register_read(REG_ACTIVE, data);
    register_read(REG_STATUS, data);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 31);

    // immediate commit with no pulse at all
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'd32);
    wait_cycles(COMMIT_BOUND + 60);
    require(!model.flight_valid, "immediate commit still in flight");
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 32);

    // the same two, each issued behind a report
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'd30);
    wait_trainer_idle();
    void'(post_report(4094, 1'b1, model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'd33);
    wait_cycles(COMMIT_BOUND + 200);
    require(model.flight_valid, "deferred commit landed without a pulse");
    register_read(REG_ACTIVE, data);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    void'(post_report(1, 1'b0, model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'd34);
    wait_cycles(COMMIT_BOUND + 60);
    register_read(REG_ACTIVE, data);
    kernel_read(2 * 33);
    kernel_read(2 * 34);

    // the same two behind a queue of reports
    for (int i = 0; i < 4; i++) void'(post_report(ends[generator.below(ends.size())], generator.percent(50), model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h600 | 32'd35);
    wait_cycles(COMMIT_BOUND + 60);
    register_read(REG_ACTIVE, data);
    for (int i = 0; i < 4; i++) void'(post_report(ends[generator.below(ends.size())], generator.percent(50), model.window_id));
    register_write(REG_TRAIN_CTRL, 32'h200 | 32'd36);
    wait_cycles(COMMIT_BOUND + 200);
    require(model.flight_valid, "deferred commit landed without a pulse");
    register_read(REG_ACTIVE, data);
    pulse_at(cycle + 3);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    read_trainer_taps();

    // Commits behind a deferred and an immediate packet swap are refused
    // while the deferred one waits for its pulse. Each is sent again behind
    // a lone deferred swap, where it takes the empty slot. The pulse moves
    // by one cycle from round to round, and with it the cycle in which the
    // commit is accepted, so each kind of commit is accepted both an odd and
    // an even number of cycles after its register write.
    load_library(commit_profiles);
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    for (int round = 0; round < 8; round++) begin
      int profile;
      bit immediate;
      profile   = commit_profiles[round % 4];
      immediate = round < 4;
      request_swap((round % 2 == 0) ? PROFILE_SHARP : 31, 1'b0, taken);
      request_swap(PROFILE_SMOOTH, 1'b1, taken);
      expect_status(post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile)), 4'h3,
                    "commit behind a waiting swap with the slot full");
      pulse_at(cycle + 8);
      wait_swaps_idle();
      request_swap((round % 2 == 0) ? 31 : PROFILE_SHARP, 1'b0, taken);
      register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
      wait_cycles(COMMIT_BOUND + 4);
      pulse_at(cycle + 3 + round % 4);
      if (!immediate) pulse_at(cycle + 70);
      wait_swaps_idle();
      register_read(REG_ACTIVE, data);
      kernel_read(2 * profile);
    end
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: requests refused by an armed capture or a waiting swap
  // ----------------------------------------------------------------------------

  task automatic require_status_bits(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(REG_STATUS, data);
    require((data & mask) === value, $sformatf("STATUS %08x %s", data, what));
  endtask

  // Capture reads and a report against a deferred capture whose pulse is
  // withheld, then the same capture released while a read waits for it.
  task automatic refuse_capture_reads();
    logic [31:0] count_before;
    logic [31:0] count;
    int          number;
    int          read_id;
    int          next_id;
    int          range_id;
    int          report_id;
    int          reads[$];

    void'(post_kernel_read(16'(2 * PROFILE_SHARP)));
    void'(post_register_read(REG_ACTIVE));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count_before);
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h1);
    wait_cycles(8);
    require_status_bits(32'h0c, 32'h04, "does not show the capture armed");

    read_id  = post_capture_read(16'd37);
    next_id  = post_register_read(REG_TRAIN_STEP);
    range_id = post_capture_read(16'd1024);
    for (int q = 0; q < 4; q++) reads.push_back(post_capture_read(16'(generator.below(1024))));
    report_id = post_report(1234, 1'b1, number);
    void'(post_kernel_read(16'(2 * PROFILE_WIDE)));
    wait_quiet();
    expect_status(read_id, 4'h2, "capture read at an armed capture");
    require(data_of(read_id) === 32'h0, $sformatf("pending capture read returned %08x", data_of(read_id)));
    expect_status(next_id, 4'h0, "register read behind a pending capture read");
    expect_status(range_id, 4'h1, "capture read out of range at an armed capture");
    foreach (reads[i]) expect_status(reads[i], 4'h2, "capture read at an armed capture");
    require(packet_done(report_id), "report at an armed capture not taken");
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count);
    require(count === count_before + 32'h0001_0000,
            $sformatf("REPORT_COUNT went from %08x to %08x, expected one report discarded", count_before, count));

    // cancelled, the old buffer contents read back
    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h0), 4'h0, "cancelling write after a discarded report");
    require_status_bits(32'h0c, 32'h00, "shows a capture after the cancel");
    for (int q = 0; q < 4; q++) reads.push_back(post_capture_read(16'(generator.below(1024))));
    wait_quiet();

    // armed again, then released while a read and a report wait for it
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h1);
    expect_status(post_capture_read(16'd200), 4'h2, "capture read at an armed capture");
    pulse_at(cycle + 6);
    wait_cycles(10);
    require(model.capture_state == 2, "capture not running after its pulse");
    read_id   = post_capture_read(16'd300);
    report_id = post_report(2500, 1'b0, number);
    void'(post_register_read(REG_CAPTURE_CTRL));
    wait_quiet();
    expect_status(read_id, 4'h0, "capture read during a running capture");
    wait_capture_done();
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count);
    require(count[15:0] == count_before[15:0] + 16'h1, $sformatf("REPORT_COUNT %08x, report for the new window not applied", count));
  endtask

  // A report taken by the trainer during a running capture meets a capture
  // that a CAPTURE_CTRL write arms again, and trainer writes follow it.
  task automatic discard_on_rearm();
    logic [31:0] count_before;
    logic [31:0] count;
    int          number;
    int          report_id;
    int          load_id;
    int          step_id;

    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count_before);
    number = model.next_id;
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_cycles(4);
    report_id = post_report(3000, 1'b1, number);
    wait_packet(report_id);
    wait_cycles(3);
    require(model.capture_state == 2 && model.report_index.size() == 1, "report not waiting for a running capture");
    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h1), 4'h0, "re-arming write behind a waiting report");
    load_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
    step_id = post_register_write(REG_TRAIN_STEP, 32'h3);
    void'(post_report(3001, 1'b0, number + 1));
    void'(post_register_read(REG_TRAIN_TAP + 16'(HALF)));
    wait_quiet();
    expect_status(load_id, 4'h0, "trainer load behind a discarded report");
    expect_status(step_id, 4'h0, "step write behind a discarded report");
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, count);
    require(count === count_before + 32'h0002_0000,
            $sformatf("REPORT_COUNT went from %08x to %08x, expected two reports discarded", count_before, count));
    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h0), 4'h0, "cancelling write after a re-arm");
    register_write(REG_TRAIN_STEP, 32'h2);
  endtask

  // Commits while a deferred swap waits for its pulse with the slot full
  task automatic refuse_commit();
    logic [31:0] active_before;
    logic [31:0] data;
    int          taken;
    int          deferred_id;
    int          immediate_id;
    int          load_id;
    int          read_id;

    wait_swaps_idle();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();
    register_read(REG_ACTIVE, active_before);
    request_swap(PROFILE_HIGH, 1'b0, taken);
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_cycles(4);
    require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");

    deferred_id  = post_register_write(REG_TRAIN_CTRL, 32'h300 | 32'd42);
    read_id      = post_kernel_read(16'd84);
    immediate_id = post_register_write(REG_TRAIN_CTRL, 32'h700 | 32'd43);
    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
    void'(post_kernel_read(16'd86));
    wait_quiet();
    expect_status(deferred_id, 4'h3, "deferred commit behind a waiting swap with the slot full");
    expect_status(immediate_id, 4'h3, "immediate commit behind a waiting swap with the slot full");
    expect_status(read_id, 4'h0, "kernel read behind a refused commit");
    require(model.commits_refused >= 2 && !model.commit_waiting, "model took a refused commit");
    require_status_bits(32'h23, 32'h03, "changed after a refused commit");
    register_read(REG_ACTIVE, data);
    require(data === active_before, $sformatf("ACTIVE %08x after a refused commit, was %08x", data, active_before));

    // a load alone is taken
    load_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
    wait_quiet();
    expect_status(load_id, 4'h0, "trainer load behind a waiting swap");

    pulse_at(cycle + 5);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(84);
    kernel_read(86);
  endtask

  // Commits that find the slot empty behind a waiting deferred swap are taken
  task automatic accept_commit();
    logic [31:0] data;
    int          taken;
    int          commit_id;
    int          dropped_id;

    // A load with commit and no swap in flight is taken: deferred, its swap
    // waits for the pulse however long it is withheld; immediate, it lands
    // without one. STATUS.swap_busy tells the two apart long after the
    // commit, where both would land alike once a pulse came. A kernel read
    // follows each commit after 0 to 5 idle cycles. It cannot execute before
    // the trainer's last store access, so every commit here reaches the swap
    // sequencer a fixed number of cycles after the trainer took it.
    for (int round = 0; round < 12; round++) begin
      bit immediate = round >= 6;
      int profile   = immediate ? 43 : 44;
      int train_id;
      int read_id;
      wait_swaps_idle();
      wait_trainer_idle();
      train_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h700 : 32'h300) | 32'(profile));
      read_id  = post(OP_KERNEL_READ, 16'(immediate ? 88 : 86), '{}, round % 6);
      expect_status(train_id, 4'h0, immediate ? "load with immediate commit and no swap in flight"
                                              : "load with deferred commit and no swap in flight");
      wait_packet(read_id);
      wait_cycles(COMMIT_BOUND + 60);
      if (immediate) begin
        require_status_bits(32'h03, 32'h00, $sformatf("still busy with an immediate commit's swap, no pulse given (gap %0d)", round % 6));
      end
      else begin
        require_status_bits(32'h03, 32'h01, $sformatf("lacks a deferred commit's swap waiting for its pulse (gap %0d)", round % 6));
        pulse_at(cycle + 4);
      end
      register_read(REG_ACTIVE, data);
    end
    kernel_read(86);
    kernel_read(88);

    wait_swaps_idle();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
    wait_trainer_idle();
    request_swap(PROFILE_WIDE, 1'b0, taken);
    wait_cycles(4);
    require_status_bits(32'h03, 32'h01, "lacks a lone deferred swap");
    commit_id = post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'd44);
    expect_status(commit_id, 4'h0, "deferred commit behind a waiting swap with the slot empty");
    wait_cycles(6);
    require_status_bits(32'h03, 32'h03, "lacks the commit in the pending slot");
    dropped_id = post_register_write(REG_SWAP_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    expect_status(dropped_id, 4'h0, "swap request behind a commit in the slot");
    require_status_bits(32'h103, 32'h103, "lacks swap_dropped");
    register_write(REG_STATUS, 32'h100);
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 4);
    pulse_at(cycle + 50);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(88);

    // immediate, landing straight after the deferred swap
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();
    request_swap(PROFILE_HIGH, 1'b0, taken);
    wait_cycles(4);
    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h600 | 32'd43), 4'h0,
                  "immediate commit behind a waiting swap with the slot empty");
    wait_cycles(COMMIT_BOUND + 4);
    pulse_at(cycle + 4);
    wait_swaps_idle();
    register_read(REG_ACTIVE, data);
    kernel_read(86);
  endtask

  // Commits that find the slot full behind a deferred swap that has had its
  // pulse are taken and wait in the trainer until the slot is free. The
  // write moves by one cycle from round to round against the pulse, so the
  // slot frees both an odd and an even number of cycles after the trainer
  // took each kind of commit.
  task automatic commit_behind_pulse();
    logic [31:0] data;
    int          taken;
    int          pulse;
    int          commit_id;

    wait_swaps_idle();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
    wait_trainer_idle();
    for (int round = 0; round < 8; round++) begin
      bit immediate = round % 2 == 1;
      int profile   = immediate ? 43 : 42;
      int offset    = round / 2;
      string kind   = immediate ? "immediate" : "deferred";
      wait_swaps_idle();
      request_swap(PROFILE_HIGH, 1'b0, taken);
      request_swap(PROFILE_SHARP, 1'b0, taken);
      wait_cycles(4);
      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");

      // commit shortly after the pulse, with reads behind it
      pulse = cycle + 4;
      pulse_at(pulse);
      wait_until(pulse + 3 + offset);
      commit_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
      void'(post_register_read(REG_TRAIN_TAP + 16'(HALF)));
      void'(post_kernel_read(16'(2 * PROFILE_SMOOTH)));
      expect_status(commit_id, 4'h0, $sformatf("%s commit behind a released swap with the slot full (offset %0d)",
                                               kind, offset));
      wait_quiet();
      wait_cycles(COMMIT_BOUND);
      require_status_bits(32'h23, 32'h03, $sformatf("lacks the %s commit in the pending slot (offset %0d)", kind, offset));

      // second swap released, the commit follows it
      pulse_at(cycle + 4);
      wait_cycles(44);
      register_read(REG_ACTIVE, data);
      if (immediate) begin
        require_status_bits(32'h03, 32'h00, $sformatf("still busy with an immediate commit from the slot (offset %0d)", offset));
        require(data[7:0] === 8'(profile),
                $sformatf("ACTIVE %08x after an immediate commit from the slot, expected profile %0d (offset %0d)",
                          data, profile, offset));
      end
      else begin
        require_status_bits(32'h03, 32'h01, $sformatf("lacks a deferred commit from the slot waiting for its pulse (offset %0d)",
                                                      offset));
        require(data[7:0] === 8'(PROFILE_SHARP),
                $sformatf("ACTIVE %08x before a deferred commit's pulse, expected profile %0d (offset %0d)",
                          data, PROFILE_SHARP, offset));
        pulse_at(cycle + 4);
        wait_swaps_idle();
        register_read(REG_ACTIVE, data);
        require(data[7:0] === 8'(profile),
                $sformatf("ACTIVE %08x after a deferred commit's pulse, expected profile %0d (offset %0d)",
                          data, profile, offset));
      end
    end
    kernel_read(84);
    kernel_read(86);
  endtask

  // A commit taken with the slot full behind a released swap waits in the
  // trainer until the slot frees in E+6 of that swap. A SWAP_CTRL write
  // applied in that cycle (last word in E+4) takes the slot ahead of the
  // commit, which then waits for the packet swap's turn. A trainer load or an
  // error report sent meanwhile holds the packet unit until the slot frees
  // again, after the next pulse.
  task automatic commit_overtaken();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count;
    int          taken;
    int          pulse;
    int          write_end;
    int          slot_free;
    int          commit_id;
    int          swap_id;
    int          held_id;
    int          behind_id;
    int          answered;

    for (int round = 0; round < 4; round++) begin
      bit    immediate = round % 2 == 1;
      bit    report    = round >= 2;
      int    profile   = immediate ? 43 : 42;
      string kind      = immediate ? "immediate" : "deferred";
      string held      = report ? "error report" : "trainer load";

      wait_swaps_idle();
      wait_trainer_idle();
      register_read(REG_REPORT_COUNT, count_before);
      request_swap(PROFILE_HIGH, 1'b0, taken);
      request_swap(PROFILE_SHARP, 1'b0, taken);
      wait_cycles(4);
      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");

      // commit behind the released swap
      pulse = cycle + 4;
      pulse_at(pulse);
      wait_until(pulse + 2);
      commit_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));

      // Packet swap at the slot with the commit. The acknowledge leaves in
      // the cycle before the write's first word, so the write is queued a
      // cycle ahead of seeing it.
      write_end = pulse + 11;
      wait_until(write_end - 2);
      swap_id = post_register_write(REG_SWAP_CTRL, 32'(PROFILE_WIDE));
      expect_status(commit_id, 4'h0, $sformatf("%s commit behind a released swap with the slot full", kind));
      expect_status(swap_id, 4'h0, "swap request at the slot with a waiting commit");
      require(last_transfer[swap_id] == write_end && first_transfer[swap_id] > model.response_end[commit_id],
              $sformatf("bench scenario: swap request in cycles %0d to %0d, expected after the acknowledge in %0d and ending in %0d",
                        first_transfer[swap_id], last_transfer[swap_id], model.response_end[commit_id], write_end));
      require_status_bits(32'h123, 32'h023, $sformatf("lacks the packet swap in the slot with the %s commit waiting", kind));

      // held until the slot frees after the next pulse
      if (report) held_id = post_report(generator.below(4096), generator.percent(50), model.window_id);
      else held_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
      behind_id = post_register_read(REG_ACTIVE);
      wait_cycles(40);
      require(!first_transfer.exists(behind_id) && (report || !packet_done(held_id)),
              $sformatf("%s not held while the %s commit waits for the slot", held, kind));
      pulse = cycle + 4;
      pulse_at(pulse);
      slot_free = pulse + 13;
      if (!report) begin
        wait_packet(held_id);
        answered = cycle;
        expect_status(held_id, 4'h0, "trainer load behind a waiting commit");
        require(answered > slot_free, $sformatf("trainer load answered in cycle %0d, the slot frees in %0d", answered, slot_free));
      end
      wait_packet(behind_id);
      require(first_transfer[behind_id] > slot_free,
              $sformatf("request behind the held %s taken in cycle %0d, the slot frees in %0d",
                        held, first_transfer[behind_id], slot_free));
      require(data_of(behind_id) === 32'(PROFILE_SHARP),
              $sformatf("ACTIVE %08x once the slot frees, expected profile %0d", data_of(behind_id), PROFILE_SHARP));
      require_status_bits(32'h103, 32'h003, $sformatf("lacks the packet swap waiting with the %s commit in the slot", kind));
      wait_trainer_idle();
      if (report) begin
        register_read(REG_REPORT_COUNT, count);
        require(16'(count[15:0] - count_before[15:0]) + 16'(count[31:16] - count_before[31:16]) == 16'd1,
                $sformatf("REPORT_COUNT went from %08x to %08x, expected one report", count_before, count));
      end

      // packet swap released, the commit follows it
      pulse_at(cycle + 4);
      wait_cycles(44);
      register_read(REG_ACTIVE, data);
      if (immediate) begin
        require_status_bits(32'h03, 32'h00, "still busy with an immediate commit behind the packet swap");
        require(data === 32'(profile),
                $sformatf("ACTIVE %08x after an immediate commit behind the packet swap, expected %0d", data, profile));
      end
      else begin
        require_status_bits(32'h03, 32'h01, "lacks a deferred commit behind the packet swap waiting for its pulse");
        require(data === 32'(PROFILE_WIDE),
                $sformatf("ACTIVE %08x before a deferred commit's pulse, expected packet swap %0d", data, PROFILE_WIDE));
        pulse_at(cycle + 4);
        wait_swaps_idle();
        register_read(REG_ACTIVE, data);
        require(data === 32'(profile),
                $sformatf("ACTIVE %08x after a deferred commit's pulse, expected %0d", data, profile));
      end
    end
    kernel_read(84);
    kernel_read(86);
  endtask

  // The second swap of a pair is accepted from the slot in E+6 of the first
  // and reads its profile in that cycle and the next, ahead of any other
  // store access. A commit whose last word ends 6 to 11 cycles after the
  // first swap's pulse meets those reads in some round. With a load in
  // front, the load is pushed back instead, and a kernel read of the
  // committed word sent 3 to 5 idle cycles behind the commit then meets the
  // commit's write.
  task automatic commit_store_wait();
    logic [31:0] data;
    int          taken;
    int          pulse;
    int          commit_id;
    int          read_id;

    for (int round = 0; round < 12; round++) begin
      bit    load      = round % 2 == 1;
      int    offset    = 6 + round / 2;
      bit    immediate = offset % 2 == 1;
      int    profile   = immediate ? 45 : 44;
      string kind      = $sformatf("%s%s commit (offset %0d)", load ? "load with " : "", immediate ? "immediate" : "deferred",
                                   offset);

      wait_swaps_idle();
      if (!load) begin
        register_write(REG_TRAIN_CTRL, 32'h100 | 32'((offset % 4 < 2) ? PROFILE_SMOOTH : PROFILE_WIDE));
      end
      wait_trainer_idle();
      request_swap(PROFILE_HIGH, 1'b0, taken);
      request_swap(PROFILE_SHARP, 1'b0, taken);
      wait_cycles(4);
      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");

      pulse = cycle + 4;
      pulse_at(pulse);
      wait_until(pulse + offset - 2);
      commit_id = post_register_write(REG_TRAIN_CTRL, (load ? 32'h100 : 32'h0) | (immediate ? 32'h600 : 32'h200) | 32'(profile));
      read_id   = post(OP_KERNEL_READ, 16'(2 * profile), '{}, 3 + offset % 3);
      expect_status(commit_id, 4'h0, kind);
      require(last_transfer[commit_id] == pulse + offset,
              $sformatf("bench scenario: %s ended in cycle %0d, expected %0d", kind, last_transfer[commit_id], pulse + offset));
      expect_status(read_id, 4'h0, $sformatf("kernel read behind a %s", kind));
      wait_cycles(COMMIT_BOUND);
      require_status_bits(32'h03, 32'h03, $sformatf("lacks the second swap in flight and the %s in the slot", kind));

      // second swap released, the commit follows it
      pulse_at(cycle + 4);
      wait_cycles(44);
      register_read(REG_ACTIVE, data);
      if (immediate) begin
        require_status_bits(32'h03, 32'h00, $sformatf("still busy with the swap of a %s", kind));
        require(data === 32'(profile), $sformatf("ACTIVE %08x after a %s, expected %0d", data, kind, profile));
      end
      else begin
        require_status_bits(32'h03, 32'h01, $sformatf("lacks the swap of a %s waiting for its pulse", kind));
        require(data === 32'(PROFILE_SHARP), $sformatf("ACTIVE %08x before the pulse of a %s, expected %0d", data, kind,
                                                       PROFILE_SHARP));
        pulse_at(cycle + 4);
        wait_swaps_idle();
        register_read(REG_ACTIVE, data);
        require(data === 32'(profile), $sformatf("ACTIVE %08x after the pulse of a %s, expected %0d", data, kind, profile));
      end
      kernel_read(2 * profile);
    end
  endtask

  // A SWAP_CTRL write meets the pending slot in its apply cycle. The slot
  // frees in E+6 of the released swap, where a commit waits for it, so a
  // write ending in E+3 finds the slot full and one ending in E+5 finds the
  // commit in it. Both are dropped. One ending in E+4 takes the slot.
  task automatic slot_edge();
    logic [31:0] data;
    int          taken;
    int          pulse;
    int          write_end;
    int          commit_id;
    int          swap_id;
    int          landed;

    for (int round = 0; round < 6; round++) begin
      int    offset    = 3 + round % 3;
      bit    immediate = round >= 3;
      bit    overtakes = offset == 4;
      int    profile   = immediate ? 43 : 42;
      int    second    = overtakes ? PROFILE_WIDE : profile;
      string kind      = $sformatf("%s commit, swap request ending in E+%0d", immediate ? "immediate" : "deferred", offset);

      wait_swaps_idle();
      wait_trainer_idle();
      register_write(REG_STATUS, 32'h100);
      request_swap(PROFILE_HIGH, 1'b0, taken);
      request_swap(PROFILE_SHARP, 1'b0, taken);
      wait_cycles(4);
      require_status_bits(32'h103, 32'h003, "lacks a swap in flight and one pending");

      // commit behind the released swap, then the request at the slot
      pulse = cycle + 4;
      pulse_at(pulse);
      wait_until(pulse + 2);
      commit_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
      write_end = pulse + 7 + offset;
      wait_until(write_end - 2);
      swap_id = post_register_write(REG_SWAP_CTRL, 32'(PROFILE_WIDE));
      expect_status(commit_id, 4'h0, kind);
      expect_status(swap_id, 4'h0, kind);
      require(last_transfer[swap_id] == write_end,
              $sformatf("bench scenario: %s ended in cycle %0d, expected %0d", kind, last_transfer[swap_id], write_end));
      if (overtakes) require_status_bits(32'h123, 32'h023, $sformatf("lacks the request in the slot and the commit waiting (%s)", kind));
      else require_status_bits(32'h123, 32'h103, $sformatf("lacks the commit in the slot and swap_dropped (%s)", kind));
      register_read(REG_ACTIVE, data);
      require(data === 32'(PROFILE_HIGH), $sformatf("ACTIVE %08x, expected %0d (%s)", data, PROFILE_HIGH, kind));

      // second swap released, then what holds the slot
      pulse_at(cycle + 4);
      wait_cycles(44);
      register_read(REG_ACTIVE, data);
      landed = (immediate && !overtakes) ? profile : PROFILE_SHARP;
      require(data === 32'(landed), $sformatf("ACTIVE %08x after the second pulse, expected %0d (%s)", data, landed, kind));
      if (overtakes) begin
        pulse_at(cycle + 4);
        wait_cycles(44);
        register_read(REG_ACTIVE, data);
        landed = immediate ? profile : PROFILE_WIDE;
        require(data === 32'(landed), $sformatf("ACTIVE %08x after the third pulse, expected %0d (%s)", data, landed, kind));
      end
      if (!immediate) begin
        require_status_bits(32'h03, 32'h01, $sformatf("lacks the commit's swap waiting for its pulse (%s)", kind));
        pulse_at(cycle + 4);
        wait_swaps_idle();
        register_read(REG_ACTIVE, data);
        require(data === 32'(profile), $sformatf("ACTIVE %08x after the commit's pulse, expected %0d (%s)", data, profile, kind));
      end
      require_status_bits(32'h23, 32'h00, $sformatf("still busy after the commit's swap (%s)", kind));
    end
    register_write(REG_STATUS, 32'h100);
    kernel_read(84);
    kernel_read(86);
  endtask

  // A kernel write sent straight behind a load with commit. With the load's
  // read held by the second swap's profile reads, the commit writes word 2p
  // one cycle before the packet write executes, which is the closest the
  // streams allow. The packet write lands last, so word 2p holds its data
  // and the commit's swap takes it. Rounds alternate between word 2p and
  // word 2p+1, and move the commit by a cycle against the pulse.
  task automatic commit_store_write();
    logic [31:0]  data;
    logic [127:0] kernel;
    int           taken;
    int           pulse;
    int           commit_id;
    int           write_id;

    for (int round = 0; round < 8; round++) begin
      int    offset    = 9 + round / 2;
      bit    immediate = offset % 2 == 1;
      int    profile   = immediate ? 45 : 44;
      int    word      = 2 * profile + round % 2;
      string kind      = $sformatf("kernel write of word %0d behind a load with %s commit (offset %0d)", word,
                                   immediate ? "immediate" : "deferred", offset);

      wait_swaps_idle();
      wait_trainer_idle();
      kernel = random_kernel();
      request_swap(PROFILE_HIGH, 1'b0, taken);
      request_swap(PROFILE_SHARP, 1'b0, taken);
      wait_cycles(4);
      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");

      pulse = cycle + 4;
      pulse_at(pulse);
      wait_until(pulse + offset - 2);
      commit_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | (immediate ? 32'h600 : 32'h200) | 32'(profile));
      write_id  = post_kernel_write(16'(word), (round % 2 == 0) ? kernel[63:0] : kernel[127:64]);
      expect_status(commit_id, 4'h0, kind);
      require(last_transfer[commit_id] == pulse + offset,
              $sformatf("bench scenario: commit of the %s ended in cycle %0d, expected %0d", kind,
                        last_transfer[commit_id], pulse + offset));
      expect_status(write_id, 4'h0, kind);
      require(first_transfer[write_id] == last_transfer[commit_id] + 4,
              $sformatf("bench scenario: %s began in cycle %0d, expected %0d", kind, first_transfer[write_id],
                        last_transfer[commit_id] + 4));
      kernel_read(word);
      wait_cycles(COMMIT_BOUND);
      require_status_bits(32'h03, 32'h03, $sformatf("lacks the second swap in flight and the commit in the slot (%s)", kind));

      // second swap released, the commit follows it with the written word
      pulse_at(cycle + 4);
      wait_cycles(44);
      register_read(REG_ACTIVE, data);
      if (!immediate) begin
        require_status_bits(32'h03, 32'h01, $sformatf("lacks the commit's swap waiting for its pulse (%s)", kind));
        pulse_at(cycle + 4);
        wait_swaps_idle();
        register_read(REG_ACTIVE, data);
      end
      require(data === 32'(profile), $sformatf("ACTIVE %08x after the commit's swap, expected %0d (%s)", data, profile, kind));
      kernel_read(2 * profile);
      if (round % 2 == 1) load_profile(profile, profile_kernel(profile));
    end
  endtask

  // Reset while a capture waits for its pulse, with an access from the
  // first cycle after reset
  task automatic reset_armed_capture();
    int          release_cycle;
    int          read_id;
    int          status_id;
    logic [31:0] data;

    register_write(REG_CAPTURE_CTRL, 32'h1);
    expect_status(post_capture_read(16'd50), 4'h2, "capture read at an armed capture");
    void'(post_report(50, 1'b1, model.capture_number));
    void'(post_register_read(REG_ACTIVE));
    void'(post_kernel_read(16'(2 * PROFILE_WIDE)));
    while (presenting || inbound_queue.size() > 0) @(negedge clk);
    reset_for(cycle + 1, 12);
    release_cycle = reset_to[$] + 6;
    wait_until(reset_from[$] + 7);
    read_id   = post_capture_read(16'd50);
    status_id = post_register_read(REG_STATUS);
    void'(post_report(51, 1'b0, 0));
    wait_quiet();
    require(first_transfer[read_id] == release_cycle,
            $sformatf("first access after reset taken in cycle %0d, expected %0d", first_transfer[read_id], release_cycle));
    expect_status(read_id, 4'h0, "capture read after reset");
    require(data_of(status_id) === 32'h0, $sformatf("STATUS %08x after reset", data_of(status_id)));
    wait_trainer_idle();
    register_read(REG_REPORT_COUNT, data);
    require(data === 32'h0001_0000, $sformatf("REPORT_COUNT %08x after reset and one report", data));
  endtask

  // Reset while a deferred swap waits with the slot full, with a commit
  // from the first cycle after reset
  task automatic reset_waiting_swap();
    int          taken;
    int          release_cycle;
    int          commit_id;
    logic [31:0] data;

    wait_swaps_idle();
    request_swap(PROFILE_HIGH, 1'b0, taken);
    request_swap(PROFILE_SHARP, 1'b1, taken);
    wait_cycles(4);
    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'd45), 4'h3,
                  "commit behind a waiting swap with the slot full");
    void'(post_register_read(REG_STATUS));
    void'(post_kernel_read(16'd90));
    while (presenting || inbound_queue.size() > 0) @(negedge clk);
    reset_for(cycle + 1, 14);
    release_cycle = reset_to[$] + 6;
    wait_until(reset_from[$] + 7);
    commit_id = post_register_write(REG_TRAIN_CTRL, 32'h600 | 32'd45);
    void'(post_register_read(REG_STATUS));
    wait_quiet();
    require(first_transfer[commit_id] == release_cycle,
            $sformatf("first access after reset taken in cycle %0d, expected %0d", first_transfer[commit_id], release_cycle));
    expect_status(commit_id, 4'h0, "commit from the first cycle after reset");
    wait_cycles(COMMIT_BOUND + 20);
    register_read(REG_ACTIVE, data);
    kernel_read(90);
  endtask

  // +part selects one of the steps after the common set-up
  task automatic run_refusals();
    string part;

    if (!$value$plusargs("part=%s", part)) part = "all";
    max_cycles = 14000;
    bring_up();
    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_HIGH, 42, 43, 44, 45});
    sample_mode = MODE_UNIFORM;
    gap_mode    = GAP_RANDOM;
    gap_percent = 5;
    register_write(REG_TRAIN_STEP, 32'h2);
    register_write(REG_CAPTURE_CTRL, 32'h3);
    wait_capture_done();
    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
    wait_trainer_idle();

    if (part == "all" || part == "capture") refuse_capture_reads();
    if (part == "all" || part == "rearm") discard_on_rearm();
    if (part == "all" || part == "commit") refuse_commit();
    if (part == "all" || part == "accept") accept_commit();
    if (part == "all" || part == "slot") commit_behind_pulse();
    if (part == "all" || part == "overtake") commit_overtaken();
    if (part == "all" || part == "store") commit_store_wait();
    if (part == "all" || part == "edge") slot_edge();
    if (part == "all" || part == "store_write") commit_store_write();
    if (part == "all" || part == "reset_capture") reset_armed_capture();
    if (part == "all" || part == "reset_swap") reset_waiting_swap();
    wait_cycles(40);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run: golden vectors from the reference model
  // ----------------------------------------------------------------------------

  task automatic run_model();
    max_cycles = golden_cycles + 100;
    wait_until(golden_cycles + 2);
    if (golden_checked < golden_cycles / 2) fail("too few golden cycles checked");
    $display("golden cycles checked: %0d", golden_checked);
    model.report_figures();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------------

  // +test takes one run or several joined by commas, which then follow
  // each other in one simulation
  function automatic void split_runs(string list);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        run_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_runs(test_name);
    test_name = run_names[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    generator     = new(seed);
    model         = new();
    model.verbose = $test$plusargs("verbose");
    if (test_name == "model") begin
      golden_mode           = 1'b1;
      model.datapath_checks = 1'b0;
      model.packet_checks   = 1'b0;
      model.control_model   = 1'b0;
      load_golden();
      rst_n        = golden_stimulus[0][551];
      smp_valid    = golden_stimulus[0][550];
      dac_align    = golden_stimulus[0][549];
      smp_data     = golden_stimulus[0][511:0];
    end
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    reset_from.push_back(0);
    reset_to.push_back(10);

    foreach (run_names[i]) begin
      test_name = run_names[i];
      runs_left = run_names.size() - 1 - i;
      run_start = cycle;
      for (int k = 0; k < 4; k++) model.saturations[k] = 0;
      model.codes_low  = 0;
      model.codes_high = 0;
      case (test_name)
        "workload":    run_workload();
        "reset":       run_reset();
        "gaps":        run_gaps();
        "swaps":       run_swaps();
        "contention":  run_contention();
        "capture_lms": run_capture_lms();
        "packets":     run_packets();
        "collisions":  run_collisions();
        "saturation":  run_saturation();
        "kernels":     run_kernels();
        "training":    run_training();
        "refusals":    run_refusals();
        "model":       run_model();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          $finish;
        end
      endcase
    end
  end

endmodule

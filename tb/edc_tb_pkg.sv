// ==============================================================================
// edc_tb_pkg.sv    Reference model and checkers of the testbench
// ==============================================================================

`timescale 1ns/1ps

package edc_tb_pkg;

  // ----------------------------------------------------------------------------
  // Sizes, opcodes and registers
  // ----------------------------------------------------------------------------

  localparam int TAPS          = 7;
  localparam int HALF          = (TAPS - 1) / 2;
  localparam int LATENCY       = 13;
  localparam int PHASES        = 64;
  localparam int RING          = 64;
  localparam int REGISTER_RING = 1024;
  localparam int REGISTERS     = 9 + TAPS;
  localparam int WINDOW        = 64;
  localparam int COMMIT_BOUND  = 32;

  localparam logic [3:0] OP_REGISTER_WRITE = 4'h1;
  localparam logic [3:0] OP_REGISTER_READ  = 4'h2;
  localparam logic [3:0] OP_KERNEL_WRITE   = 4'h3;
  localparam logic [3:0] OP_KERNEL_READ    = 4'h4;
  localparam logic [3:0] OP_REPORT         = 4'h5;
  localparam logic [3:0] OP_CAPTURE_READ   = 4'h6;

  localparam logic [15:0] REG_ID           = 16'h00;
  localparam logic [15:0] REG_STATUS       = 16'h01;
  localparam logic [15:0] REG_SWAP_CTRL    = 16'h02;
  localparam logic [15:0] REG_ACTIVE       = 16'h03;
  localparam logic [15:0] REG_CAPTURE_CTRL = 16'h04;
  localparam logic [15:0] REG_TRAIN_CTRL   = 16'h05;
  localparam logic [15:0] REG_TRAIN_STEP   = 16'h06;
  localparam logic [15:0] REG_REPORT_COUNT = 16'h07;
  localparam logic [15:0] REG_PKT_ERRORS   = 16'h08;
  localparam logic [15:0] REG_TRAIN_TAP    = 16'h10;

  localparam logic [63:0] PASS_TAPS = 64'h40 << (8 * HALF);
  localparam logic [63:0] PASS_COEF = 64'h4000;

  // ----------------------------------------------------------------------------
  // Port values of one cycle
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic         rst_n;
    logic         smp_valid;
    logic [511:0] smp_data;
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
    logic         dac_valid;
    logic [511:0] dac_data;
  } port_values;

  // ----------------------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------------------

  function automatic int saturate8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int field_of(int intensity);
    int field = 0;
    while ((field + 1) * (field + 1) <= 64 * intensity) field++;
    return field;
  endfunction

  function automatic int signed_byte(logic [63:0] word, int k);
    logic [7:0] value = word[8 * k +: 8];
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] tag, logic [15:0] address);
    return {opcode, tag, 8'h00, address};
  endfunction

  function automatic logic [31:0] response_header(logic [3:0] opcode, logic [3:0] tag,
                                                  logic [3:0] status, logic [15:0] address);
    return {opcode, tag, status, 4'h0, address};
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  // xorshift64*, so that a run repeats whatever the simulator's own seed
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Kernel record
  // ----------------------------------------------------------------------------

  // One loaded profile as {word 2p+1, word 2p}. A swap that reads a word while
  // a write to it is in progress keeps both values, and the outputs decide.
  class kernel_record;
    logic [127:0] options[$];
    int           choice;
    int           profile;

    function new(int number, logic [127:0] value);
      profile = number;
      options.push_back(value);
      choice = 0;
    endfunction

    function int count();
      return (choice >= 0) ? 1 : options.size();
    endfunction

    function logic [127:0] pick(int index);
      return (choice >= 0) ? options[choice] : options[index];
    endfunction
  endclass

  // The tap copy E of a swap from an immediate commit with no swap in flight
  // is not fixed, so every E from low to high stays a candidate until the
  // outputs rule it out.
  class kernel_switch;
    kernel_record old_kernel;
    kernel_record new_kernel;
    int           low;
    int           high;
    int           candidates[$];

    function new(kernel_record old_record, kernel_record new_record, int first, int last);
      old_kernel = old_record;
      new_kernel = new_record;
      low    = first;
      high   = last;
      for (int e = first; e <= last; e++) candidates.push_back(e);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Expected response
  // ----------------------------------------------------------------------------

  typedef enum int {RESPONSE_ACK, RESPONSE_REGISTER, RESPONSE_KERNEL, RESPONSE_CAPTURE} response_kind;

  class expected_response;
    int           packet_id;
    response_kind kind;
    logic [31:0]  header;
    int           words;
    logic [31:0]  data[$];
    logic [31:0]  other[$];
    bit           has_other;
    bit           check_data;
    int           register_index;
    int           window_start;
    int           kernel_address;
    bit           capture_later;
    int           capture_address;
    bit           pending_check;
    bit           armed_seen;
    bit           other_seen;
  endclass

  // ----------------------------------------------------------------------------
  // Model of the block at its ports
  // ----------------------------------------------------------------------------

  class edc_model;

    int  cycle;
    int  errors;
    bit  datapath_checks;
    bit  packet_checks;
    bit  control_model;
    bit  verbose;

    // --------------------------------------------------------------------------
    // State
    // --------------------------------------------------------------------------

    // reset and datapath history, indexed by cycle modulo RING
    bit           rst_n_ring     [RING];
    bit           held_ring      [RING];
    bit           onset_ring     [RING];
    bit           valid_ring     [RING];
    byte unsigned intensity_ring [RING][PHASES];
    byte unsigned field_ring     [RING][PHASES];
    kernel_record taps_ring      [RING];
    kernel_record coef_ring      [RING];
    kernel_record offset_ring    [RING];
    kernel_switch switch_ring    [RING];
    byte unsigned field_table    [256];

    kernel_record pass_record;
    kernel_record taps_now;
    kernel_record coef_now;
    kernel_record offset_now;

    // swap controller
    bit           flight_valid;
    int           flight_profile;
    bit           flight_strobe_known;
    int           flight_effective;
    bit           flight_lone_commit;
    kernel_record flight_record;
    kernel_switch flight_switch;
    bit           pending_valid;
    int           pending_profile;
    bit           pending_immediate;
    bit           pending_commit;
    bit           commit_waiting;
    int           commit_profile;
    bit           commit_immediate;
    int           commit_issued;
    int           swap_soft_until;
    bit           swap_dropped;
    int           active_profile;
    bit           active_pass;
    int           last_pulse;
    int           swaps_landed;
    int           swaps_dropped;

    // kernel store
    logic [63:0]  store_word  [128];
    bit           store_known [128];
    bit           store_busy  [128];
    logic [63:0]  store_next  [128];
    int           store_until [128];

    // capture buffer, state 0 idle, 1 armed, 2 running
    byte unsigned buffer       [WINDOW][PHASES];
    byte unsigned kept_buffer  [WINDOW][PHASES];
    bit           buffer_known [WINDOW];
    int           capture_state;
    bit           capture_immediate;
    int           capture_number;
    int           capture_start;
    int           capture_arm_due;
    int           next_id;
    int           window_id;
    bit           window_valid;
    bit           window_known;
    int           soft_low[$];
    int           soft_high[$];
    int           captures_done;

    // trainer
    int           gain [TAPS];
    int           step_size;
    int           applied;
    int           discarded;
    bit           trainer_settled;
    int           trainer_event;
    int           report_index[$];
    bit           report_sign[$];
    int           report_number[$];
    int           discard_until;

    // A report directly followed by an arm may be read on either side of
    // the arm, so the discarded outcome is kept beside the applied one
    // until the test has read which of them stands.
    bit           race_watch;
    bit           report_open;
    bit           race_open;
    bit           race_pending;
    int           race_gain [TAPS];
    int           race_applied;
    int           race_discarded;
    int           race_index;
    bit           race_sign;
    int           race_number;

    // refused commits, and the cycle up to which a pulse would change one
    int           commits_refused;
    int           refusal_until;

    // packet unit
    bit           in_open;
    logic [31:0]  in_words[$];
    int           in_packet;
    bit           discard_until_first;
    int           packet_errors;
    int           errors_soft_until;
    int           last_request_end;
    expected_response expected[$];
    bit           outstanding[int];
    logic [31:0]  response_words[int][$];
    int           response_end[int];
    bit           out_open;
    logic [31:0]  out_words[$];
    int           out_header_cycle;
    bit           out_stalled;
    logic [33:0]  out_stalled_word;

    // register writes waiting to apply, and swap requests waiting to arrive
    int           due_cycle[$];
    int           due_kind[$];
    logic [31:0]  due_data[$];

    // register history for reads whose sampling cycle is free
    logic [31:0]  register_value [REGISTER_RING][REGISTERS];
    logic [31:0]  register_mask  [REGISTER_RING][REGISTERS];

    // figures
    int           latency_probe;
    int           invalid_run;
    int           latency_seen[$];
    int           throughput_first;
    int           throughput_last;
    int           throughput_valid;
    int           throughput_inputs;
    int           saturations [4];
    int           samples_tallied;
    int           vectors_checked;
    int           codes_low;
    int           codes_high;

    // --------------------------------------------------------------------------
    // Set-up
    // --------------------------------------------------------------------------

    function new();
      cycle           = 0;
      errors          = 0;
      datapath_checks = 1;
      packet_checks   = 1;
      control_model   = 1;
      verbose         = 0;
      race_watch      = 0;
      for (int i = 0; i < 256; i++) field_table[i] = 8'(field_of(i));
      pass_record = new(-1, {PASS_COEF, PASS_TAPS});
      for (int i = 0; i < RING; i++) begin
        rst_n_ring[i]  = 0;
        held_ring[i]   = 1;
        onset_ring[i]  = 0;
        valid_ring[i]  = 0;
        taps_ring[i]   = pass_record;
        coef_ring[i]   = pass_record;
        offset_ring[i] = pass_record;
        switch_ring[i] = null;
        for (int n = 0; n < PHASES; n++) begin
          intensity_ring[i][n] = 0;
          field_ring[i][n]     = 0;
        end
      end
      for (int i = 0; i < 128; i++) begin
        store_word[i]  = '0;
        store_known[i] = 0;
        store_busy[i]  = 0;
        store_next[i]  = '0;
        store_until[i] = 0;
      end
      for (int i = 0; i < WINDOW; i++) begin
        buffer_known[i] = 0;
        for (int n = 0; n < PHASES; n++) buffer[i][n] = 0;
      end
      for (int i = 0; i < REGISTER_RING; i++) begin
        for (int k = 0; k < REGISTERS; k++) begin
          register_value[i][k] = '0;
          register_mask[i][k]  = '0;
        end
      end
      for (int i = 0; i < 4; i++) saturations[i] = 0;
      samples_tallied   = 0;
      latency_probe     = -1;
      invalid_run       = 0;
      throughput_first  = -1;
      throughput_last   = -1;
      throughput_valid  = 0;
      throughput_inputs = 0;
      vectors_checked   = 0;
      codes_low         = 0;
      codes_high        = 0;
      swaps_landed      = 0;
      swaps_dropped     = 0;
      captures_done     = 0;
      commits_refused   = 0;
      last_pulse        = -100;
      out_open          = 0;
      out_stalled       = 0;
      out_stalled_word  = '0;
      control_reset();
    endfunction

    function void note(string text);
      if (verbose) $display("%6d  %s", cycle, text);
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      $error("cycle %0d: %s", cycle, text);
    endfunction

    // Reset values of every control register
    function void control_reset();
      taps_now            = pass_record;
      coef_now            = pass_record;
      offset_now          = pass_record;
      flight_valid        = 0;
      flight_profile      = 0;
      flight_strobe_known = 0;
      flight_effective    = 0;
      flight_lone_commit  = 0;
      flight_record       = pass_record;
      flight_switch       = null;
      pending_valid       = 0;
      pending_profile     = 0;
      pending_immediate   = 0;
      pending_commit      = 0;
      commit_waiting      = 0;
      commit_profile      = 0;
      commit_immediate    = 0;
      commit_issued       = 0;
      swap_soft_until     = -1;
      swap_dropped        = 0;
      active_profile      = 0;
      active_pass         = 1;
      if (capture_state == 2) begin
        for (int i = 0; i < WINDOW; i++) buffer_known[i] = 0;
      end
      capture_state       = 0;
      capture_immediate   = 0;
      capture_number      = 0;
      capture_start       = 0;
      capture_arm_due     = -1;
      next_id             = 0;
      window_id           = 0;
      window_valid        = 0;
      window_known        = 0;
      for (int k = 0; k < TAPS; k++) gain[k] = signed_byte(PASS_TAPS, k);
      step_size           = 1;
      applied             = 0;
      discarded           = 0;
      trainer_settled     = 1;
      trainer_event       = 0;
      report_index.delete();
      report_sign.delete();
      report_number.delete();
      discard_until       = -1;
      refusal_until       = -1;
      report_open         = 0;
      race_open           = 0;
      race_pending        = 0;
      in_open             = 0;
      in_words.delete();
      in_packet           = 0;
      discard_until_first = 1;
      packet_errors       = 0;
      errors_soft_until   = -1;
      last_request_end    = -10;
      expected.delete();
      outstanding.delete();
      due_cycle.delete();
      due_kind.delete();
      due_data.delete();
      for (int i = 0; i < 128; i++) begin
        if (store_busy[i]) begin
          store_busy[i]  = 0;
          store_known[i] = 0;
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Cycle step
    // --------------------------------------------------------------------------

    function bit reset_held(int c);
      if (c < 6) return 1;
      return !rst_n_ring[(c - 6) % RING];
    endfunction

    function void step(port_values p, int in_packet_id);
      int c = cycle;
      bit held;
      bit accepted;

      rst_n_ring[c % RING] = p.rst_n;
      held = reset_held(c);
      held_ring[c % RING]  = held;
      onset_ring[c % RING] = held && (c == 0 || !held_ring[(c - 1) % RING]);

      check_port_rules(c, p, held);

      accepted = p.smp_valid && !reset_held(c + 1);
      valid_ring[c % RING] = p.smp_valid;
      for (int n = 0; n < PHASES; n++) begin
        byte unsigned intensity = accepted ? p.smp_data[8 * n +: 8] : 8'd0;
        intensity_ring[c % RING][n] = intensity;
        field_ring[c % RING][n]     = field_table[intensity];
      end

      if (onset_ring[c % RING]) note("reset reaches the control registers");
      if (held) begin
        if (out_open) note("reset drops a partial outbound packet");
        if (in_open) note("reset drops a partial inbound packet");
        control_reset();
        out_open = 0;
      end
      else if (control_model) begin
        outbound(c, p);
        swap_timeline(c);
        run_due(c);
        commit_progress(c);
        alignment(c, p.dac_align);
        capture_cycle(c);
        watch_capture_reads(c);
        inbound(c, p, in_packet_id);
      end

      taps_ring[c % RING]   = taps_now;
      coef_ring[c % RING]   = coef_now;
      offset_ring[c % RING] = offset_now;
      switch_ring[c % RING] = flight_valid ? flight_switch : null;

      snapshot_registers(c);
      check_datapath(c, p);
      figures(c, p, accepted);
      cycle++;
    endfunction

    // --------------------------------------------------------------------------
    // Port rules in and out of reset
    // --------------------------------------------------------------------------

    function void check_port_rules(int c, port_values p, bit held);
      if (c < 6) return;
      if (held) begin
        if (p.pkt_in_ready !== 1'b0) fail("pkt_in_ready high in reset");
        if (p.pkt_out_valid !== 1'b0) fail("pkt_out_valid high in reset");
        if (p.dac_valid !== 1'b0) fail("dac_valid high in reset");
      end
      else if (held_ring[(c - 1) % RING] && p.pkt_in_ready !== 1'b1) begin
        fail("pkt_in_ready low in the first cycle after reset");
      end
      if (out_stalled && !held) begin
        if (!p.pkt_out_valid) fail("pkt_out_valid dropped before its word was taken");
        else if ({p.pkt_out_first, p.pkt_out_last, p.pkt_out_data} !== out_stalled_word)
          fail("outbound word changed while pkt_out_ready was low");
      end
      out_stalled      = p.pkt_out_valid && !p.pkt_out_ready && !held;
      out_stalled_word = {p.pkt_out_first, p.pkt_out_last, p.pkt_out_data};
    endfunction

    // --------------------------------------------------------------------------
    // Register writes and swap requests due this cycle
    // --------------------------------------------------------------------------

    function void run_due(int c);
      int i = 0;
      while (i < due_cycle.size()) begin
        if (due_cycle[i] == c) begin
          apply_due(c, due_kind[i], due_data[i]);
          due_cycle.delete(i);
          due_kind.delete(i);
          due_data.delete(i);
        end
        else i++;
      end
    endfunction

    // kinds: register address for a write, 256 for a swap request arriving
    function void apply_due(int c, int kind, logic [31:0] data);
      case (kind)
        int'(REG_STATUS): if (data[8]) swap_dropped = 0;
        // The pending slot is decided in the cycle in which the write is
        // applied, ahead of a commit that reaches the slot in that cycle.
        // Only the acceptance of a swap that can start comes a cycle later.
        int'(REG_SWAP_CTRL): begin
          if (pending_valid || (flight_valid && !flight_ends(c + 1))) swap_request(c, int'(data[5:0]), data[8]);
          else begin
            due_cycle.push_back(c + 1);
            due_kind.push_back(256);
            due_data.push_back(data);
          end
        end
        int'(REG_CAPTURE_CTRL): capture_write(c, data);
        int'(REG_TRAIN_CTRL): train_write(c, data);
        int'(REG_TRAIN_STEP): step_size = int'(data[3:0]);
        256: swap_request(c, int'(data[5:0]), data[8]);
        default: ;
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Swaps
    // --------------------------------------------------------------------------

    function void swap_timeline(int c);
      if (flight_valid && flight_switch != null) begin
        if (c == flight_switch.low) begin
          active_profile = flight_profile;
          active_pass    = 0;
        end
        if (c == flight_switch.high + 6) begin
          note($sformatf("swap of profile %0d landed by cycle %0d", flight_profile, c));
          taps_now      = flight_record;
          coef_now      = flight_record;
          offset_now    = flight_record;
          flight_valid  = 0;
          flight_switch = null;
          swaps_landed++;
          if (pending_valid) fail("bench scenario: request pending behind an immediate commit");
        end
        return;
      end
      if (!flight_valid || !flight_strobe_known) return;
      if (c == flight_effective) begin
        taps_now       = flight_record;
        active_profile = flight_profile;
        active_pass    = 0;
      end
      if (c == flight_effective + 5) coef_now = flight_record;
      if (c == flight_effective + 6) begin
        note($sformatf("swap of profile %0d landed, first new codes in cycle %0d", flight_profile, flight_effective + 8));
        offset_now   = flight_record;
        flight_valid = 0;
        swaps_landed++;
        if (pending_valid) begin
          pending_valid = 0;
          accept_swap(c, pending_profile, pending_immediate, pending_commit, 0);
        end
      end
    endfunction

    function bit flight_ends(int c);
      if (flight_switch != null) return c == flight_switch.high + 6;
      return flight_strobe_known && c == flight_effective + 6;
    endfunction

    function void swap_request(int c, int profile, bit immediate);
      if (!flight_valid && !pending_valid) accept_swap(c, profile, immediate, 0, 0);
      else if (!pending_valid) begin
        pending_valid     = 1;
        pending_profile   = profile;
        pending_immediate = immediate;
        pending_commit    = 0;
      end
      else begin
        note($sformatf("swap request for profile %0d dropped", profile));
        swap_dropped = 1;
        swaps_dropped++;
      end
    endfunction

    function void accept_swap(int c, int profile, bit immediate, bit commit, bit lone);
      flight_valid        = 1;
      flight_profile      = profile;
      flight_lone_commit  = lone;
      flight_record       = read_profile(profile, commit);
      flight_strobe_known = 0;
      if (verbose) begin
        string kind = immediate ? "immediate" : "deferred";
        string source = commit ? " from a commit" : "";
        note($sformatf("%s swap of profile %0d accepted%s", kind, profile, source));
      end
      if (immediate && lone) begin
        if (taps_now != offset_now) fail("bench scenario: immediate commit during a swap");
        flight_strobe_known = 1;
        flight_effective    = c + 5;
        flight_switch       = new(taps_now, flight_record, c + 5, c + 5 + COMMIT_BOUND);
        swap_soft_until     = c + 11 + COMMIT_BOUND;
      end
      else if (immediate) begin
        flight_strobe_known = 1;
        flight_effective    = c + 5;
      end
      else if (last_pulse == c - 1 && !lone) begin
        flight_strobe_known = 1;
        flight_effective    = c + 6;
      end
    endfunction

    function kernel_record read_profile(int profile, bit commit);
      kernel_record record;
      logic [63:0]  low[$];
      logic [63:0]  high[$];
      word_options(2 * profile, commit, low);
      word_options(2 * profile + 1, 0, high);
      record = new(profile, {high[0], low[0]});
      foreach (high[j]) begin
        foreach (low[i]) begin
          if (i != 0 || j != 0) record.options.push_back({high[j], low[i]});
        end
      end
      if (record.options.size() > 1) record.choice = -1;
      return record;
    endfunction

    function void word_options(int address, bit newest, ref logic [63:0] values[$]);
      values.delete();
      if (store_busy[address] && newest) begin
        values.push_back(store_next[address]);
        return;
      end
      if (!store_known[address]) fail($sformatf("bench scenario: kernel word %0d read before it was written", address));
      values.push_back(store_word[address]);
      if (store_busy[address]) values.push_back(store_next[address]);
    endfunction

    function void commit_progress(int c);
      for (int i = 0; i < 128; i++) begin
        if (store_busy[i] && store_until[i] >= 0 && c >= store_until[i]) begin
          store_word[i]  = store_next[i];
          store_known[i] = 1;
          store_busy[i]  = 0;
        end
      end
      if (!commit_waiting) return;
      if (!flight_valid && !pending_valid) begin
        commit_waiting  = 0;
        swap_soft_until = c + COMMIT_BOUND;
        accept_swap(c, commit_profile, commit_immediate, 1, 1);
      end
      else if (!pending_valid) begin
        bit fresh = c < commit_issued + COMMIT_BOUND;
        commit_waiting    = 0;
        pending_valid     = 1;
        pending_profile   = commit_profile;
        pending_immediate = commit_immediate;
        pending_commit    = 1;
        swap_soft_until   = fresh ? commit_issued + COMMIT_BOUND : c + 2;
        if (fresh && flight_strobe_known && flight_effective + 6 < commit_issued + COMMIT_BOUND)
          fail("bench scenario: commit too close to the end of the swap in flight");
      end
    endfunction

    function void alignment(int c, bit pulse);
      if (!pulse) return;
      if (c <= refusal_until) fail("bench scenario: dac_align too close to a commit that meets a waiting swap");
      if (c <= discard_until && capture_waiting())
        fail("bench scenario: dac_align too close to a report that meets an armed capture");
      if (flight_valid && !flight_strobe_known) begin
        if (flight_lone_commit && c < commit_issued + COMMIT_BOUND)
          fail("bench scenario: dac_align too soon after a commit");
        if (pending_valid && pending_commit && c + 13 < commit_issued + COMMIT_BOUND)
          fail("bench scenario: dac_align too soon after a commit behind a swap");
        flight_strobe_known = 1;
        flight_effective    = c + 7;
        note($sformatf("dac_align releases the swap of profile %0d, E = %0d", flight_profile, flight_effective));
      end
      if (capture_state == 1 && !capture_immediate && capture_start < 0) begin
        capture_start = c + 1;
        mark_soft(c - 1, c + 3);
      end
      last_pulse = c;
    endfunction

    // --------------------------------------------------------------------------
    // Capture and trainer
    // --------------------------------------------------------------------------

    function void mark_soft(int low, int high);
      soft_low.push_back(low);
      soft_high.push_back(high);
      if (soft_low.size() > 16) begin
        void'(soft_low.pop_front());
        void'(soft_high.pop_front());
      end
    endfunction

    function bit capture_soft(int c);
      foreach (soft_low[i]) if (c >= soft_low[i] && c <= soft_high[i]) return 1;
      return 0;
    endfunction

    function bit capture_busy();
      return capture_state != 0 || capture_arm_due >= 0;
    endfunction

    // armed, deferred and still without its pulse
    function bit capture_waiting();
      return capture_state == 1 && !capture_immediate && capture_start < 0;
    endfunction

    // Reports that reach the trainer's buffer read while a capture waits for
    // its pulse are discarded there, one by one.
    function void discard_reports(int c);
      while (report_index.size() > 0) begin
        void'(report_index.pop_front());
        void'(report_sign.pop_front());
        void'(report_number.pop_front());
        discarded = (discarded + 1) % 65536;
      end
      discard_until = c + 8;
    endfunction

    function void watch_capture_reads(int c);
      bit open = capture_soft(c);
      foreach (expected[i]) begin
        if (!expected[i].pending_check) continue;
        if (capture_state == 1 || open) expected[i].armed_seen = 1;
        if (capture_state != 1 || open) expected[i].other_seen = 1;
      end
    endfunction

    function void capture_write(int c, logic [31:0] data);
      capture_arm_due = -1;
      mark_soft(c - 1, c + 3);
      if (data[0]) begin
        if (report_index.size() > 0 && data[1])
          fail("bench scenario: reports waiting across an immediate re-arm");
        if (report_index.size() > 0) discard_reports(c);
        if (race_pending && !data[1]) begin
          exchange_outcomes();
          discarded = (discarded + 1) % 65536;
          exchange_outcomes();
          race_pending = 0;
        end
        if (capture_state == 2) for (int i = 0; i < WINDOW; i++) buffer_known[i] = 0;
        capture_state     = 1;
        capture_immediate = data[1];
        capture_number    = next_id;
        next_id           = (next_id + 1) % 16;
        window_valid      = 0;
        capture_start     = data[1] ? c + 2 : -1;
        if (data[1]) mark_soft(c, c + 4);
      end
      else begin
        if (capture_state == 2) for (int i = 0; i < WINDOW; i++) buffer_known[i] = 0;
        capture_state = 0;
        window_valid  = 0;
        check_reports();
      end
    endfunction

    function void capture_cycle(int c);
      if (capture_state == 1 && capture_start == c) begin
        note($sformatf("capture %0d starts", capture_number));
        capture_state = 2;
      end
      if (capture_state != 2) return;
      for (int n = 0; n < PHASES; n++) buffer[c - capture_start][n] = intensity_ring[c % RING][n];
      buffer_known[c - capture_start] = 1;
      if (c == capture_start + WINDOW - 1) begin
        capture_state = 0;
        window_valid  = 1;
        window_known  = 1;
        window_id     = capture_number;
        captures_done++;
        mark_soft(c - 2, c + 10);
        check_reports();
        if (race_pending) begin
          exchange_outcomes();
          apply_report(race_index, race_sign, race_number);
          exchange_outcomes();
          race_pending = 0;
        end
      end
    endfunction

    function int window_sample(int index);
      return int'(buffer[index / PHASES][index % PHASES]);
    endfunction

    // window copy kept across a reset
    function void keep_window();
      kept_buffer = buffer;
    endfunction

    function int kept_sample(int index);
      return int'(kept_buffer[index / PHASES][index % PHASES]);
    endfunction

    function void check_reports();
      while (report_index.size() > 0) begin
        apply_report(report_index.pop_front(), report_sign.pop_front(), report_number.pop_front());
      end
    endfunction

    function void apply_report(int index, bit sign, int number);
      note($sformatf("report index %0d sign %0d number %0d %s", index, sign, number,
                     (!window_valid || number != window_id) ? "discarded" : "applied"));
      if (!window_valid || number != window_id) begin
        discarded = (discarded + 1) % 65536;
        return;
      end
      applied = (applied + 1) % 65536;
      for (int k = 0; k < TAPS; k++) begin
        int j = index + k - HALF;
        int regressor;
        int error;
        if (j < 0 || j >= WINDOW * PHASES) continue;
        if (!buffer_known[j / PHASES]) fail("bench scenario: report over an unknown window");
        regressor = (window_sample(j) >= 64) ? 1 : -1;
        error     = sign ? 1 : -1;
        gain[k]   = saturate8(gain[k] - step_size * error * regressor);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Report against arm race
    // --------------------------------------------------------------------------

    function void exchange_outcomes();
      int value;
      for (int k = 0; k < TAPS; k++) begin
        value        = gain[k];
        gain[k]      = race_gain[k];
        race_gain[k] = value;
      end
      value          = applied;
      applied        = race_applied;
      race_applied   = value;
      value          = discarded;
      discarded      = race_discarded;
      race_discarded = value;
    endfunction

    function void open_race(int index, bit sign, int number);
      for (int k = 0; k < TAPS; k++) race_gain[k] = gain[k];
      race_applied   = applied;
      race_discarded = discarded;
      race_index     = index;
      race_sign      = sign;
      race_number    = number;
      report_open    = 1;
    endfunction

    // REPORT_COUNT and taps as one outcome would leave them
    function bit outcome_matches(bit late, logic [31:0] count, logic [31:0] taps[TAPS]);
      bit same;
      if (late) exchange_outcomes();
      same = count === {16'(discarded), 16'(applied)};
      for (int k = 0; k < TAPS; k++) if (taps[k] !== 32'(gain[k])) same = 0;
      if (late) exchange_outcomes();
      return same;
    endfunction

    function void settle_race(bit late);
      if (late) exchange_outcomes();
      race_open    = 0;
      race_pending = 0;
    endfunction

    function void train_write(int c, logic [31:0] data);
      int profile = int'(data[5:0]);
      if (data[8]) begin
        if (!store_known[2 * profile] || store_busy[2 * profile])
          fail("bench scenario: trainer load of an unsettled kernel word");
        for (int k = 0; k < TAPS; k++) gain[k] = signed_byte(store_word[2 * profile], k);
      end
      if (data[9]) begin
        logic [63:0] word = '0;
        for (int k = 0; k < TAPS; k++) word[8 * k +: 8] = 8'(gain[k]);
        store_busy[2 * profile]  = 1;
        store_next[2 * profile]  = word;
        store_until[2 * profile] = c + COMMIT_BOUND;
        if (commit_waiting) fail("bench scenario: second commit while one waits");
        commit_waiting   = 1;
        commit_profile   = profile;
        commit_immediate = data[10];
        commit_issued    = c;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Inbound packets
    // --------------------------------------------------------------------------

    function void inbound(int c, port_values p, int packet_id);
      if (!(p.pkt_in_valid && p.pkt_in_ready)) return;
      if (p.pkt_in_first) begin
        if (in_open) drop(c, "cut short by a new first word");
        in_open             = 1;
        in_packet           = packet_id;
        discard_until_first = 0;
        in_words.delete();
      end
      else if (!in_open) begin
        note("inbound word discarded after reset");
        if (!discard_until_first) fail("bench scenario: inbound word outside a packet");
        return;
      end
      in_words.push_back(p.pkt_in_data);
      if (p.pkt_in_last) begin
        in_open = 0;
        execute(c);
      end
    endfunction

    function void drop(int c, string why);
      note($sformatf("inbound packet dropped, %s", why));
      packet_errors     = (packet_errors + 1) % 65536;
      errors_soft_until = c + 4;
    endfunction

    function int register_index(logic [15:0] address);
      int word = int'(address);
      int first_tap = int'(REG_TRAIN_TAP);
      if (word <= 8) return word;
      if (word >= first_tap && word < first_tap + TAPS) return 9 + word - first_tap;
      return -1;
    endfunction

    function expected_response respond(response_kind kind, logic [3:0] status);
      expected_response response = new();
      response.packet_id  = in_packet;
      response.kind       = kind;
      response.header     = response_header(in_words[0][31:28], in_words[0][27:24], status, in_words[0][15:0]);
      response.words      = 1;
      response.has_other  = 0;
      response.check_data = 1;
      response.capture_later = 0;
      response.kernel_address = -1;
      response.pending_check  = 0;
      response.armed_seen     = 0;
      response.other_seen     = 0;
      expected.push_back(response);
      outstanding[in_packet] = 1;
      return response;
    endfunction

    function void execute(int c);
      logic [3:0]  opcode  = in_words[0][31:28];
      logic [15:0] address = in_words[0][15:0];
      int          length;
      expected_response response;

      case (opcode)
        OP_REGISTER_WRITE: length = 2;
        OP_KERNEL_WRITE:   length = 3;
        OP_REGISTER_READ, OP_KERNEL_READ, OP_REPORT, OP_CAPTURE_READ: length = 1;
        default:           length = 0;
      endcase
      if (length == 0 || in_words.size() != length) begin
        drop(c, "malformed");
        report_open = 0;
        return;
      end

      if (report_open && opcode == OP_REGISTER_WRITE && address == REG_CAPTURE_CTRL && in_words[1][0]) begin
        note("capture armed right behind a report, either outcome kept");
        race_open    = 1;
        race_pending = 1;
      end
      report_open = 0;

      case (opcode)
        OP_REGISTER_WRITE: begin
          int index = register_index(address);
          if (index == int'(REG_TRAIN_CTRL) && in_words[1][9] && commit_refused(c)) begin
            note("commit refused behind a deferred swap waiting with the slot full");
            response = respond(RESPONSE_ACK, 4'h3);
            commits_refused++;
            last_request_end = c;
            return;
          end
          response = respond(RESPONSE_ACK, (index < 0) ? 4'h1 : 4'h0);
          if (index >= 0) begin
            due_cycle.push_back(c + 2);
            due_kind.push_back(int'(address));
            due_data.push_back(in_words[1]);
          end
          if (index == int'(REG_TRAIN_CTRL) && (in_words[1][8] || in_words[1][9])) unsettle_trainer();
          if (index == int'(REG_CAPTURE_CTRL)) capture_arm_due = c + 2;
        end
        OP_REGISTER_READ: begin
          int index = register_index(address);
          response = respond(RESPONSE_REGISTER, (index < 0) ? 4'h1 : 4'h0);
          response.words          = 2;
          response.register_index = index;
          response.window_start   = (c > last_request_end + 2) ? c : last_request_end + 2;
          if (index < 0) response.data.push_back('0);
        end
        OP_KERNEL_WRITE: begin
          response = respond(RESPONSE_ACK, (address > 127) ? 4'h1 : 4'h0);
          if (address <= 127) begin
            int slot = int'(address);
            response.kernel_address = slot;
            store_busy[slot]  = 1;
            store_next[slot]  = {in_words[2], in_words[1]};
            store_until[slot] = -1;
          end
        end
        OP_KERNEL_READ: begin
          response = respond(RESPONSE_KERNEL, (address > 127) ? 4'h1 : 4'h0);
          response.words = 3;
          if (address > 127) begin
            response.data.push_back('0);
            response.data.push_back('0);
          end
          else begin
            int slot = int'(address);
            if (!store_known[slot] && !store_busy[slot]) response.check_data = 0;
            response.data.push_back(store_word[slot][31:0]);
            response.data.push_back(store_word[slot][63:32]);
            if (store_busy[slot]) begin
              response.has_other = 1;
              response.other.push_back(store_next[slot][31:0]);
              response.other.push_back(store_next[slot][63:32]);
              if (!store_known[slot]) begin
                response.data  = response.other;
                response.has_other = 0;
              end
            end
          end
        end
        OP_REPORT: begin
          unsettle_trainer();
          if (capture_waiting()) begin
            note("report meets an armed capture and is discarded");
            discarded     = (discarded + 1) % 65536;
            discard_until = c + 8;
          end
          else if (capture_busy()) begin
            report_index.push_back(int'(in_words[0][11:0]));
            report_sign.push_back(in_words[0][12]);
            report_number.push_back(int'(in_words[0][19:16]));
          end
          else begin
            if (race_watch) open_race(int'(in_words[0][11:0]), in_words[0][12], int'(in_words[0][19:16]));
            apply_report(int'(in_words[0][11:0]), in_words[0][12], int'(in_words[0][19:16]));
          end
        end
        OP_CAPTURE_READ: begin
          response = respond(RESPONSE_CAPTURE, (address > 1023) ? 4'h1 : 4'h0);
          response.words = 2;
          if (address > 1023) response.data.push_back('0);
          else begin
            response.pending_check = 1;
            response.armed_seen    = capture_state == 1;
            response.other_seen    = capture_state != 1;
            if (capture_busy()) begin
              response.capture_later   = 1;
              response.capture_address = int'(address);
            end
            else response.data.push_back(capture_word(int'(address), response));
          end
        end
        default: ;
      endcase
      last_request_end = c;
    endfunction

    // A commit is refused when the pending slot is full and the swap in
    // flight is deferred and has had no pulse. A pulse or a swap request
    // close to the decision leaves the outcome open, so the bench avoids it.
    function bit commit_refused(int c);
      bit refused  = pending_valid && flight_valid && !flight_strobe_known;
      int requests = 0;
      foreach (due_kind[i]) if (due_kind[i] == int'(REG_SWAP_CTRL) || due_kind[i] == 256) requests++;
      if (requests > 0 && (flight_valid || requests > 1))
        fail("bench scenario: commit right behind a swap request");
      if (commit_waiting) fail("bench scenario: commit while another waits");
      if (pending_valid && flight_valid && last_pulse >= c - 3)
        fail("bench scenario: commit right after a pulse with the slot full");
      if (pending_valid && flight_valid && !flight_strobe_known) refusal_until = c + 4;
      return refused;
    endfunction

    function logic [31:0] capture_word(int address, expected_response response);
      logic [31:0] word = '0;
      int vector = address / 16;
      if (!buffer_known[vector]) response.check_data = 0;
      for (int j = 0; j < 4; j++) word[8 * j +: 8] = buffer[vector][4 * (address % 16) + j];
      return word;
    endfunction

    function void unsettle_trainer();
      trainer_settled = 0;
      trainer_event   = in_packet;
    endfunction

    // --------------------------------------------------------------------------
    // Outbound packets
    // --------------------------------------------------------------------------

    function void outbound(int c, port_values p);
      if (!(p.pkt_out_valid && p.pkt_out_ready)) return;
      if (p.pkt_out_first) begin
        if (out_open) fail("outbound packet cut short by a new first word");
        out_open = 1;
        out_words.delete();
        out_header_cycle = c;
      end
      else if (!out_open) begin
        fail($sformatf("outbound word %08x without a header", p.pkt_out_data));
        return;
      end
      out_words.push_back(p.pkt_out_data);
      if (p.pkt_out_last) begin
        out_open = 0;
        finish_response(c);
      end
    endfunction

    function void finish_response(int c);
      expected_response response;
      bit               matched;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected response, header %08x", out_words[0]));
        return;
      end
      response = expected.pop_front();
      outstanding.delete(response.packet_id);
      response_words[response.packet_id] = out_words;
      response_end[response.packet_id]   = c;

      if (response.kind == RESPONSE_ACK && response.kernel_address >= 0) begin
        int address = response.kernel_address;
        store_word[address]  = store_next[address];
        store_known[address] = 1;
        store_busy[address]  = 0;
      end
      if (!packet_checks) return;

      if (out_words.size() != response.words) begin
        fail($sformatf("response %08x has %0d words, expected %0d", out_words[0], out_words.size(), response.words));
        return;
      end
      if (response.pending_check && out_words[0] === {response.header[31:24], 4'h2, response.header[19:0]}) begin
        if (!response.armed_seen) fail($sformatf("capture read answered as pending with no capture armed, header %08x",
                                                 out_words[0]));
        if (out_words[1] !== 32'h0) fail($sformatf("pending capture read returned %08x, expected 0", out_words[1]));
        return;
      end
      if (out_words[0] !== response.header) begin
        fail($sformatf("response header %08x, expected %08x", out_words[0], response.header));
        return;
      end
      if (response.pending_check && !response.other_seen)
        fail("capture read answered with status 0 while the capture waited for its pulse");

      case (response.kind)
        RESPONSE_REGISTER: begin
          if (response.register_index < 0) begin
            if (out_words[1] !== 32'h0) fail($sformatf("unmapped register read returned %08x", out_words[1]));
          end
          else check_register(response, out_words[1]);
        end
        RESPONSE_KERNEL: begin
          if (response.check_data) begin
            matched = (out_words[1] === response.data[0] && out_words[2] === response.data[1]);
            if (response.has_other && out_words[1] === response.other[0] && out_words[2] === response.other[1]) matched = 1;
            if (!matched) fail($sformatf("kernel read of word %0d returned %08x_%08x, expected %08x_%08x",
                                         response.header[15:0], out_words[2], out_words[1],
                                         response.data[1], response.data[0]));
          end
        end
        RESPONSE_CAPTURE: begin
          logic [31:0] value;
          if (response.capture_later) begin
            if (capture_busy()) fail("capture read answered before the capture ended");
            value = capture_word(response.capture_address, response);
          end
          else value = response.data[0];
          if (response.check_data && out_words[1] !== value)
            fail($sformatf("capture read of word %0d returned %08x, expected %08x",
                           response.header[15:0], out_words[1], value));
        end
        default: ;
      endcase
    endfunction

    // The read may sample its register in any cycle from the request to the
    // response, and every write before it must be visible.
    function void check_register(expected_response response, logic [31:0] data);
      int index = response.register_index;
      int first = response.window_start;
      int last  = cycle - 1;
      if (first > last) first = last;
      if (last - first >= REGISTER_RING) begin
        fail("register read answered too late to check");
        return;
      end
      for (int c = first; c <= last; c++) begin
        logic [31:0] value = register_value[c % REGISTER_RING][index];
        logic [31:0] mask  = register_mask[c % REGISTER_RING][index];
        if (((data ^ value) & mask) == 0) begin
          if (index == int'(REG_STATUS) && response.packet_id > trainer_event && !data[5]) trainer_settled = 1;
          return;
        end
      end
      fail($sformatf("register %02x read %08x, expected %08x (mask %08x) in cycles %0d to %0d",
                     response.header[15:0], data,
                     register_value[last % REGISTER_RING][index], register_mask[last % REGISTER_RING][index],
                     first, last));
    endfunction

    // --------------------------------------------------------------------------
    // Register values seen in each cycle
    // --------------------------------------------------------------------------

    function void snapshot_registers(int c);
      int          slot = c % REGISTER_RING;
      bit          swap_soft    = c <= swap_soft_until;
      bit          capture_open = capture_soft(c);
      bit          armed        = capture_state == 1;
      bit          running      = capture_state == 2;
      logic [31:0] value;
      logic [31:0] mask;

      register_value[slot][0] = {24'h454443, 8'(TAPS)};
      register_mask[slot][0]  = '1;

      value = {23'h0, swap_dropped, 2'b00, 1'b0, window_valid, running, armed, pending_valid, flight_valid};
      mask  = 32'hffff_ffff;
      if (swap_soft) mask[1:0] = 2'b00;
      if (capture_open) mask[4:2] = 3'b000;
      if (!trainer_settled) mask[5] = 1'b0;
      register_value[slot][1] = value;
      register_mask[slot][1]  = mask;

      register_value[slot][2] = '0;
      register_mask[slot][2]  = '1;

      register_value[slot][3] = {24'h0, active_pass, 1'b0, 6'(active_profile)};
      register_mask[slot][3]  = (flight_valid && flight_switch != null && c <= flight_switch.high) ? '0 : '1;

      value = {12'h0, 4'(next_id), 3'b000, window_valid, 4'(window_id), 7'h00, armed | running};
      mask  = capture_open ? 32'hfff0_e0fe : 32'hffff_ffff;
      if (!window_known) mask[11:8] = 4'h0;
      register_value[slot][4] = value;
      register_mask[slot][4]  = mask;

      register_value[slot][5] = '0;
      register_mask[slot][5]  = '1;

      register_value[slot][6] = {28'h0, 4'(step_size)};
      register_mask[slot][6]  = '1;

      register_value[slot][7] = {16'(discarded), 16'(applied)};
      register_mask[slot][7]  = (trainer_settled && !race_open) ? '1 : '0;

      register_value[slot][8] = {16'h0, 16'(packet_errors)};
      register_mask[slot][8]  = (c <= errors_soft_until) ? '0 : '1;

      for (int k = 0; k < TAPS; k++) begin
        register_value[slot][9 + k] = 32'(gain[k]);
        register_mask[slot][9 + k]  = (trainer_settled && !race_open) ? '1 : '0;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Datapath reference
    // --------------------------------------------------------------------------

    function int field_at(int vector, int phase);
      if (phase < 0) return int'(field_ring[(vector - 1) % RING][phase + PHASES]);
      if (phase >= PHASES) return int'(field_ring[(vector + 1) % RING][phase - PHASES]);
      return int'(field_ring[vector % RING][phase]);
    endfunction

    function int fir(int vector, int phase, logic [63:0] taps, bit tally);
      int sum = 0;
      int x;
      for (int k = 0; k < TAPS; k++) sum += signed_byte(taps, k) * field_at(vector, phase + k - HALF);
      x = (sum + 32) >>> 6;
      if (tally && x > 127) saturations[0]++;
      if (tally && x < -128) saturations[1]++;
      return saturate8(x);
    endfunction

    function int volterra(int x, int x1, logic [63:0] coef, logic [63:0] offset, bit tally);
      int s = 4096 * signed_byte(offset, 0)
            + 64 * (signed_byte(coef, 1) * x + signed_byte(coef, 2) * x1)
            + signed_byte(coef, 3) * x * x
            + signed_byte(coef, 4) * x * x1
            + signed_byte(coef, 5) * x1 * x1;
      int y = (s + 2048) >>> 12;
      if (tally && y > 127) saturations[2]++;
      if (tally && y < -128) saturations[3]++;
      return saturate8(y);
    endfunction

    function logic [511:0] codes_for(int vector, logic [127:0] previous, logic [127:0] taps,
                                     logic [127:0] coef, logic [127:0] offset, bit tally);
      int           x[PHASES];
      int           x1;
      logic [511:0] codes;
      for (int n = 0; n < PHASES; n++) x[n] = fir(vector, n, taps[63:0], tally);
      if (tally) samples_tallied += PHASES;
      x1 = fir(vector - 1, PHASES - 1, previous[63:0], 0);
      for (int n = 0; n < PHASES; n++) begin
        int y = volterra(x[n], x1, coef[127:64], offset[127:64], tally);
        codes[8 * n +: 8] = 8'(y + 128);
        x1 = x[n];
      end
      return codes;
    endfunction

    function void check_datapath(int c, port_values p);
      int t = c - LATENCY;
      bit expect_valid = 0;
      if (c < 6) return;
      if (t >= 0) begin
        expect_valid = valid_ring[t % RING];
        for (int k = t + 1; k <= c; k++) if (held_ring[k % RING]) expect_valid = 0;
      end
      if (datapath_checks && p.dac_valid !== expect_valid)
        fail($sformatf("dac_valid %0d, expected %0d", p.dac_valid, expect_valid));
      if (!datapath_checks || t < 6) return;
      for (int k = t + 2; k <= c; k++) if (onset_ring[k % RING]) return;
      compare_codes(t, p.dac_data, expect_valid);
    endfunction

    function void compare_switch(int t, logic [511:0] observed, kernel_switch change);
      logic [511:0] codes[3];
      bit           made[3] = '{0, 0, 0};
      int           kept[$];
      foreach (change.candidates[i]) begin
        int mix = (t + 4 >= change.candidates[i]) ? 2 : (t + 5 >= change.candidates[i]) ? 1 : 0;
        if (!made[mix]) begin
          logic [127:0] old_value = change.old_kernel.pick(0);
          logic [127:0] new_value = change.new_kernel.pick(0);
          logic [127:0] used      = (mix > 0) ? new_value : old_value;
          codes[mix] = codes_for(t, (mix == 2) ? new_value : old_value, used, used, used, 0);
          made[mix]  = 1;
        end
        if (codes[mix] === observed) kept.push_back(change.candidates[i]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("dac_data of the vector from cycle %0d fits no tap copy cycle from %0d to %0d",
                       t, change.candidates[0], change.candidates[$]));
        return;
      end
      if (kept.size() == 1 && change.candidates.size() > 1)
        note($sformatf("immediate commit: taps copied in cycle %0d", kept[0]));
      change.candidates = kept;
      vectors_checked++;
    endfunction

    function void compare_codes(int t, logic [511:0] observed, bit valid);
      kernel_record used[4];
      kernel_record open[$];
      int           total = 1;
      int           hits[$];
      logic [511:0] first_expect;
      kernel_switch change = null;
      for (int x = t + 4; x <= t + 11; x++) if (switch_ring[x % RING] != null) change = switch_ring[x % RING];
      if (change != null) begin
        compare_switch(t, observed, change);
        return;
      end
      used[0] = taps_ring[(t + 4) % RING];
      used[1] = taps_ring[(t + 5) % RING];
      used[2] = coef_ring[(t + 10) % RING];
      used[3] = offset_ring[(t + 11) % RING];
      foreach (used[i]) begin
        bit seen = 0;
        foreach (open[j]) if (open[j] == used[i]) seen = 1;
        if (!seen && used[i].count() > 1) begin
          open.push_back(used[i]);
          total *= used[i].options.size();
        end
      end

      for (int combination = 0; combination < total; combination++) begin
        logic [127:0] chosen[4];
        logic [511:0] codes;
        foreach (used[i]) chosen[i] = used[i].pick(digit(open, used[i], combination));
        codes = codes_for(t, chosen[0], chosen[1], chosen[2], chosen[3], 0);
        if (combination == 0) first_expect = codes;
        if (codes === observed) hits.push_back(combination);
      end

      if (hits.size() == 0) begin
        for (int n = 0; n < PHASES; n++) begin
          if (observed[8 * n +: 8] !== first_expect[8 * n +: 8]) begin
            fail($sformatf("dac_data phase %0d is %02x, expected %02x (vector from cycle %0d)",
                           n, observed[8 * n +: 8], first_expect[8 * n +: 8], t));
            return;
          end
        end
        return;
      end

      foreach (open[j]) begin
        int agreed = digit(open, open[j], hits[0]);
        bit same   = 1;
        foreach (hits[m]) if (digit(open, open[j], hits[m]) != agreed) same = 0;
        if (same) open[j].choice = agreed;
      end

      if (valid) begin
        logic [127:0] chosen[4];
        logic [511:0] codes;
        foreach (used[i]) chosen[i] = used[i].pick(digit(open, used[i], hits[0]));
        codes = codes_for(t, chosen[0], chosen[1], chosen[2], chosen[3], 1);
        for (int n = 0; n < PHASES; n++) begin
          if (codes[8 * n +: 8] == 8'h00) codes_low++;
          if (codes[8 * n +: 8] == 8'hff) codes_high++;
        end
      end
      vectors_checked++;
    endfunction

    function int digit(kernel_record open[$], kernel_record record, int combination);
      int base = 1;
      if (record.count() == 1) return 0;
      foreach (open[j]) begin
        if (open[j] == record) return (combination / base) % open[j].options.size();
        base *= open[j].options.size();
      end
      return 0;
    endfunction

    // --------------------------------------------------------------------------
    // Latency and throughput
    // --------------------------------------------------------------------------

    function void figures(int c, port_values p, bit accepted);
      if (onset_ring[c % RING]) latency_probe = -1;
      if (latency_probe >= 0) begin
        if (p.dac_valid) begin
          latency_seen.push_back(c - latency_probe);
          latency_probe = -1;
        end
        else if (c - latency_probe > 40) begin
          fail("no output vector within 40 cycles of an isolated input vector");
          latency_probe = -1;
        end
      end
      if (accepted && invalid_run >= 20 && latency_probe < 0 && c > 20) latency_probe = c;
      invalid_run = p.smp_valid ? 0 : invalid_run + 1;

      if (throughput_first >= 0 && c >= throughput_first && (throughput_last < 0 || c <= throughput_last)) begin
        if (accepted) throughput_inputs++;
      end
      if (throughput_first >= 0 && c >= throughput_first + LATENCY &&
          (throughput_last < 0 || c <= throughput_last + LATENCY)) begin
        if (p.dac_valid) throughput_valid++;
      end
    endfunction

    function void report_figures();
      if (latency_seen.size() > 0) begin
        foreach (latency_seen[i]) begin
          if (latency_seen[i] != latency_seen[0]) fail($sformatf("latency changed from %0d to %0d cycles",
                                                                latency_seen[0], latency_seen[i]));
        end
        $display("FIGURE latency_cycles %0d", latency_seen[0]);
      end
    endfunction

  endclass

endpackage

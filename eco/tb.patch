diff --git a/tb/edc_tb.sv b/tb/edc_tb.sv
--- a/tb/edc_tb.sv
+++ b/tb/edc_tb.sv
@@ -81,6 +81,9 @@ module edc_tb;
   edc_model     model;
   random_source generator;
   string        test_name;
+  string        run_names[$];
+  int           runs_left   = 0;
+  int           run_start   = 0;
   int           seed;
   int           cycle       = 0;
   int           max_cycles  = 6000;
@@ -303,7 +306,7 @@ module edc_tb;
 
     if (golden_mode) check_golden(cycle, p);
 
-    if (cycle >= max_cycles) begin
+    if (cycle - run_start >= max_cycles) begin
       fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, max_cycles));
       $finish;
     end
@@ -432,6 +435,19 @@ module edc_tb;
     wait_packet(post_register_write(address, data));
   endtask
 
+  function automatic logic [3:0] status_of(int id);
+    return model.response_words.exists(id) ? model.response_words[id][0][23:20] : 4'hx;
+  endfunction
+
+  function automatic logic [31:0] data_of(int id);
+    return model.response_words.exists(id) ? model.response_words[id][1] : 32'hxxxx_xxxx;
+  endfunction
+
+  task automatic expect_status(int id, logic [3:0] status, string what);
+    wait_packet(id);
+    require(status_of(id) === status, $sformatf("%s answered with status %0d, expected %0d", what, status_of(id), status));
+  endtask
+
   task automatic register_read(logic [15:0] address, output logic [31:0] data);
     int id = post_register_read(address);
     wait_packet(id);
@@ -693,6 +709,7 @@ module edc_tb;
              test_name, model.vectors_checked, model.swaps_landed, model.swaps_dropped,
              model.captures_done, next_packet_id - 1);
     if (!golden_mode && model.vectors_checked < 100) fail("too few output vectors checked");
+    if (runs_left > 0) return;
     if (model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", model.errors);
     $finish;
@@ -1183,16 +1200,23 @@ module edc_tb;
     kernel_read(2 * 21);
     kernel_read(2 * 21 + 1);
 
-    // a commit waiting for the pending slot behind two packet requests
+    // A commit behind two packet requests, the first waiting for its pulse,
+    // is refused. Taken again once the swaps have landed, it swaps alone.
     request_swap(PROFILE_HIGH, 1'b0, taken);
     request_swap(PROFILE_SMOOTH, 1'b1, taken);
-    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(22));
+    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'(22)), 4'h3,
+                  "commit behind a waiting swap with the slot full");
     wait_cycles(COMMIT_BOUND + 4);
     register_read(REG_STATUS, data);
     pulse_at(cycle + 3);
-    pulse_at(cycle + 60);
     wait_swaps_idle();
     register_read(REG_ACTIVE, data);
+    register_write(REG_TRAIN_CTRL, 32'h200 | 32'(22));
+    wait_cycles(COMMIT_BOUND + 4);
+    pulse_at(cycle + 3);
+    wait_swaps_idle();
+    register_read(REG_ACTIVE, data);
+    kernel_read(2 * 22);
     wait_cycles(40);
     finish_run();
   endtask
@@ -1560,6 +1584,12 @@ module edc_tb;
     malformed('{header(OP_KERNEL_READ, 4'h9, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
     malformed('{header(OP_REPORT, 4'ha, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
     malformed('{header(OP_CAPTURE_READ, 4'hb, 16'd3), 32'h0}, '{1'b1, 1'b0}, '{1'b0, 1'b1});
+    // Longer than any payload. A word count that wrapped after three payload
+    // words would take these as a register write and a kernel write.
+    malformed('{header(OP_REGISTER_WRITE, 4'h1, REG_TRAIN_STEP), 32'h2, 32'h3, 32'h4, 32'h5, 32'h6},
+              '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
+    malformed('{header(OP_KERNEL_WRITE, 4'h2, 16'd3), 32'h7, 32'h8, 32'h9, 32'ha, 32'hb, 32'hc},
+              '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
     // cut short by the next packet's header, which is served
     malformed('{header(OP_REGISTER_WRITE, 4'hc, REG_TRAIN_STEP), header(OP_REGISTER_READ, 4'hd, REG_TRAIN_STEP)},
               '{1'b1, 1'b1}, '{1'b0, 1'b1});
@@ -1619,15 +1649,21 @@ module edc_tb;
     wait_quiet();
     wait_swaps_idle();
 
-    // capture reads during a capture wait for it and return the new window
+    // Capture reads during a capture wait for it and return the new window.
+    // One at a deferred capture that has had no pulse is answered at once
+    // as pending.
     register_write(REG_CAPTURE_CTRL, 32'h3);
     for (int q = 0; q < 6; q++) void'(post_capture_read(16'(generator.below(1024))));
     wait_quiet();
     register_write(REG_CAPTURE_CTRL, 32'h1);
-    void'(post_capture_read(16'd1000));
+    expect_status(post_capture_read(16'd1000), 4'h2, "capture read at an armed capture");
     void'(post_register_read(REG_CAPTURE_CTRL));
     pulse_at(cycle + 40);
+    wait_cycles(46);
+    void'(post_capture_read(16'd1000));
+    void'(post_register_read(REG_CAPTURE_CTRL));
     wait_quiet();
+    wait_capture_done();
 
     // reports while the trainer is busy
     register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
@@ -1848,11 +1884,12 @@ module edc_tb;
     register_read(REG_ACTIVE, data);
     read_trainer_taps();
 
-    // Commits that wait for the pending slot behind a deferred and an
-    // immediate packet swap. The pulse moves by one cycle from round to
-    // round, and with it the cycle in which the commit is taken, so each
-    // kind of commit is taken both an odd and an even number of cycles
-    // after its register write.
+    // Commits behind a deferred and an immediate packet swap are refused
+    // while the deferred one waits for its pulse. Each is sent again behind
+    // a lone deferred swap, where it takes the empty slot. The pulse moves
+    // by one cycle from round to round, and with it the cycle in which the
+    // commit is accepted, so each kind of commit is accepted both an odd and
+    // an even number of cycles after its register write.
     load_library(commit_profiles);
     register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
     wait_trainer_idle();
@@ -1863,6 +1900,11 @@ module edc_tb;
       immediate = round < 4;
       request_swap((round % 2 == 0) ? PROFILE_SHARP : 31, 1'b0, taken);
       request_swap(PROFILE_SMOOTH, 1'b1, taken);
+      expect_status(post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile)), 4'h3,
+                    "commit behind a waiting swap with the slot full");
+      pulse_at(cycle + 8);
+      wait_swaps_idle();
+      request_swap((round % 2 == 0) ? 31 : PROFILE_SHARP, 1'b0, taken);
       register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
       wait_cycles(COMMIT_BOUND + 4);
       pulse_at(cycle + 3 + round % 4);
@@ -1875,6 +1917,564 @@ module edc_tb;
     finish_run();
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Run: requests refused by an armed capture or a waiting swap
+  // ----------------------------------------------------------------------------
+
+  task automatic require_status_bits(logic [31:0] mask, logic [31:0] value, string what);
+    logic [31:0] data;
+    register_read(REG_STATUS, data);
+    require((data & mask) === value, $sformatf("STATUS %08x %s", data, what));
+  endtask
+
+  // Capture reads and a report against a deferred capture whose pulse is
+  // withheld, then the same capture released while a read waits for it.
+  task automatic refuse_capture_reads();
+    logic [31:0] count_before;
+    logic [31:0] count;
+    int          number;
+    int          read_id;
+    int          next_id;
+    int          range_id;
+    int          report_id;
+    int          reads[$];
+
+    void'(post_kernel_read(16'(2 * PROFILE_SHARP)));
+    void'(post_register_read(REG_ACTIVE));
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, count_before);
+    number = model.next_id;
+    register_write(REG_CAPTURE_CTRL, 32'h1);
+    wait_cycles(8);
+    require_status_bits(32'h0c, 32'h04, "does not show the capture armed");
+
+    read_id  = post_capture_read(16'd37);
+    next_id  = post_register_read(REG_TRAIN_STEP);
+    range_id = post_capture_read(16'd1024);
+    for (int q = 0; q < 4; q++) reads.push_back(post_capture_read(16'(generator.below(1024))));
+    report_id = post_report(1234, 1'b1, number);
+    void'(post_kernel_read(16'(2 * PROFILE_WIDE)));
+    wait_quiet();
+    expect_status(read_id, 4'h2, "capture read at an armed capture");
+    require(data_of(read_id) === 32'h0, $sformatf("pending capture read returned %08x", data_of(read_id)));
+    expect_status(next_id, 4'h0, "register read behind a pending capture read");
+    expect_status(range_id, 4'h1, "capture read out of range at an armed capture");
+    foreach (reads[i]) expect_status(reads[i], 4'h2, "capture read at an armed capture");
+    require(packet_done(report_id), "report at an armed capture not taken");
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, count);
+    require(count === count_before + 32'h0001_0000,
+            $sformatf("REPORT_COUNT went from %08x to %08x, expected one report discarded", count_before, count));
+
+    // cancelled, the old buffer contents read back
+    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h0), 4'h0, "cancelling write after a discarded report");
+    require_status_bits(32'h0c, 32'h00, "shows a capture after the cancel");
+    for (int q = 0; q < 4; q++) reads.push_back(post_capture_read(16'(generator.below(1024))));
+    wait_quiet();
+
+    // armed again, then released while a read and a report wait for it
+    number = model.next_id;
+    register_write(REG_CAPTURE_CTRL, 32'h1);
+    expect_status(post_capture_read(16'd200), 4'h2, "capture read at an armed capture");
+    pulse_at(cycle + 6);
+    wait_cycles(10);
+    require(model.capture_state == 2, "capture not running after its pulse");
+    read_id   = post_capture_read(16'd300);
+    report_id = post_report(2500, 1'b0, number);
+    void'(post_register_read(REG_CAPTURE_CTRL));
+    wait_quiet();
+    expect_status(read_id, 4'h0, "capture read during a running capture");
+    wait_capture_done();
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, count);
+    require(count[15:0] == count_before[15:0] + 16'h1, $sformatf("REPORT_COUNT %08x, report for the new window not applied", count));
+  endtask
+
+  // A report taken by the trainer during a running capture meets a capture
+  // that a CAPTURE_CTRL write arms again, and trainer writes follow it.
+  task automatic discard_on_rearm();
+    logic [31:0] count_before;
+    logic [31:0] count;
+    int          number;
+    int          report_id;
+    int          load_id;
+    int          step_id;
+
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, count_before);
+    number = model.next_id;
+    register_write(REG_CAPTURE_CTRL, 32'h3);
+    wait_cycles(4);
+    report_id = post_report(3000, 1'b1, number);
+    wait_packet(report_id);
+    wait_cycles(3);
+    require(model.capture_state == 2 && model.report_index.size() == 1, "report not waiting for a running capture");
+    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h1), 4'h0, "re-arming write behind a waiting report");
+    load_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
+    step_id = post_register_write(REG_TRAIN_STEP, 32'h3);
+    void'(post_report(3001, 1'b0, number + 1));
+    void'(post_register_read(REG_TRAIN_TAP + 16'(HALF)));
+    wait_quiet();
+    expect_status(load_id, 4'h0, "trainer load behind a discarded report");
+    expect_status(step_id, 4'h0, "step write behind a discarded report");
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, count);
+    require(count === count_before + 32'h0002_0000,
+            $sformatf("REPORT_COUNT went from %08x to %08x, expected two reports discarded", count_before, count));
+    expect_status(post_register_write(REG_CAPTURE_CTRL, 32'h0), 4'h0, "cancelling write after a re-arm");
+    register_write(REG_TRAIN_STEP, 32'h2);
+  endtask
+
+  // Commits while a deferred swap waits for its pulse with the slot full
+  task automatic refuse_commit();
+    logic [31:0] active_before;
+    logic [31:0] data;
+    int          taken;
+    int          deferred_id;
+    int          immediate_id;
+    int          load_id;
+    int          read_id;
+
+    wait_swaps_idle();
+    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
+    wait_trainer_idle();
+    register_read(REG_ACTIVE, active_before);
+    request_swap(PROFILE_HIGH, 1'b0, taken);
+    request_swap(PROFILE_SHARP, 1'b1, taken);
+    wait_cycles(4);
+    require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");
+
+    deferred_id  = post_register_write(REG_TRAIN_CTRL, 32'h300 | 32'd42);
+    read_id      = post_kernel_read(16'd84);
+    immediate_id = post_register_write(REG_TRAIN_CTRL, 32'h700 | 32'd43);
+    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
+    void'(post_kernel_read(16'd86));
+    wait_quiet();
+    expect_status(deferred_id, 4'h3, "deferred commit behind a waiting swap with the slot full");
+    expect_status(immediate_id, 4'h3, "immediate commit behind a waiting swap with the slot full");
+    expect_status(read_id, 4'h0, "kernel read behind a refused commit");
+    require(model.commits_refused >= 2 && !model.commit_waiting, "model took a refused commit");
+    require_status_bits(32'h23, 32'h03, "changed after a refused commit");
+    register_read(REG_ACTIVE, data);
+    require(data === active_before, $sformatf("ACTIVE %08x after a refused commit, was %08x", data, active_before));
+
+    // a load alone is taken
+    load_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
+    for (int k = 0; k < TAPS; k++) void'(post_register_read(REG_TRAIN_TAP + 16'(k)));
+    wait_quiet();
+    expect_status(load_id, 4'h0, "trainer load behind a waiting swap");
+
+    pulse_at(cycle + 5);
+    wait_swaps_idle();
+    register_read(REG_ACTIVE, data);
+    kernel_read(84);
+    kernel_read(86);
+  endtask
+
+  // Commits that find the slot empty behind a waiting deferred swap are taken
+  task automatic accept_commit();
+    logic [31:0] data;
+    int          taken;
+    int          commit_id;
+    int          dropped_id;
+
+    // A load with commit and no swap in flight is taken: deferred, its swap
+    // waits for the pulse however long it is withheld; immediate, it lands
+    // without one. STATUS.swap_busy tells the two apart long after the
+    // commit, where both would land alike once a pulse came. A kernel read
+    // follows each commit after 0 to 5 idle cycles. It cannot execute before
+    // the trainer's last store access, so every commit here reaches the swap
+    // sequencer a fixed number of cycles after the trainer took it.
+    for (int round = 0; round < 12; round++) begin
+      bit immediate = round >= 6;
+      int profile   = immediate ? 43 : 44;
+      int train_id;
+      int read_id;
+      wait_swaps_idle();
+      wait_trainer_idle();
+      train_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h700 : 32'h300) | 32'(profile));
+      read_id  = post(OP_KERNEL_READ, 16'(immediate ? 88 : 86), '{}, round % 6);
+      expect_status(train_id, 4'h0, immediate ? "load with immediate commit and no swap in flight"
+                                              : "load with deferred commit and no swap in flight");
+      wait_packet(read_id);
+      wait_cycles(COMMIT_BOUND + 60);
+      if (immediate) begin
+        require_status_bits(32'h03, 32'h00, $sformatf("still busy with an immediate commit's swap, no pulse given (gap %0d)", round % 6));
+      end
+      else begin
+        require_status_bits(32'h03, 32'h01, $sformatf("lacks a deferred commit's swap waiting for its pulse (gap %0d)", round % 6));
+        pulse_at(cycle + 4);
+      end
+      register_read(REG_ACTIVE, data);
+    end
+    kernel_read(86);
+    kernel_read(88);
+
+    wait_swaps_idle();
+    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SHARP));
+    wait_trainer_idle();
+    request_swap(PROFILE_WIDE, 1'b0, taken);
+    wait_cycles(4);
+    require_status_bits(32'h03, 32'h01, "lacks a lone deferred swap");
+    commit_id = post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'd44);
+    expect_status(commit_id, 4'h0, "deferred commit behind a waiting swap with the slot empty");
+    wait_cycles(6);
+    require_status_bits(32'h03, 32'h03, "lacks the commit in the pending slot");
+    dropped_id = post_register_write(REG_SWAP_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
+    expect_status(dropped_id, 4'h0, "swap request behind a commit in the slot");
+    require_status_bits(32'h103, 32'h103, "lacks swap_dropped");
+    register_write(REG_STATUS, 32'h100);
+    wait_cycles(COMMIT_BOUND + 4);
+    pulse_at(cycle + 4);
+    pulse_at(cycle + 50);
+    wait_swaps_idle();
+    register_read(REG_ACTIVE, data);
+    kernel_read(88);
+
+    // immediate, landing straight after the deferred swap
+    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
+    wait_trainer_idle();
+    request_swap(PROFILE_HIGH, 1'b0, taken);
+    wait_cycles(4);
+    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h600 | 32'd43), 4'h0,
+                  "immediate commit behind a waiting swap with the slot empty");
+    wait_cycles(COMMIT_BOUND + 4);
+    pulse_at(cycle + 4);
+    wait_swaps_idle();
+    register_read(REG_ACTIVE, data);
+    kernel_read(86);
+  endtask
+
+  // Commits that find the slot full behind a deferred swap that has had its
+  // pulse are taken and wait in the trainer until the slot is free. The
+  // write moves by one cycle from round to round against the pulse, so the
+  // slot frees both an odd and an even number of cycles after the trainer
+  // took each kind of commit.
+  task automatic commit_behind_pulse();
+    logic [31:0] data;
+    int          taken;
+    int          pulse;
+    int          commit_id;
+
+    wait_swaps_idle();
+    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_WIDE));
+    wait_trainer_idle();
+    for (int round = 0; round < 8; round++) begin
+      bit immediate = round % 2 == 1;
+      int profile   = immediate ? 43 : 42;
+      int offset    = round / 2;
+      string kind   = immediate ? "immediate" : "deferred";
+      wait_swaps_idle();
+      request_swap(PROFILE_HIGH, 1'b0, taken);
+      request_swap(PROFILE_SHARP, 1'b0, taken);
+      wait_cycles(4);
+      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");
+
+      // commit shortly after the pulse, with reads behind it
+      pulse = cycle + 4;
+      pulse_at(pulse);
+      wait_until(pulse + 3 + offset);
+      commit_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
+      void'(post_register_read(REG_TRAIN_TAP + 16'(HALF)));
+      void'(post_kernel_read(16'(2 * PROFILE_SMOOTH)));
+      expect_status(commit_id, 4'h0, $sformatf("%s commit behind a released swap with the slot full (offset %0d)",
+                                               kind, offset));
+      wait_quiet();
+      wait_cycles(COMMIT_BOUND);
+      require_status_bits(32'h23, 32'h03, $sformatf("lacks the %s commit in the pending slot (offset %0d)", kind, offset));
+
+      // second swap released, the commit follows it
+      pulse_at(cycle + 4);
+      wait_cycles(44);
+      register_read(REG_ACTIVE, data);
+      if (immediate) begin
+        require_status_bits(32'h03, 32'h00, $sformatf("still busy with an immediate commit from the slot (offset %0d)", offset));
+        require(data[7:0] === 8'(profile),
+                $sformatf("ACTIVE %08x after an immediate commit from the slot, expected profile %0d (offset %0d)",
+                          data, profile, offset));
+      end
+      else begin
+        require_status_bits(32'h03, 32'h01, $sformatf("lacks a deferred commit from the slot waiting for its pulse (offset %0d)",
+                                                      offset));
+        require(data[7:0] === 8'(PROFILE_SHARP),
+                $sformatf("ACTIVE %08x before a deferred commit's pulse, expected profile %0d (offset %0d)",
+                          data, PROFILE_SHARP, offset));
+        pulse_at(cycle + 4);
+        wait_swaps_idle();
+        register_read(REG_ACTIVE, data);
+        require(data[7:0] === 8'(profile),
+                $sformatf("ACTIVE %08x after a deferred commit's pulse, expected profile %0d (offset %0d)",
+                          data, profile, offset));
+      end
+    end
+    kernel_read(84);
+    kernel_read(86);
+  endtask
+
+  // A commit taken with the slot full behind a released swap waits in the
+  // trainer until the slot frees in E+6 of that swap. A SWAP_CTRL write
+  // applied in that cycle (last word in E+4) takes the slot ahead of the
+  // commit, which then waits for the packet swap's turn. A trainer load or an
+  // error report sent meanwhile holds the packet unit until the slot frees
+  // again, after the next pulse.
+  task automatic commit_overtaken();
+    logic [31:0] data;
+    logic [31:0] count_before;
+    logic [31:0] count;
+    int          taken;
+    int          pulse;
+    int          write_end;
+    int          slot_free;
+    int          commit_id;
+    int          swap_id;
+    int          held_id;
+    int          behind_id;
+    int          answered;
+
+    for (int round = 0; round < 4; round++) begin
+      bit    immediate = round % 2 == 1;
+      bit    report    = round >= 2;
+      int    profile   = immediate ? 43 : 42;
+      string kind      = immediate ? "immediate" : "deferred";
+      string held      = report ? "error report" : "trainer load";
+
+      wait_swaps_idle();
+      wait_trainer_idle();
+      register_read(REG_REPORT_COUNT, count_before);
+      request_swap(PROFILE_HIGH, 1'b0, taken);
+      request_swap(PROFILE_SHARP, 1'b0, taken);
+      wait_cycles(4);
+      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");
+
+      // commit behind the released swap
+      pulse = cycle + 4;
+      pulse_at(pulse);
+      wait_until(pulse + 2);
+      commit_id = post_register_write(REG_TRAIN_CTRL, (immediate ? 32'h600 : 32'h200) | 32'(profile));
+
+      // Packet swap at the slot with the commit. The acknowledge leaves in
+      // the cycle before the write's first word, so the write is queued a
+      // cycle ahead of seeing it.
+      write_end = pulse + 11;
+      wait_until(write_end - 2);
+      swap_id = post_register_write(REG_SWAP_CTRL, 32'(PROFILE_WIDE));
+      expect_status(commit_id, 4'h0, $sformatf("%s commit behind a released swap with the slot full", kind));
+      expect_status(swap_id, 4'h0, "swap request at the slot with a waiting commit");
+      require(last_transfer[swap_id] == write_end && first_transfer[swap_id] > model.response_end[commit_id],
+              $sformatf("bench scenario: swap request in cycles %0d to %0d, expected after the acknowledge in %0d and ending in %0d",
+                        first_transfer[swap_id], last_transfer[swap_id], model.response_end[commit_id], write_end));
+      require_status_bits(32'h123, 32'h023, $sformatf("lacks the packet swap in the slot with the %s commit waiting", kind));
+
+      // held until the slot frees after the next pulse
+      if (report) held_id = post_report(generator.below(4096), generator.percent(50), model.window_id);
+      else held_id = post_register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
+      behind_id = post_register_read(REG_ACTIVE);
+      wait_cycles(40);
+      require(!first_transfer.exists(behind_id) && (report || !packet_done(held_id)),
+              $sformatf("%s not held while the %s commit waits for the slot", held, kind));
+      pulse = cycle + 4;
+      pulse_at(pulse);
+      slot_free = pulse + 13;
+      if (!report) begin
+        wait_packet(held_id);
+        answered = cycle;
+        expect_status(held_id, 4'h0, "trainer load behind a waiting commit");
+        require(answered > slot_free, $sformatf("trainer load answered in cycle %0d, the slot frees in %0d", answered, slot_free));
+      end
+      wait_packet(behind_id);
+      require(first_transfer[behind_id] > slot_free,
+              $sformatf("request behind the held %s taken in cycle %0d, the slot frees in %0d",
+                        held, first_transfer[behind_id], slot_free));
+      require(data_of(behind_id) === 32'(PROFILE_SHARP),
+              $sformatf("ACTIVE %08x once the slot frees, expected profile %0d", data_of(behind_id), PROFILE_SHARP));
+      require_status_bits(32'h103, 32'h003, $sformatf("lacks the packet swap waiting with the %s commit in the slot", kind));
+      wait_trainer_idle();
+      if (report) begin
+        register_read(REG_REPORT_COUNT, count);
+        require(16'(count[15:0] - count_before[15:0]) + 16'(count[31:16] - count_before[31:16]) == 16'd1,
+                $sformatf("REPORT_COUNT went from %08x to %08x, expected one report", count_before, count));
+      end
+
+      // packet swap released, the commit follows it
+      pulse_at(cycle + 4);
+      wait_cycles(44);
+      register_read(REG_ACTIVE, data);
+      if (immediate) begin
+        require_status_bits(32'h03, 32'h00, "still busy with an immediate commit behind the packet swap");
+        require(data === 32'(profile),
+                $sformatf("ACTIVE %08x after an immediate commit behind the packet swap, expected %0d", data, profile));
+      end
+      else begin
+        require_status_bits(32'h03, 32'h01, "lacks a deferred commit behind the packet swap waiting for its pulse");
+        require(data === 32'(PROFILE_WIDE),
+                $sformatf("ACTIVE %08x before a deferred commit's pulse, expected packet swap %0d", data, PROFILE_WIDE));
+        pulse_at(cycle + 4);
+        wait_swaps_idle();
+        register_read(REG_ACTIVE, data);
+        require(data === 32'(profile),
+                $sformatf("ACTIVE %08x after a deferred commit's pulse, expected %0d", data, profile));
+      end
+    end
+    kernel_read(84);
+    kernel_read(86);
+  endtask
+
+  // The second swap of a pair is accepted from the slot in E+6 of the first
+  // and reads its profile in that cycle and the next, ahead of any other
+  // store access. A commit whose last word ends 6 to 11 cycles after the
+  // first swap's pulse meets those reads in some round. With a load in
+  // front, the load is pushed back instead, and a kernel read of the
+  // committed word sent 3 to 5 idle cycles behind the commit then meets the
+  // commit's write.
+  task automatic commit_store_wait();
+    logic [31:0] data;
+    int          taken;
+    int          pulse;
+    int          commit_id;
+    int          read_id;
+
+    for (int round = 0; round < 12; round++) begin
+      bit    load      = round % 2 == 1;
+      int    offset    = 6 + round / 2;
+      bit    immediate = offset % 2 == 1;
+      int    profile   = immediate ? 45 : 44;
+      string kind      = $sformatf("%s%s commit (offset %0d)", load ? "load with " : "", immediate ? "immediate" : "deferred",
+                                   offset);
+
+      wait_swaps_idle();
+      if (!load) begin
+        register_write(REG_TRAIN_CTRL, 32'h100 | 32'((offset % 4 < 2) ? PROFILE_SMOOTH : PROFILE_WIDE));
+      end
+      wait_trainer_idle();
+      request_swap(PROFILE_HIGH, 1'b0, taken);
+      request_swap(PROFILE_SHARP, 1'b0, taken);
+      wait_cycles(4);
+      require_status_bits(32'h03, 32'h03, "lacks a swap in flight and one pending");
+
+      pulse = cycle + 4;
+      pulse_at(pulse);
+      wait_until(pulse + offset - 2);
+      commit_id = post_register_write(REG_TRAIN_CTRL, (load ? 32'h100 : 32'h0) | (immediate ? 32'h600 : 32'h200) | 32'(profile));
+      read_id   = post(OP_KERNEL_READ, 16'(2 * profile), '{}, 3 + offset % 3);
+      expect_status(commit_id, 4'h0, kind);
+      require(last_transfer[commit_id] == pulse + offset,
+              $sformatf("bench scenario: %s ended in cycle %0d, expected %0d", kind, last_transfer[commit_id], pulse + offset));
+      expect_status(read_id, 4'h0, $sformatf("kernel read behind a %s", kind));
+      wait_cycles(COMMIT_BOUND);
+      require_status_bits(32'h03, 32'h03, $sformatf("lacks the second swap in flight and the %s in the slot", kind));
+
+      // second swap released, the commit follows it
+      pulse_at(cycle + 4);
+      wait_cycles(44);
+      register_read(REG_ACTIVE, data);
+      if (immediate) begin
+        require_status_bits(32'h03, 32'h00, $sformatf("still busy with the swap of a %s", kind));
+        require(data === 32'(profile), $sformatf("ACTIVE %08x after a %s, expected %0d", data, kind, profile));
+      end
+      else begin
+        require_status_bits(32'h03, 32'h01, $sformatf("lacks the swap of a %s waiting for its pulse", kind));
+        require(data === 32'(PROFILE_SHARP), $sformatf("ACTIVE %08x before the pulse of a %s, expected %0d", data, kind,
+                                                       PROFILE_SHARP));
+        pulse_at(cycle + 4);
+        wait_swaps_idle();
+        register_read(REG_ACTIVE, data);
+        require(data === 32'(profile), $sformatf("ACTIVE %08x after the pulse of a %s, expected %0d", data, kind, profile));
+      end
+      kernel_read(2 * profile);
+    end
+  endtask
+
+  // Reset while a capture waits for its pulse, with an access from the
+  // first cycle after reset
+  task automatic reset_armed_capture();
+    int          release_cycle;
+    int          read_id;
+    int          status_id;
+    logic [31:0] data;
+
+    register_write(REG_CAPTURE_CTRL, 32'h1);
+    expect_status(post_capture_read(16'd50), 4'h2, "capture read at an armed capture");
+    void'(post_report(50, 1'b1, model.capture_number));
+    void'(post_register_read(REG_ACTIVE));
+    void'(post_kernel_read(16'(2 * PROFILE_WIDE)));
+    while (presenting || inbound_queue.size() > 0) @(negedge clk);
+    reset_for(cycle + 1, 12);
+    release_cycle = reset_to[$] + 6;
+    wait_until(reset_from[$] + 7);
+    read_id   = post_capture_read(16'd50);
+    status_id = post_register_read(REG_STATUS);
+    void'(post_report(51, 1'b0, 0));
+    wait_quiet();
+    require(first_transfer[read_id] == release_cycle,
+            $sformatf("first access after reset taken in cycle %0d, expected %0d", first_transfer[read_id], release_cycle));
+    expect_status(read_id, 4'h0, "capture read after reset");
+    require(data_of(status_id) === 32'h0, $sformatf("STATUS %08x after reset", data_of(status_id)));
+    wait_trainer_idle();
+    register_read(REG_REPORT_COUNT, data);
+    require(data === 32'h0001_0000, $sformatf("REPORT_COUNT %08x after reset and one report", data));
+  endtask
+
+  // Reset while a deferred swap waits with the slot full, with a commit
+  // from the first cycle after reset
+  task automatic reset_waiting_swap();
+    int          taken;
+    int          release_cycle;
+    int          commit_id;
+    logic [31:0] data;
+
+    wait_swaps_idle();
+    request_swap(PROFILE_HIGH, 1'b0, taken);
+    request_swap(PROFILE_SHARP, 1'b1, taken);
+    wait_cycles(4);
+    expect_status(post_register_write(REG_TRAIN_CTRL, 32'h200 | 32'd45), 4'h3,
+                  "commit behind a waiting swap with the slot full");
+    void'(post_register_read(REG_STATUS));
+    void'(post_kernel_read(16'd90));
+    while (presenting || inbound_queue.size() > 0) @(negedge clk);
+    reset_for(cycle + 1, 14);
+    release_cycle = reset_to[$] + 6;
+    wait_until(reset_from[$] + 7);
+    commit_id = post_register_write(REG_TRAIN_CTRL, 32'h600 | 32'd45);
+    void'(post_register_read(REG_STATUS));
+    wait_quiet();
+    require(first_transfer[commit_id] == release_cycle,
+            $sformatf("first access after reset taken in cycle %0d, expected %0d", first_transfer[commit_id], release_cycle));
+    expect_status(commit_id, 4'h0, "commit from the first cycle after reset");
+    wait_cycles(COMMIT_BOUND + 20);
+    register_read(REG_ACTIVE, data);
+    kernel_read(90);
+  endtask
+
+  // +part selects one of the steps after the common set-up
+  task automatic run_refusals();
+    string part;
+
+    if (!$value$plusargs("part=%s", part)) part = "all";
+    max_cycles = 14000;
+    bring_up();
+    load_library('{PROFILE_SMOOTH, PROFILE_SHARP, PROFILE_WIDE, PROFILE_HIGH, 42, 43, 44, 45});
+    sample_mode = MODE_UNIFORM;
+    gap_mode    = GAP_RANDOM;
+    gap_percent = 5;
+    register_write(REG_TRAIN_STEP, 32'h2);
+    register_write(REG_CAPTURE_CTRL, 32'h3);
+    wait_capture_done();
+    register_write(REG_TRAIN_CTRL, 32'h100 | 32'(PROFILE_SMOOTH));
+    wait_trainer_idle();
+
+    if (part == "all" || part == "capture") refuse_capture_reads();
+    if (part == "all" || part == "rearm") discard_on_rearm();
+    if (part == "all" || part == "commit") refuse_commit();
+    if (part == "all" || part == "accept") accept_commit();
+    if (part == "all" || part == "slot") commit_behind_pulse();
+    if (part == "all" || part == "overtake") commit_overtaken();
+    if (part == "all" || part == "store") commit_store_wait();
+    if (part == "all" || part == "reset_capture") reset_armed_capture();
+    if (part == "all" || part == "reset_swap") reset_waiting_swap();
+    wait_cycles(40);
+    finish_run();
+  endtask
+
   // ----------------------------------------------------------------------------
   // Run: golden vectors from the reference model
   // ----------------------------------------------------------------------------
@@ -1894,8 +2494,22 @@ module edc_tb;
   // Run selection
   // ----------------------------------------------------------------------------
 
+  // +test takes one run or several joined by commas, which then follow
+  // each other in one simulation
+  function automatic void split_runs(string list);
+    int from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        run_names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    split_runs(test_name);
+    test_name = run_names[0];
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     generator     = new(seed);
     model         = new();
@@ -1915,24 +2529,33 @@ module edc_tb;
     reset_from.push_back(0);
     reset_to.push_back(10);
 
-    case (test_name)
-      "workload":    run_workload();
-      "reset":       run_reset();
-      "gaps":        run_gaps();
-      "swaps":       run_swaps();
-      "contention":  run_contention();
-      "capture_lms": run_capture_lms();
-      "packets":     run_packets();
-      "collisions":  run_collisions();
-      "saturation":  run_saturation();
-      "kernels":     run_kernels();
-      "training":    run_training();
-      "model":       run_model();
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-        $finish;
-      end
-    endcase
+    foreach (run_names[i]) begin
+      test_name = run_names[i];
+      runs_left = run_names.size() - 1 - i;
+      run_start = cycle;
+      for (int k = 0; k < 4; k++) model.saturations[k] = 0;
+      model.codes_low  = 0;
+      model.codes_high = 0;
+      case (test_name)
+        "workload":    run_workload();
+        "reset":       run_reset();
+        "gaps":        run_gaps();
+        "swaps":       run_swaps();
+        "contention":  run_contention();
+        "capture_lms": run_capture_lms();
+        "packets":     run_packets();
+        "collisions":  run_collisions();
+        "saturation":  run_saturation();
+        "kernels":     run_kernels();
+        "training":    run_training();
+        "refusals":    run_refusals();
+        "model":       run_model();
+        default: begin
+          fail($sformatf("unknown test %s", test_name));
+          $finish;
+        end
+      endcase
+    end
   end
 
 endmodule
diff --git a/tb/edc_tb_pkg.sv b/tb/edc_tb_pkg.sv
--- a/tb/edc_tb_pkg.sv
+++ b/tb/edc_tb_pkg.sv
@@ -188,6 +188,9 @@ package edc_tb_pkg;
     int           kernel_address;
     bit           capture_later;
     int           capture_address;
+    bit           pending_check;
+    bit           armed_seen;
+    bit           other_seen;
   endclass
 
   // ----------------------------------------------------------------------------
@@ -283,6 +286,7 @@ package edc_tb_pkg;
     int           report_index[$];
     bit           report_sign[$];
     int           report_number[$];
+    int           discard_until;
 
     // A report directly followed by an arm may be read on either side of
     // the arm, so the discarded outcome is kept beside the applied one
@@ -298,6 +302,10 @@ package edc_tb_pkg;
     bit           race_sign;
     int           race_number;
 
+    // refused commits, and the cycle up to which a pulse would change one
+    int           commits_refused;
+    int           refusal_until;
+
     // packet unit
     bit           in_open;
     logic [31:0]  in_words[$];
@@ -309,6 +317,7 @@ package edc_tb_pkg;
     expected_response expected[$];
     bit           outstanding[int];
     logic [31:0]  response_words[int][$];
+    int           response_end[int];
     bit           out_open;
     logic [31:0]  out_words[$];
     int           out_header_cycle;
@@ -397,6 +406,7 @@ package edc_tb_pkg;
       swaps_landed      = 0;
       swaps_dropped     = 0;
       captures_done     = 0;
+      commits_refused   = 0;
       last_pulse        = -100;
       out_open          = 0;
       out_stalled       = 0;
@@ -459,6 +469,8 @@ package edc_tb_pkg;
       report_index.delete();
       report_sign.delete();
       report_number.delete();
+      discard_until       = -1;
+      refusal_until       = -1;
       report_open         = 0;
       race_open           = 0;
       race_pending        = 0;
@@ -525,6 +537,7 @@ package edc_tb_pkg;
         commit_progress(c);
         alignment(c, p.dac_align);
         capture_cycle(c);
+        watch_capture_reads(c);
         inbound(c, p, in_packet_id);
       end
 
@@ -583,10 +596,16 @@ package edc_tb_pkg;
     function void apply_due(int c, int kind, logic [31:0] data);
       case (kind)
         int'(REG_STATUS): if (data[8]) swap_dropped = 0;
+        // The pending slot is decided in the cycle in which the write is
+        // applied, ahead of a commit that reaches the slot in that cycle.
+        // Only the acceptance of a swap that can start comes a cycle later.
         int'(REG_SWAP_CTRL): begin
-          due_cycle.push_back(c + 1);
-          due_kind.push_back(256);
-          due_data.push_back(data);
+          if (pending_valid || (flight_valid && !flight_ends(c + 1))) swap_request(c, int'(data[5:0]), data[8]);
+          else begin
+            due_cycle.push_back(c + 1);
+            due_kind.push_back(256);
+            due_data.push_back(data);
+          end
         end
         int'(REG_CAPTURE_CTRL): capture_write(c, data);
         int'(REG_TRAIN_CTRL): train_write(c, data);
@@ -637,6 +656,11 @@ package edc_tb_pkg;
       end
     endfunction
 
+    function bit flight_ends(int c);
+      if (flight_switch != null) return c == flight_switch.high + 6;
+      return flight_strobe_known && c == flight_effective + 6;
+    endfunction
+
     function void swap_request(int c, int profile, bit immediate);
       if (!flight_valid && !pending_valid) accept_swap(c, profile, immediate, 0, 0);
       else if (!pending_valid) begin
@@ -736,6 +760,9 @@ package edc_tb_pkg;
 
     function void alignment(int c, bit pulse);
       if (!pulse) return;
+      if (c <= refusal_until) fail("bench scenario: dac_align too close to a commit that meets a waiting swap");
+      if (c <= discard_until && capture_waiting())
+        fail("bench scenario: dac_align too close to a report that meets an armed capture");
       if (flight_valid && !flight_strobe_known) begin
         if (flight_lone_commit && c < commit_issued + COMMIT_BOUND)
           fail("bench scenario: dac_align too soon after a commit");
@@ -774,10 +801,45 @@ package edc_tb_pkg;
       return capture_state != 0 || capture_arm_due >= 0;
     endfunction
 
+    // armed, deferred and still without its pulse
+    function bit capture_waiting();
+      return capture_state == 1 && !capture_immediate && capture_start < 0;
+    endfunction
+
+    // Reports that reach the trainer's buffer read while a capture waits for
+    // its pulse are discarded there, one by one.
+    function void discard_reports(int c);
+      while (report_index.size() > 0) begin
+        void'(report_index.pop_front());
+        void'(report_sign.pop_front());
+        void'(report_number.pop_front());
+        discarded = (discarded + 1) % 65536;
+      end
+      discard_until = c + 8;
+    endfunction
+
+    function void watch_capture_reads(int c);
+      bit open = capture_soft(c);
+      foreach (expected[i]) begin
+        if (!expected[i].pending_check) continue;
+        if (capture_state == 1 || open) expected[i].armed_seen = 1;
+        if (capture_state != 1 || open) expected[i].other_seen = 1;
+      end
+    endfunction
+
     function void capture_write(int c, logic [31:0] data);
       capture_arm_due = -1;
       mark_soft(c - 1, c + 3);
       if (data[0]) begin
+        if (report_index.size() > 0 && data[1])
+          fail("bench scenario: reports waiting across an immediate re-arm");
+        if (report_index.size() > 0) discard_reports(c);
+        if (race_pending && !data[1]) begin
+          exchange_outcomes();
+          discarded = (discarded + 1) % 65536;
+          exchange_outcomes();
+          race_pending = 0;
+        end
         if (capture_state == 2) for (int i = 0; i < WINDOW; i++) buffer_known[i] = 0;
         capture_state     = 1;
         capture_immediate = data[1];
@@ -974,6 +1036,9 @@ package edc_tb_pkg;
       response.check_data = 1;
       response.capture_later = 0;
       response.kernel_address = -1;
+      response.pending_check  = 0;
+      response.armed_seen     = 0;
+      response.other_seen     = 0;
       expected.push_back(response);
       outstanding[in_packet] = 1;
       return response;
@@ -1007,6 +1072,13 @@ package edc_tb_pkg;
       case (opcode)
         OP_REGISTER_WRITE: begin
           int index = register_index(address);
+          if (index == int'(REG_TRAIN_CTRL) && in_words[1][9] && commit_refused(c)) begin
+            note("commit refused behind a deferred swap waiting with the slot full");
+            response = respond(RESPONSE_ACK, 4'h3);
+            commits_refused++;
+            last_request_end = c;
+            return;
+          end
           response = respond(RESPONSE_ACK, (index < 0) ? 4'h1 : 4'h0);
           if (index >= 0) begin
             due_cycle.push_back(c + 2);
@@ -1059,7 +1131,12 @@ package edc_tb_pkg;
         end
         OP_REPORT: begin
           unsettle_trainer();
-          if (capture_busy()) begin
+          if (capture_waiting()) begin
+            note("report meets an armed capture and is discarded");
+            discarded     = (discarded + 1) % 65536;
+            discard_until = c + 8;
+          end
+          else if (capture_busy()) begin
             report_index.push_back(int'(in_words[0][11:0]));
             report_sign.push_back(in_words[0][12]);
             report_number.push_back(int'(in_words[0][19:16]));
@@ -1073,17 +1150,38 @@ package edc_tb_pkg;
           response = respond(RESPONSE_CAPTURE, (address > 1023) ? 4'h1 : 4'h0);
           response.words = 2;
           if (address > 1023) response.data.push_back('0);
-          else if (capture_busy()) begin
-            response.capture_later   = 1;
-            response.capture_address = int'(address);
+          else begin
+            response.pending_check = 1;
+            response.armed_seen    = capture_state == 1;
+            response.other_seen    = capture_state != 1;
+            if (capture_busy()) begin
+              response.capture_later   = 1;
+              response.capture_address = int'(address);
+            end
+            else response.data.push_back(capture_word(int'(address), response));
           end
-          else response.data.push_back(capture_word(int'(address), response));
         end
         default: ;
       endcase
       last_request_end = c;
     endfunction
 
+    // A commit is refused when the pending slot is full and the swap in
+    // flight is deferred and has had no pulse. A pulse or a swap request
+    // close to the decision leaves the outcome open, so the bench avoids it.
+    function bit commit_refused(int c);
+      bit refused  = pending_valid && flight_valid && !flight_strobe_known;
+      int requests = 0;
+      foreach (due_kind[i]) if (due_kind[i] == int'(REG_SWAP_CTRL) || due_kind[i] == 256) requests++;
+      if (requests > 0 && (flight_valid || requests > 1))
+        fail("bench scenario: commit right behind a swap request");
+      if (commit_waiting) fail("bench scenario: commit while another waits");
+      if (pending_valid && flight_valid && last_pulse >= c - 3)
+        fail("bench scenario: commit right after a pulse with the slot full");
+      if (pending_valid && flight_valid && !flight_strobe_known) refusal_until = c + 4;
+      return refused;
+    endfunction
+
     function logic [31:0] capture_word(int address, expected_response response);
       logic [31:0] word = '0;
       int vector = address / 16;
@@ -1130,6 +1228,7 @@ package edc_tb_pkg;
       response = expected.pop_front();
       outstanding.delete(response.packet_id);
       response_words[response.packet_id] = out_words;
+      response_end[response.packet_id]   = c;
 
       if (response.kind == RESPONSE_ACK && response.kernel_address >= 0) begin
         int address = response.kernel_address;
@@ -1143,10 +1242,18 @@ package edc_tb_pkg;
         fail($sformatf("response %08x has %0d words, expected %0d", out_words[0], out_words.size(), response.words));
         return;
       end
+      if (response.pending_check && out_words[0] === {response.header[31:24], 4'h2, response.header[19:0]}) begin
+        if (!response.armed_seen) fail($sformatf("capture read answered as pending with no capture armed, header %08x",
+                                                 out_words[0]));
+        if (out_words[1] !== 32'h0) fail($sformatf("pending capture read returned %08x, expected 0", out_words[1]));
+        return;
+      end
       if (out_words[0] !== response.header) begin
         fail($sformatf("response header %08x, expected %08x", out_words[0], response.header));
         return;
       end
+      if (response.pending_check && !response.other_seen)
+        fail("capture read answered with status 0 while the capture waited for its pulse");
 
       case (response.kind)
         RESPONSE_REGISTER: begin

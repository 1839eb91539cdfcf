diff --git a/rtl/edc_packet_unit.sv b/rtl/edc_packet_unit.sv
--- a/rtl/edc_packet_unit.sv
+++ b/rtl/edc_packet_unit.sv
@@ -22,6 +22,7 @@ module edc_packet_unit (
   output logic [15:0] register_address,
   output logic [31:0] register_write_data,
   input  logic        register_write_ready,
+  input  logic        register_write_refused,
   input  logic        register_address_valid,
   input  logic [31:0] register_read_data,
 
@@ -36,6 +37,7 @@ module edc_packet_unit (
   output logic [9:0]  capture_address,
   input  logic        capture_grant,
   input  logic [31:0] capture_read_data,
+  input  logic        capture_armed,
 
   output logic        report_valid,
   output logic [11:0] report_index,
@@ -264,7 +266,7 @@ module edc_packet_unit (
   // Register file
   assign register_address    = request_field[15:0];
   assign register_write_data = request_low;
-  assign register_write      = executing & is_register_write & register_address_valid & register_write_ready;
+  assign register_write      = executing & is_register_write & register_address_valid & register_write_ready & ~register_write_refused;
 
   // Kernel store
   assign kernel_request    = executing & (is_kernel_write | is_kernel_read) & kernel_in_range;
@@ -284,15 +286,18 @@ module edc_packet_unit (
 
   logic action;
   logic out_of_range;
+  logic refusal;
 
   // Completion and status
   always_comb begin
     action       = 1'b0;
     out_of_range = 1'b0;
+    refusal      = 1'b0;
     case (request_opcode)
       REGISTER_WRITE: begin
-        action       = ~register_address_valid | register_write_ready;
+        action       = ~register_address_valid | register_write_refused | register_write_ready;
         out_of_range = ~register_address_valid;
+        refusal      = register_address_valid & register_write_refused;
       end
       REGISTER_READ: begin
         action       = 1'b1;
@@ -307,8 +312,9 @@ module edc_packet_unit (
         out_of_range = ~kernel_in_range;
       end
       CAPTURE_READ: begin
-        action       = ~capture_in_range;
+        action       = ~capture_in_range | capture_armed;
         out_of_range = ~capture_in_range;
+        refusal      = capture_in_range & capture_armed;
       end
       default: begin
         action = report_ready;
@@ -334,7 +340,7 @@ module edc_packet_unit (
     else if (executing & is_register_read) begin
       request_low <= register_read_data;
     end
-    else if (executing & action & out_of_range) begin
+    else if (executing & action & (out_of_range | refusal)) begin
       request_low  <= '0;
       request_high <= '0;
     end
@@ -356,6 +362,19 @@ module edc_packet_unit (
     end
   end
 
+  // A refusal is kept for the response: the capture and swap state that
+  // decided it can change before the response buffer is free.
+  logic request_refused;
+
+  always_ff @(posedge clk) begin
+    if (take_word) begin
+      request_refused <= 1'b0;
+    end
+    else if (executing & action) begin
+      request_refused <= refusal;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset | finish) begin
       request_done <= 1'b0;
@@ -409,13 +428,19 @@ module edc_packet_unit (
     endcase
   end
 
+  // Status: 1 out of range, 2 capture pending, 3 commit refused
+  logic [1:0] status;
+
+  assign status[0] = out_of_range | (request_refused & is_register_write);
+  assign status[1] = request_refused;
+
   assign has_response = ~is_error_report;
   assign finish       = request_valid & request_done & (~has_response | ~response_busy);
   assign out_advance  = ~pkt_out_valid | pkt_out_ready;
 
   always_ff @(posedge clk) begin
     if (finish & has_response) begin
-      response_header <= {request_opcode, request_tag, 3'b000, out_of_range, 4'b0000, request_field[15:0]};
+      response_header <= {request_opcode, request_tag, 2'b00, status, 4'b0000, request_field[15:0]};
       response_low    <= request_low;
       response_high   <= request_high;
       response_length <= length;
diff --git a/rtl/edc_regs.sv b/rtl/edc_regs.sv
--- a/rtl/edc_regs.sv
+++ b/rtl/edc_regs.sv
@@ -14,6 +14,7 @@ module edc_regs #(
   input  logic [31:0]          write_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                 write_ready,
+  output logic                 write_refused,
   output logic                 address_valid,
   output logic [31:0]          read_data,
 
@@ -22,6 +23,7 @@ module edc_regs #(
   output logic                 swap_immediate,
   input  logic                 swap_busy,
   input  logic                 swap_pending,
+  input  logic                 swap_waiting,
   input  logic                 swap_dropped,
   input  logic [5:0]           active_profile,
   input  logic                 active_pass_through,
@@ -89,6 +91,11 @@ module edc_regs #(
   // A TRAIN_CTRL write waits in the packet unit until the trainer is idle.
   assign write_ready = (address != TRAIN_CTRL) | trainer_ready;
 
+  // A commit that would find the pending slot full behind a deferred swap
+  // still waiting for its pulse is refused, because the slot would not
+  // empty before that pulse.
+  assign write_refused = (address == TRAIN_CTRL) & write_data[9] & swap_pending & swap_waiting;
+
   // Control writes
   assign swap_write     = write & (address == SWAP_CTRL);
   assign swap_profile   = write_data[5:0];
diff --git a/rtl/edc_swap_ctrl.sv b/rtl/edc_swap_ctrl.sv
--- a/rtl/edc_swap_ctrl.sv
+++ b/rtl/edc_swap_ctrl.sv
@@ -24,6 +24,7 @@ module edc_swap_ctrl #(
 
   output logic             busy,
   output logic             pending,
+  output logic             waiting,
   output logic [5:0]       active_profile,
   output logic             active_pass_through,
 
@@ -195,7 +196,6 @@ module edc_swap_ctrl #(
   // A deferred swap takes the first pulse seen from its acceptance cycle on.
   // The pulse then reaches the strobe through three registers, which is
   // longer than the profile read, so the arbiter can never delay it.
-  logic       waiting;
   logic [3:1] fire;
   logic       strobe;
 
diff --git a/rtl/edc_trainer.sv b/rtl/edc_trainer.sv
--- a/rtl/edc_trainer.sv
+++ b/rtl/edc_trainer.sv
@@ -27,6 +27,7 @@ module edc_trainer #(
   output logic [5:0]           capture_address_a,
   output logic [5:0]           capture_address_b,
   input  logic                 capture_grant,
+  input  logic                 capture_armed,
   input  logic                 window_valid,
   input  logic [3:0]           window_id,
   input  logic [63:0]          capture_signs,
@@ -134,11 +135,13 @@ module edc_trainer #(
             state <= REPORT_READ;
           end
         end
+        // A capture armed and not started may wait for ever for its
+        // pulse, so a report that meets one is discarded at once.
         REPORT_READ: begin
           if (capture_grant & window_match) begin
             state <= REPORT_SIGNS;
           end
-          else if (capture_grant) begin
+          else if (capture_grant | capture_armed) begin
             state <= IDLE;
           end
         end
@@ -201,7 +204,7 @@ module edc_trainer #(
     else if (state == REPORT_UPDATE) begin
       applied <= applied + 16'd1;
     end
-    else if ((state == REPORT_READ) & capture_grant & ~window_match) begin
+    else if ((state == REPORT_READ) & ((capture_grant & ~window_match) | capture_armed)) begin
       discarded <= discarded + 16'd1;
     end
   end
diff --git a/rtl/vandalia_edc.sv b/rtl/vandalia_edc.sv
--- a/rtl/vandalia_edc.sv
+++ b/rtl/vandalia_edc.sv
@@ -249,6 +249,7 @@ module vandalia_edc #(
   logic       commit_taken;
   logic       swap_busy;
   logic       swap_pending;
+  logic       swap_waiting;
   logic [5:0] active_profile;
   logic       active_pass_through;
 
@@ -269,6 +270,7 @@ module vandalia_edc #(
     .commit_taken        (commit_taken),
     .busy                (swap_busy),
     .pending             (swap_pending),
+    .waiting             (swap_waiting),
     .active_profile      (active_profile),
     .active_pass_through (active_pass_through),
     .kernel_read         (swap_read),
@@ -369,6 +371,7 @@ module vandalia_edc #(
     .capture_address_a (trainer_capture_address_a),
     .capture_address_b (trainer_capture_address_b),
     .capture_grant     (trainer_capture_grant),
+    .capture_armed     (capture_armed),
     .window_valid      (window_valid),
     .window_id         (window_id),
     .capture_signs     (trainer_capture_signs),
@@ -395,6 +398,7 @@ module vandalia_edc #(
   logic [15:0] register_address;
   logic [31:0] register_write_data;
   logic        register_write_ready;
+  logic        register_write_refused;
   logic        register_address_valid;
   logic [31:0] register_read_data;
   logic [15:0] packet_errors;
@@ -416,6 +420,7 @@ module vandalia_edc #(
     .register_address       (register_address),
     .register_write_data    (register_write_data),
     .register_write_ready   (register_write_ready),
+    .register_write_refused (register_write_refused),
     .register_address_valid (register_address_valid),
     .register_read_data     (register_read_data),
     .kernel_request         (packet_kernel_request),
@@ -428,6 +433,7 @@ module vandalia_edc #(
     .capture_address        (packet_capture_address),
     .capture_grant          (packet_capture_grant),
     .capture_read_data      (packet_capture_data),
+    .capture_armed          (capture_armed),
     .report_valid           (report_valid),
     .report_index           (report_index),
     .report_sign            (report_sign),
@@ -445,6 +451,7 @@ module vandalia_edc #(
     .address             (register_address),
     .write_data          (register_write_data),
     .write_ready         (register_write_ready),
+    .write_refused       (register_write_refused),
     .address_valid       (register_address_valid),
     .read_data           (register_read_data),
     .swap_write          (swap_write),
@@ -452,6 +459,7 @@ module vandalia_edc #(
     .swap_immediate      (swap_immediate),
     .swap_busy           (swap_busy),
     .swap_pending        (swap_pending),
+    .swap_waiting        (swap_waiting),
     .swap_dropped        (swap_dropped),
     .active_profile      (active_profile),
     .active_pass_through (active_pass_through),

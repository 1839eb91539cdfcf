// =============================================================================
// vandalia_edc.sv    Vandalia-EDC transmit precompensator top level
// =============================================================================

module vandalia_edc #(
  parameter  int TAPS  = 7,
  localparam int H     = (TAPS - 1) / 2,
  localparam int WIDTH = 8 * TAPS + 48,
  localparam int WORD  = (8 * TAPS > 48) ? 8 * TAPS : 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [511:0] smp_data,

  output logic         dac_valid,
  output logic [511:0] dac_data,
  input  logic         dac_align,

  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_first,
  input  logic         pkt_in_last,

  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_first,
  output logic         pkt_out_last,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------------

  // Every tile and every top unit registers its branch once more, so the
  // whole block enters and leaves reset in the same cycle.
  logic        reset_sync;
  logic        reset_trunk;
  logic [16:0] reset_branch;
  logic        reset_top;

  edc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_trunk <= reset_sync;
  end

  always_ff @(posedge clk) begin
    reset_branch <= {17{reset_trunk}};
  end

  assign reset_top = reset_branch[16];

  // ---------------------------------------------------------------------------
  // Input port registers, west strip
  // ---------------------------------------------------------------------------

  logic         reset_west;
  logic         accept;
  logic [511:0] sample_raw;
  logic [511:0] sample_data;
  logic [31:0]  sample_valid;

  always_ff @(posedge clk) begin
    reset_west <= reset_top;
  end

  assign accept = smp_valid & ~reset_west;

  always_ff @(posedge clk) begin
    sample_raw <= smp_data;
  end

  // A vector that is not accepted becomes zero intensity after the register,
  // not before it, because smp_valid arrives too late to reach 512 gates down
  // the west edge. Each 16-bit half of a tile's word has its own copy of the
  // valid register to keep every copy within 24 loads.
  for (genvar half = 0; half < 32; half++) begin : g_accept
    logic valid_copy;

    always_ff @(posedge clk) begin
      valid_copy <= accept;
    end

    assign sample_valid[half]         = valid_copy;
    assign sample_data[16*half +: 16]     = sample_raw[16*half +: 16] & {16{valid_copy}};
  end

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  // Some tile outputs are left open on purpose. Only tile 7 drives dac_valid,
  // tile 0 has no northern neighbour for prev_field, and only tile 0 drives
  // prev_field_early.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            tile_valid;
  logic [15:0][7*H-1:0]   prev_field;
  logic [15:0][7*H-1:0]   prev_field_early;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0][31:0]      tile_data;
  logic [15:0][7*H-1:0]   next_field;
  logic [15:0][7:0]       next_x;
  logic [15:0][7*H-1:0]   field_from_north;
  logic [15:0][7:0]       x_from_north;
  logic [15:0][7*H-1:0]   field_from_south;
  logic [16:0][7:0]       scan_chain;
  logic [WIDTH-1:0]       krn_data;
  logic                   krn_load;
  logic                   krn_swap;

  // Wrap register
  logic [7*H-1:0] wrap_field;
  logic [7:0]     wrap_x;

  always_ff @(posedge clk) begin
    wrap_field <= next_field[15];
    wrap_x     <= next_x[15];
  end

  // Neighbour links
  assign field_from_north[0] = wrap_field;
  assign x_from_north[0]     = wrap_x;

  // Tile 15 needs the next vector's first samples, which are in tile 0's
  // stage 3 register, so this link is a plain wire and must not be registered.
  assign field_from_south[15] = prev_field_early[0];

  for (genvar k = 1; k < 16; k++) begin : g_link
    assign field_from_north[k]   = next_field[k-1];
    assign x_from_north[k]       = next_x[k-1];
    assign field_from_south[k-1] = prev_field[k];
  end

  // Scan chains
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[16];

  // Tile column
  for (genvar k = 0; k < 16; k++) begin : g_tile
    // The tile is hardened once, so it takes no parameter override and the
    // two TAPS defaults must agree.
    edc_tile u_tile (
      .clk              (clk),
      .rst              (reset_branch[k]),
      .in_valid         (sample_valid[2*k]),
      .in_data          (sample_data[32*k +: 32]),
      .out_valid        (tile_valid[k]),
      .out_data         (tile_data[k]),
      .prev_field       (prev_field[k]),
      .prev_field_early (prev_field_early[k]),
      .prev_field_in    (field_from_north[k]),
      .prev_x_in        (x_from_north[k]),
      .krn_data         (krn_data),
      .krn_load         (krn_load),
      .krn_swap         (krn_swap),
      .next_field       (next_field[k]),
      .next_x           (next_x[k]),
      .next_field_in    (field_from_south[k]),
      .scan_en          (scan_en),
      .scan_in          (scan_chain[k]),
      .scan_out         (scan_chain[k+1])
    );
  end

  // ---------------------------------------------------------------------------
  // DAC port registers, east strip
  // ---------------------------------------------------------------------------

  // The valid is taken from tile 7, whose east corner is next to the channel
  // that holds the dac_valid pin.
  logic reset_east;
  logic align;

  always_ff @(posedge clk) begin
    reset_east <= reset_top;
  end

  always_ff @(posedge clk) begin
    if (reset_east) begin
      dac_valid <= 1'b0;
    end
    else begin
      dac_valid <= tile_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    dac_data <= tile_data;
    align    <= dac_align;
  end

  // ---------------------------------------------------------------------------
  // Kernel store and swap
  // ---------------------------------------------------------------------------

  logic        swap_read;
  logic [6:0]  swap_address;
  logic [63:0] kernel_read_data;

  logic        packet_kernel_request;
  logic        packet_kernel_write;
  logic [6:0]  packet_kernel_address;
  logic [63:0] packet_kernel_write_data;
  logic        packet_kernel_grant;

  logic        trainer_kernel_request;
  logic        trainer_kernel_write;
  logic [6:0]  trainer_kernel_address;
  logic [63:0] trainer_kernel_write_data;
  logic        trainer_kernel_grant;

  edc_kernel_store u_kernel_store (
    .clk                (clk),
    .swap_read          (swap_read),
    .swap_address       (swap_address),
    .packet_request     (packet_kernel_request),
    .packet_write       (packet_kernel_write),
    .packet_address     (packet_kernel_address),
    .packet_write_data  (packet_kernel_write_data),
    .packet_grant       (packet_kernel_grant),
    .trainer_request    (trainer_kernel_request),
    .trainer_write      (trainer_kernel_write),
    .trainer_address    (trainer_kernel_address),
    .trainer_write_data (trainer_kernel_write_data),
    .trainer_grant      (trainer_kernel_grant),
    .read_data          (kernel_read_data)
  );

  logic       swap_write;
  logic [5:0] swap_profile;
  logic       swap_immediate;
  logic       swap_dropped;
  logic       commit_valid;
  logic [5:0] commit_profile;
  logic       commit_immediate;
  logic       commit_taken;
  logic       swap_busy;
  logic       swap_pending;
  logic       swap_waiting;
  logic [5:0] active_profile;
  logic       active_pass_through;

  edc_swap_ctrl #(
    .TAPS (TAPS)
  ) u_swap_ctrl (
    .clk                 (clk),
    .rst                 (reset_top),
    .scan_en             (scan_en),
    .align               (align),
    .request_valid       (swap_write),
    .request_profile     (swap_profile),
    .request_immediate   (swap_immediate),
    .request_dropped     (swap_dropped),
    .commit_valid        (commit_valid),
    .commit_profile      (commit_profile),
    .commit_immediate    (commit_immediate),
    .commit_taken        (commit_taken),
    .busy                (swap_busy),
    .pending             (swap_pending),
    .waiting             (swap_waiting),
    .active_profile      (active_profile),
    .active_pass_through (active_pass_through),
    .kernel_read         (swap_read),
    .kernel_address      (swap_address),
    .kernel_read_data    (kernel_read_data[WORD-1:0]),
    .krn_data            (krn_data),
    .krn_load            (krn_load),
    .krn_swap            (krn_swap)
  );

  // ---------------------------------------------------------------------------
  // Capture buffer
  // ---------------------------------------------------------------------------

  logic        capture_write;
  logic        capture_arm;
  logic        capture_immediate;
  logic        capture_armed;
  logic        capture_running;
  logic        window_valid;
  logic [3:0]  window_id;
  logic [3:0]  next_id;

  logic        packet_capture_request;
  logic [9:0]  packet_capture_address;
  logic        packet_capture_grant;
  logic [31:0] packet_capture_data;

  logic        trainer_capture_request;
  logic [5:0]  trainer_capture_address_a;
  logic [5:0]  trainer_capture_address_b;
  logic        trainer_capture_grant;
  logic [63:0] trainer_capture_signs;

  edc_capture u_capture (
    .clk               (clk),
    .rst               (reset_top),
    .align             (align),
    .sample_data       (sample_data),
    .control_write     (capture_write),
    .control_arm       (capture_arm),
    .control_immediate (capture_immediate),
    .armed             (capture_armed),
    .running           (capture_running),
    .window_valid      (window_valid),
    .window_id         (window_id),
    .next_id           (next_id),
    .packet_request    (packet_capture_request),
    .packet_address    (packet_capture_address),
    .packet_grant      (packet_capture_grant),
    .packet_data       (packet_capture_data),
    .trainer_request   (trainer_capture_request),
    .trainer_address_a (trainer_capture_address_a),
    .trainer_address_b (trainer_capture_address_b),
    .trainer_grant     (trainer_capture_grant),
    .trainer_signs     (trainer_capture_signs)
  );

  // ---------------------------------------------------------------------------
  // LMS trainer
  // ---------------------------------------------------------------------------

  logic                 report_valid;
  logic [11:0]          report_index;
  logic                 report_sign;
  logic [3:0]           report_number;

  logic                 train_write;
  logic [5:0]           train_profile;
  logic                 train_load;
  logic                 train_commit;
  logic                 train_immediate;
  logic [3:0]           train_step;
  logic                 trainer_ready;
  logic                 trainer_busy;
  logic [15:0]          reports_applied;
  logic [15:0]          reports_discarded;
  logic [TAPS-1:0][7:0] trainer_taps;

  edc_trainer #(
    .TAPS (TAPS)
  ) u_trainer (
    .clk               (clk),
    .rst               (reset_top),
    .report_valid      (report_valid),
    .report_index      (report_index),
    .report_sign       (report_sign),
    .report_number     (report_number),
    .command_valid     (train_write),
    .command_profile   (train_profile),
    .command_load      (train_load),
    .command_commit    (train_commit),
    .command_immediate (train_immediate),
    .step              (train_step),
    .ready             (trainer_ready),
    .busy              (trainer_busy),
    .capture_request   (trainer_capture_request),
    .capture_address_a (trainer_capture_address_a),
    .capture_address_b (trainer_capture_address_b),
    .capture_grant     (trainer_capture_grant),
    .capture_armed     (capture_armed),
    .window_valid      (window_valid),
    .window_id         (window_id),
    .capture_signs     (trainer_capture_signs),
    .kernel_request    (trainer_kernel_request),
    .kernel_write      (trainer_kernel_write),
    .kernel_address    (trainer_kernel_address),
    .kernel_write_data (trainer_kernel_write_data),
    .kernel_grant      (trainer_kernel_grant),
    .kernel_read_data  (kernel_read_data[8*TAPS-1:0]),
    .commit_valid      (commit_valid),
    .commit_profile    (commit_profile),
    .commit_immediate  (commit_immediate),
    .commit_taken      (commit_taken),
    .applied           (reports_applied),
    .discarded         (reports_discarded),
    .taps              (trainer_taps)
  );

  // ---------------------------------------------------------------------------
  // Packet unit and registers
  // ---------------------------------------------------------------------------

  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_write_ready;
  logic        register_write_refused;
  logic        register_address_valid;
  logic [31:0] register_read_data;
  logic [15:0] packet_errors;

  edc_packet_unit u_packet_unit (
    .clk                    (clk),
    .rst                    (reset_top),
    .pkt_in_valid           (pkt_in_valid),
    .pkt_in_ready           (pkt_in_ready),
    .pkt_in_data            (pkt_in_data),
    .pkt_in_first           (pkt_in_first),
    .pkt_in_last            (pkt_in_last),
    .pkt_out_valid          (pkt_out_valid),
    .pkt_out_ready          (pkt_out_ready),
    .pkt_out_data           (pkt_out_data),
    .pkt_out_first          (pkt_out_first),
    .pkt_out_last           (pkt_out_last),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .register_write_ready   (register_write_ready),
    .register_write_refused (register_write_refused),
    .register_address_valid (register_address_valid),
    .register_read_data     (register_read_data),
    .kernel_request         (packet_kernel_request),
    .kernel_write           (packet_kernel_write),
    .kernel_address         (packet_kernel_address),
    .kernel_write_data      (packet_kernel_write_data),
    .kernel_grant           (packet_kernel_grant),
    .kernel_read_data       (kernel_read_data),
    .capture_request        (packet_capture_request),
    .capture_address        (packet_capture_address),
    .capture_grant          (packet_capture_grant),
    .capture_read_data      (packet_capture_data),
    .capture_armed          (capture_armed),
    .report_valid           (report_valid),
    .report_index           (report_index),
    .report_sign            (report_sign),
    .report_number          (report_number),
    .report_ready           (trainer_ready),
    .packet_errors          (packet_errors)
  );

  edc_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                 (clk),
    .rst                 (reset_top),
    .write               (register_write),
    .address             (register_address),
    .write_data          (register_write_data),
    .write_ready         (register_write_ready),
    .write_refused       (register_write_refused),
    .address_valid       (register_address_valid),
    .read_data           (register_read_data),
    .swap_write          (swap_write),
    .swap_profile        (swap_profile),
    .swap_immediate      (swap_immediate),
    .swap_busy           (swap_busy),
    .swap_pending        (swap_pending),
    .swap_waiting        (swap_waiting),
    .swap_dropped        (swap_dropped),
    .active_profile      (active_profile),
    .active_pass_through (active_pass_through),
    .capture_write       (capture_write),
    .capture_arm         (capture_arm),
    .capture_immediate   (capture_immediate),
    .capture_armed       (capture_armed),
    .capture_running     (capture_running),
    .window_valid        (window_valid),
    .window_id           (window_id),
    .next_id             (next_id),
    .train_write         (train_write),
    .train_profile       (train_profile),
    .train_load          (train_load),
    .train_commit        (train_commit),
    .train_immediate     (train_immediate),
    .train_step          (train_step),
    .trainer_ready       (trainer_ready),
    .trainer_busy        (trainer_busy),
    .reports_applied     (reports_applied),
    .reports_discarded   (reports_discarded),
    .trainer_taps        (trainer_taps),
    .packet_errors       (packet_errors)
  );

endmodule

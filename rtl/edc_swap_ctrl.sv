// =============================================================================
// edc_swap_ctrl.sv    Kernel swap sequencer and staging register
// =============================================================================

module edc_swap_ctrl #(
  parameter  int TAPS  = 7,
  localparam int WIDTH = 8 * TAPS + 48,
  localparam int WORD  = (8 * TAPS > 48) ? 8 * TAPS : 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             align,

  input  logic             request_valid,
  input  logic [5:0]       request_profile,
  input  logic             request_immediate,
  output logic             request_dropped,

  input  logic             commit_valid,
  input  logic [5:0]       commit_profile,
  input  logic             commit_immediate,
  output logic             commit_taken,

  output logic             busy,
  output logic             pending,
  output logic             waiting,
  output logic [5:0]       active_profile,
  output logic             active_pass_through,

  output logic             kernel_read,
  output logic [6:0]       kernel_address,
  input  logic [WORD-1:0]  kernel_read_data,

  output logic [WIDTH-1:0] krn_data,
  output logic             krn_load,
  output logic             krn_swap
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Acceptance and pending slot
  // ---------------------------------------------------------------------------

  logic       tail;
  logic [2:0] tail_count;
  logic       tail_end;
  logic       free;

  // A swap is in flight until seven cycles after its strobe, when the tiles
  // have copied the offset. The next swap may be accepted in the cycle after.
  assign tail_end = tail & (tail_count == 3'd7);
  assign free     = ~busy | tail_end;

  logic [5:0] pending_profile;
  logic       pending_immediate;

  logic       accept;
  logic [5:0] accept_profile;
  logic       accept_immediate;
  logic       slot_load;

  always_comb begin
    if (pending) begin
      accept_profile   = pending_profile;
      accept_immediate = pending_immediate;
    end
    else if (request_valid) begin
      accept_profile   = request_profile;
      accept_immediate = request_immediate;
    end
    else begin
      accept_profile   = commit_profile;
      accept_immediate = commit_immediate;
    end
  end

  assign accept          = free & (pending | request_valid | commit_valid);
  assign slot_load       = ~free & ~pending & (request_valid | commit_valid);
  assign request_dropped = request_valid & pending;
  assign commit_taken    = commit_valid & ~pending & ~request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end
    else if (pending) begin
      pending <= ~free;
    end
    else begin
      pending <= slot_load;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      pending_profile   <= accept_profile;
      pending_immediate <= accept_immediate;
    end
  end

  // ---------------------------------------------------------------------------
  // Profile read
  // ---------------------------------------------------------------------------

  logic [5:0] current_profile;
  logic       current_immediate;
  logic       read_first;
  logic       read_second;
  logic       load_coefficients;

  always_ff @(posedge clk) begin
    if (accept) begin
      current_profile   <= accept_profile;
      current_immediate <= accept_immediate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first        <= 1'b0;
      read_second       <= 1'b0;
      load_coefficients <= 1'b0;
    end
    else begin
      read_first        <= accept;
      read_second       <= read_first;
      load_coefficients <= read_second;
    end
  end

  assign kernel_read    = read_first | read_second;
  assign kernel_address = {current_profile, read_second};

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------

  localparam int H = (TAPS - 1) / 2;

  localparam logic [8*TAPS-1:0] PASS_TAPS         = (8 * TAPS)'(64) << (8 * H);
  localparam logic [47:0]       PASS_COEFFICIENTS = 48'h00_0000_0040_00;

  logic                taps_clk;
  logic                coefficients_clk;
  logic [8*TAPS-1:0]   staging_taps;
  logic [47:0]         staging_coefficients;

  edc_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (read_second | reset),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  edc_clock_gate u_coefficients_gate (
    .clk         (clk),
    .enable      (load_coefficients | reset),
    .test_enable (scan_en),
    .gated_clk   (coefficients_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (reset) begin
      staging_taps <= PASS_TAPS;
    end
    else begin
      staging_taps <= kernel_read_data[8*TAPS-1:0];
    end
  end

  always_ff @(posedge coefficients_clk) begin
    if (reset) begin
      staging_coefficients <= PASS_COEFFICIENTS;
    end
    else begin
      staging_coefficients <= kernel_read_data[47:0];
    end
  end

  assign krn_data = {staging_coefficients, staging_taps};

  // ---------------------------------------------------------------------------
  // Swap strobe
  // ---------------------------------------------------------------------------

  // A deferred swap takes the first pulse seen from its acceptance cycle on.
  // The pulse then reaches the strobe through three registers, which is
  // longer than the profile read, so the arbiter can never delay it.
  logic [3:1] fire;
  logic       strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end
    else if (accept) begin
      waiting <= ~accept_immediate;
    end
    else if (align) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fire <= '0;
    end
    else begin
      fire <= {fire[2:1], waiting & align};
    end
  end

  assign strobe = fire[3] | (load_coefficients & current_immediate);

  always_ff @(posedge clk) begin
    if (reset) begin
      krn_load <= 1'b0;
      krn_swap <= 1'b0;
    end
    else begin
      krn_load <= load_coefficients;
      krn_swap <= strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= 1'b0;
    end
    else if (strobe) begin
      tail <= 1'b1;
    end
    else if (tail_end) begin
      tail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      tail_count <= '0;
    end
    else if (tail) begin
      tail_count <= tail_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end
    else if (accept) begin
      busy <= 1'b1;
    end
    else if (tail_end) begin
      busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Active profile
  // ---------------------------------------------------------------------------

  // Written in the cycle after the strobe, so that ACTIVE changes in the cycle
  // in which every phase uses the new taps.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_profile      <= '0;
      active_pass_through <= 1'b1;
    end
    else if (tail & (tail_count == 3'd1)) begin
      active_profile      <= current_profile;
      active_pass_through <= 1'b0;
    end
  end

endmodule

// =============================================================================
// edc_regs.sv    Register map, decode and read multiplexer
// =============================================================================

module edc_regs #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write,
  input  logic [15:0]          address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 write_ready,
  output logic                 write_refused,
  output logic                 address_valid,
  output logic [31:0]          read_data,

  output logic                 swap_write,
  output logic [5:0]           swap_profile,
  output logic                 swap_immediate,
  input  logic                 swap_busy,
  input  logic                 swap_pending,
  input  logic                 swap_waiting,
  input  logic                 swap_dropped,
  input  logic [5:0]           active_profile,
  input  logic                 active_pass_through,

  output logic                 capture_write,
  output logic                 capture_arm,
  output logic                 capture_immediate,
  input  logic                 capture_armed,
  input  logic                 capture_running,
  input  logic                 window_valid,
  input  logic [3:0]           window_id,
  input  logic [3:0]           next_id,

  output logic                 train_write,
  output logic [5:0]           train_profile,
  output logic                 train_load,
  output logic                 train_commit,
  output logic                 train_immediate,
  output logic [3:0]           train_step,
  input  logic                 trainer_ready,
  input  logic                 trainer_busy,
  input  logic [15:0]          reports_applied,
  input  logic [15:0]          reports_discarded,
  input  logic [TAPS-1:0][7:0] trainer_taps,

  input  logic [15:0]          packet_errors
);

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0001;
  localparam logic [15:0] SWAP_CTRL    = 16'h0002;
  localparam logic [15:0] ACTIVE       = 16'h0003;
  localparam logic [15:0] CAPTURE_CTRL = 16'h0004;
  localparam logic [15:0] TRAIN_CTRL   = 16'h0005;
  localparam logic [15:0] TRAIN_STEP   = 16'h0006;
  localparam logic [15:0] REPORT_COUNT = 16'h0007;
  localparam logic [15:0] PKT_ERRORS   = 16'h0008;
  localparam logic [15:0] TRAIN_TAP    = 16'h0010;

  localparam logic [23:0] ID_CODE = 24'h454443;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic tap_select;

  assign tap_select    = (address >= TRAIN_TAP) & (address < TRAIN_TAP + 16'(TAPS));
  assign address_valid = (address <= PKT_ERRORS) | tap_select;

  // A TRAIN_CTRL write waits in the packet unit until the trainer is idle.
  assign write_ready = (address != TRAIN_CTRL) | trainer_ready;

  // A commit that would find the pending slot full behind a deferred swap
  // still waiting for its pulse is refused, because the slot would not
  // empty before that pulse.
  assign write_refused = (address == TRAIN_CTRL) & write_data[9] & swap_pending & swap_waiting;

  // Control writes
  assign swap_write     = write & (address == SWAP_CTRL);
  assign swap_profile   = write_data[5:0];
  assign swap_immediate = write_data[8];

  assign capture_write     = write & (address == CAPTURE_CTRL);
  assign capture_arm       = write_data[0];
  assign capture_immediate = write_data[1];

  assign train_write     = write & (address == TRAIN_CTRL);
  assign train_profile   = write_data[5:0];
  assign train_load      = write_data[8];
  assign train_commit    = write_data[9];
  assign train_immediate = write_data[10];

  // ---------------------------------------------------------------------------
  // Stored fields
  // ---------------------------------------------------------------------------

  // Dropped swap flag
  logic dropped_flag;

  // A drop in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_flag <= 1'b0;
    end
    else if (swap_dropped) begin
      dropped_flag <= 1'b1;
    end
    else if (write & (address == STATUS) & write_data[8]) begin
      dropped_flag <= 1'b0;
    end
  end

  // Step size
  always_ff @(posedge clk) begin
    if (reset) begin
      train_step <= 4'd1;
    end
    else if (write & (address == TRAIN_STEP)) begin
      train_step <= write_data[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  // Trainer tap select
  logic [7:0] tap;

  always_comb begin
    tap = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (address[2:0] == 3'(k)) begin
        tap = trainer_taps[k];
      end
    end
  end

  always_comb begin
    read_data = '0;
    case (address)
      ID: begin
        read_data = {ID_CODE, 8'(TAPS)};
      end
      STATUS: begin
        read_data[0] = swap_busy;
        read_data[1] = swap_pending;
        read_data[2] = capture_armed;
        read_data[3] = capture_running;
        read_data[4] = window_valid;
        read_data[5] = trainer_busy;
        read_data[8] = dropped_flag;
      end
      ACTIVE: begin
        read_data[5:0] = active_profile;
        read_data[7]   = active_pass_through;
      end
      CAPTURE_CTRL: begin
        read_data[0]     = capture_armed | capture_running;
        read_data[11:8]  = window_id;
        read_data[12]    = window_valid;
        read_data[19:16] = next_id;
      end
      TRAIN_STEP: begin
        read_data[3:0] = train_step;
      end
      REPORT_COUNT: begin
        read_data = {reports_discarded, reports_applied};
      end
      PKT_ERRORS: begin
        read_data[15:0] = packet_errors;
      end
      default: begin
        if (tap_select) begin
          read_data = {{24{tap[7]}}, tap};
        end
      end
    endcase
  end

endmodule

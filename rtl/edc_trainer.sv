// =============================================================================
// edc_trainer.sv    Sign-sign LMS trainer for the FIR taps
// =============================================================================

module edc_trainer #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 report_valid,
  input  logic [11:0]          report_index,
  input  logic                 report_sign,
  input  logic [3:0]           report_number,

  input  logic                 command_valid,
  input  logic [5:0]           command_profile,
  input  logic                 command_load,
  input  logic                 command_commit,
  input  logic                 command_immediate,

  input  logic [3:0]           step,
  output logic                 ready,
  output logic                 busy,

  output logic                 capture_request,
  output logic [5:0]           capture_address_a,
  output logic [5:0]           capture_address_b,
  input  logic                 capture_grant,
  input  logic                 capture_armed,
  input  logic                 window_valid,
  input  logic [3:0]           window_id,
  input  logic [63:0]          capture_signs,

  output logic                 kernel_request,
  output logic                 kernel_write,
  output logic [6:0]           kernel_address,
  output logic [63:0]          kernel_write_data,
  input  logic                 kernel_grant,
  input  logic [8*TAPS-1:0]    kernel_read_data,

  output logic                 commit_valid,
  output logic [5:0]           commit_profile,
  output logic                 commit_immediate,
  input  logic                 commit_taken,

  output logic [15:0]          applied,
  output logic [15:0]          discarded,
  output logic [TAPS-1:0][7:0] taps
);

  localparam int H = (TAPS - 1) / 2;

  localparam logic [8*TAPS-1:0] PASS_TAPS = (8 * TAPS)'(64) << (8 * H);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Job registers
  // ---------------------------------------------------------------------------

  logic            take_report;
  logic            take_command;
  logic [5:0]      job_phase;
  logic            job_sign;
  logic [3:0]      job_number;
  logic [5:0]      job_profile;
  logic            job_commit;

  assign take_report  = ready & report_valid;
  assign take_command = ready & command_valid;

  always_ff @(posedge clk) begin
    if (take_report) begin
      job_phase         <= report_index[5:0];
      job_sign          <= report_sign;
      job_number        <= report_number;
      capture_address_a <= 6'((report_index + 12'(H)) >> 6);
      capture_address_b <= 6'((report_index - 12'(H)) >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      job_profile      <= command_profile;
      job_commit       <= command_load & command_commit;
      commit_immediate <= command_immediate;
    end
  end

  assign commit_profile = job_profile;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    REPORT_READ   = 3'd1,
    REPORT_SIGNS  = 3'd2,
    REPORT_UPDATE = 3'd3,
    LOAD_READ     = 3'd4,
    LOAD_DATA     = 3'd5,
    COMMIT_WRITE  = 3'd6,
    COMMIT_SWAP   = 3'd7
  } state_t;

  state_t state;
  logic   window_match;

  assign window_match = window_valid & (window_id == job_number);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (command_valid & command_load) begin
            state <= LOAD_READ;
          end
          else if (command_valid & command_commit) begin
            state <= COMMIT_WRITE;
          end
          else if (report_valid) begin
            state <= REPORT_READ;
          end
        end
        // A capture armed and not started may wait for ever for its
        // pulse, so a report that meets one is discarded at once.
        REPORT_READ: begin
          if (capture_grant & window_match) begin
            state <= REPORT_SIGNS;
          end
          else if (capture_grant | capture_armed) begin
            state <= IDLE;
          end
        end
        REPORT_SIGNS: begin
          state <= REPORT_UPDATE;
        end
        REPORT_UPDATE: begin
          state <= IDLE;
        end
        LOAD_READ: begin
          if (kernel_grant) begin
            state <= LOAD_DATA;
          end
        end
        LOAD_DATA: begin
          if (job_commit) begin
            state <= COMMIT_WRITE;
          end
          else begin
            state <= IDLE;
          end
        end
        COMMIT_WRITE: begin
          if (kernel_grant) begin
            state <= COMMIT_SWAP;
          end
        end
        COMMIT_SWAP: begin
          if (commit_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ready = state == IDLE;
  assign busy  = ~ready;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  assign capture_request   = state == REPORT_READ;
  assign kernel_request    = (state == LOAD_READ) | (state == COMMIT_WRITE);
  assign kernel_write      = state == COMMIT_WRITE;
  assign kernel_address    = {job_profile, 1'b0};
  assign kernel_write_data = {{(64 - 8 * TAPS){1'b0}}, taps};
  assign commit_valid      = state == COMMIT_SWAP;

  // ---------------------------------------------------------------------------
  // Report counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      applied   <= '0;
      discarded <= '0;
    end
    else if (state == REPORT_UPDATE) begin
      applied <= applied + 16'd1;
    end
    else if ((state == REPORT_READ) & ((capture_grant & ~window_match) | capture_armed)) begin
      discarded <= discarded + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap update
  // ---------------------------------------------------------------------------

  // The regressor sign of each tap is picked from the SRAM read data and
  // registered, so that the update cycle holds only an add and a clamp.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic       in_range;
    logic [5:0] phase;
    logic       regressor;
    logic       decrease;
    logic [8:0] extended;
    logic [8:0] moved;
    logic [7:0] saturated;

    // A tap whose regressor falls outside the window is left as it is.
    if (k < H) begin : g_early
      always_ff @(posedge clk) begin
        if (take_report) begin
          in_range <= report_index >= 12'(H - k);
        end
      end
    end
    else if (k > H) begin : g_late
      always_ff @(posedge clk) begin
        if (take_report) begin
          in_range <= report_index <= 12'(4095 - (k - H));
        end
      end
    end
    else begin : g_centre
      assign in_range = 1'b1;
    end

    assign phase = job_phase + 6'(k) - 6'(H);

    always_ff @(posedge clk) begin
      if (state == REPORT_SIGNS) begin
        regressor <= capture_signs[phase];
      end
    end

    // sign(e) sign(r) is +1 when the error sign bit equals the regressor
    // sign bit, and the tap then moves down by one step.
    assign decrease = job_sign == regressor;
    assign extended = {taps[k][7], taps[k]};
    assign moved    = decrease ? extended - {5'b0, step} : extended + {5'b0, step};

    // Saturation
    always_comb begin
      if (moved[8] == moved[7]) begin
        saturated = moved[7:0];
      end
      else if (moved[8]) begin
        saturated = 8'h80;
      end
      else begin
        saturated = 8'h7f;
      end
    end

    // Trainer tap
    always_ff @(posedge clk) begin
      if (reset) begin
        taps[k] <= PASS_TAPS[8*k +: 8];
      end
      else if (state == LOAD_DATA) begin
        taps[k] <= kernel_read_data[8*k +: 8];
      end
      else if ((state == REPORT_UPDATE) & in_range) begin
        taps[k] <= saturated;
      end
    end
  end

endmodule

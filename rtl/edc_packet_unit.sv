// =============================================================================
// edc_packet_unit.sv    Packet parser, request sequencer and response stream
// =============================================================================

module edc_packet_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_first,
  input  logic        pkt_in_last,

  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_first,
  output logic        pkt_out_last,

  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_write_ready,
  input  logic        register_write_refused,
  input  logic        register_address_valid,
  input  logic [31:0] register_read_data,

  output logic        kernel_request,
  output logic        kernel_write,
  output logic [6:0]  kernel_address,
  output logic [63:0] kernel_write_data,
  input  logic        kernel_grant,
  input  logic [63:0] kernel_read_data,

  output logic        capture_request,
  output logic [9:0]  capture_address,
  input  logic        capture_grant,
  input  logic [31:0] capture_read_data,
  input  logic        capture_armed,

  output logic        report_valid,
  output logic [11:0] report_index,
  output logic        report_sign,
  output logic [3:0]  report_number,
  input  logic        report_ready,

  output logic [15:0] packet_errors
);

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ  = 4'h2;
  localparam logic [3:0] KERNEL_WRITE   = 4'h3;
  localparam logic [3:0] KERNEL_READ    = 4'h4;
  localparam logic [3:0] ERROR_REPORT   = 4'h5;
  localparam logic [3:0] CAPTURE_READ   = 4'h6;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Inbound word register
  // ---------------------------------------------------------------------------

  logic        in_transfer;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;

  assign in_transfer = pkt_in_valid & pkt_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= in_transfer;
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= pkt_in_data;
    word_first <= pkt_in_first;
    word_last  <= pkt_in_last;
  end

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  logic        hunting;
  logic        in_packet;
  logic        packet_bad;
  logic [1:0]  payload_count;
  logic [3:0]  header_opcode;
  logic [3:0]  header_tag;
  logic [19:0] header_field;
  logic [31:0] payload_first;

  logic [3:0]  opcode;
  logic        known;
  logic [1:0]  expected;
  logic        discard;
  logic        bad;
  logic [1:0]  count;
  logic        complete;
  logic        good;
  logic        cut;

  assign opcode = word_first ? word_data[31:28] : header_opcode;

  // Payload length by opcode
  always_comb begin
    known    = 1'b1;
    expected = 2'd0;
    case (opcode)
      REGISTER_WRITE: begin
        expected = 2'd1;
      end
      KERNEL_WRITE: begin
        expected = 2'd2;
      end
      REGISTER_READ, KERNEL_READ, ERROR_REPORT, CAPTURE_READ: begin
        expected = 2'd0;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // A word without a header mark where a header is due makes a bad packet
  // that runs to its last word. After reset such words are discarded
  // without a count, because the host may still offer a payload word from
  // before the reset.
  always_comb begin
    if (word_first) begin
      bad   = ~known;
      count = 2'd0;
    end
    else begin
      bad   = packet_bad | ~in_packet;
      count = (payload_count == 2'd3) ? 2'd3 : payload_count + 2'd1;
    end
  end

  assign discard  = hunting & ~word_first;
  assign complete = word_valid & word_last & ~discard;
  assign good     = complete & ~bad & (count == expected);
  assign cut      = word_valid & word_first & in_packet;

  always_ff @(posedge clk) begin
    if (reset) begin
      hunting   <= 1'b1;
      in_packet <= 1'b0;
    end
    else if (word_valid & ~discard) begin
      hunting   <= 1'b0;
      in_packet <= ~word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      packet_bad    <= bad;
      payload_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & word_first) begin
      header_opcode <= word_data[31:28];
      header_tag    <= word_data[27:24];
      header_field  <= word_data[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & ~word_first & (count == 2'd1)) begin
      payload_first <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counter
  // ---------------------------------------------------------------------------

  // A cut packet and a bad one-word packet can end in the same cycle.
  logic [1:0] errors;

  assign errors = {1'b0, cut} + {1'b0, complete & ~good};

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_errors <= '0;
    end
    else begin
      packet_errors <= packet_errors + 16'(errors);
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic [3:0]  request_opcode;
  logic [3:0]  request_tag;
  logic [19:0] request_field;
  logic [31:0] request_low;
  logic [31:0] request_high;
  logic        request_done;
  logic        read_wait;
  logic        finish;

  // The request fields follow every parsed word while no request is held, so
  // that their load enable does not wait for the length check.
  logic take_word;

  assign take_word = word_valid & ~request_valid;

  always_ff @(posedge clk) begin
    if (take_word) begin
      request_opcode <= opcode;
      request_tag    <= word_first ? word_data[27:24] : header_tag;
      request_field  <= word_first ? word_data[19:0] : header_field;
    end
  end

  logic is_register_write;
  logic is_register_read;
  logic is_kernel_write;
  logic is_kernel_read;
  logic is_error_report;
  logic is_capture_read;
  logic kernel_in_range;
  logic capture_in_range;
  logic executing;

  assign is_register_write = request_opcode == REGISTER_WRITE;
  assign is_register_read  = request_opcode == REGISTER_READ;
  assign is_kernel_write   = request_opcode == KERNEL_WRITE;
  assign is_kernel_read    = request_opcode == KERNEL_READ;
  assign is_error_report   = request_opcode == ERROR_REPORT;
  assign is_capture_read   = request_opcode == CAPTURE_READ;
  assign kernel_in_range   = request_field[15:7] == '0;
  assign capture_in_range  = request_field[15:10] == '0;
  assign executing         = request_valid & ~request_done & ~read_wait;

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------

  // Register file
  assign register_address    = request_field[15:0];
  assign register_write_data = request_low;
  assign register_write      = executing & is_register_write & register_address_valid & register_write_ready & ~register_write_refused;

  // Kernel store
  assign kernel_request    = executing & (is_kernel_write | is_kernel_read) & kernel_in_range;
  assign kernel_write      = is_kernel_write;
  assign kernel_address    = request_field[6:0];
  assign kernel_write_data = {request_high, request_low};

  // Capture buffer
  assign capture_request = executing & is_capture_read & capture_in_range;
  assign capture_address = request_field[9:0];

  // Trainer
  assign report_valid  = executing & is_error_report;
  assign report_index  = request_field[11:0];
  assign report_sign   = request_field[12];
  assign report_number = request_field[19:16];

  logic action;
  logic out_of_range;
  logic refusal;

  // Completion and status
  always_comb begin
    action       = 1'b0;
    out_of_range = 1'b0;
    refusal      = 1'b0;
    case (request_opcode)
      REGISTER_WRITE: begin
        action       = ~register_address_valid | register_write_refused | register_write_ready;
        out_of_range = ~register_address_valid;
        refusal      = register_address_valid & register_write_refused;
      end
      REGISTER_READ: begin
        action       = 1'b1;
        out_of_range = ~register_address_valid;
      end
      KERNEL_WRITE: begin
        action       = ~kernel_in_range | kernel_grant;
        out_of_range = ~kernel_in_range;
      end
      KERNEL_READ: begin
        action       = ~kernel_in_range;
        out_of_range = ~kernel_in_range;
      end
      CAPTURE_READ: begin
        action       = ~capture_in_range | capture_armed;
        out_of_range = ~capture_in_range;
        refusal      = capture_in_range & capture_armed;
      end
      default: begin
        action = report_ready;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait <= 1'b0;
    end
    else begin
      read_wait <= (kernel_request & kernel_grant & is_kernel_read) | (capture_request & capture_grant);
    end
  end

  // Read data replaces the write data, which a read request does not use.
  always_ff @(posedge clk) begin
    if (take_word) begin
      request_low  <= (count == 2'd1) ? word_data : payload_first;
      request_high <= word_data;
    end
    else if (executing & is_register_read) begin
      request_low <= register_read_data;
    end
    else if (executing & action & (out_of_range | refusal)) begin
      request_low  <= '0;
      request_high <= '0;
    end
    else if (read_wait) begin
      request_low  <= is_kernel_read ? kernel_read_data[31:0] : capture_read_data;
      request_high <= kernel_read_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end
    else if (good) begin
      request_valid <= 1'b1;
    end
    else if (finish) begin
      request_valid <= 1'b0;
    end
  end

  // A refusal is kept for the response: the capture and swap state that
  // decided it can change before the response buffer is free.
  logic request_refused;

  always_ff @(posedge clk) begin
    if (take_word) begin
      request_refused <= 1'b0;
    end
    else if (executing & action) begin
      request_refused <= refusal;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | finish) begin
      request_done <= 1'b0;
    end
    else if ((executing & action) | read_wait) begin
      request_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Inbound handshake
  // ---------------------------------------------------------------------------

  // Ready drops after every last word, so that the parser has decided on the
  // packet before another word arrives, and stays low while a request is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_in_ready <= 1'b0;
    end
    else begin
      pkt_in_ready <= ~(in_transfer & pkt_in_last) & ~good & ~(request_valid & ~finish);
    end
  end

  // ---------------------------------------------------------------------------
  // Response buffer
  // ---------------------------------------------------------------------------

  logic        response_busy;
  logic [1:0]  response_length;
  logic [1:0]  response_index;
  logic [31:0] response_header;
  logic [31:0] response_low;
  logic [31:0] response_high;
  logic        out_advance;
  logic        has_response;
  logic [1:0]  length;

  // Response length
  always_comb begin
    case (request_opcode)
      REGISTER_READ, CAPTURE_READ: begin
        length = 2'd2;
      end
      KERNEL_READ: begin
        length = 2'd3;
      end
      default: begin
        length = 2'd1;
      end
    endcase
  end

  // Status: 1 out of range, 2 capture pending, 3 commit refused
  logic [1:0] status;

  assign status[0] = out_of_range | (request_refused & is_register_write);
  assign status[1] = request_refused;

  assign has_response = ~is_error_report;
  assign finish       = request_valid & request_done & (~has_response | ~response_busy);
  assign out_advance  = ~pkt_out_valid | pkt_out_ready;

  always_ff @(posedge clk) begin
    if (finish & has_response) begin
      response_header <= {request_opcode, request_tag, 2'b00, status, 4'b0000, request_field[15:0]};
      response_low    <= request_low;
      response_high   <= request_high;
      response_length <= length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_busy <= 1'b0;
    end
    else if (finish & has_response) begin
      response_busy <= 1'b1;
    end
    else if (out_advance & response_busy & (response_index == response_length - 2'd1)) begin
      response_busy <= 1'b0;
    end
  end

  // The index restarts only with a response that enters the buffer: a request
  // without one (an error report) leaves a waiting response where it stands.
  always_ff @(posedge clk) begin
    if (finish & has_response) begin
      response_index <= '0;
    end
    else if (out_advance & response_busy) begin
      response_index <= response_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outbound port registers
  // ---------------------------------------------------------------------------

  // Word select
  logic [31:0] response_word;

  always_comb begin
    case (response_index)
      2'd0: begin
        response_word = response_header;
      end
      2'd1: begin
        response_word = response_low;
      end
      default: begin
        response_word = response_high;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_out_valid <= 1'b0;
    end
    else if (out_advance) begin
      pkt_out_valid <= response_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_out_data  <= '0;
      pkt_out_first <= 1'b0;
      pkt_out_last  <= 1'b0;
    end
    else if (out_advance & response_busy) begin
      pkt_out_data  <= response_word;
      pkt_out_first <= response_index == 2'd0;
      pkt_out_last  <= response_index == response_length - 2'd1;
    end
  end

endmodule

// =============================================================================
// edc_kernel_store.sv    Kernel-store SRAM and its fixed-priority arbiter
// =============================================================================

module edc_kernel_store (
  input  logic        clk,

  input  logic        swap_read,
  input  logic [6:0]  swap_address,

  input  logic        packet_request,
  input  logic        packet_write,
  input  logic [6:0]  packet_address,
  input  logic [63:0] packet_write_data,
  output logic        packet_grant,

  input  logic        trainer_request,
  input  logic        trainer_write,
  input  logic [6:0]  trainer_address,
  input  logic [63:0] trainer_write_data,
  output logic        trainer_grant,

  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // The swap reader is never held off, so a swap's load time is fixed.
  assign packet_grant  = packet_request & ~swap_read;
  assign trainer_grant = trainer_request & ~swap_read & ~packet_request;

  logic        enable;
  logic        write;
  logic [6:0]  address;
  logic [63:0] write_data;

  always_comb begin
    if (swap_read) begin
      write      = 1'b0;
      address    = swap_address;
      write_data = packet_write_data;
    end
    else if (packet_request) begin
      write      = packet_write;
      address    = packet_address;
      write_data = packet_write_data;
    end
    else begin
      write      = trainer_write;
      address    = trainer_address;
      write_data = trainer_write_data;
    end
  end

  // Port select
  assign enable = swap_read | packet_request | trainer_request;

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  edc_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule

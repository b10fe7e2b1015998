// ============================================================================
// fte_slice_array.sv: slice way macros, sweep and read register
// ============================================================================

module fte_slice_array
  import fte_pkg::*;
#(
  parameter int WAYS  = fte_pkg::WAYS,
  parameter int TAG_W = 2 + LSEQ_W + CTX_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  output logic                          sw_done,

  input  logic                          lookup_valid,
  input  logic [BUCKET_W-1:0]           lookup_bucket,
  input  logic                          update_read,
  input  logic                          update_write,
  input  logic [BUCKET_W-1:0]           update_bucket,
  input  logic [WAYS-1:0]               write_way,
  input  logic [1:0][CODE_W-1:0]        write_data,

  input  logic                          issued_valid,
  input  logic                          issued_update,
  input  logic [TAG_W-1:0]              issued_tag,
  input  logic [SIG_W-1:0]              issued_sig,

  output logic                          read_valid,
  output logic                          read_update,
  output logic [TAG_W-1:0]              read_tag,
  output logic [SIG_W-1:0]              read_sig,
  output logic [2*WAYS-1:0][CODE_W-1:0] read_data
);

  // ---------------------------------------------------------------- sweep
  logic [BUCKET_W-1:0] sweep_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address_q <= '0;
      sw_done         <= 1'b0;
    end else if (!sw_done) begin
      sweep_address_q <= sweep_address_q + 1'b1;
      sw_done         <= sweep_address_q == '1;
    end
  end

  // ---------------------------------------------------------------- macro access
  // One access a cycle. The sweep comes first, then the write-back, then the
  // update read, then a lookup, which the queue issues only in a free slot.
  logic                          sweeping;
  logic                          reading;
  logic [BUCKET_W-1:0]           address;
  logic [2*WAYS-1:0][CODE_W-1:0] macro_data;

  assign sweeping = !sw_done;
  assign reading  = update_read | lookup_valid;

  always_comb begin
    if (sweeping) begin
      address = sweep_address_q;
    end else if (update_read | update_write) begin
      address = update_bucket;
    end else begin
      address = lookup_bucket;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic writing;

    assign writing = sweeping | (update_write & write_way[way]);

    for (genvar word = 0; word < 2; word++) begin : g_word
      fte_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (writing | reading),
        .we    (writing),
        .addr  (address),
        .wdata (write_data[word]),
        .rdata (macro_data[2*way+word])
      );
    end
  end

  // ---------------------------------------------------------------- read register
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
    end
  end

  fte_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (issued_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_update <= issued_update;
    read_tag    <= issued_tag;
    read_sig    <= issued_sig;
    read_data   <= macro_data;
  end

endmodule

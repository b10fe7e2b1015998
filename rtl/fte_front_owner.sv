// ============================================================================
// fte_front_owner.sv: owner table macros, sweep and port arbitration
// ============================================================================

module fte_front_owner
  import fte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               sweep_done,

  input  logic               update_read,
  input  logic               update_write,
  input  logic               update_write_key,
  input  logic [OWNER_W-1:0] update_owner,
  input  logic [127:0]       update_key,
  input  logic               update_grant,
  input  logic [USEQ_W-1:0]  update_sequence,

  input  logic               register_read,
  input  logic [OWNER_W-1:0] register_owner,
  output logic               register_granted,
  output logic               register_data_valid,

  output logic [127:0]       row_key,
  output logic               row_configured,
  output logic               row_grant,
  output logic [USEQ_W-1:0]  row_sequence
);

  // ---------------------------------------------------------------- row layout
  // The state word holds the commit sequence in [31:0], the host grant in
  // [32] and the configured flag in [33]. Bits [37:34] are kept for the
  // owner epoch and written as 0.
  localparam int GRANT_BIT      = USEQ_W;
  localparam int CONFIGURED_BIT = USEQ_W + 1;

  logic [OWNER_W-1:0] sweep_address;
  logic               key_enable;
  logic               key_write;
  logic [OWNER_W-1:0] key_address;
  logic [127:0]       key_wdata;
  logic               state_enable;
  logic               state_write;
  logic [OWNER_W-1:0] state_address;
  logic [127:0]       state_wdata;
  logic [127:0]       key_rdata;
  logic [127:0]       state_rdata;
  logic               update_read_q;
  logic               register_granted_q;
  logic               row_key_clk;

  // ---------------------------------------------------------------- sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done    <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + OWNER_W'(1);
      sweep_done    <= sweep_address == '1;
    end
  end

  // ---------------------------------------------------------------- port arbitration
  // The sweep comes first and the sequencer second. A register read takes
  // the state macro only in a cycle that the sequencer leaves free.
  assign register_granted = sweep_done & register_read & ~update_read & ~update_write;

  always_comb begin
    key_enable    = 1'b1;
    key_write     = 1'b1;
    key_address   = sweep_address;
    key_wdata     = '0;
    state_enable  = 1'b1;
    state_write   = 1'b1;
    state_address = sweep_address;
    state_wdata   = '0;
    if (sweep_done) begin
      key_enable    = update_read | (update_write & update_write_key);
      key_write     = update_write;
      key_address   = update_owner;
      key_wdata     = update_key;
      state_enable  = update_read | update_write | register_granted;
      state_write   = update_write;
      state_address = register_granted ? register_owner : update_owner;
      state_wdata[USEQ_W-1:0]     = update_sequence;
      state_wdata[GRANT_BIT]      = update_grant;
      state_wdata[CONFIGURED_BIT] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- macros
  fte_sram_256x128 u_key_table (
    .clk   (clk),
    .ce    (key_enable),
    .we    (key_write),
    .addr  (key_address),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  fte_sram_256x128 u_state_table (
    .clk   (clk),
    .ce    (state_enable),
    .we    (state_write),
    .addr  (state_address),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // ---------------------------------------------------------------- read registers
  // Macro outputs are registered at the pins, with no logic before the
  // register, so a row is valid two cycles after its read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_read_q       <= 1'b0;
      register_granted_q  <= 1'b0;
      register_data_valid <= 1'b0;
    end else begin
      update_read_q       <= sweep_done & update_read;
      register_granted_q  <= register_granted;
      register_data_valid <= register_granted_q;
    end
  end

  fte_clock_gate u_row_key_gate (
    .clk     (clk),
    .enable  (update_read_q),
    .scan_en (scan_en),
    .gclk    (row_key_clk)
  );

  always_ff @(posedge row_key_clk) begin
    row_key <= key_rdata;
  end

  always_ff @(posedge clk) begin
    if (update_read_q || register_granted_q) begin
      row_sequence   <= state_rdata[USEQ_W-1:0];
      row_grant      <= state_rdata[GRANT_BIT];
      row_configured <= state_rdata[CONFIGURED_BIT];
    end
  end

endmodule

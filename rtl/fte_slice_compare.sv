// ============================================================================
// fte_slice_compare.sv: slice way correction and signature compare
// ============================================================================

module fte_slice_compare
  import fte_pkg::*;
#(
  parameter int WAYS  = fte_pkg::WAYS,
  parameter int TAG_W = 2 + LSEQ_W + CTX_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          read_valid,
  input  logic                          read_update,
  input  logic [TAG_W-1:0]              read_tag,
  input  logic [SIG_W-1:0]              read_sig,
  input  logic [2*WAYS-1:0][CODE_W-1:0] read_data,

  output logic                          done_valid,
  output logic                          done_update,
  output logic [TAG_W-1:0]              done_tag,
  output logic [WAYS-1:0]               done_match,
  output logic [OWNER_W-1:0]            done_owner,
  output logic [ACTION_W-1:0]           done_action,
  output logic                          done_fault,
  output logic [WAYS-1:0]               done_free
);

  // ---------------------------------------------------------------- correction
  entry_t          read_entry  [WAYS];
  logic [WAYS-1:0] read_faulty;

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    logic [ENTRY_W-1:0] entry_bits;
    logic [1:0]         uncorrectable;

    for (genvar word = 0; word < 2; word++) begin : g_word
      fte_ecc_decode u_decode (
        .code          (read_data[2*way+word]),
        .data          (entry_bits[word*CODE_DATA_W +: CODE_DATA_W]),
        .uncorrectable (uncorrectable[word])
      );
    end

    assign read_entry[way]  = entry_bits;
    assign read_faulty[way] = uncorrectable != '0;
  end

  // ---------------------------------------------------------------- corrected register
  // Only the fields that the compare reads are kept. The epoch of the owner
  // revocation revision joins them here.
  logic                corrected_valid;
  logic                corrected_update;
  logic [TAG_W-1:0]    corrected_tag;
  logic [SIG_W-1:0]    corrected_request_sig;
  logic [WAYS-1:0]     corrected_faulty;
  logic [WAYS-1:0]     corrected_in_use;
  logic [SIG_W-1:0]    corrected_sig    [WAYS];
  logic [OWNER_W-1:0]  corrected_owner  [WAYS];
  logic [ACTION_W-1:0] corrected_action [WAYS];
  logic                corrected_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= read_valid;
    end
  end

  fte_clock_gate u_corrected_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_update      <= read_update;
    corrected_tag         <= read_tag;
    corrected_request_sig <= read_sig;
    corrected_faulty      <= read_faulty;
    for (int way = 0; way < WAYS; way++) begin
      corrected_in_use[way] <= read_entry[way].valid;
      corrected_sig[way]    <= read_entry[way].sig;
      corrected_owner[way]  <= read_entry[way].owner;
      corrected_action[way] <= read_entry[way].action;
    end
  end

  // ---------------------------------------------------------------- compare and select
  logic [WAYS-1:0]     match;
  logic [OWNER_W-1:0]  match_owner;
  logic [ACTION_W-1:0] match_action;

  always_comb begin
    match_owner  = '0;
    match_action = '0;
    for (int way = 0; way < WAYS; way++) begin
      match[way] = corrected_in_use[way]
                 & !corrected_faulty[way]
                 & (corrected_sig[way] == corrected_request_sig);
      match_owner  = match_owner  | (match[way] ? corrected_owner[way]  : '0);
      match_action = match_action | (match[way] ? corrected_action[way] : '0);
    end
  end

  // ---------------------------------------------------------------- compare register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_update <= corrected_update;
    done_tag    <= corrected_tag;
    done_match  <= match;
    done_owner  <= match_owner;
    done_action <= match_action;
    done_fault  <= corrected_faulty != '0;
    done_free   <= ~corrected_in_use | corrected_faulty;
  end

endmodule

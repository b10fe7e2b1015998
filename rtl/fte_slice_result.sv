// ============================================================================
// fte_slice_result.sv: slice owner mask and result register
// ============================================================================

module fte_slice_result
  import fte_pkg::*;
#(
  parameter int TAG_W = 2 + LSEQ_W + CTX_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                grant_write,
  input  logic [OWNER_W-1:0]  grant_owner,
  input  logic                grant_value,

  input  logic                done_valid,
  input  logic                done_update,
  input  logic [TAG_W-1:0]    done_tag,
  input  logic                done_hit,
  input  logic [OWNER_W-1:0]  done_owner,
  input  logic [ACTION_W-1:0] done_action,
  input  logic                done_fault,

  output logic                masked_hit,
  output logic [ACTION_W-1:0] masked_action,

  output logic                rs_valid,
  output logic [SRES_W-1:0]   rs_data
);

  // ---------------------------------------------------------------- host grants
  // Grants need no reset, because every owner's grant is written by its
  // owner set before any way of that owner can exist.
  logic [OWNERS-1:0] grant_q;
  logic              grant_clk;

  fte_clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (grant_write),
    .scan_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_q[grant_owner] <= grant_value;
  end

  // ---------------------------------------------------------------- owner mask
  logic              tag_lane;
  logic [LSEQ_W-1:0] tag_seq;
  logic [CTX_W-1:0]  tag_ctx;
  logic              tag_host;

  assign {tag_lane, tag_seq, tag_ctx, tag_host} = done_tag;

  assign masked_hit    = done_hit & (!tag_host | grant_q[done_owner]);
  assign masked_action = masked_hit ? done_action : '0;

  // ---------------------------------------------------------------- result register
  sres_t result_d;

  always_comb begin
    result_d.lane          = tag_lane;
    result_d.seq           = tag_seq;
    result_d.result.ctx    = tag_ctx;
    result_d.result.hit    = masked_hit;
    result_d.result.fault  = done_fault;
    result_d.result.action = masked_action;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= done_valid & !done_update;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid & !done_update) begin
      rs_data <= result_d;
    end
  end

endmodule

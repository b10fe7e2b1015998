// ============================================================================
// fte_slice.sv: flow-table slice partition
// ============================================================================

module fte_slice
  import fte_pkg::*;
#(
  parameter int WAYS = fte_pkg::WAYS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   rq_valid,
  input  logic [SREQ_W-1:0]      rq_data,
  output logic                   rq_credit,

  output logic                   rs_valid,
  output logic [SRES_W-1:0]      rs_data,
  input  logic [1:0]             rs_credit,

  input  logic                   up_valid,
  input  logic [UP_W-1:0]        up_data,
  output logic                   us_valid,
  output logic [US_W-1:0]        us_data,

  output logic                   sw_done,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Lookup tag carried down the pipeline ({lane, seq, ctx, host})
  localparam int TAG_W = 2 + LSEQ_W + CTX_W;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------- reset
  logic rst_n;

  fte_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  // ---------------------------------------------------------------- request buffer and issue
  logic                lock_held;
  logic                lock_next;
  logic [BUCKET_W-1:0] update_bucket;
  logic                update_read;
  logic                update_write;
  logic                lookup_enable;
  logic                lookup_issue;
  sreq_t               lookup_request;

  assign lookup_enable = sw_done & !update_read & !update_write;

  fte_slice_queue u_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_credit     (rq_credit),
    .rs_credit     (rs_credit),
    .lock_held     (lock_held),
    .lock_next     (lock_next),
    .lock_bucket   (update_bucket),
    .issue_enable  (lookup_enable),
    .issue_valid   (lookup_issue),
    .issue_request (lookup_request)
  );

  // ---------------------------------------------------------------- update channel
  logic [SIG_W-1:0]       update_sig;
  logic [WAYS-1:0]        write_way;
  logic [1:0][CODE_W-1:0] write_data;
  logic                   grant_write;
  logic [OWNER_W-1:0]     grant_owner;
  logic                   grant_value;
  logic                   done_valid;
  logic                   done_update;
  logic [TAG_W-1:0]       done_tag;
  logic [WAYS-1:0]        done_match;
  logic [OWNER_W-1:0]     done_owner;
  logic [ACTION_W-1:0]    done_action;
  logic                   done_fault;
  logic [WAYS-1:0]        done_free;
  logic                   masked_hit;
  logic [ACTION_W-1:0]    masked_action;

  fte_slice_update #(
    .WAYS (WAYS)
  ) u_update (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .us_valid      (us_valid),
    .us_data       (us_data),
    .sw_done       (sw_done),
    .lock_held     (lock_held),
    .lock_next     (lock_next),
    .bucket        (update_bucket),
    .sig           (update_sig),
    .update_read   (update_read),
    .update_write  (update_write),
    .write_way     (write_way),
    .write_data    (write_data),
    .grant_write   (grant_write),
    .grant_owner   (grant_owner),
    .grant_value   (grant_value),
    .done_valid    (done_valid & done_update),
    .done_match    (done_match),
    .done_owner    (done_owner),
    .done_free     (done_free),
    .lookup_hit    (masked_hit),
    .lookup_fault  (done_fault),
    .lookup_action (masked_action)
  );

  // ---------------------------------------------------------------- issue register
  // Update reads are host lookups of the update's bucket and signature
  logic             issued_valid;
  logic             issued_update;
  logic [TAG_W-1:0] issued_tag;
  logic [SIG_W-1:0] issued_sig;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= lookup_issue | update_read;
    end
  end

  always_ff @(posedge core_clk) begin
    issued_update <= update_read;
    if (update_read) begin
      issued_tag <= {1'b0, LSEQ_W'(0), CTX_W'(0), 1'b1};
      issued_sig <= update_sig;
    end else begin
      issued_tag <= {lookup_request.lane,
                     lookup_request.req.seq,
                     lookup_request.req.ctx,
                     lookup_request.req.host};
      issued_sig <= lookup_request.req.sig;
    end
  end

  // ---------------------------------------------------------------- way macros
  logic                          read_valid;
  logic                          read_update;
  logic [TAG_W-1:0]              read_tag;
  logic [SIG_W-1:0]              read_sig;
  logic [2*WAYS-1:0][CODE_W-1:0] read_data;

  fte_slice_array #(
    .WAYS  (WAYS),
    .TAG_W (TAG_W)
  ) u_array (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sw_done       (sw_done),
    .lookup_valid  (lookup_issue),
    .lookup_bucket (lookup_request.req.bucket),
    .update_read   (update_read),
    .update_write  (update_write),
    .update_bucket (update_bucket),
    .write_way     (write_way),
    .write_data    (write_data),
    .issued_valid  (issued_valid),
    .issued_update (issued_update),
    .issued_tag    (issued_tag),
    .issued_sig    (issued_sig),
    .read_valid    (read_valid),
    .read_update   (read_update),
    .read_tag      (read_tag),
    .read_sig      (read_sig),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------- correction and compare
  fte_slice_compare #(
    .WAYS  (WAYS),
    .TAG_W (TAG_W)
  ) u_compare (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_update (read_update),
    .read_tag    (read_tag),
    .read_sig    (read_sig),
    .read_data   (read_data),
    .done_valid  (done_valid),
    .done_update (done_update),
    .done_tag    (done_tag),
    .done_match  (done_match),
    .done_owner  (done_owner),
    .done_action (done_action),
    .done_fault  (done_fault),
    .done_free   (done_free)
  );

  // ---------------------------------------------------------------- owner mask and result
  fte_slice_result #(
    .TAG_W (TAG_W)
  ) u_result (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant_write   (grant_write),
    .grant_owner   (grant_owner),
    .grant_value   (grant_value),
    .done_valid    (done_valid),
    .done_update   (done_update),
    .done_tag      (done_tag),
    .done_hit      (done_match != '0),
    .done_owner    (done_owner),
    .done_action   (done_action),
    .done_fault    (done_fault),
    .masked_hit    (masked_hit),
    .masked_action (masked_action),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data)
  );

endmodule

// ============================================================================
// fte_reg_bridge_core.sv: register bridge, core clock half
// ============================================================================

module fte_reg_bridge_core
  import fte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mgmt_rst_n,
  input  logic                  scan_mode,

  input  logic                  req_toggle,
  input  logic                  req_we,
  input  logic [REG_ADDR_W-1:0] req_addr,
  input  logic [REG_DATA_W-1:0] req_wdata,
  output logic                  ack_toggle,
  output logic [REG_DATA_W-1:0] rsp_rdata,

  output logic                  cr_valid,
  output logic                  cr_we,
  output logic [REG_ADDR_W-1:0] cr_addr,
  output logic [REG_DATA_W-1:0] cr_wdata,
  input  logic                  cr_ack,
  input  logic [REG_DATA_W-1:0] cr_rdata
);

  logic                  mgmt_run;
  logic                  link_rst_n;
  logic                  req_seen;
  logic                  taken_toggle;
  logic                  pending;
  logic                  issue;
  logic                  busy;
  logic                  stale;
  logic                  ack_q;
  logic [REG_DATA_W-1:0] rdata_q;
  logic                  complete;

  // ---------------------------------------------------------------- management reset and request toggle
  fte_reset_sync u_mgmt_rst_sync (
    .clk        (clk),
    .rst_n      (mgmt_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mgmt_run)
  );

  // A reset of either domain clears both toggles of the link. The
  // synchronizer clears only with its own domain, so that no logic drives an
  // asynchronous clear, and the other reset's minimum length covers its flush.
  assign link_rst_n = rst_n & mgmt_run;

  fte_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // ---------------------------------------------------------------- request to the front end
  // One access at a time. A new request waits until the front end has
  // answered the previous one, also one that a management reset dropped.
  assign pending = req_seen != taken_toggle;
  assign issue   = pending & !busy & mgmt_run;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      taken_toggle <= 1'b0;
    end else if (issue) begin
      taken_toggle <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= issue;
    end
  end

  // The request words are held by the management half while its toggle crosses
  always_ff @(posedge clk) begin
    if (issue) begin
      cr_we    <= req_we;
      cr_addr  <= req_addr;
      cr_wdata <= req_wdata;
    end
  end

  // ---------------------------------------------------------------- access in flight
  // An access in flight at a management reset is marked stale, and its
  // answer is then discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      busy  <= 1'b0;
      stale <= 1'b0;
    end else begin
      ack_q <= cr_ack;
      busy  <= issue | (busy & !ack_q);
      stale <= busy & !ack_q & (stale | !mgmt_run);
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= cr_rdata;
  end

  // ---------------------------------------------------------------- response
  assign complete = busy & ack_q & !stale;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (complete) begin
      ack_toggle <= taken_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      rsp_rdata <= rdata_q;
    end
  end

  // Read data changes only together with the answer toggle, so the word
  // is steady while the toggle crosses to the management half
  a_response_word_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$stable(rsp_rdata) |-> !$stable(ack_toggle) || !$past(link_rst_n)
  );

endmodule

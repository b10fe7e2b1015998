// ============================================================================
// fte_reg_bridge_mgmt.sv: register bridge, management clock half
// ============================================================================

module fte_reg_bridge_mgmt
  import fte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_mode,

  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic                  req_toggle,
  output logic                  req_we,
  output logic [REG_ADDR_W-1:0] req_addr,
  output logic [REG_DATA_W-1:0] req_wdata,
  input  logic                  ack_toggle,
  input  logic [REG_DATA_W-1:0] rsp_rdata
);

  logic core_run;
  logic link_rst_n;
  logic ack_seen;
  logic waiting;
  logic acking;
  logic aborted;
  logic start;

  // ---------------------------------------------------------------- core reset and response toggle
  fte_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_run)
  );

  // A reset of either domain clears both toggles of the link. The
  // synchronizer clears only with its own domain, so that no logic drives an
  // asynchronous clear, and the other reset's minimum length covers its flush.
  assign link_rst_n = rst_n & core_run;

  fte_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------- request
  // A request that arrives while the core domain is in reset waits for it
  assign start = reg_req & !waiting & !acking & core_run;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= !req_toggle;
    end
  end

  // Held for the core half until the next request
  always_ff @(posedge clk) begin
    if (start) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------- response
  // A core reset during the access ends it with read data 0 once the core
  // domain has left reset. The link toggles are then cleared on both sides.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= 1'b0;
      acking    <= 1'b0;
      aborted   <= 1'b0;
      reg_rdata <= '0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (waiting && !core_run) begin
      aborted <= 1'b1;
    end else if (waiting && aborted) begin
      waiting   <= 1'b0;
      acking    <= 1'b1;
      aborted   <= 1'b0;
      reg_rdata <= '0;
    end else if (waiting && ack_seen == req_toggle) begin
      waiting   <= 1'b0;
      acking    <= 1'b1;
      reg_rdata <= rsp_rdata;
    end else if (acking && !reg_req) begin
      acking <= 1'b0;
    end
  end

  assign reg_ack = acking & rst_n;

  // The core half samples these words after the toggle crosses, so they
  // must hold until its answer is back. The maximum-delay bound on the
  // register crossing in the constraints rests on this.
  a_request_words_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    waiting |=> $stable({req_we, req_addr, req_wdata})
  );

endmodule

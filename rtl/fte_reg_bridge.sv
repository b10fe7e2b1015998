// ============================================================================
// fte_reg_bridge.sv: register port bridge between the clock domains
// ============================================================================

module fte_reg_bridge
  import fte_pkg::*;
(
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,
  input  logic                  mgmt_rst_sync_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_sync_n,
  input  logic                  scan_mode,

  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic                  cr_valid,
  output logic                  cr_we,
  output logic [REG_ADDR_W-1:0] cr_addr,
  output logic [REG_DATA_W-1:0] cr_wdata,
  input  logic                  cr_ack,
  input  logic [REG_DATA_W-1:0] cr_rdata
);

  logic                  req_toggle;
  logic                  req_we;
  logic [REG_ADDR_W-1:0] req_addr;
  logic [REG_DATA_W-1:0] req_wdata;
  logic                  ack_toggle;
  logic [REG_DATA_W-1:0] rsp_rdata;

  // ---------------------------------------------------------------- management half
  fte_reg_bridge_mgmt u_mgmt (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_sync_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata)
  );

  // ---------------------------------------------------------------- core half
  fte_reg_bridge_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .mgmt_rst_n (mgmt_rst_n),
    .scan_mode  (scan_mode),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata),
    .cr_valid   (cr_valid),
    .cr_we      (cr_we),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack),
    .cr_rdata   (cr_rdata)
  );

endmodule

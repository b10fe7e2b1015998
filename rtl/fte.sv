// ============================================================================
// fte.sv: flow-table lookup engine top level
// ============================================================================

module fte
  import fte_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   mgmt_clk,
  input  logic                   mgmt_rst_n,

  input  logic                   lk0_valid,
  output logic                   lk0_ready,
  input  logic [LOOKUP_W-1:0]    lk0_data,
  input  logic                   lk1_valid,
  output logic                   lk1_ready,
  input  logic [LOOKUP_W-1:0]    lk1_data,

  output logic                   res0_valid,
  input  logic                   res0_ready,
  output logic [RESULT_W-1:0]    res0_data,
  output logic                   res1_valid,
  input  logic                   res1_ready,
  output logic [RESULT_W-1:0]    res1_data,

  input  logic                   mb_valid,
  output logic                   mb_ready,
  input  logic                   mb_last,
  input  logic [MB_W-1:0]        mb_data,

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_we,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [REG_DATA_W-1:0]  reg_wdata,
  output logic [REG_DATA_W-1:0]  reg_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------- resets
  // Partitions take the raw core reset and synchronize it themselves
  logic core_rst_sync_n;
  logic mgmt_rst_sync_n;

  fte_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  fte_reset_sync u_mgmt_rst_sync (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mgmt_rst_sync_n)
  );

  // ---------------------------------------------------------------- scan
  // The top's own chains 0 to 7 are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------- boundary nets
  logic [SLICES-1:0]             front_rq_valid;
  sreq_t [SLICES-1:0]            front_rq_data;
  logic [SLICES-1:0]             front_rq_credit;
  logic [SLICES-1:0]             front_rs_valid;
  sres_t [SLICES-1:0]            front_rs_data;
  logic [SLICES-1:0][1:0]        front_rs_credit;

  logic [SLICES-1:0]             rq_valid;
  sreq_t [SLICES-1:0]            rq_data;
  logic [SLICES-1:0]             rq_credit;
  logic [SLICES-1:0]             rs_valid;
  sres_t [SLICES-1:0]            rs_data;
  logic [SLICES-1:0][1:0]        rs_credit;

  logic                          rr0_valid;
  result_t                       rr0_data;
  logic                          rr0_credit;
  logic                          rr1_valid;
  result_t                       rr1_data;
  logic                          rr1_credit;

  logic                          fm_valid;
  logic                          fm_last;
  logic [MB_W-1:0]               fm_data;
  logic                          fm_credit;
  logic                          init_done;

  logic [SLICES-1:0]             up_valid;
  up_t                           up_data;
  logic [SLICES-1:0]             us_valid;
  logic [SLICES-1:0][US_W-1:0]   us_data;
  logic [SLICES-1:0]             sw_done;

  logic                          cr_valid;
  logic                          cr_we;
  logic [REG_ADDR_W-1:0]         cr_addr;
  logic [REG_DATA_W-1:0]         cr_wdata;
  logic                          cr_ack;
  logic [REG_DATA_W-1:0]         cr_rdata;

  // ---------------------------------------------------------------- front end
  fte_front u_front (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lk0_valid  (lk0_valid),
    .lk0_ready  (lk0_ready),
    .lk0_data   (lk0_data),
    .lk1_valid  (lk1_valid),
    .lk1_ready  (lk1_ready),
    .lk1_data   (lk1_data),
    .rq_valid   (front_rq_valid),
    .rq_data    (front_rq_data),
    .rq_credit  (front_rq_credit),
    .rs_valid   (front_rs_valid),
    .rs_data    (front_rs_data),
    .rs_credit  (front_rs_credit),
    .rr0_valid  (rr0_valid),
    .rr0_data   (rr0_data),
    .rr0_credit (rr0_credit),
    .rr1_valid  (rr1_valid),
    .rr1_data   (rr1_data),
    .rr1_credit (rr1_credit),
    .fm_valid   (fm_valid),
    .fm_last    (fm_last),
    .fm_data    (fm_data),
    .fm_credit  (fm_credit),
    .init_done  (init_done),
    .up_valid   (up_valid),
    .up_data    (up_data),
    .us_valid   (us_valid),
    .us_data    (us_data),
    .sw_done    (sw_done),
    .cr_valid   (cr_valid),
    .cr_we      (cr_we),
    .cr_addr    (cr_addr),
    .cr_wdata   (cr_wdata),
    .cr_ack     (cr_ack),
    .cr_rdata   (cr_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  // ---------------------------------------------------------------- slices
  fte_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid[0]),
    .rq_data    (rq_data[0]),
    .rq_credit  (rq_credit[0]),
    .rs_valid   (rs_valid[0]),
    .rs_data    (rs_data[0]),
    .rs_credit  (rs_credit[0]),
    .up_valid   (up_valid[0]),
    .up_data    (up_data),
    .us_valid   (us_valid[0]),
    .us_data    (us_data[0]),
    .sw_done    (sw_done[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  fte_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid[1]),
    .rq_data    (rq_data[1]),
    .rq_credit  (rq_credit[1]),
    .rs_valid   (rs_valid[1]),
    .rs_data    (rs_data[1]),
    .rs_credit  (rs_credit[1]),
    .up_valid   (up_valid[1]),
    .up_data    (up_data),
    .us_valid   (us_valid[1]),
    .us_data    (us_data[1]),
    .sw_done    (sw_done[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  fte_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid[2]),
    .rq_data    (rq_data[2]),
    .rq_credit  (rq_credit[2]),
    .rs_valid   (rs_valid[2]),
    .rs_data    (rs_data[2]),
    .rs_credit  (rs_credit[2]),
    .up_valid   (up_valid[2]),
    .up_data    (up_data),
    .us_valid   (us_valid[2]),
    .us_data    (us_data[2]),
    .sw_done    (sw_done[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  fte_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid[3]),
    .rq_data    (rq_data[3]),
    .rq_credit  (rq_credit[3]),
    .rs_valid   (rs_valid[3]),
    .rs_data    (rs_data[3]),
    .rs_credit  (rs_credit[3]),
    .up_valid   (up_valid[3]),
    .up_data    (up_data),
    .us_valid   (us_valid[3]),
    .us_data    (us_data[3]),
    .sw_done    (sw_done[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  // ---------------------------------------------------------------- crossbar
  fte_xbar u_xbar (
    .front_rq_valid  (front_rq_valid),
    .front_rq_data   (front_rq_data),
    .front_rq_credit (front_rq_credit),
    .front_rs_valid  (front_rs_valid),
    .front_rs_data   (front_rs_data),
    .front_rs_credit (front_rs_credit),
    .slice_rq_valid  (rq_valid),
    .slice_rq_data   (rq_data),
    .slice_rq_credit (rq_credit),
    .slice_rs_valid  (rs_valid),
    .slice_rs_data   (rs_data),
    .slice_rs_credit (rs_credit)
  );

  // ---------------------------------------------------------------- mailbox port, north edge
  logic mb_rst_sync_n;
  fte_reset_sync u_mb_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mb_rst_sync_n)
  );

  fte_mb_port u_mb_port (
    .clk       (core_clk),
    .rst_n     (mb_rst_sync_n),
    .mb_valid  (mb_valid),
    .mb_ready  (mb_ready),
    .mb_last   (mb_last),
    .mb_data   (mb_data),
    .fm_valid  (fm_valid),
    .fm_last   (fm_last),
    .fm_data   (fm_data),
    .fm_credit (fm_credit),
    .init_done (init_done)
  );

  // ---------------------------------------------------------------- result ports, south edge
  logic res0_rst_sync_n;
  fte_reset_sync u_res0_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (res0_rst_sync_n)
  );

  fte_res_port u_res_port0 (
    .clk       (core_clk),
    .rst_n     (res0_rst_sync_n),
    .rr_valid  (rr0_valid),
    .rr_data   (rr0_data),
    .rr_credit (rr0_credit),
    .res_valid (res0_valid),
    .res_ready (res0_ready),
    .res_data  (res0_data)
  );

  logic res1_rst_sync_n;
  fte_reset_sync u_res1_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (res1_rst_sync_n)
  );

  fte_res_port u_res_port1 (
    .clk       (core_clk),
    .rst_n     (res1_rst_sync_n),
    .rr_valid  (rr1_valid),
    .rr_data   (rr1_data),
    .rr_credit (rr1_credit),
    .res_valid (res1_valid),
    .res_ready (res1_ready),
    .res_data  (res1_data)
  );

  // ---------------------------------------------------------------- register port bridge
  fte_reg_bridge u_reg_bridge (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .mgmt_rst_sync_n (mgmt_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .cr_valid        (cr_valid),
    .cr_we           (cr_we),
    .cr_addr         (cr_addr),
    .cr_wdata        (cr_wdata),
    .cr_ack          (cr_ack),
    .cr_rdata        (cr_rdata)
  );

endmodule

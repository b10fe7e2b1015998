// ============================================================================
// fte_front.sv: front-end partition of the flow-table engine
// ============================================================================

module fte_front
  import fte_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic                     lk0_valid,
  output logic                     lk0_ready,
  input  logic [LOOKUP_W-1:0]      lk0_data,
  input  logic                     lk1_valid,
  output logic                     lk1_ready,
  input  logic [LOOKUP_W-1:0]      lk1_data,

  output logic [SLICES-1:0]        rq_valid,
  output logic [SLICES*SREQ_W-1:0] rq_data,
  input  logic [SLICES-1:0]        rq_credit,
  input  logic [SLICES-1:0]        rs_valid,
  input  logic [SLICES*SRES_W-1:0] rs_data,
  output logic [2*SLICES-1:0]      rs_credit,

  output logic                     rr0_valid,
  output logic [RESULT_W-1:0]      rr0_data,
  input  logic                     rr0_credit,
  output logic                     rr1_valid,
  output logic [RESULT_W-1:0]      rr1_data,
  input  logic                     rr1_credit,

  input  logic                     fm_valid,
  input  logic                     fm_last,
  input  logic [MB_W-1:0]          fm_data,
  output logic                     fm_credit,

  output logic                     init_done,
  output logic [SLICES-1:0]        up_valid,
  output logic [UP_W-1:0]          up_data,
  input  logic [SLICES-1:0]        us_valid,
  input  logic [SLICES*US_W-1:0]   us_data,
  input  logic [SLICES-1:0]        sw_done,

  input  logic                     cr_valid,
  input  logic                     cr_we,
  input  logic [REG_ADDR_W-1:0]    cr_addr,
  input  logic [REG_DATA_W-1:0]    cr_wdata,
  output logic                     cr_ack,
  output logic [REG_DATA_W-1:0]    cr_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out
);

  logic               rst_n;
  logic [SLICES-1:0]  slices_swept;
  logic               sweep_done;

  logic               issue_request0;
  logic [SLICE_W-1:0] issue_slice0;
  logic               issue_grant0;
  logic               issue_request1;
  logic [SLICE_W-1:0] issue_slice1;
  logic               issue_grant1;
  logic               delivered0;
  logic               delivered1;

  logic               hl0_valid;
  logic [SLICE_W-1:0] hl0_slice;
  hreq_t              hl0_data;
  logic               hl1_valid;
  logic [SLICE_W-1:0] hl1_slice;
  hreq_t              hl1_data;
  logic [SLICES-1:0]  hc_credit;
  logic               rw0_valid;
  logic [LSEQ_W-1:0]  rw0_seq;
  result_t            rw0_data;
  logic               rw1_valid;
  logic [LSEQ_W-1:0]  rw1_seq;
  result_t            rw1_data;
  logic [LSEQ_W-1:0]  rh0_head;
  logic [LSEQ_W-1:0]  rh1_head;

  logic               beat_valid;
  logic               beat_last;
  logic [MB_W-1:0]    beat_data;
  logic               beat_take;
  logic               beats_pending;
  logic [2:0]         headers;
  logic               sequencer_busy;

  logic               owner_read;
  logic               owner_write;
  logic               owner_write_key;
  logic [OWNER_W-1:0] owner_index;
  logic [127:0]       owner_key;
  logic               owner_grant;
  logic [USEQ_W-1:0]  owner_sequence;
  logic               register_owner_read;
  logic [OWNER_W-1:0] register_owner;
  logic               register_owner_granted;
  logic               register_owner_valid;
  logic [127:0]       row_key;
  logic               row_configured;
  logic               row_grant;
  logic [USEQ_W-1:0]  row_sequence;

  logic               host_start;
  logic [KEY_W-1:0]   host_key;
  logic               host_busy;
  logic               host_done;
  us_t                host_status;
  inj_mode_t          inject_mode;
  logic               inject_word;
  logic [6:0]         inject_bit;
  logic               inject_clear;
  logic               outcome_valid;
  upd_status_t        outcome;
  logic [OWNER_W-1:0] outcome_owner;
  logic [3:0]         outcome_opcode;

  // ---------------------------------------------------------------- reset and sweep
  fte_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  // The sweep flags land on plain flops, and the slices hold them at 0
  // during reset
  always_ff @(posedge core_clk) begin
    slices_swept <= sw_done;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= sweep_done & (&slices_swept);
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------- lookup lanes
  fte_front_lane u_lane0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (init_done),
    .lk_valid      (lk0_valid),
    .lk_ready      (lk0_ready),
    .lk_data       (lk0_data),
    .issue_request (issue_request0),
    .issue_slice   (issue_slice0),
    .issue_grant   (issue_grant0),
    .delivered     (delivered0),
    .hl_valid      (hl0_valid),
    .hl_slice      (hl0_slice),
    .hl_data       (hl0_data)
  );

  fte_front_lane u_lane1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (init_done),
    .lk_valid      (lk1_valid),
    .lk_ready      (lk1_ready),
    .lk_data       (lk1_data),
    .issue_request (issue_request1),
    .issue_slice   (issue_slice1),
    .issue_grant   (issue_grant1),
    .delivered     (delivered1),
    .hl_valid      (hl1_valid),
    .hl_slice      (hl1_slice),
    .hl_data       (hl1_data)
  );

  fte_front_credit u_credit (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .hc_credit (hc_credit),
    .request0  (issue_request0),
    .slice0    (issue_slice0),
    .grant0    (issue_grant0),
    .request1  (issue_request1),
    .slice1    (issue_slice1),
    .grant1    (issue_grant1)
  );

  // ---------------------------------------------------------------- request and result queues
  fte_front_queues u_queues (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hl0_valid (hl0_valid),
    .hl0_slice (hl0_slice),
    .hl0_data  (hl0_data),
    .hl1_valid (hl1_valid),
    .hl1_slice (hl1_slice),
    .hl1_data  (hl1_data),
    .hc_credit (hc_credit),
    .rq_valid  (rq_valid),
    .rq_data   (rq_data),
    .rq_credit (rq_credit),
    .rs_valid  (rs_valid),
    .rs_data   (rs_data),
    .rs_credit (rs_credit),
    .rw0_valid (rw0_valid),
    .rw0_seq   (rw0_seq),
    .rw0_data  (rw0_data),
    .rw1_valid (rw1_valid),
    .rw1_seq   (rw1_seq),
    .rw1_data  (rw1_data),
    .rh0_head  (rh0_head),
    .rh1_head  (rh1_head)
  );

  // ---------------------------------------------------------------- reorder buffers
  fte_front_rob u_rob0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rw_valid  (rw0_valid),
    .rw_seq    (rw0_seq),
    .rw_data   (rw0_data),
    .rh_head   (rh0_head),
    .rr_valid  (rr0_valid),
    .rr_data   (rr0_data),
    .rr_credit (rr0_credit),
    .delivered (delivered0)
  );

  fte_front_rob u_rob1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rw_valid  (rw1_valid),
    .rw_seq    (rw1_seq),
    .rw_data   (rw1_data),
    .rh_head   (rh1_head),
    .rr_valid  (rr1_valid),
    .rr_data   (rr1_data),
    .rr_credit (rr1_credit),
    .delivered (delivered1)
  );

  // ---------------------------------------------------------------- mailbox and updates
  fte_front_mailbox u_mailbox (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .fm_valid   (fm_valid),
    .fm_last    (fm_last),
    .fm_data    (fm_data),
    .fm_credit  (fm_credit),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_take  (beat_take),
    .pending    (beats_pending),
    .headers    (headers)
  );

  fte_front_owner u_owner (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .update_read         (owner_read),
    .update_write        (owner_write),
    .update_write_key    (owner_write_key),
    .update_owner        (owner_index),
    .update_key          (owner_key),
    .update_grant        (owner_grant),
    .update_sequence     (owner_sequence),
    .register_read       (register_owner_read),
    .register_owner      (register_owner),
    .register_granted    (register_owner_granted),
    .register_data_valid (register_owner_valid),
    .row_key             (row_key),
    .row_configured      (row_configured),
    .row_grant           (row_grant),
    .row_sequence        (row_sequence)
  );

  fte_front_update u_update (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .busy            (sequencer_busy),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_take       (beat_take),
    .headers         (headers),
    .owner_read      (owner_read),
    .owner_write     (owner_write),
    .owner_write_key (owner_write_key),
    .owner_index     (owner_index),
    .owner_key       (owner_key),
    .owner_grant     (owner_grant),
    .owner_sequence  (owner_sequence),
    .row_key         (row_key),
    .row_configured  (row_configured),
    .row_grant       (row_grant),
    .row_sequence    (row_sequence),
    .host_start      (host_start),
    .host_key        (host_key),
    .host_busy       (host_busy),
    .host_done       (host_done),
    .host_status     (host_status),
    .inject_mode     (inject_mode),
    .inject_word     (inject_word),
    .inject_bit      (inject_bit),
    .inject_clear    (inject_clear),
    .outcome_valid   (outcome_valid),
    .outcome         (outcome),
    .outcome_owner   (outcome_owner),
    .outcome_opcode  (outcome_opcode),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .us_valid        (us_valid),
    .us_data         (us_data)
  );

  // ---------------------------------------------------------------- registers
  fte_front_regs u_regs (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .update_busy      (sequencer_busy | beats_pending),
    .cr_valid         (cr_valid),
    .cr_we            (cr_we),
    .cr_addr          (cr_addr),
    .cr_wdata         (cr_wdata),
    .cr_ack           (cr_ack),
    .cr_rdata         (cr_rdata),
    .outcome_valid    (outcome_valid),
    .outcome          (outcome),
    .outcome_owner    (outcome_owner),
    .outcome_opcode   (outcome_opcode),
    .inject_mode      (inject_mode),
    .inject_word      (inject_word),
    .inject_bit       (inject_bit),
    .inject_clear     (inject_clear),
    .host_start       (host_start),
    .host_key         (host_key),
    .host_busy        (host_busy),
    .host_done        (host_done),
    .host_status      (host_status),
    .owner_read       (register_owner_read),
    .owner_select     (register_owner),
    .owner_granted    (register_owner_granted),
    .owner_data_valid (register_owner_valid),
    .row_configured   (row_configured),
    .row_grant        (row_grant),
    .row_sequence     (row_sequence)
  );

endmodule

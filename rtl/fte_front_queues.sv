// ============================================================================
// fte_front_queues.sv: request and result queues of the four slices
// ============================================================================

module fte_front_queues
  import fte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      hl0_valid,
  input  logic [SLICE_W-1:0]        hl0_slice,
  input  hreq_t                     hl0_data,
  input  logic                      hl1_valid,
  input  logic [SLICE_W-1:0]        hl1_slice,
  input  hreq_t                     hl1_data,
  output logic [SLICES-1:0]         hc_credit,

  output logic [SLICES-1:0]         rq_valid,
  output sreq_t [SLICES-1:0]        rq_data,
  input  logic [SLICES-1:0]         rq_credit,

  input  logic [SLICES-1:0]         rs_valid,
  input  sres_t [SLICES-1:0]        rs_data,
  output logic [SLICES-1:0][1:0]    rs_credit,

  output logic                      rw0_valid,
  output logic [LSEQ_W-1:0]         rw0_seq,
  output result_t                   rw0_data,
  output logic                      rw1_valid,
  output logic [LSEQ_W-1:0]         rw1_seq,
  output result_t                   rw1_data,
  input  logic [LSEQ_W-1:0]         rh0_head,
  input  logic [LSEQ_W-1:0]         rh1_head
);

  localparam int LANES = 2;

  // ---------------------------------------------------------------- request queues
  for (genvar n = 0; n < SLICES; n++) begin : g_request
    fte_front_req_queue u_queue (
      .clk         (clk),
      .rst_in_n    (rst_n),
      .scan_en     (scan_en),
      .lane_active (hl0_valid | hl1_valid),
      .lane0_valid (hl0_valid & (hl0_slice == SLICE_W'(n))),
      .lane0_req   (hl0_data),
      .lane1_valid (hl1_valid & (hl1_slice == SLICE_W'(n))),
      .lane1_req   (hl1_data),
      .hc_credit   (hc_credit[n]),
      .rq_valid    (rq_valid[n]),
      .rq_data     (rq_data[n]),
      .rq_credit   (rq_credit[n])
    );
  end

  // ---------------------------------------------------------------- result input registers
  // The result buses land on plain flops, because a port path has only 30%
  // of the period in the partition. The slices send from reset flops, so
  // these hold 0 when the reset ends.
  logic [SLICES-1:0]   arrived;
  sres_t [SLICES-1:0]  arrived_data;

  always_ff @(posedge clk) begin
    arrived      <= rs_valid;
    arrived_data <= rs_data;
  end

  // ---------------------------------------------------------------- result queues
  logic [LANES-1:0][SLICES-1:0]             head_valid;
  logic [LANES-1:0][SLICES-1:0][LSEQ_W-1:0] head_seq;
  result_t [LANES-1:0][SLICES-1:0]          head_result;
  logic [LANES-1:0][SLICES-1:0]             pop;

  for (genvar n = 0; n < SLICES; n++) begin : g_result
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      fte_front_res_queue u_queue (
        .clk         (clk),
        .rst_in_n    (rst_n),
        .push        (arrived[n] & (arrived_data[n].lane == 1'(lane))),
        .push_seq    (arrived_data[n].seq),
        .push_result (arrived_data[n].result),
        .pop         (pop[lane][n]),
        .head_valid  (head_valid[lane][n]),
        .head_seq    (head_seq[lane][n]),
        .head_result (head_result[lane][n]),
        .rs_credit   (rs_credit[n][lane])
      );
    end
  end

  // ---------------------------------------------------------------- gathers
  fte_front_gather u_gather0 (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rh_head     (rh0_head),
    .head_valid  (head_valid[0]),
    .head_seq    (head_seq[0]),
    .head_result (head_result[0]),
    .pop         (pop[0]),
    .rw_valid    (rw0_valid),
    .rw_seq      (rw0_seq),
    .rw_data     (rw0_data)
  );

  fte_front_gather u_gather1 (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rh_head     (rh1_head),
    .head_valid  (head_valid[1]),
    .head_seq    (head_seq[1]),
    .head_result (head_result[1]),
    .pop         (pop[1]),
    .rw_valid    (rw1_valid),
    .rw_seq      (rw1_seq),
    .rw_data     (rw1_data)
  );

endmodule

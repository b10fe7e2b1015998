// ============================================================================
// fte_slice_queue.sv: slice request buffer and lookup issue
// ============================================================================

module fte_slice_queue
  import fte_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rq_valid,
  input  sreq_t               rq_data,
  output logic                rq_credit,
  input  logic [1:0]          rs_credit,

  input  logic                lock_held,
  input  logic                lock_next,
  input  logic [BUCKET_W-1:0] lock_bucket,

  input  logic                issue_enable,
  output logic                issue_valid,
  output sreq_t               issue_request
);

  localparam int PAIRS    = SQ_DEPTH * (SQ_DEPTH - 1) / 2;
  localparam int CREDIT_W = $clog2(RQ_DEPTH + 1);

  // Bit of the age triangle that holds "entry low is older than entry high"
  function automatic int unsigned pair_index(int unsigned low, int unsigned high);
    return low * SQ_DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // ---------------------------------------------------------------- port registers
  // Every input port lands on a flop with no logic before it and no reset,
  // because a port path has only 30% of the period in the partition. The
  // crossbar's own registers are reset, so these hold 0 when the reset ends.
  logic       rq_valid_q;
  sreq_t      rq_data_q;
  logic [1:0] rs_credit_q;

  always_ff @(posedge clk) begin
    rq_valid_q  <= rq_valid;
    rq_data_q   <= rq_data;
    rs_credit_q <= rs_credit;
  end

  // ---------------------------------------------------------------- lock check
  // The request in the port register is compared with the lock of this
  // cycle. The compare reads flops only and runs beside the entry selection,
  // so the check stays within the issue cycle. The locked bucket cannot
  // change while the lock is held, because the next operation arrives only
  // after this one's status.
  logic input_match;
  logic input_locked;

  assign input_match  = rq_data_q.req.bucket == lock_bucket;
  assign input_locked = lock_held & input_match;

  // ---------------------------------------------------------------- result credits
  logic [CREDIT_W-1:0] lane_credit_q [2];
  logic [1:0]          lane_credit_ok;
  logic [1:0]          lane_issue;

  // A credit that arrives in the input register can be spent in the same
  // cycle, which takes one cycle off the credit loop.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_credit_ok[lane] = (lane_credit_q[lane] != '0) | rs_credit_q[lane];
    assign lane_issue[lane]     = issue_valid & (issue_request.lane == 1'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_credit_q[lane] <= CREDIT_W'(RQ_DEPTH);
      end else begin
        lane_credit_q[lane] <= lane_credit_q[lane] - CREDIT_W'(lane_issue[lane]) + CREDIT_W'(rs_credit_q[lane]);
      end
    end
  end

  // ---------------------------------------------------------------- buffer entries
  logic [SQ_DEPTH-1:0] entry_valid_q;
  logic [SQ_DEPTH-1:0] entry_locked_q;
  sreq_t               entry_q [SQ_DEPTH];
  logic [SQ_DEPTH-1:0] entry_alloc;
  logic [SQ_DEPTH-1:0] entry_write;
  logic [SQ_DEPTH-1:0] entry_clk;

  // Lowest free entry takes the request in the input register. The data is
  // written even when the request issues straight from that register, so the
  // gate enable stays off the issue path.
  always_comb begin
    entry_alloc = '0;
    for (int i = SQ_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid_q[i]) begin
        entry_alloc    = '0;
        entry_alloc[i] = 1'b1;
      end
    end
  end

  assign entry_write = entry_alloc & {SQ_DEPTH{rq_valid_q}};

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry
    sreq_t data_q;

    fte_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= rq_data_q;
    end

    assign entry_q[i] = data_q;
  end

  // ---------------------------------------------------------------- age order
  logic [PAIRS-1:0] age_q;

  always_ff @(posedge clk) begin
    for (int low = 0; low < SQ_DEPTH; low++) begin
      for (int high = low + 1; high < SQ_DEPTH; high++) begin
        if (entry_write[high]) begin
          age_q[pair_index(low, high)] <= 1'b1;
        end else if (entry_write[low]) begin
          age_q[pair_index(low, high)] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- issue selection
  logic [SQ_DEPTH-1:0] entry_ready;
  logic [SQ_DEPTH-1:0] entry_pick;
  logic                input_ready;
  logic                input_pick;

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_ready
    assign entry_ready[i] = entry_valid_q[i] & !entry_locked_q[i] & lane_credit_ok[entry_q[i].lane];
  end

  assign input_ready = rq_valid_q & !input_locked & lane_credit_ok[rq_data_q.lane];

  // Oldest ready entry wins. The input register is younger than every entry.
  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_pick[i] = entry_ready[i];
      for (int j = 0; j < SQ_DEPTH; j++) begin
        if (j < i) begin
          entry_pick[i] = entry_pick[i] & !(entry_ready[j] & age_q[pair_index(j, i)]);
        end else if (j > i) begin
          entry_pick[i] = entry_pick[i] & !(entry_ready[j] & !age_q[pair_index(i, j)]);
        end
      end
    end
  end

  assign input_pick  = input_ready & (entry_ready == '0);
  assign issue_valid = issue_enable & (input_ready | (entry_ready != '0));

  always_comb begin
    issue_request = input_pick ? rq_data_q : '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      issue_request = issue_request | (entry_pick[i] ? entry_q[i] : '0);
    end
  end

  // ---------------------------------------------------------------- entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (entry_write[i]) begin
        entry_locked_q[i] <= lock_next & input_match;
      end else begin
        entry_locked_q[i] <= lock_next & (entry_q[i].req.bucket == lock_bucket);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_valid_q[i] <= !(issue_valid & input_pick);
        end else if (issue_valid & entry_pick[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // One credit back to the crossbar for every lookup that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_credit <= 1'b0;
    end else begin
      rq_credit <= issue_valid;
    end
  end

endmodule

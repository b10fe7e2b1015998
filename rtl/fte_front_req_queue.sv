// ============================================================================
// fte_front_req_queue.sv: request queue of one slice
// ============================================================================

module fte_front_req_queue
  import fte_pkg::*;
(
  input  logic  clk,
  input  logic  rst_in_n,
  input  logic  scan_en,

  input  logic  lane_active,
  input  logic  lane0_valid,
  input  hreq_t lane0_req,
  input  logic  lane1_valid,
  input  hreq_t lane1_req,
  output logic  hc_credit,

  output logic  rq_valid,
  output sreq_t rq_data,
  input  logic  rq_credit
);

  logic rst_n;
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // XQ_DEPTH is a power of two, so the pointers wrap by overflow
  localparam int PTR_W    = $clog2(XQ_DEPTH);
  localparam int COUNT_W  = $clog2(XQ_DEPTH + 1);
  localparam int CREDIT_W = $clog2(SQ_DEPTH + 1);

  sreq_t               lane0_word;
  sreq_t               lane1_word;
  sreq_t               even_word;
  sreq_t               odd_word;
  sreq_t               first_word;
  sreq_t               entry [XQ_DEPTH];
  logic [PTR_W-1:0]    wr_ptr;
  logic [PTR_W-1:0]    rd_ptr;
  logic [COUNT_W-1:0]  count;
  logic [CREDIT_W-1:0] slice_credit;
  logic                credit_return;
  logic                queue_empty;
  logic                available;
  logic                send;
  sreq_t               head;

  assign lane0_word = '{lane: 1'b0, req: lane0_req};
  assign lane1_word = '{lane: 1'b1, req: lane1_req};

  // ---------------------------------------------------------------- storage
  // The first arriving word goes to the write pointer and a second one to the
  // slot after it. Both free slots there load the lanes whenever a lane is
  // active, also with a word for another slice, so that their clock enables
  // come from registers and not from the slice decode. A word that leaves at
  // once by the bypass is written too, and the read pointer passes its slot.
  assign first_word = lane0_valid ? lane0_word : lane1_word;
  assign even_word  = wr_ptr[0] ? lane1_word : first_word;
  assign odd_word   = wr_ptr[0] ? first_word : lane1_word;

  for (genvar i = 0; i < XQ_DEPTH; i++) begin : g_entry
    logic  first_free;
    logic  second_free;
    logic  entry_clk;
    sreq_t word;

    assign first_free  = (wr_ptr == PTR_W'(i)) & (count != COUNT_W'(XQ_DEPTH));
    assign second_free = (wr_ptr == PTR_W'(i - 1)) & (count < COUNT_W'(XQ_DEPTH - 1));

    fte_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_active & (first_free | second_free)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= (i % 2 == 0) ? even_word : odd_word;
    end

    assign entry[i] = word;
  end

  // ---------------------------------------------------------------- read towards the slice
  // An empty queue passes the first arriving word to the output register
  assign queue_empty = count == '0;
  assign available   = !queue_empty | lane0_valid | lane1_valid;
  assign send        = available & (slice_credit != '0);
  assign head        = queue_empty ? first_word : entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(lane0_valid) + PTR_W'(lane1_valid);
      rd_ptr <= rd_ptr + PTR_W'(send);
      count  <= count + COUNT_W'(lane0_valid) + COUNT_W'(lane1_valid) - COUNT_W'(send);
    end
  end

  // ---------------------------------------------------------------- slice request buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      slice_credit  <= CREDIT_W'(SQ_DEPTH);
    end else begin
      credit_return <= rq_credit;
      slice_credit  <= slice_credit - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // ---------------------------------------------------------------- output registers
  // hc_credit repeats rq_valid in a flop of its own, placed next to the issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid  <= 1'b0;
      hc_credit <= 1'b0;
    end else begin
      rq_valid  <= send;
      hc_credit <= send;
    end
  end

  // The output register also loads when nothing is sent, which rq_valid marks
  logic send_clk;

  fte_clock_gate u_send_gate (
    .clk     (clk),
    .enable  ((slice_credit != '0) & (!queue_empty | lane_active)),
    .scan_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    rq_data <= head;
  end

endmodule

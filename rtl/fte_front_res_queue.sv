// ============================================================================
// fte_front_res_queue.sv: result queue of one slice and lane
// ============================================================================

module fte_front_res_queue
  import fte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,

  input  logic              push,
  input  logic [LSEQ_W-1:0] push_seq,
  input  result_t           push_result,

  input  logic              pop,
  output logic              head_valid,
  output logic [LSEQ_W-1:0] head_seq,
  output result_t           head_result,
  output logic              rs_credit
);

  logic rst_n;
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // The gather sees only the head register. The buffer behind it holds the
  // rest of RQ_DEPTH, and none of its enables depends on the late pop.
  localparam int BUFFER_DEPTH = RQ_DEPTH - 1;
  localparam int PTR_W        = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W      = $clog2(BUFFER_DEPTH + 1);

  typedef struct packed {
    logic [LSEQ_W-1:0] seq;
    result_t           result;
  } slot_t;

  slot_t              incoming;
  slot_t              head;
  slot_t              buffer [BUFFER_DEPTH];
  slot_t              buffer_head;
  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;
  logic [COUNT_W-1:0] count;
  logic               buffer_empty;
  logic               buffer_full;
  logic [PTR_W-1:0]   wr_next;
  logic [PTR_W-1:0]   rd_next;

  assign incoming     = '{seq: push_seq, result: push_result};
  assign buffer_empty = count == '0;
  assign buffer_full  = count == COUNT_W'(BUFFER_DEPTH);

  // ---------------------------------------------------------------- head
  // The buffer holds results only while the head is valid. Each next state is
  // formed for both values of pop, which then selects last.
  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffer_head = buffer_head | ((rd_ptr == PTR_W'(i)) ? buffer[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= !buffer_empty | push;
    end else begin
      head_valid <= head_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= buffer_empty ? incoming : buffer_head;
    end else if (!head_valid) begin
      head <= incoming;
    end
  end

  assign head_seq    = head.seq;
  assign head_result = head.result;

  // ---------------------------------------------------------------- buffer
  // A push is written into the free slot whether or not the head takes it,
  // so that pop drives no buffer enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (push && !buffer_full && wr_ptr == PTR_W'(i)) begin
        buffer[i] <= incoming;
      end
    end
  end

  assign wr_next = (wr_ptr == PTR_W'(BUFFER_DEPTH - 1)) ? '0 : wr_ptr + PTR_W'(1);
  assign rd_next = (rd_ptr == PTR_W'(BUFFER_DEPTH - 1)) ? '0 : rd_ptr + PTR_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else if (pop) begin
      if (!buffer_empty) begin
        wr_ptr <= push ? wr_next : wr_ptr;
        rd_ptr <= rd_next;
        count  <= push ? count : count - COUNT_W'(1);
      end
    end else if (push && head_valid) begin
      wr_ptr <= wr_next;
      count  <= count + COUNT_W'(1);
    end
  end

  // ---------------------------------------------------------------- slot freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_credit <= 1'b0;
    end else begin
      rs_credit <= pop;
    end
  end

endmodule

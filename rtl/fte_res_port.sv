// ============================================================================
// fte_res_port.sv: result port register with skid buffer
// ============================================================================

module fte_res_port
  import fte_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                rr_valid,
  input  result_t             rr_data,
  output logic                rr_credit,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [RESULT_W-1:0] res_data
);

  // The port register and the skid register hold two results, and the queue
  // the rest of the RP_DEPTH that the front end may send. The queue depth is
  // a power of two, so its pointers wrap by overflow.
  localparam int QUEUE_DEPTH = RP_DEPTH - 2;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);

  result_t            queue [QUEUE_DEPTH];
  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;
  logic [COUNT_W-1:0] count;
  logic               queue_empty;
  logic               queue_full;
  logic               bypass;
  logic               next_valid;
  result_t            next_data;
  logic               take;
  logic               skid_valid;
  result_t            skid_data;
  logic               out_valid;
  result_t            out_data;
  logic               deliver;
  logic               out_load;

  // ---------------------------------------------------------------- queue
  // A result goes straight to the skid stage when the queue is empty and the
  // skid register is free.
  assign queue_empty = count == '0;
  assign queue_full  = count == COUNT_W'(QUEUE_DEPTH);
  assign bypass      = queue_empty & !skid_valid;
  assign next_valid  = !queue_empty | rr_valid;
  assign next_data   = queue_empty ? rr_data : queue[rd_ptr];
  assign take        = next_valid & !skid_valid;

  // The free slot loads rr_data in every cycle, so that rr_valid drives no
  // data enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!queue_full && wr_ptr == PTR_W'(i)) begin
        queue[i] <= rr_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(rr_valid & !bypass);
      rd_ptr <= rd_ptr + PTR_W'(!queue_empty & !skid_valid);
      count  <= count + COUNT_W'(rr_valid & !bypass) - COUNT_W'(!queue_empty & !skid_valid);
    end
  end

  // ---------------------------------------------------------------- skid stage
  // res_ready selects only the port register's load. The skid register takes
  // the next result while the port holds, and its free flag is the ready
  // towards the queue.
  assign deliver  = out_valid & res_ready;
  assign out_load = deliver | !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      rr_credit  <= 1'b0;
    end else begin
      out_valid  <= !out_load | skid_valid | take;
      skid_valid <= skid_valid ? !deliver : (take & !out_load);
      rr_credit  <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : next_data;
    end
  end

  assign res_valid = out_valid & rst_n;
  assign res_data  = out_data;

endmodule

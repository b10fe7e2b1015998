// ============================================================================
// fte_front_gather.sv: oldest-first result gather of one lane
// ============================================================================

module fte_front_gather
  import fte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_in_n,

  input  logic [LSEQ_W-1:0]              rh_head,

  input  logic [SLICES-1:0]              head_valid,
  input  logic [SLICES-1:0][LSEQ_W-1:0]  head_seq,
  input  result_t [SLICES-1:0]           head_result,
  output logic [SLICES-1:0]              pop,

  output logic                           rw_valid,
  output logic [LSEQ_W-1:0]              rw_seq,
  output result_t                        rw_data
);

  logic rst_n;
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  logic [LSEQ_W-1:0]             base;
  logic [SLICES-1:0]             below;
  logic [SLICES-1:0][SLICES-1:0] older;
  logic [LSEQ_W-1:0]             pick_seq;
  result_t                       pick_result;

  // ---------------------------------------------------------------- head of the reorder buffer
  // The registered head lags the reorder buffer's read pointer by one cycle.
  // A result takes at least three cycles from that read to its delivery, so
  // the lane's outstanding limit still keeps every waiting result within 63
  // of the lagging head, and the modulo-64 order below is exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= rh_head;
    end
  end

  // ---------------------------------------------------------------- oldest head
  // As plain numbers the smaller head is the older, and the order flips when
  // exactly one of the two lies below the base. This gives the modulo-64
  // order without a subtraction. older[m][n] is set for slices m < n when
  // head m is the older.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      below[n] = head_seq[n] < base;
    end
  end

  always_comb begin
    older = '0;
    for (int m = 0; m < SLICES; m++) begin
      for (int n = m + 1; n < SLICES; n++) begin
        older[m][n] = (head_seq[m] < head_seq[n]) ^ below[m] ^ below[n];
      end
    end
  end

  // Sequence numbers of waiting results differ, and equal ones would go to
  // the higher slice.
  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      pop[n] = head_valid[n];
      for (int m = 0; m < SLICES; m++) begin
        if (m < n) begin
          pop[n] = pop[n] & !(head_valid[m] & older[m][n]);
        end else if (m > n) begin
          pop[n] = pop[n] & !(head_valid[m] & !older[n][m]);
        end
      end
    end
  end

  always_comb begin
    pick_seq    = '0;
    pick_result = '0;
    for (int n = 0; n < SLICES; n++) begin
      pick_seq    = pick_seq | (pop[n] ? head_seq[n] : '0);
      pick_result = pick_result | (pop[n] ? head_result[n] : '0);
    end
  end

  // ---------------------------------------------------------------- reorder buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= head_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid != '0) begin
      rw_seq  <= pick_seq;
      rw_data <= pick_result;
    end
  end

endmodule

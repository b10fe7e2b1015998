// ============================================================================
// fte_front_rob.sv: reorder buffer of one result lane
// ============================================================================

module fte_front_rob
  import fte_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rw_valid,
  input  logic [LSEQ_W-1:0]   rw_seq,
  input  logic [RESULT_W-1:0] rw_data,
  output logic [LSEQ_W-1:0]   rh_head,

  output logic                rr_valid,
  output logic [RESULT_W-1:0] rr_data,
  input  logic                rr_credit,
  output logic                delivered
);

  localparam int ENTRIES = 1 << LSEQ_W;

  logic                written;
  logic [LSEQ_W-1:0]   written_seq;
  logic [ENTRIES-1:0]  filled;
  logic [ENTRIES-1:0]  head_select;
  logic [ENTRIES-1:0]  consumed;
  logic [LSEQ_W-1:0]   head;
  logic                head_clk;
  logic [RP_DEPTH-1:0] credit;
  logic                head_stored;
  logic                head_incoming;
  logic                read;
  logic                read_q;
  logic                bypass_q;
  logic [RESULT_W-1:0] bypass_data;
  logic [63:0]         read_data;

  // ---------------------------------------------------------------- port register
  // The top's result port sends its credit from a reset flop
  always_ff @(posedge clk) begin
    delivered <= rr_credit;
  end

  // ---------------------------------------------------------------- buffer
  fte_regfile_64x64 u_buffer (
    .clk   (clk),
    .we    (rw_valid),
    .waddr (rw_seq),
    .wdata ({{(64 - RESULT_W){1'b0}}, rw_data}),
    .re    (read & ~head_incoming),
    .raddr (head),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written     <= 1'b0;
      written_seq <= '0;
    end else begin
      written     <= rw_valid;
      written_seq <= rw_seq;
    end
  end

  // ---------------------------------------------------------------- in-order read
  // The head is kept in binary for the macro and one-hot for the test of
  // its filled flag. A credit returned in this cycle is spent at once,
  // because the loop through the top's result port is five cycles long.
  // A head that was written at the last edge is read from the macro before
  // its filled flag is set. A head still in the gather's write register is
  // taken from there, as the macro writes it only at the coming edge. This
  // keeps the write register out of the latency.
  assign head_stored   = (|(filled & head_select)) | (written & (written_seq == head));
  assign head_incoming = rw_valid & (rw_seq == head);
  assign read          = (head_stored | head_incoming) & (credit[0] | delivered);

  fte_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read | ~rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_select <= ENTRIES'(1);
    end else begin
      head        <= head + LSEQ_W'(1);
      head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
    end
  end

  // A flag is cleared in the cycle after its read, once the head has moved
  // on by one. Its sequence number cannot be written again that soon,
  // because a lane holds at most 64 lookups.
  assign consumed = read_q ? {head_select[0], head_select[ENTRIES-1:1]} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (consumed[i]) begin
          filled[i] <= 1'b0;
        end else if (written && written_seq == LSEQ_W'(i)) begin
          filled[i] <= 1'b1;
        end
      end
    end
  end

  assign rh_head = head;

  // ---------------------------------------------------------------- result port credits
  // The count is a thermometer code, so that a held credit is one bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '1;
    end else if (read && !delivered) begin
      credit <= credit >> 1;
    end else if (delivered && !read) begin
      credit <= {credit[RP_DEPTH-2:0], 1'b1};
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      bypass_q <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      read_q   <= read;
      bypass_q <= head_incoming;
      rr_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    bypass_data <= rw_data;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rr_data <= bypass_q ? bypass_data : read_data[RESULT_W-1:0];
    end
  end

endmodule

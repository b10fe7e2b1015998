// ============================================================================
// fte_mb_port.sv: mailbox port register with skid buffer
// ============================================================================

module fte_mb_port
  import fte_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mb_valid,
  output logic            mb_ready,
  input  logic            mb_last,
  input  logic [MB_W-1:0] mb_data,

  output logic            fm_valid,
  output logic            fm_last,
  output logic [MB_W-1:0] fm_data,
  input  logic            fm_credit,
  input  logic            init_done
);

  localparam int CREDIT_W = $clog2(MQ_DEPTH + 1);

  typedef struct packed {
    logic            last;
    logic [MB_W-1:0] data;
  } beat_t;

  beat_t               entry [2];
  logic                wr_slot;
  logic                rd_slot;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                ready_q;
  logic                accept;
  logic                send;
  logic                init_done_q;
  logic                credit_return;
  logic [CREDIT_W-1:0] front_credit;

  // ---------------------------------------------------------------- port side
  // The free slot loads the pins in every cycle with ready high, so that
  // mb_valid drives no data enable. While ready is high a slot is free.
  assign mb_ready = ready_q & rst_n;
  assign accept   = mb_valid & mb_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && wr_slot == 1'(i)) begin
        entry[i] <= '{last: mb_last, data: mb_data};
      end
    end
  end

  // ---------------------------------------------------------------- occupancy
  assign send       = (count != '0) & (front_credit != '0);
  assign count_next = count + 2'(accept) - 2'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_slot     <= 1'b0;
      rd_slot     <= 1'b0;
      count       <= '0;
      ready_q     <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      wr_slot     <= wr_slot ^ accept;
      rd_slot     <= rd_slot ^ send;
      count       <= count_next;
      ready_q     <= init_done_q & (count_next != 2'd2);
      init_done_q <= init_done;
    end
  end

  // ---------------------------------------------------------------- front end buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      front_credit  <= CREDIT_W'(MQ_DEPTH);
    end else begin
      credit_return <= fm_credit;
      front_credit  <= front_credit - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // ---------------------------------------------------------------- beat towards the front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_valid <= 1'b0;
    end else begin
      fm_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fm_last <= entry[rd_slot].last;
      fm_data <= entry[rd_slot].data;
    end
  end

endmodule

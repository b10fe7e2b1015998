// ============================================================================
// fte_slice_update.sv: slice update channel, bucket lock and write-back
// ============================================================================

module fte_slice_update
  import fte_pkg::*;
#(
  parameter int WAYS = fte_pkg::WAYS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   up_valid,
  input  logic [UP_W-1:0]        up_data,
  output logic                   us_valid,
  output logic [US_W-1:0]        us_data,

  input  logic                   sw_done,

  output logic                   lock_held,
  output logic                   lock_next,
  output logic [BUCKET_W-1:0]    bucket,
  output logic [SIG_W-1:0]       sig,
  output logic                   update_read,
  output logic                   update_write,
  output logic [WAYS-1:0]        write_way,
  output logic [1:0][CODE_W-1:0] write_data,

  output logic                   grant_write,
  output logic [OWNER_W-1:0]     grant_owner,
  output logic                   grant_value,

  input  logic                   done_valid,
  input  logic [WAYS-1:0]        done_match,
  input  logic [OWNER_W-1:0]     done_owner,
  input  logic [WAYS-1:0]        done_free,
  input  logic                   lookup_hit,
  input  logic                   lookup_fault,
  input  logic [ACTION_W-1:0]    lookup_action
);

  // ---------------------------------------------------------------- port registers
  // The port lands on plain flops, and the operation register behind them
  // takes its enable from a flop. The front end holds one operation at a
  // time, so the operation register also holds it until its status is sent.
  logic arrived_valid;
  up_t  arrived_data;
  logic up_valid_q;
  up_t  up_q;

  always_ff @(posedge clk) begin
    arrived_valid <= up_valid;
    arrived_data  <= up_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid_q <= 1'b0;
    end else begin
      up_valid_q <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_valid) begin
      up_q <= arrived_data;
    end
  end

  logic is_insert;
  logic is_delete;
  logic is_lookup;
  logic needs_read;

  assign is_insert  = up_q.op == UP_INSERT;
  assign is_delete  = up_q.op == UP_DELETE;
  assign is_lookup  = up_q.op == UP_LOOKUP;
  assign needs_read = is_insert | is_delete | is_lookup;

  assign bucket = up_q.bucket;
  assign sig    = up_q.sig;

  // ---------------------------------------------------------------- grant
  assign grant_write = up_valid_q & (up_q.op == UP_GRANT);
  assign grant_owner = up_q.owner;
  assign grant_value = up_q.grant;

  // ---------------------------------------------------------------- bucket read
  logic read_pending_q;

  assign update_read = read_pending_q & sw_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else if (up_valid_q & needs_read) begin
      read_pending_q <= 1'b1;
    end else if (update_read) begin
      read_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- outcome in the bucket
  logic            matched;
  logic            same_owner;
  logic [WAYS-1:0] first_free;
  logic            decide_write;
  logic [WAYS-1:0] decide_way;
  us_status_t      decide_status;

  assign matched    = done_match != '0;
  assign same_owner = done_owner == up_q.owner;

  always_comb begin
    first_free = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (done_free[way]) begin
        first_free      = '0;
        first_free[way] = 1'b1;
      end
    end
  end

  always_comb begin
    decide_write  = 1'b0;
    decide_way    = done_match;
    decide_status = US_DONE;
    if (matched) begin
      if (same_owner) begin
        decide_write = is_insert | is_delete;
      end else begin
        decide_status = US_CONFLICT;
      end
    end else if (is_insert) begin
      if (first_free != '0) begin
        decide_write = 1'b1;
        decide_way   = first_free;
      end else begin
        decide_status = US_FULL;
      end
    end else begin
      decide_status = US_NOT_FOUND;
    end
    if (is_lookup) begin
      decide_status = US_DONE;
    end
  end

  // ---------------------------------------------------------------- lock and write-back
  logic            lock_valid;
  logic            write_pending_q;
  logic [WAYS-1:0] write_way_q;

  assign update_write = write_pending_q;
  assign write_way    = write_way_q;
  assign lock_held    = lock_valid;

  always_comb begin
    lock_next = lock_valid;
    if (update_read & (is_insert | is_delete)) begin
      lock_next = 1'b1;
    end else if ((done_valid & !decide_write) | write_pending_q) begin
      lock_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid      <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      lock_valid      <= lock_next;
      write_pending_q <= done_valid & decide_write;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      write_way_q <= decide_way;
    end
  end

  // ---------------------------------------------------------------- write data
  entry_t            new_entry;
  logic [CODE_W-1:0] new_code [2];
  logic [CODE_W-1:0] inject   [2];
  logic [6:0]        next_bit;
  logic              write_data_load;
  logic              write_data_clk;

  always_comb begin
    new_entry        = '0;
    new_entry.valid  = 1'b1;
    new_entry.sig    = up_q.sig;
    new_entry.owner  = up_q.owner;
    new_entry.action = up_q.action;
  end

  assign next_bit = up_q.inj_bit + 7'd1;

  for (genvar word = 0; word < 2; word++) begin : g_word
    fte_ecc_encode u_encode (
      .data (new_entry[word*CODE_DATA_W +: CODE_DATA_W]),
      .code (new_code[word])
    );

    // Error injection inverts one code-word bit, or two adjacent bits
    always_comb begin
      inject[word] = '0;
      if (up_q.inj_word == 1'(word)) begin
        if (up_q.inj_mode == INJ_SINGLE || up_q.inj_mode == INJ_DOUBLE) begin
          inject[word][up_q.inj_bit] = 1'b1;
        end
        if (up_q.inj_mode == INJ_DOUBLE) begin
          inject[word][next_bit] = 1'b1;
        end
      end
    end
  end

  // The sweep writes the empty code word through the same register. Only an
  // insert carries an injected error, because the error register names the
  // next way that an insert writes.
  assign write_data_load = !sw_done | (done_valid & decide_write);

  fte_clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (write_data_load),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int word = 0; word < 2; word++) begin
      write_data[word] <= (sw_done & is_insert) ? (new_code[word] ^ inject[word]) : '0;
    end
  end

  // ---------------------------------------------------------------- status
  us_t  status_d;
  logic status_load;

  always_comb begin
    status_d = '0;
    if (done_valid) begin
      status_d.status = decide_status;
      if (is_lookup) begin
        status_d.hit    = lookup_hit;
        status_d.fault  = lookup_fault;
        status_d.action = lookup_action;
      end
    end
  end

  // Grant and epoch end at once. Every other operation ends with its read,
  // or with its write-back when it writes.
  assign status_load = (up_valid_q & !needs_read)
                     | (done_valid & !decide_write)
                     | write_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      us_valid <= 1'b0;
    end else begin
      us_valid <= status_load;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      us_data <= status_d;
    end
  end

endmodule

// ============================================================================
// fte_front_lane.sv: lookup lane input, hash and issue
// ============================================================================

module fte_front_lane
  import fte_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,

  input  logic                lk_valid,
  output logic                lk_ready,
  input  logic [LOOKUP_W-1:0] lk_data,

  output logic                issue_request,
  output logic [SLICE_W-1:0]  issue_slice,
  input  logic                issue_grant,
  input  logic                delivered,

  output logic                hl_valid,
  output logic [SLICE_W-1:0]  hl_slice,
  output logic [HREQ_W-1:0]   hl_data
);

  localparam int SIDE_W  = CTX_W + 1;
  localparam int COUNT_W = $clog2(OUTSTANDING + 1);

  logic                lk_valid_q;
  logic                ready_seen;
  logic                ready_q;
  logic [COUNT_W-1:0]  outstanding;
  logic [COUNT_W-1:0]  outstanding_next;
  logic                limit_held;
  logic                limit_taken;
  logic [2:0]          held_next;
  logic                room_held;
  logic                room_taken;

  logic                entry_valid;
  logic                first_valid;
  logic                second_valid;
  logic                mix_valid;
  logic                hash_valid;
  logic                first_valid_next;
  logic                second_valid_next;
  logic                mix_valid_next;
  logic                hash_valid_next;
  logic                hash_load;
  logic                mix_load;
  logic                mix_fill;
  logic                skid_pop;
  logic                skid_push;
  logic                first_load;
  logic                second_load;

  logic                entry_clk;
  logic                first_clk;
  logic                second_clk;
  logic [LOOKUP_W-1:0] entry_q;
  logic [LOOKUP_W-1:0] first_q;
  logic [LOOKUP_W-1:0] second_q;
  logic [LOOKUP_W-1:0] mix_source;
  logic [SIDE_W-1:0]   mix_side;
  logic [SIDE_W-1:0]   hash_side;
  logic [KEY_W-1:0]    mixed;

  logic [LSEQ_W-1:0]   sequence_q;
  hreq_t               request;

  // ---------------------------------------------------------------- input register
  // The port is registered with no logic before the flops, because a port
  // path has only 30% of the period in the partition. A lookup was accepted
  // when ready was high at the edge that took its valid, so the entry is
  // valid when both flops are set. It always moves on at the next edge, into
  // the mixing stage or the skid buffer.
  assign lk_ready    = ready_q & rst_n;
  assign entry_valid = lk_valid_q & ready_seen;

  always_ff @(posedge clk) begin
    lk_valid_q <= lk_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_q;
    end
  end

  fte_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (lk_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= lk_data;
  end

  // ---------------------------------------------------------------- stage moves
  // The stages close up behind a lookup that waits for a credit. The two skid
  // entries hold the lookups that a registered ready lets in meanwhile.
  assign hash_load  = ~hash_valid | issue_grant;
  assign mix_load   = ~mix_valid | hash_load;
  assign mix_fill   = mix_load & (first_valid | entry_valid);
  assign mix_source = first_valid ? first_q : entry_q;
  assign skid_pop   = mix_load & first_valid;
  assign skid_push  = entry_valid & (first_valid | ~mix_load);

  assign hash_valid_next   = hash_load ? mix_valid : 1'b1;
  assign mix_valid_next    = mix_load ? (first_valid | entry_valid) : 1'b1;
  assign first_valid_next  = (first_valid & ~skid_pop) | second_valid | skid_push;
  assign second_valid_next = (second_valid & (~skid_pop | skid_push)) | (first_valid & ~skid_pop & skid_push);

  assign first_load  = (~first_valid & skid_push) | (skid_pop & (second_valid | skid_push));
  assign second_load = skid_push & (second_valid | (first_valid & ~skid_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      mix_valid    <= 1'b0;
      hash_valid   <= 1'b0;
    end else begin
      first_valid  <= first_valid_next;
      second_valid <= second_valid_next;
      mix_valid    <= mix_valid_next;
      hash_valid   <= hash_valid_next;
    end
  end

  fte_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= second_valid ? second_q : entry_q;
  end

  fte_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= entry_q;
  end

  // ---------------------------------------------------------------- ready
  // Ready for the next edge needs room in the four holding stages for every
  // lookup in the lane and one more, and fewer than 64 lookups outstanding.
  // Because lk_valid arrives late, a lookup is assumed taken at every edge
  // where ready was high, and the count takes the real acceptance an edge
  // later. An idle source near a limit can see ready low for one cycle.
  assign held_next  = 3'(first_valid_next) + 3'(second_valid_next) + 3'(mix_valid_next) + 3'(hash_valid_next);
  assign room_held  = held_next < 3'd4;
  assign room_taken = held_next < 3'd3;

  assign outstanding_next = outstanding + COUNT_W'(entry_valid) - COUNT_W'(delivered);
  assign limit_held       = outstanding_next < COUNT_W'(OUTSTANDING);
  assign limit_taken      = outstanding_next < COUNT_W'(OUTSTANDING - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ready_q     <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_q     <= enable & (ready_q ? (limit_taken & room_taken) : (limit_held & room_held));
    end
  end

  // ---------------------------------------------------------------- hash
  fte_hash u_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (mix_fill),
    .load_second (hash_load & mix_valid),
    .key         (mix_source[KEY_W-1:0]),
    .mixed       (mixed)
  );

  always_ff @(posedge clk) begin
    if (mix_fill) begin
      mix_side <= mix_source[LOOKUP_W-1:KEY_W];
    end
  end

  always_ff @(posedge clk) begin
    if (hash_load && mix_valid) begin
      hash_side <= mix_side;
    end
  end

  // ---------------------------------------------------------------- issue
  assign issue_request = hash_valid;
  assign issue_slice   = mixed[SLICE_W-1:0];

  assign request.ctx    = hash_side[SIDE_W-1:1];
  assign request.host   = hash_side[0];
  assign request.seq    = sequence_q;
  assign request.sig    = mixed[KEY_W-1:SLICE_W+BUCKET_W];
  assign request.bucket = mixed[SLICE_W+BUCKET_W-1:SLICE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
      hl_valid   <= 1'b0;
    end else begin
      sequence_q <= sequence_q + LSEQ_W'(issue_grant);
      hl_valid   <= issue_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_grant) begin
      hl_slice <= mixed[SLICE_W-1:0];
      hl_data  <= request;
    end
  end

endmodule

// ============================================================================
// fte_front_update.sv: mailbox parser and update sequencer
// ============================================================================

module fte_front_update
  import fte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,
  output logic                   busy,

  input  logic                   beat_valid,
  input  logic                   beat_last,
  input  logic [MB_W-1:0]        beat_data,
  output logic                   beat_take,
  input  logic [2:0]             headers,

  output logic                   owner_read,
  output logic                   owner_write,
  output logic                   owner_write_key,
  output logic [OWNER_W-1:0]     owner_index,
  output logic [127:0]           owner_key,
  output logic                   owner_grant,
  output logic [USEQ_W-1:0]      owner_sequence,
  input  logic [127:0]           row_key,
  input  logic                   row_configured,
  input  logic                   row_grant,
  input  logic [USEQ_W-1:0]      row_sequence,

  input  logic                   host_start,
  input  logic [KEY_W-1:0]       host_key,
  output logic                   host_busy,
  output logic                   host_done,
  output us_t                    host_status,

  input  inj_mode_t              inject_mode,
  input  logic                   inject_word,
  input  logic [6:0]             inject_bit,
  output logic                   inject_clear,

  output logic                   outcome_valid,
  output upd_status_t            outcome,
  output logic [OWNER_W-1:0]     outcome_owner,
  output logic [3:0]             outcome_opcode,

  output logic [SLICES-1:0]      up_valid,
  output logic [UP_W-1:0]        up_data,
  input  logic [SLICES-1:0]      us_valid,
  input  logic [SLICES*US_W-1:0] us_data
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_READ,
    ST_FETCH,
    ST_LOAD,
    ST_HEADER,
    ST_BEATS,
    ST_FINISH,
    ST_DIGEST,
    ST_CHECK,
    ST_SEND,
    ST_WAIT,
    ST_COMMIT,
    ST_DISCARD,
    ST_REPORT
  } state_t;

  state_t              state;
  logic                resync;
  logic [MB_W-1:0]     header_q;
  logic [KEY_W-1:0]    key_q;
  logic [MB_W-1:0]     tag_q;
  logic [2:0]          beat_index;
  logic                configured_q;
  logic                grant_q;
  logic [USEQ_W-1:0]   commit_q;
  logic                tag_ok;
  logic                host_active;
  logic [SLICES-1:0]   needed;
  logic [SLICES-1:0]   acked;
  logic [SLICE_W-1:0]  target_slice_q;

  mb_op_t              incoming_opcode;
  logic                incoming_update;
  mb_op_t              opcode;
  logic [OWNER_W-1:0]  owner;
  logic [USEQ_W-1:0]   message_sequence;
  logic [19:0]         argument;
  logic                is_owner_set;
  logic                is_insert;
  logic [2:0]          tag_index;
  logic [MB_W-1:0]     length_word;
  logic                sequence_advances;

  logic                host_pending;
  logic                host_hashed;
  logic                host_loading;
  logic [2:0]          host_ahead;
  logic                host_serve;
  logic                header_taken;
  logic [KEY_W-1:0]    host_mixed;

  logic                message_loading;
  logic                message_load;
  logic [KEY_W-1:0]    message_mixed;

  logic                sip_init;
  logic                sip_absorb;
  logic [63:0]         sip_word;
  logic                sip_finish;
  logic                sip_ready;
  logic [63:0]         sip_digest;

  logic [SLICES-1:0]   status_valid;
  logic [SLICES*US_W-1:0] status_data;
  logic [SLICES-1:0]   acked_next;
  logic                all_acked;
  us_t                 slice_status;
  logic [KEY_W-1:0]    target_mixed;
  up_t                 operation;
  logic [SLICES-1:0]   operation_slices;

  // ---------------------------------------------------------------- header fields
  assign incoming_opcode = mb_op_t'(beat_data[63:60]);
  assign incoming_update = (incoming_opcode == MB_OWNER_SET)
                         | (incoming_opcode == MB_INSERT)
                         | (incoming_opcode == MB_DELETE);

  assign opcode           = mb_op_t'(header_q[63:60]);
  assign owner            = header_q[59:52];
  assign message_sequence = header_q[51:20];
  assign argument         = header_q[19:0];

  assign is_owner_set      = opcode == MB_OWNER_SET;
  assign is_insert         = opcode == MB_INSERT;
  assign tag_index         = is_owner_set ? 3'd3 : 3'd4;
  assign length_word       = is_owner_set ? {8'd24, 56'd0} : {8'd32, 56'd0};
  assign sequence_advances = message_sequence > commit_q;

  // ---------------------------------------------------------------- host lookup order
  // A host lookup is served after the messages whose headers were already
  // in the front end when it was started, and before any later one.
  assign header_taken = (state == ST_IDLE) & beat_take & ~resync;
  assign host_serve   = host_pending & host_hashed & (host_ahead == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_loading <= 1'b0;
      host_hashed  <= 1'b0;
      host_ahead   <= 3'd0;
    end else begin
      host_loading <= host_start;
      if (host_start) begin
        host_pending <= 1'b1;
        host_hashed  <= 1'b0;
        host_ahead   <= headers - 3'(header_taken);
      end else begin
        if (host_done) begin
          host_pending <= 1'b0;
        end
        if (host_loading) begin
          host_hashed <= 1'b1;
        end
        if (header_taken && host_ahead != 3'd0) begin
          host_ahead <= host_ahead - 3'd1;
        end
      end
    end
  end

  assign host_busy = host_pending;

  fte_hash u_host_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (host_start),
    .load_second (host_loading),
    .key         (host_key),
    .mixed       (host_mixed)
  );

  // ---------------------------------------------------------------- message key hash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_loading <= 1'b0;
    end else begin
      message_loading <= message_load;
    end
  end

  fte_hash u_message_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_first  (message_load),
    .load_second (message_loading),
    .key         (key_q),
    .mixed       (message_mixed)
  );

  // ---------------------------------------------------------------- tag
  fte_siphash u_siphash (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .init    (sip_init),
    .key     (row_key),
    .absorb  (sip_absorb),
    .word    (sip_word),
    .finish  (sip_finish),
    .ready   (sip_ready),
    .digest  (sip_digest)
  );

  // ---------------------------------------------------------------- beat handling
  always_comb begin
    beat_take    = 1'b0;
    sip_init     = 1'b0;
    sip_absorb   = 1'b0;
    sip_word     = beat_data;
    sip_finish   = 1'b0;
    message_load = 1'b0;
    case (state)
      ST_IDLE: begin
        beat_take = init_done & ~host_serve & beat_valid;
      end
      ST_LOAD: begin
        sip_init = 1'b1;
      end
      ST_HEADER: begin
        sip_absorb = 1'b1;
        sip_word   = header_q;
      end
      ST_BEATS: begin
        beat_take = sip_ready & beat_valid;
        if (beat_index == tag_index) begin
          sip_absorb   = beat_take & beat_last;
          sip_word     = length_word;
          message_load = beat_take & beat_last & ~is_owner_set;
        end else begin
          sip_absorb = beat_take & ~beat_last;
        end
      end
      ST_FINISH: begin
        sip_finish = sip_ready;
      end
      ST_DISCARD: begin
        beat_take = beat_valid;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      resync      <= 1'b1;
      host_active <= 1'b0;
      outcome     <= UPD_COMMITTED;
    end else begin
      case (state)
        ST_IDLE: begin
          if (init_done && host_serve) begin
            host_active <= 1'b1;
            state       <= ST_SEND;
          end else if (beat_take && resync) begin
            resync <= ~beat_last;
          end else if (beat_take) begin
            host_active <= 1'b0;
            // A null message of one beat has no outcome
            if (beat_last) begin
              if (incoming_opcode != MB_NOP) begin
                outcome <= UPD_BAD_MESSAGE;
                state   <= ST_REPORT;
              end
            end else if (incoming_update) begin
              state <= ST_READ;
            end else begin
              outcome <= UPD_BAD_MESSAGE;
              state   <= ST_DISCARD;
            end
          end
        end

        ST_READ: begin
          state <= ST_FETCH;
        end

        ST_FETCH: begin
          state <= ST_LOAD;
        end

        ST_LOAD: begin
          state <= ST_HEADER;
        end

        ST_HEADER: begin
          state <= ST_BEATS;
        end

        ST_BEATS: begin
          if (beat_take && beat_index == tag_index) begin
            if (beat_last) begin
              state <= ST_FINISH;
            end else begin
              outcome <= UPD_BAD_MESSAGE;
              state   <= ST_DISCARD;
            end
          end else if (beat_take && beat_last) begin
            outcome <= UPD_BAD_MESSAGE;
            state   <= ST_REPORT;
          end
        end

        ST_FINISH: begin
          if (sip_ready) begin
            state <= ST_DIGEST;
          end
        end

        ST_DIGEST: begin
          if (sip_ready) begin
            state <= ST_CHECK;
          end
        end

        // Checks in the order of the commit rules. An owner set of an
        // unconfigured owner skips the tag and sequence checks.
        ST_CHECK: begin
          if (is_owner_set && !configured_q) begin
            state <= ST_SEND;
          end else if (!configured_q) begin
            outcome <= UPD_UNCONFIGURED;
            state   <= ST_REPORT;
          end else if (!tag_ok) begin
            outcome <= UPD_BAD_TAG;
            state   <= ST_REPORT;
          end else if (!sequence_advances) begin
            outcome <= UPD_STALE_SEQ;
            state   <= ST_REPORT;
          end else begin
            state <= ST_SEND;
          end
        end

        ST_SEND: begin
          state <= ST_WAIT;
        end

        ST_WAIT: begin
          if (all_acked && host_active) begin
            state <= ST_IDLE;
          end else if (all_acked && is_owner_set) begin
            outcome <= UPD_COMMITTED;
            state   <= ST_COMMIT;
          end else if (all_acked) begin
            state <= ST_COMMIT;
            case (slice_status.status)
              US_DONE: begin
                outcome <= UPD_COMMITTED;
              end
              US_FULL: begin
                outcome <= UPD_FULL;
              end
              US_NOT_FOUND: begin
                outcome <= UPD_NOT_FOUND;
              end
              default: begin
                outcome <= UPD_CONFLICT;
              end
            endcase
          end
        end

        // A message refused in its bucket still takes its sequence number,
        // so that a copy of it can never commit later
        ST_COMMIT: begin
          state <= ST_REPORT;
        end

        ST_DISCARD: begin
          if (beat_take && beat_last) begin
            state <= ST_REPORT;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = state != ST_IDLE;

  // ---------------------------------------------------------------- message registers
  always_ff @(posedge clk) begin
    if (header_taken) begin
      header_q <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_BEATS && beat_take) begin
      case (beat_index)
        3'd1: key_q[63:0]    <= beat_data;
        3'd2: key_q[127:64]  <= beat_data;
        3'd3: key_q[143:128] <= beat_data[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_HEADER) begin
      beat_index <= 3'd1;
    end else if (state == ST_BEATS && beat_take) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_BEATS && beat_take) begin
      tag_q <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_LOAD) begin
      configured_q <= row_configured;
      grant_q      <= row_grant;
      commit_q     <= row_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_DIGEST && sip_ready) begin
      tag_ok <= sip_digest == tag_q;
    end
  end

  // ---------------------------------------------------------------- owner table
  assign owner_read      = state == ST_READ;
  assign owner_write     = state == ST_COMMIT;
  assign owner_write_key = is_owner_set;
  assign owner_index     = owner;
  assign owner_key       = key_q[127:0];
  assign owner_grant     = is_owner_set ? argument[0] : grant_q;
  assign owner_sequence  = message_sequence;

  // ---------------------------------------------------------------- update channel
  // An owner set goes to all four slices. Inserts, deletes and host lookups
  // go to the slice of their key.
  assign target_mixed = host_active ? host_mixed : message_mixed;

  always_comb begin
    operation          = '0;
    operation.inj_mode = INJ_NONE;
    operation_slices   = SLICES'(1) << target_mixed[SLICE_W-1:0];
    if (host_active) begin
      operation.op     = UP_LOOKUP;
      operation.bucket = target_mixed[SLICE_W+BUCKET_W-1:SLICE_W];
      operation.sig    = target_mixed[KEY_W-1:SLICE_W+BUCKET_W];
    end else if (is_owner_set) begin
      operation.op     = UP_GRANT;
      operation.owner  = owner;
      operation.grant  = argument[0];
      operation_slices = '1;
    end else begin
      operation.op     = is_insert ? UP_INSERT : UP_DELETE;
      operation.owner  = owner;
      operation.bucket = target_mixed[SLICE_W+BUCKET_W-1:SLICE_W];
      operation.sig    = target_mixed[KEY_W-1:SLICE_W+BUCKET_W];
      if (is_insert) begin
        operation.action   = argument[ACTION_W-1:0];
        operation.inj_mode = inject_mode;
        operation.inj_word = inject_word;
        operation.inj_bit  = inject_bit;
      end
    end
  end

  assign inject_clear = (state == ST_SEND) & ~host_active & is_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= '0;
    end else if (state == ST_SEND) begin
      up_valid <= operation_slices;
    end else begin
      up_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_SEND) begin
      up_data        <= operation;
      needed         <= operation_slices;
      target_slice_q <= target_mixed[SLICE_W-1:0];
    end
  end

  // ---------------------------------------------------------------- slice status
  // The port lands on plain flops. A status counts only in ST_WAIT, and a
  // reset puts the sequencer in ST_IDLE.
  always_ff @(posedge clk) begin
    status_valid <= us_valid;
    status_data  <= us_data;
  end

  assign acked_next   = acked | (status_valid & needed);
  assign all_acked    = acked_next == needed;
  assign slice_status = us_t'(status_data[target_slice_q * US_W +: US_W]);

  always_ff @(posedge clk) begin
    if (state == ST_SEND) begin
      acked <= '0;
    end else if (state == ST_WAIT) begin
      acked <= acked_next;
    end
  end

  // ---------------------------------------------------------------- results
  assign host_done   = (state == ST_WAIT) & all_acked & host_active;
  assign host_status = slice_status;

  assign outcome_valid  = state == ST_REPORT;
  assign outcome_owner  = owner;
  assign outcome_opcode = header_q[63:60];

endmodule

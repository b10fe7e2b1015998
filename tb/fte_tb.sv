// ============================================================================
// fte_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module fte_tb;

  // ---------------------------------------------------------------- constants
  // Minimum length of both resets (interface specification, section 7)
  localparam realtime RESET_MIN_NS    = 16.0;
  localparam realtime MGMT_PERIOD_NS  = 4.0;
  localparam realtime MGMT_PHASE_NS   = 1.3;
  localparam int      SWEEP_CYCLES    = 256;
  localparam int      OUTSTANDING_MAX = 64;
  localparam int      LATENCY_CYCLES  = 17;
  localparam realtime WATCHDOG_NS     = 100000.0;
  localparam int      WAIT_CYCLES     = 40000;
  localparam int      POLL_LIMIT      = 400;
  localparam longint  ACCESS_LIMIT    = 1000;
  localparam int      ERROR_LIMIT     = 20;
  localparam int      WINDOW_PERIODS  = 3;

  // Access time of an access that is not held, and the quiet time before it
  // that no reset may enter (interface specification, section 8.4)
  localparam realtime ACCESS_MAX_NS   = 24.0;
  localparam realtime RESET_QUIET_NS  = 16.0;

  // Register addresses (interface specification, section 8.2)
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] HL_CMD     = 12'h034;
  localparam logic [11:0] HL_RESULT  = 12'h038;
  localparam logic [11:0] OWNER_INFO = 12'h044;
  localparam logic [11:0] OWNER_SEQ  = 12'h048;

  localparam logic [2:0] RESET_CORE = 3'd1;
  localparam logic [2:0] RESET_MGMT = 3'd2;

  localparam logic [4:0] BARRIER_LANES    = 5'd1;
  localparam logic [4:0] BARRIER_MAILBOX  = 5'd2;
  localparam logic [4:0] BARRIER_REGISTER = 5'd4;
  localparam logic [4:0] BARRIER_LANE0    = 5'd8;
  localparam logic [4:0] BARRIER_LANE1    = 5'd16;

  // Register access flags
  localparam int FLAG_IN_SWEEP   = 1;
  localparam int FLAG_HELD       = 2;
  localparam int FLAG_SWEEP_ONLY = 4;
  localparam int FLAG_AFTER_BEATS = 8;

  // ---------------------------------------------------------------- ports
  logic         core_clk   = 1'b0;
  logic         mgmt_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         mgmt_rst_n = 1'b1;

  logic [1:0]   lk_valid   = '0;
  logic [175:0] lk_data [2] = '{176'd0, 176'd0};
  logic         lk0_ready;
  logic         lk1_ready;
  logic         res0_valid;
  logic         res1_valid;
  logic [1:0]   res_ready  = 2'b11;
  logic [47:0]  res0_data;
  logic [47:0]  res1_data;

  logic         mb_valid   = 1'b0;
  logic         mb_last    = 1'b0;
  logic [63:0]  mb_data    = '0;
  logic         mb_ready;

  logic         reg_req_q  = 1'b0;
  logic         reg_we     = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_req;

  logic [47:0]  scan_out;

  wire  [1:0]   lk_ready  = {lk1_ready, lk0_ready};
  wire  [1:0]   res_valid = {res1_valid, res0_valid};

  // The requester is reset with the management domain
  assign reg_req = reg_req_q & mgmt_rst_n;

  // ---------------------------------------------------------------- design
  fte dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .lk0_valid  (lk_valid[0]),
    .lk0_ready  (lk0_ready),
    .lk0_data   (lk_data[0]),
    .lk1_valid  (lk_valid[1]),
    .lk1_ready  (lk1_ready),
    .lk1_data   (lk_data[1]),
    .res0_valid (res0_valid),
    .res0_ready (res_ready[0]),
    .res0_data  (res0_data),
    .res1_valid (res1_valid),
    .res1_ready (res_ready[1]),
    .res1_data  (res1_data),
    .mb_valid   (mb_valid),
    .mb_ready   (mb_ready),
    .mb_last    (mb_last),
    .mb_data    (mb_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (48'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- checks at the ports
  int      monitor_errors;
  logic    monitor_sweeping;
  realtime sweep_end_ns;
  int      sweep_count;

  fte_tb_monitor #(
    .SWEEP_CYCLES    (SWEEP_CYCLES),
    .OUTSTANDING_MAX (OUTSTANDING_MAX)
  ) u_monitor (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res0_data    (res0_data),
    .res1_data    (res1_data),
    .mb_ready     (mb_ready),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .errors       (monitor_errors),
    .sweeping     (monitor_sweeping),
    .sweep_end_ns (sweep_end_ns),
    .sweep_count  (sweep_count)
  );

  // ---------------------------------------------------------------- bench state
  string   test_name = "";
  realtime core_period = 0.671;
  longint  core_cycle = 0;
  int      errors = 0;
  longint  accepted [2] = '{0, 0};
  longint  beats_sent = 0;
  longint  reg_accesses = 0;
  bit      latency_check = 0;
  int      latency_max = 0;
  int      core_resets = 0;
  int      mgmt_resets = 0;
  int      beats_at_reset = 0;

  function automatic int total_errors();
    return errors + monitor_errors;
  endfunction

  bit finished = 0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (latency_check) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("NOTE %s: %0d and %0d lookups, %0d beats, %0d register accesses, %0d core resets, %0d management resets, %0d core cycles",
             test_name, accepted[0], accepted[1], beats_sent, reg_accesses, core_resets, mgmt_resets, core_cycle);
    $display("NOTE longest register access without a reset: %0.1f ns, %0d core cycles from reg_req to reg_ack low; %0d accesses dropped by a management reset",
             access_max_ns, int'(access_max_ns / core_period), accesses_dropped);
    $display("NOTE longest access that may not be held: %0.1f ns from reg_req to reg_ack, at most %0.0f ns",
             access_checked_ns, ACCESS_MAX_NS);
    $display("NOTE longest latency: %0d core cycles from acceptance to the first res*_valid; %0d mailbox beats waited at the port as a core reset began",
             latency_max, beats_at_reset);
    $display("FIGURE cycles %0d", core_cycle);
    if (either_total > 0) begin
      $display("NOTE %0d of %0d lookups that met an update of their bucket saw it done", either_after, either_total);
      if (either_after == 0 || either_after == either_total) begin
        errors++;
        $display("ERROR no lookup landed on both sides of an update, so those lookups did not meet it");
      end
    end
    if (host_trials > 0) begin
      $display("NOTE STATUS showed host lookup busy in %0d of %0d host lookups", host_busy_seen, host_trials);
      if (host_busy_seen == 0) begin
        errors++;
        $display("ERROR STATUS never showed host lookup busy, so the check of that bit did not run");
      end
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (total_errors() >= ERROR_LIMIT) begin
      $display("NOTE stopping after %0d errors", total_errors());
      finish_run();
    end
  endtask

  task automatic fatal(input string text);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    finish_run();
  endtask

  // ---------------------------------------------------------------- clocks
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(MGMT_PHASE_NS);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2.0) mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fatal($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------- resets
  realtime core_assert_ns = -1.0;
  realtime core_release_ns = -1.0;
  realtime mgmt_assert_ns = -1.0;
  realtime mgmt_release_ns = -1.0;
  int      sweeps_at_release = 0;
  int      resets_active = 0;
  int      lane_flushes = 0;
  bit      lane_flush_hold = 0;

  // Both resets are driven low shortly after time 0, so that the
  // synchronizers see an asserting edge from any start state.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    core_assert_ns = $realtime;
    mgmt_assert_ns = $realtime;
  end

  task automatic pulse_reset(input logic [2:0] kind, input realtime length_ns, input realtime delay_ns,
                             input bit hold_lanes = 0);
    resets_active++;
    #(delay_ns);
    if ((kind & RESET_CORE) != 0) begin
      core_rst_n = 1'b0;
      core_resets++;
      core_assert_ns = $realtime;
      lane_flush_hold = hold_lanes;
      lane_flushes++;
    end
    if ((kind & RESET_MGMT) != 0) begin
      mgmt_rst_n = 1'b0;
      mgmt_resets++;
      mgmt_assert_ns = $realtime;
    end
    $display("NOTE %0.3f ns: reset %s asserted for %0.1f ns", $realtime, kind == 3 ? "of both" : kind == 1 ? "core" : "management", length_ns);
    #(length_ns);
    if ((kind & RESET_CORE) != 0) begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      sweeps_at_release = sweep_count;
    end
    if ((kind & RESET_MGMT) != 0) begin
      mgmt_rst_n = 1'b1;
      mgmt_release_ns = $realtime;
    end
    resets_active--;
  endtask

  // ---------------------------------------------------------------- lookup lanes
  // A lookup that meets an update on its bucket has a second allowed result
  typedef struct {
    logic [175:0] data;
    logic [47:0]  expected;
    logic [47:0]  other;
    int           line;
  } lookup_t;

  lookup_t     lane_q [2][$];
  logic [47:0] expect_q [2][$];
  logic [47:0] other_q [2][$];
  longint      accept_q [2][$];
  int          line_q [2][$];
  longint      delivered [2] = '{0, 0};
  int          either_total = 0;
  int          either_after = 0;
  logic [1:0]  head_seen = '0;
  int          ready_mode [2] = '{1, 1};
  int          drop_left [2] = '{0, 0};
  bit          dropping [2] = '{0, 0};
  int          drops_met [2] = '{0, 0};
  int          flush_seen = 0;

  // Throughput window
  bit          window_armed = 0;
  bit          window_open = 0;
  logic [1:0]  window_lanes = '0;
  int          window_warm = 0;
  int          window_tail = 0;
  real         window_min = 0.0;
  bit          window_figure = 0;
  bit          window_each = 0;
  longint      window_base [2] = '{0, 0};
  longint      window_start_accepted [2] = '{0, 0};
  longint      window_start_delivered [2] = '{0, 0};
  longint      window_start_cycle = 0;
  longint      window_start_count = 0;
  longint      window_start_beats = 0;

  function automatic longint window_count();
    longint count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (window_lanes[lane]) begin
        count += accepted[lane];
      end
    end
    return count;
  endfunction

  task automatic close_window();
    longint cycles = core_cycle - window_start_cycle;
    real    rate = real'(window_count() - window_start_count) / real'(cycles);
    real    lane_min = window_min / real'($countones(window_lanes));
    real    lane_accepted;
    real    lane_delivered;
    window_armed = 0;
    window_open  = 0;
    $display("NOTE lanes %b: %0.4f lookups per cycle over %0d cycles, with %0d mailbox beats",
             window_lanes, rate, cycles, beats_sent - window_start_beats);
    if (window_figure) begin
      $display("FIGURE lookups_per_cycle %0.4f", rate);
    end
    if (rate < window_min) begin
      fail($sformatf("lanes %b sustained %0.4f lookups per cycle over %0d cycles, below %0.2f",
                     window_lanes, rate, cycles, window_min));
    end

    // Each lane on its own, at the lookup port and at the result port
    for (int lane = 0; lane < 2; lane++) begin
      if (window_each && window_lanes[lane]) begin
        lane_accepted  = real'(accepted[lane] - window_start_accepted[lane]) / real'(cycles);
        lane_delivered = real'(delivered[lane] - window_start_delivered[lane]) / real'(cycles);
        $display("NOTE lane %0d: %0.4f lookups accepted and %0.4f results delivered per cycle over %0d cycles, at least %0.3f each",
                 lane, lane_accepted, lane_delivered, cycles, lane_min);
        if (lane_accepted < lane_min || lane_delivered < lane_min) begin
          fail($sformatf("lane %0d accepted %0.4f lookups and delivered %0.4f results per cycle over %0d cycles, below %0.3f",
                         lane, lane_accepted, lane_delivered, cycles, lane_min));
        end
      end
    end
  endtask

  function automatic logic [47:0] lane_result(input int lane);
    return lane == 0 ? res0_data : res1_data;
  endfunction

  function automatic string result_text(input logic [47:0] word);
    return $sformatf("{ctx %h, hit %b, fault %b, action %h}", word[47:17], word[16], word[15], word[14:0]);
  endfunction

  always @(posedge core_clk) begin
    logic [47:0] expected;
    logic [47:0] other;
    longint      accepted_at;
    int          case_line;
    int          latency;
    bit          warm;
    bit          short_queue;

    // A core reset loses every lookup in flight. With the lanes held, the
    // lookups not yet accepted stay valid across the reset and the sweep.
    if (flush_seen != lane_flushes) begin
      flush_seen = lane_flushes;
      for (int lane = 0; lane < 2; lane++) begin
        if (!lane_flush_hold) begin
          lane_q[lane].delete();
        end
        expect_q[lane].delete();
        other_q[lane].delete();
        accept_q[lane].delete();
        line_q[lane].delete();
      end
      head_seen = '0;
      if (!lane_flush_hold) begin
        lk_valid <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin

        // Results
        if (res_valid[lane] === 1'b1 && !head_seen[lane] && expect_q[lane].size() > 0) begin
          latency = int'(core_cycle - accept_q[lane][0]);
          head_seen[lane] = 1'b1;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency_check && latency != LATENCY_CYCLES) begin
            fail($sformatf("lane %0d result %0d (case line %0d): latency %0d cycles, specified %0d (interface specification, section 3.2)",
                           lane, delivered[lane], line_q[lane][0], latency, LATENCY_CYCLES));
          end
        end
        if (res_valid[lane] !== 1'b0 && res_ready[lane]) begin
          if (res_valid[lane] !== 1'b1) begin
            fail($sformatf("res%0d_valid is unknown", lane));
          end else if (expect_q[lane].size() == 0) begin
            fail($sformatf("lane %0d: result %s with no lookup outstanding", lane, result_text(lane_result(lane))));
          end else begin
            expected = expect_q[lane].pop_front();
            other = other_q[lane].pop_front();
            accepted_at = accept_q[lane].pop_front();
            case_line = line_q[lane].pop_front();
            if (other !== expected) begin
              either_total++;
              if (lane_result(lane) === other) begin
                either_after++;
              end
            end
            if (lane_result(lane) !== expected && lane_result(lane) !== other) begin
              fail($sformatf("lane %0d result %0d (case line %0d, accepted at cycle %0d): expected %s%s, seen %s (interface specification, sections 3.2 to 3.5)",
                             lane, delivered[lane], case_line, accepted_at, result_text(expected),
                             other === expected ? "" : {" or ", result_text(other)}, result_text(lane_result(lane))));
            end
          end
          delivered[lane]++;
          head_seen[lane] = 1'b0;
        end

        // Lookups
        if (lk_valid[lane] && lk_ready[lane] === 1'b1) begin
          expect_q[lane].push_back(lane_q[lane][0].expected);
          other_q[lane].push_back(lane_q[lane][0].other);
          accept_q[lane].push_back(core_cycle);
          line_q[lane].push_back(lane_q[lane][0].line);
          void'(lane_q[lane].pop_front());
          accepted[lane]++;
        end
        if (lane_q[lane].size() > 0) begin
          lk_valid[lane] <= 1'b1;
          lk_data[lane]  <= lane_q[lane][0].data;
        end else begin
          lk_valid[lane] <= 1'b0;
        end

        // A drop holds res_ready low for an exact number of edges, and each
        // of them must meet a result that waits
        if (dropping[lane] && res_valid[lane] === 1'b1) begin
          drops_met[lane]++;
        end
        dropping[lane] = drop_left[lane] > 0;
        if (drop_left[lane] > 0) begin
          drop_left[lane]--;
          res_ready[lane] <= 1'b0;
        end else begin
          case (ready_mode[lane])
            0:       res_ready[lane] <= 1'b0;
            2:       res_ready[lane] <= 1'($urandom_range(1, 0));
            default: res_ready[lane] <= 1'b1;
          endcase
        end
      end

      // Throughput window over a span in which every measured lane is valid
      if (window_armed) begin
        if (!window_open) begin
          warm = 1;
          for (int lane = 0; lane < 2; lane++) begin
            if (window_lanes[lane] && accepted[lane] - window_base[lane] < longint'(window_warm)) begin
              warm = 0;
            end
          end
          if (warm) begin
            window_open            = 1;
            window_start_cycle     = core_cycle;
            window_start_count     = window_count();
            window_start_beats     = beats_sent;
            window_start_accepted  = accepted;
            window_start_delivered = delivered;
          end
        end else begin
          short_queue = 0;
          for (int lane = 0; lane < 2; lane++) begin
            if (window_lanes[lane] && lane_q[lane].size() < window_tail) begin
              short_queue = 1;
            end
            if (window_lanes[lane] && !lk_valid[lane]) begin
              fail($sformatf("lane %0d was idle inside the throughput window", lane));
            end
          end
          if (short_queue) begin
            close_window();
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- mailbox
  typedef struct {
    bit          trigger;
    logic        last;
    logic [63:0] data;
    bit          busy;
    int          hold;
    int          rises;
  } beat_t;

  beat_t  mb_q [$];
  bit     beat_must_wait = 0;
  longint beats_at_trigger = 0;
  int     hold_left = 0;
  int     request_rises = 0;
  realtime last_beat_ns = -1.0;

  task automatic check_busy(input string what);
    if (lane_q[0].size() == 0 || lane_q[1].size() == 0) begin
      fail($sformatf("%s was meant to land in mid-traffic, but a lookup lane was idle", what));
    end
  endtask

  always @(posedge core_clk) begin
    if (mb_valid && mb_ready === 1'b1) begin
      void'(mb_q.pop_front());
      beats_sent++;
      last_beat_ns = $realtime;

      // A core reset right after this beat, with the next beat waiting at the port
      if (mb_q.size() > 0 && mb_q[0].trigger) begin
        if (mb_q[0].busy) begin
          check_busy("core reset after a mailbox beat");
        end
        fork
          pulse_reset(RESET_CORE, RESET_MIN_NS, 0.3 * core_period);
        join_none
        void'(mb_q.pop_front());
        beat_must_wait = mb_q.size() > 0;
        beats_at_trigger = beats_sent;
      end
    end

    // The sender holds the next beat back, in mid-message or until a
    // register request has risen
    if (mb_q.size() > 0 && mb_q[0].hold > 0 && !(mb_valid && mb_ready !== 1'b1)
        && request_rises > mb_q[0].rises) begin
      hold_left = mb_q[0].hold;
      void'(mb_q.pop_front());
    end
    if (hold_left > 0 || (mb_q.size() > 0 && mb_q[0].hold > 0)) begin
      if (hold_left > 0) begin
        hold_left--;
      end
      mb_valid <= 1'b0;
    end else if (mb_q.size() > 0 && !mb_q[0].trigger) begin
      mb_valid <= 1'b1;
      mb_last  <= mb_q[0].last;
      mb_data  <= mb_q[0].data;
    end else begin
      mb_valid <= 1'b0;
    end
  end

  // A beat held at the port as a core reset begins is lost with its message
  // (interface specification, section 4.5)
  always @(negedge core_rst_n) begin
    if (mb_valid) begin
      beats_at_reset++;
      $display("NOTE %0.3f ns: mailbox beat %h with mb_last %b waits at the port as core_rst_n falls",
               $realtime, mb_data, mb_last);
    end
    if (beat_must_wait && (!mb_valid || beats_sent != beats_at_trigger)) begin
      fail("the mailbox beat after a core reset trigger was meant to wait at the port as core_rst_n fell");
    end
    beat_must_wait = 0;
  end

  // ---------------------------------------------------------------- register port
  typedef enum {
    REG_READ,
    REG_WRITE,
    REG_POLL,
    REG_RESET,
    REG_HOST,
    REG_AFTER
  } reg_kind_t;

  typedef struct {
    reg_kind_t   kind;
    logic        we;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          flags;
    logic [2:0]  reset_kind;
    int          offset;
    int          line;
  } reg_op_t;

  reg_op_t reg_q [$];
  bit      reg_busy = 0;
  int      host_trials = 0;
  int      host_busy_seen = 0;
  realtime access_max_ns = 0.0;
  realtime access_checked_ns = 0.0;
  int      accesses_dropped = 0;

  typedef struct {
    logic [31:0] rdata;
    bit          dropped;
    realtime     req_ns;
    realtime     ack_ns;
  } access_t;

  // reg_ack is sampled a management edge late, so its rise is timed here
  realtime ack_rise_ns = -1.0;

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  always @(posedge reg_req) begin
    request_rises++;
  end

  // Writes that a core reset met inside its window may or may not have been
  // done. Each stays open until a read-back shows which, and a done one then
  // replaces the case file's value until the register is written again.
  logic [31:0] alternate_value [logic [11:0]];
  bit          alternate_done [logic [11:0]];

  // A core reset clears every register, so the case file holds again
  always @(negedge core_rst_n) begin
    alternate_value.delete();
    alternate_done.delete();
  end

  function automatic logic [11:0] word_address(input logic [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  // One four-phase access. A management reset drops it at once.
  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] reset_kind, input int offset, output access_t result);
    int     mgmt_before;
    longint waited = 0;
    result.rdata   = '0;
    result.dropped = 0;
    result.ack_ns  = -1.0;

    while (!mgmt_rst_n || reg_ack === 1'b1) begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fatal($sformatf("register access to %h: reg_ack stayed 1 before the request", addr));
      end
    end
    waited = 0;

    // A negative offset asserts the core reset that many management edges
    // before reg_req rises, so the request starts while core_rst_n is low
    if (reset_kind != 0 && offset < 0) begin
      fork
        pulse_reset(reset_kind, RESET_MIN_NS, 0.3 * core_period);
      join_none
      repeat (-offset) @(posedge mgmt_clk);
    end

    mgmt_before = mgmt_resets;
    reg_req_q <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    result.req_ns = $realtime;
    reg_accesses++;
    if (reset_kind != 0 && offset >= 0) begin
      fork
        pulse_reset(reset_kind, RESET_MIN_NS, (real'(offset) + 0.3) * core_period);
      join_none
    end

    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fatal($sformatf("register access to %h: no reg_ack after %0d management cycles", addr, waited));
      end
    end while (reg_ack !== 1'b1 && mgmt_resets == mgmt_before);

    if (mgmt_resets != mgmt_before) begin
      result.dropped = 1;
      accesses_dropped++;
      reg_req_q <= 1'b0;
      return;
    end
    result.rdata  = reg_rdata;
    result.ack_ns = ack_rise_ns >= result.req_ns ? ack_rise_ns : $realtime;
    reg_req_q <= 1'b0;
    check_access_time(we, addr, reset_kind, result);

    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fatal($sformatf("register access to %h: reg_ack did not fall", addr));
      end
    end while (reg_ack === 1'b1 && mgmt_resets == mgmt_before);
    if (mgmt_resets != mgmt_before) begin
      reg_req_q <= 1'b0;
    end else if (reset_kind == 0 && $realtime - result.req_ns > access_max_ns) begin
      access_max_ns = $realtime - result.req_ns;
    end
  endtask

  // Only HL_CMD writes, and HL_CMD, OWNER_INFO and OWNER_SEQ before the
  // sweep has ended, may be held. The sweep's end is taken at the ports.
  function automatic bit may_be_held(input logic we, input logic [11:0] addr, input realtime req_ns);
    logic [11:0] word = word_address(addr);
    bit          swept = sweep_count != sweeps_at_release && sweep_end_ns < req_ns;
    if (word == HL_CMD && we) begin
      return 1;
    end
    return (word == HL_CMD || word == OWNER_INFO || word == OWNER_SEQ) && !swept;
  endfunction

  function automatic bit reset_near(input realtime req_ns);
    realtime quiet = req_ns - RESET_QUIET_NS;
    return core_assert_ns >= quiet || core_release_ns >= quiet || mgmt_assert_ns >= quiet
        || mgmt_release_ns >= quiet || !core_rst_n || !mgmt_rst_n;
  endfunction

  task automatic check_access_time(input logic we, input logic [11:0] addr, input logic [2:0] reset_kind,
                                   input access_t result);
    realtime taken = result.ack_ns - result.req_ns;
    if (reset_kind != 0 || may_be_held(we, addr, result.req_ns) || reset_near(result.req_ns)) begin
      return;
    end
    if (taken > access_checked_ns) begin
      access_checked_ns = taken;
    end
    if (taken > ACCESS_MAX_NS) begin
      fail($sformatf("%s of register %h: reg_ack rose %0.1f ns after reg_req; an access that is not held takes at most %0.0f ns (interface specification, section 8.4)",
                     we ? "write" : "read", addr, taken, ACCESS_MAX_NS));
    end
  endtask

  // How the last core reset met an access (interface specification, section
  // 8.3). Inside the window the reset fell less than three management periods
  // after reg_req rose, or reg_req rose while core_rst_n was low.
  typedef enum {
    MET_NONE,
    MET_WINDOW,
    MET_LATE
  } met_t;

  function automatic met_t core_reset_met(input access_t result);
    if (core_assert_ns < 0.0 || core_assert_ns >= result.ack_ns) begin
      return MET_NONE;
    end
    if (core_release_ns >= core_assert_ns && core_release_ns < result.req_ns) begin
      return MET_NONE;
    end
    if (core_assert_ns - result.req_ns < WINDOW_PERIODS * MGMT_PERIOD_NS) begin
      return MET_WINDOW;
    end
    return MET_LATE;
  endfunction

  task automatic check_met(input string what, input access_t result, output met_t met);
    met = core_reset_met(result);
    if (met != MET_NONE && result.ack_ns < core_release_ns) begin
      fail($sformatf("%s: reg_ack rose at %0.3f ns, before the core reset ended at %0.3f ns (interface specification, section 8.3)",
                     what, result.ack_ns, core_release_ns));
    end
  endtask

  task automatic check_read(input string what, input access_t result, input logic [11:0] addr,
                            input logic [31:0] expected, input logic [31:0] mask);
    met_t        met;
    logic [11:0] word = word_address(addr);
    logic [31:0] seen = result.rdata & mask;
    logic [31:0] other;
    check_met(what, result, met);
    case (met)
      MET_WINDOW: begin
        if (seen !== (expected & mask) && result.rdata !== 32'd0) begin
          fail($sformatf("%s: read %h as a core reset met it %0.3f ns after reg_req rose; expected %h or 0 (interface specification, section 8.3)",
                         what, result.rdata, core_assert_ns - result.req_ns, expected & mask));
        end
      end
      MET_LATE: begin
        if (result.rdata !== 32'd0) begin
          fail($sformatf("%s: read %h as a core reset met it %0.3f ns after reg_req rose; expected 0 (interface specification, section 8.3)",
                         what, result.rdata, core_assert_ns - result.req_ns));
        end
      end
      default: begin
        if (alternate_value.exists(word)) begin
          other = alternate_value[word] & mask;
          if (alternate_done[word]) begin
            expected = alternate_value[word];
          end else if (seen === other && seen !== (expected & mask)) begin
            $display("NOTE %s: the write that a core reset met was done", what);
            alternate_done[word] = 1;
            expected = alternate_value[word];
          end else if (seen === (expected & mask) && seen !== other) begin
            $display("NOTE %s: the write that a core reset met was not done", what);
            alternate_value.delete(word);
            alternate_done.delete(word);
          end
        end
        if (seen !== (expected & mask)) begin
          fail($sformatf("%s: read %h under mask %h, expected %h (interface specification, section 8.2); reg_req rose at %0.3f ns, reg_ack at %0.3f ns, last core reset %0.3f to %0.3f ns",
                         what, result.rdata, mask, expected & mask, result.req_ns, result.ack_ns, core_assert_ns, core_release_ns));
        end
      end
    endcase
  endtask

  task automatic check_sweep_flags(input string what, input reg_op_t op, input access_t result, output bit compare);
    bit ended = sweep_count != sweeps_at_release;
    compare = 1;
    if ((op.flags & FLAG_IN_SWEEP) != 0 && !(result.req_ns > core_release_ns && (!ended || sweep_end_ns > result.req_ns))) begin
      fail($sformatf("%s was meant to start during the sweep, but started at %0.3f ns", what, result.req_ns));
    end
    if ((op.flags & FLAG_HELD) != 0 && (!ended || result.ack_ns < sweep_end_ns)) begin
      fail($sformatf("%s: reg_ack rose at %0.3f ns, before the sweep ended; it must be held until then (interface specification, section 8.3)",
                     what, result.ack_ns));
    end
    if ((op.flags & FLAG_AFTER_BEATS) != 0 && (mb_q.size() > 0 || result.ack_ns < last_beat_ns)) begin
      fail($sformatf("%s: reg_ack rose at %0.3f ns while the mailbox still held back beats of the message ahead; it must be held until the host lookup before it ends (interface specification, section 8.2)",
                     what, result.ack_ns));
    end
    if ((op.flags & FLAG_SWEEP_ONLY) != 0 && ended && result.ack_ns > sweep_end_ns) begin
      $display("NOTE %s: acknowledged after the sweep, not compared", what);
      compare = 0;
    end
  endtask

  initial begin
    reg_op_t op;
    access_t result;
    string   what;
    bit      compare;
    met_t    met;
    forever begin
      @(posedge mgmt_clk);
      if (reg_q.size() == 0) begin
        continue;
      end
      reg_busy = 1;
      op = reg_q[0];
      what = $sformatf("register %h (case line %0d)", op.addr, op.line);
      case (op.kind)
        REG_READ: begin
          reg_access(1'b0, op.addr, '0, '0, 0, result);
          check_sweep_flags({"read of ", what}, op, result, compare);
          if (compare) begin
            check_read({"read of ", what}, result, op.addr, op.data, op.mask);
          end
        end
        REG_WRITE: begin
          reg_access(1'b1, op.addr, op.data, '0, 0, result);
          check_sweep_flags({"write of ", what}, op, result, compare);
          alternate_value.delete(word_address(op.addr));
          alternate_done.delete(word_address(op.addr));
        end
        REG_POLL: begin
          int tries;
          tries = 0;
          do begin
            reg_access(1'b0, op.addr, '0, '0, 0, result);
            tries++;
            if (tries > POLL_LIMIT) begin
              fatal($sformatf("poll of %s for %h under mask %h: last read %h after %0d reads",
                              what, op.data, op.mask, result.rdata, tries));
            end
          end while ((result.rdata & op.mask) !== (op.data & op.mask));
        end
        // STATUS bit 2 is read between the HL_CMD write and the HL_RESULT
        // read, so it must be 1 whenever HL_RESULT then shows done 0
        REG_HOST: begin
          logic [31:0] status;
          int          tries;
          what = $sformatf("host lookup (case line %0d)", op.line);
          reg_access(1'b1, HL_CMD, 32'd1, '0, 0, result);
          reg_access(1'b0, STATUS, '0, '0, 0, result);
          status = result.rdata;
          reg_access(1'b0, HL_RESULT, '0, '0, 0, result);
          host_trials++;
          if (status[2] === 1'b1) begin
            host_busy_seen++;
          end
          if (status[0] !== 1'b1) begin
            fail($sformatf("%s: STATUS read %h, sweep done must be 1 (interface specification, section 8.2)", what, status));
          end
          if (result.rdata[31] === 1'b0 && status[2] !== 1'b1) begin
            fail($sformatf("%s: STATUS read %h while HL_RESULT still read %h without done; host lookup busy must be 1 (interface specification, section 8.2)",
                           what, status, result.rdata));
          end
          tries = 0;
          while (result.rdata[31] !== 1'b1) begin
            reg_access(1'b0, HL_RESULT, '0, '0, 0, result);
            tries++;
            if (tries > POLL_LIMIT) begin
              fatal($sformatf("%s: HL_RESULT read %h after %0d reads, never done", what, result.rdata, tries));
            end
          end
          check_read({"HL_RESULT of ", what}, result, HL_RESULT, op.data, 32'hFFFFFFFF);
        end

        REG_AFTER: begin
          longint waited;
          waited = 0;
          while (beats_sent < longint'(op.data)) begin
            @(posedge mgmt_clk);
            waited++;
            if (waited > ACCESS_LIMIT) begin
              fatal($sformatf("register port waited for mailbox beat %0d, but only %0d were taken", op.data, beats_sent));
            end
          end
        end

        REG_RESET: begin
          reg_access(op.we, op.addr, op.data, op.reset_kind, op.offset, result);
          what = $sformatf("register %h (case line %0d) with reset %0d at core cycle %0d of the transfer",
                           op.addr, op.line, op.reset_kind, op.offset);
          what = {op.we ? "write of " : "read of ", what};
          if (result.dropped) begin
            if ((op.reset_kind & RESET_MGMT) == 0) begin
              fail({what, ": dropped without a management reset"});
            end
          end else if (!op.we) begin
            check_read(what, result, op.addr, op.data, 32'hFFFFFFFF);
          end else begin
            check_met(what, result, met);
            if (met == MET_WINDOW) begin
              alternate_value[word_address(op.addr)] = op.data;
              alternate_done[word_address(op.addr)]  = 0;
            end
          end
          while (resets_active > 0) begin
            @(posedge mgmt_clk);
          end
        end
      endcase
      void'(reg_q.pop_front());
      reg_busy = 0;
    end
  end

  // ---------------------------------------------------------------- case file
  // Commands of a case file, one a line, numbers in hex where they are words:
  //
  //   L lane lookup result [other]  lookup and its expected result word, or either
  //   M last beat                   mailbox beat
  //   K busy                        core reset after the previous beat
  //   N cycles                      mailbox holds the next beat back that long
  //   Z cycles                      mailbox holds the next beat until that long
  //                                 after the next rise of reg_req
  //   R addr data mask flags        register read, compared under mask;
  //                                 flags 1 in sweep, 2 held, 4 sweep only,
  //                                 8 acknowledged after every queued beat
  //   W addr data flags             register write
  //   P addr data mask              register read until it matches
  //   Q kind offset we addr data    access with a reset offset core cycles after
  //                                 reg_req, or -offset management edges before
  //   H lane mode                   res_ready low, high or random (0, 1, 2)
  //   D lanes cycles                res_ready low for exactly that many edges
  //   B mask                        wait until lanes, mailbox or registers are idle
  //   I cycles                      wait core cycles
  //   X kind length_ps flags        reset pulse (1 core, 2 management, 3 both);
  //                                 flags 1 lanes busy, 2 lanes held valid
  //   S result                      host lookup with STATUS read while it runs
  //   A beats                       register port waits for that many mailbox beats
  //   E lane count cycles           lane stalls at count outstanding lookups
  //   F lanes warm tail min flags   throughput window, minimum in thousandths;
  //                                 flags 1 figure, 2 each lane at both ports
  //   Y                             every latency must be the specified one
  //
  // Lookups, beats and register accesses run on their own ports at once;
  // only B, I, X, E and D hold the reading of further lines.
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic barrier(input logic [4:0] mask);
    longint start = core_cycle;
    bit     busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if ((mask & (BARRIER_LANES | (BARRIER_LANE0 << lane))) != 0) begin
          busy |= lane_q[lane].size() > 0 || expect_q[lane].size() > 0;
        end
      end
      if ((mask & BARRIER_MAILBOX) != 0) begin
        busy |= mb_q.size() > 0;
      end
      if ((mask & BARRIER_REGISTER) != 0) begin
        busy |= reg_q.size() > 0 || reg_busy;
      end
      busy |= resets_active > 0;
      if (core_cycle - start > longint'(WAIT_CYCLES)) begin
        fatal($sformatf("barrier %b timed out: lane queues %0d and %0d, results outstanding %0d and %0d, beats %0d, register operations %0d",
                        mask, lane_q[0].size(), lane_q[1].size(), expect_q[0].size(), expect_q[1].size(), mb_q.size(), reg_q.size()));
      end
    end while (busy);
    if (window_armed && ((mask & BARRIER_LANES) != 0 || (window_lanes & ~mask[4:3]) == 2'b00)) begin
      fail("the throughput window never closed");
      window_armed = 0;
    end
  endtask

  task automatic wait_stalled(input int lane, input int count, input int cycles);
    longint start = core_cycle;
    while (expect_q[lane].size() != count || lane_q[lane].size() == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(WAIT_CYCLES)) begin
        fatal($sformatf("lane %0d never reached %0d outstanding lookups (%0d now)", lane, count, expect_q[lane].size()));
      end
    end
    $display("NOTE lane %0d holds %0d outstanding lookups at cycle %0d", lane, count, core_cycle);
    repeat (cycles) begin
      @(posedge core_clk);
      if (lk_ready[lane] !== 1'b0) begin
        fail($sformatf("lk%0d_ready is not 0 with %0d lookups outstanding (interface specification, section 3.2)", lane, count));
      end
    end
    if (expect_q[lane].size() != count) begin
      fail($sformatf("lane %0d accepted a lookup beyond %0d outstanding", lane, count));
    end
  endtask

  task automatic drop_ready(input logic [1:0] lanes, input int cycles);
    int met [2];
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && (lane_q[lane].size() == 0 || ready_mode[lane] != 1)) begin
        fail($sformatf("a drop of res%0d_ready was meant to land in a stream with the port ready", lane));
      end
    end
    met = drops_met;
    @(negedge core_clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        drop_left[lane] = cycles;
      end
    end
    repeat (cycles + 2) @(posedge core_clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && drops_met[lane] - met[lane] != cycles) begin
        fail($sformatf("res%0d_ready was low for %0d cycles, but a result waited in only %0d of them",
                       lane, cycles, drops_met[lane] - met[lane]));
      end
    end
    $display("NOTE lanes %b: res_ready low for %0d cycles from cycle %0d, %0d and %0d lookups outstanding",
             lanes, cycles, core_cycle - cycles - 2, expect_q[0].size(), expect_q[1].size());
  endtask

  task automatic parse_error(input string line);
    fatal($sformatf("unparsed line in the case file: %s", line));
  endtask

  initial begin
    string       path;
    string       line;
    string       command;
    int          fd;
    int          count;
    int          lane;
    int          number;
    int          value;
    int          flags;
    int          offset;
    int          kind;
    int          lanes_mask;
    logic [175:0] lookup_word;
    logic [47:0]  result_word;
    logic [47:0]  other_word;
    logic [63:0]  beat;
    logic [31:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    int          line_number;
    reg_op_t     op;

    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=NAME given");
    end
    path = {"tests/cases/", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal({"cannot open the case file ", path});
    end
    if ($fgets(line, fd) == 0 || line.substr(0, 10) != "# generated") begin
      fatal({path, " does not begin with its generated-file line"});
    end
    $display("NOTE %s: core clock %0.3f ns, management clock %0.3f ns, minimum reset %0.1f ns",
             test_name, core_period, MGMT_PERIOD_NS, RESET_MIN_NS);

    line_number = 1;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%s", command) != 1) begin
        parse_error(line);
      end
      op = '{kind: REG_READ, we: 1'b0, addr: '0, data: '0, mask: '1, flags: 0, reset_kind: '0, offset: 0, line: line_number};
      case (command)

        "L": begin
          if ($sscanf(line, "%s %d %h %h", command, lane, lookup_word, result_word) != 4 || lane < 0 || lane > 1) begin
            parse_error(line);
          end
          if ($sscanf(line, "%s %d %h %h %h", command, lane, lookup_word, result_word, other_word) != 5) begin
            other_word = result_word;
          end
          lane_q[lane].push_back('{data: lookup_word, expected: result_word, other: other_word, line: line_number});
        end

        "M": begin
          if ($sscanf(line, "%s %d %h", command, value, beat) != 3) begin
            parse_error(line);
          end
          mb_q.push_back('{trigger: 0, last: value[0], data: beat, busy: 0, hold: 0, rises: -1});
        end

        "K": begin
          if ($sscanf(line, "%s %d", command, value) != 2) begin
            parse_error(line);
          end
          mb_q.push_back('{trigger: 1, last: 1'b0, data: '0, busy: value != 0, hold: 0, rises: -1});
        end

        "N": begin
          if ($sscanf(line, "%s %d", command, value) != 2 || value < 1) begin
            parse_error(line);
          end
          mb_q.push_back('{trigger: 0, last: 1'b0, data: '0, busy: 0, hold: value, rises: -1});
        end

        "Z": begin
          if ($sscanf(line, "%s %d", command, value) != 2 || value < 0) begin
            parse_error(line);
          end
          mb_q.push_back('{trigger: 0, last: 1'b0, data: '0, busy: 0, hold: value + 1, rises: request_rises});
        end

        "R", "P": begin
          if ($sscanf(line, "%s %h %h %h %d", command, address, data, mask, flags) != 5) begin
            parse_error(line);
          end
          op.kind  = command == "R" ? REG_READ : REG_POLL;
          op.addr  = address[11:0];
          op.data  = data;
          op.mask  = mask;
          op.flags = flags;
          reg_q.push_back(op);
        end

        "W": begin
          if ($sscanf(line, "%s %h %h %d", command, address, data, flags) != 4) begin
            parse_error(line);
          end
          op.kind  = REG_WRITE;
          op.we    = 1'b1;
          op.addr  = address[11:0];
          op.data  = data;
          op.flags = flags;
          reg_q.push_back(op);
        end

        "Q": begin
          if ($sscanf(line, "%s %d %d %d %h %h", command, kind, offset, value, address, data) != 6 || kind < 1 || kind > 3
              || (offset < 0 && (kind != RESET_CORE || offset < -4))) begin
            parse_error(line);
          end
          op.kind       = REG_RESET;
          op.reset_kind = 3'(kind);
          op.offset     = offset;
          op.we         = value[0];
          op.addr       = address[11:0];
          op.data       = data;
          reg_q.push_back(op);
        end

        "A": begin
          if ($sscanf(line, "%s %d", command, value) != 2 || value < 0) begin
            parse_error(line);
          end
          op.kind = REG_AFTER;
          op.data = value;
          reg_q.push_back(op);
        end

        "S": begin
          if ($sscanf(line, "%s %h", command, data) != 2) begin
            parse_error(line);
          end
          op.kind = REG_HOST;
          op.data = data;
          reg_q.push_back(op);
        end

        "H": begin
          if ($sscanf(line, "%s %d %d", command, lane, value) != 3 || lane < 0 || lane > 1) begin
            parse_error(line);
          end
          ready_mode[lane] = value;
        end

        "B": begin
          if ($sscanf(line, "%s %d", command, value) != 2) begin
            parse_error(line);
          end
          barrier(5'(value));
        end

        "D": begin
          if ($sscanf(line, "%s %d %d", command, lanes_mask, value) != 3 || lanes_mask < 1 || lanes_mask > 3 || value < 1) begin
            parse_error(line);
          end
          drop_ready(2'(lanes_mask), value);
        end

        "I": begin
          if ($sscanf(line, "%s %d", command, value) != 2) begin
            parse_error(line);
          end
          wait_cycles(value);
        end

        "X": begin
          if ($sscanf(line, "%s %d %d %d", command, kind, number, value) != 4 || kind < 1 || kind > 3
              || value < 0 || value > 3 || ((value & 2) != 0 && kind != RESET_CORE)) begin
            parse_error(line);
          end
          if ((value & 1) != 0) begin
            check_busy("reset");
          end
          pulse_reset(3'(kind), real'(number) / 1000.0, 0.3 * core_period, (value & 2) != 0);
        end

        "E": begin
          if ($sscanf(line, "%s %d %d %d", command, lane, count, number) != 4 || lane < 0 || lane > 1) begin
            parse_error(line);
          end
          wait_stalled(lane, count, number);
        end

        "F": begin
          int lanes;
          int min_milli;
          if ($sscanf(line, "%s %d %d %d %d %d", command, lanes, window_warm, window_tail, min_milli, value) != 6) begin
            parse_error(line);
          end
          window_lanes  = 2'(lanes);
          window_min    = real'(min_milli) / 1000.0;
          window_figure = (value & 1) != 0;
          window_each   = (value & 2) != 0;
          window_base   = accepted;
          window_armed  = 1;
          window_open   = 0;
        end

        "Y": begin
          latency_check = 1;
        end

        default: begin
          parse_error(line);
        end
      endcase
    end
    $fclose(fd);

    barrier(BARRIER_LANES | BARRIER_MAILBOX | BARRIER_REGISTER);
    wait_cycles(200);
    finish_run();
  end

endmodule

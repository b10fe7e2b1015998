// ============================================================================
// gate_watch.sv: front-end clock gate checker
// ============================================================================

`timescale 1ns/1ps

package gate_watch_pkg;

  localparam int GATES = 54;
  localparam int RULES = 21;

  typedef enum int {
    PRESENCE, TEST_PIN, SINGLE_EDGE, LANE_ENTRY, LANE_SKID_FIRST, LANE_SKID_SECOND,
    LANE_MIX_FIRST, LANE_MIX_SECOND, QUEUE_ENTRY, QUEUE_ISSUE, SEND_OUTPUT, HEAD_RESET,
    HEAD_READ, ROW_KEY_LOAD, HOST_FIRST, HOST_SECOND, MESSAGE_FIRST, MESSAGE_SECOND, SIPHASH_BURST,
    SIPHASH_ORDER, IDLE
  } rule_t;

  string rule_names[RULES] = '{
    "presence", "test-pin", "single-edge", "lane-entry", "lane-skid-first", "lane-skid-second",
    "lane-mix-first", "lane-mix-second", "queue-entry", "queue-issue", "send-output", "head-reset",
    "head-read", "row-key", "host-first", "host-second", "message-first", "message-second", "siphash-burst",
    "siphash-order", "idle"
  };

  // Gate numbers
  localparam int LANE_GATES          = 0;
  localparam int QUEUE_GATES         = 10;
  localparam int SEND_GATES          = 42;
  localparam int HEAD_GATES          = 46;
  localparam int ROW_KEY             = 48;
  localparam int HOST_FIRST_GATE     = 49;
  localparam int HOST_SECOND_GATE    = 50;
  localparam int MESSAGE_FIRST_GATE  = 51;
  localparam int MESSAGE_SECOND_GATE = 52;
  localparam int SIPHASH_GATE        = 53;

  // Gates of a lane
  localparam int ENTRY       = 0;
  localparam int SKID_FIRST  = 1;
  localparam int SKID_SECOND = 2;
  localparam int MIX_FIRST   = 3;
  localparam int MIX_SECOND  = 4;

  string names[GATES];
  int    found[GATES];
  int    edges[GATES];
  bit    test_high[GATES];
  longint total_edges[GATES];
  int    unlisted = 0;
  string unlisted_first = "";

  function automatic void name_gates();
    string lane_parts[5] = '{"u_entry_gate", "u_first_gate", "u_second_gate", "u_hash.u_first_gate", "u_hash.u_second_gate"};
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 5; part++) begin
        names[LANE_GATES + lane * 5 + part] = $sformatf("u_lane%0d.%s", lane, lane_parts[part]);
      end
    end
    for (int queue = 0; queue < 4; queue++) begin
      for (int entry = 0; entry < 8; entry++) begin
        names[QUEUE_GATES + queue * 8 + entry] = $sformatf("u_queues.g_request[%0d].u_queue.g_entry[%0d].u_gate", queue, entry);
      end
      names[SEND_GATES + queue] = $sformatf("u_queues.g_request[%0d].u_queue.u_send_gate", queue);
    end
    names[HEAD_GATES]          = "u_rob0.u_head_gate";
    names[HEAD_GATES + 1]      = "u_rob1.u_head_gate";
    names[ROW_KEY]             = "u_owner.u_row_key_gate";
    names[HOST_FIRST_GATE]     = "u_update.u_host_hash.u_first_gate";
    names[HOST_SECOND_GATE]    = "u_update.u_host_hash.u_second_gate";
    names[MESSAGE_FIRST_GATE]  = "u_update.u_message_hash.u_first_gate";
    names[MESSAGE_SECOND_GATE] = "u_update.u_message_hash.u_second_gate";
    names[SIPHASH_GATE]        = "u_update.u_siphash.u_state_gate";
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A netlist instance name is escaped, so the backslash and the closing
  // space are dropped before the path is compared
  function automatic string plain(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Path below u_front of the cell that holds the watch, or "" outside it
  function automatic string front_path(input string watch_path);
    string path = plain(watch_path);
    int    start = find(path, ".u_front.");
    int    cut;
    if (start < 0) begin
      return "";
    end
    path = path.substr(start + 9, path.len() - 1);
    cut = find(path, ".u_icg.");
    if (cut < 0) begin
      return {"?", path};
    end
    return path.substr(0, cut - 1);
  endfunction

  function automatic int register(input string watch_path);
    string path = front_path(watch_path);
    if (path == "") begin
      return -1;
    end
    if (names[0] == "") begin
      name_gates();
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (names[gate] == path) begin
        found[gate]++;
        return gate;
      end
    end
    if (unlisted == 0) begin
      unlisted_first = path;
    end
    unlisted++;
    return -1;
  endfunction

endpackage

// ---------------------------------------------------------------- one gate cell
module gate_watch (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = gate_watch_pkg::register($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      gate_watch_pkg::edges[gate]++;
    end
  end

  always @(posedge CLK) begin
    if (gate >= 0 && SE !== 1'b0) begin
      gate_watch_pkg::test_high[gate] = 1'b1;
    end
  end

endmodule

// ---------------------------------------------------------------- judge at the front end's ports
module gate_judge (
  input wire        core_clk,
  input wire        core_rst_n,
  input wire        scan_en,
  input wire        lk0_valid,
  input wire        lk0_ready,
  input wire        lk1_valid,
  input wire        lk1_ready,
  input wire [3:0]  rq_valid,
  input wire [3:0]  rq_credit,
  input wire [3:0]  rs_valid,
  input wire [7:0]  rs_credit,
  input wire        rr0_valid,
  input wire        rr0_credit,
  input wire        rr1_valid,
  input wire        rr1_credit,
  input wire        fm_valid,
  input wire        fm_credit,
  input wire [3:0]  up_valid,
  input wire [3:0]  us_valid,
  input wire        cr_valid,
  input wire        cr_we,
  input wire [11:0] cr_addr,
  input wire        cr_ack
);

  import gate_watch_pkg::*;

  // Ports idle this long count as drained
  localparam int         IDLE_SETTLE = 64;
  localparam int         IDLE_MIN    = 32;
  localparam int         REPORT_MAX  = 5;
  localparam logic [9:0] HL_CMD_WORD = 10'h00D;

  // Hash stage of a lane is known empty, known full, or unknown after a
  // cycle whose issue the gates do not show
  localparam int EMPTY   = 0;
  localparam int FULL    = 1;
  localparam int UNKNOWN = 2;

  longint judged[RULES];
  longint failed[RULES];
  longint cycles = 0;
  longint idle_cycles = 0;
  int     idle_windows = 0;
  int     idle_best = 0;
  int     bursts[10];
  int     bursts_cut = 0;

  // Reset as the front end's synchronizer sees it
  int unsigned release_edges = 0;
  bit          reset_event = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(negedge core_rst_n) begin
    reset_event = 1'b1;
  end

  task automatic fail(input rule_t rule, input string text);
    failed[rule]++;
    if (failed[rule] <= REPORT_MAX) begin
      $display("GATE FAIL %s at %0.3f ns: %s", rule_names[rule], $realtime, text);
    end
  endtask

  task automatic judge(input rule_t rule, input bit good, input string text);
    judged[rule]++;
    if (!good) begin
      fail(rule, text);
    end
  endtask

  // ---------------------------------------------------------------- state between cycles
  bit     armed = 1'b0;
  int     armed_cycles = 0;
  bit     active_previous = 1'b1;
  bit     valid_previous = 1'b0;
  bit     scan_previous = 1'b1;
  bit     lane_valid_previous[2];
  bit     lane_accept_previous[2];
  bit     lane_accept_before[2];
  int     skid[2];
  bit     mix_full[2];
  int     hash_state[2];
  int     grant_previous[2];
  bit     host_first_previous = 1'b0;
  bit     message_first_previous = 1'b0;
  bit     row_key_previous = 1'b0;
  bit     siphash_previous = 1'b0;
  bit     burst_row_key = 1'b0;
  bit     burst_message = 1'b0;
  bit     message_open = 1'b0;
  int     fives = 0;
  bit     head_previous[2];
  int     host_writes = 0;
  int     burst = 0;
  bit     burst_cut = 1'b0;
  int     idle_run = 0;
  int     idle_judged = 0;

  function automatic bit ports_idle();
    return lk0_valid === 1'b0 && lk1_valid === 1'b0 && rq_valid === '0 && rq_credit === '0
        && rs_valid === '0 && rs_credit === '0 && rr0_valid === 1'b0 && rr1_valid === 1'b0
        && rr0_credit === 1'b0 && rr1_credit === 1'b0 && fm_valid === 1'b0 && fm_credit === 1'b0
        && up_valid === '0 && us_valid === '0 && cr_valid === 1'b0 && cr_ack === 1'b0;
  endfunction

  function automatic string gate_list(input bit passed[GATES]);
    string text = "";
    for (int gate = 0; gate < GATES; gate++) begin
      if (passed[gate]) begin
        text = {text, (text == "") ? "" : " ", names[gate]};
      end
    end
    return text;
  endfunction

  always @(negedge core_clk) begin
    bit    passed[GATES];
    int    count[GATES];
    bit    test[GATES];
    bit    active;
    bit    event_seen;
    bit    valid;
    bit    lane_valid[2];
    bit    lane_ready[2];
    int    grant[2];
    bit    entries_passed;
    bit    issue_possible;
    bit    issue_known;
    bit    idle;

    // Edges since the last falling edge, each from the enable that the
    // gate latched in the low phase before it
    for (int gate = 0; gate < GATES; gate++) begin
      count[gate]  = edges[gate];
      passed[gate] = edges[gate] != 0;
      test[gate]   = test_high[gate];
      edges[gate]  = 0;
      test_high[gate] = 1'b0;
    end
    active     = release_edges != 2 || core_rst_n !== 1'b1;
    event_seen = reset_event;
    reset_event = 1'b0;
    lane_valid[0] = lk0_valid === 1'b1;
    lane_valid[1] = lk1_valid === 1'b1;
    lane_ready[0] = lk0_ready === 1'b1;
    lane_ready[1] = lk1_ready === 1'b1;

    if (!armed) begin
      if (core_rst_n === 1'b0) begin
        armed = 1'b1;
        for (int gate = 0; gate < GATES; gate++) begin
          if (found[gate] != 1) begin
            fail(PRESENCE, $sformatf("%s found %0d times", names[gate], found[gate]));
          end
        end
        if (unlisted != 0) begin
          fail(PRESENCE, $sformatf("%0d clock gates in u_front that the table does not list, first %s", unlisted, unlisted_first));
        end
        judged[PRESENCE] = GATES;
      end
    end else begin
      cycles++;
      armed_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        total_edges[gate] += count[gate];
      end
      valid = !active_previous && !event_seen;

      // ---------------------------------------------------------------- every gate
      for (int gate = 0; gate < GATES; gate++) begin
        if (scan_previous == 1'b0) begin
          judge(TEST_PIN, !test[gate], $sformatf("%s has its test pin high in func", names[gate]));
        end
        judge(SINGLE_EDGE, count[gate] <= 1, $sformatf("%s passed %0d edges in one cycle", names[gate], count[gate]));
      end

      // ---------------------------------------------------------------- lanes
      for (int lane = 0; lane < 2; lane++) begin
        int base;
        bit entry_valid;
        bit mix_load;
        bit first_valid;
        bit second_valid;
        bit pop;
        bit push;
        bit first_load;
        bit second_load;
        bit mix_fill;
        int next_skid;
        bit next_mix;
        int next_hash;

        base = LANE_GATES + lane * 5;
        if (armed_cycles > 1) begin
          judge(LANE_ENTRY, passed[base + ENTRY] == lane_valid_previous[lane],
                $sformatf("u_lane%0d.u_entry_gate %s with lk%0d_valid %0d", lane,
                          passed[base + ENTRY] ? "passed" : "held", lane, lane_valid_previous[lane]));
        end
        grant[lane] = UNKNOWN;
        if (valid && armed_cycles > 2) begin
          entry_valid  = lane_accept_before[lane];
          first_valid  = skid[lane] >= 1;
          second_valid = skid[lane] == 2;
          judge(LANE_MIX_SECOND, !passed[base + MIX_SECOND] || mix_full[lane],
                $sformatf("u_lane%0d.u_hash.u_second_gate passed with the mixing stage empty", lane));
          if (mix_full[lane] && hash_state[lane] == EMPTY) begin
            judge(LANE_MIX_SECOND, passed[base + MIX_SECOND],
                  $sformatf("u_lane%0d.u_hash.u_second_gate held with a lookup mixed and the issue stage free", lane));
          end
          mix_load    = !mix_full[lane] || passed[base + MIX_SECOND];
          mix_fill    = mix_load && (first_valid || entry_valid);
          pop         = mix_load && first_valid;
          push        = entry_valid && (first_valid || !mix_load);
          first_load  = (!first_valid && push) || (pop && (second_valid || push));
          second_load = push && (second_valid || (first_valid && !pop));
          judge(LANE_MIX_FIRST, passed[base + MIX_FIRST] == mix_fill,
                $sformatf("u_lane%0d.u_hash.u_first_gate %s, expected %0d (skid %0d, entry %0d, mixing %0d)", lane,
                          passed[base + MIX_FIRST] ? "passed" : "held", mix_fill, skid[lane], entry_valid, mix_full[lane]));
          judge(LANE_SKID_FIRST, passed[base + SKID_FIRST] == first_load,
                $sformatf("u_lane%0d.u_first_gate %s, expected %0d (skid %0d, entry %0d)", lane,
                          passed[base + SKID_FIRST] ? "passed" : "held", first_load, skid[lane], entry_valid));
          judge(LANE_SKID_SECOND, passed[base + SKID_SECOND] == second_load,
                $sformatf("u_lane%0d.u_second_gate %s, expected %0d (skid %0d, entry %0d)", lane,
                          passed[base + SKID_SECOND] ? "passed" : "held", second_load, skid[lane], entry_valid));

          // A full hash stage with a lookup behind it issues exactly when
          // the second gate passes
          if (hash_state[lane] == EMPTY) begin
            grant[lane] = 0;
          end else if (hash_state[lane] == FULL && mix_full[lane]) begin
            grant[lane] = passed[base + MIX_SECOND];
          end
          next_skid = skid[lane] + int'(push) - int'(pop);
          next_mix  = mix_load ? (first_valid || entry_valid) : 1'b1;
          if (mix_full[lane]) begin
            next_hash = FULL;
          end else begin
            next_hash = (hash_state[lane] == EMPTY) ? EMPTY : UNKNOWN;
          end
          skid[lane]       = (next_skid < 0) ? 0 : (next_skid > 2) ? 2 : next_skid;
          mix_full[lane]   = next_mix;
          hash_state[lane] = next_hash;
        end else begin
          skid[lane]       = 0;
          mix_full[lane]   = 1'b0;
          hash_state[lane] = EMPTY;
        end
      end

      // ---------------------------------------------------------------- request queues
      entries_passed = 1'b0;
      for (int queue = 0; queue < 4; queue++) begin
        int count_passed;
        int first;
        int last;

        count_passed = 0;
        first = -1;
        last = -1;
        for (int entry = 0; entry < 8; entry++) begin
          if (passed[QUEUE_GATES + queue * 8 + entry]) begin
            count_passed++;
            if (first < 0) first = entry;
            last = entry;
          end
        end
        entries_passed |= count_passed != 0;
        if (valid) begin
          judge(QUEUE_ENTRY, count_passed <= 1 || (count_passed == 2 && (last == first + 1 || (first == 0 && last == 7))),
                $sformatf("queue %0d loaded %0d entries, %0d to %0d", queue, count_passed, first, last));
          if (rq_valid[queue] === 1'b1) begin
            judge(SEND_OUTPUT, passed[SEND_GATES + queue],
                  $sformatf("rq_valid[%0d] rose without u_queues.g_request[%0d].u_queue.u_send_gate", queue, queue));
          end
        end
      end
      if (valid && valid_previous) begin
        issue_possible = grant_previous[0] != 0 || grant_previous[1] != 0;
        issue_known    = grant_previous[0] == 1 || grant_previous[1] == 1;
        if (entries_passed || issue_known) begin
          judge(QUEUE_ISSUE, entries_passed ? issue_possible : 1'b0,
                entries_passed ? "request queue entries loaded two cycles after no lane issued"
                               : "a lane issued and no request queue entry loaded two cycles later");
        end
      end
      grant_previous = valid ? grant : '{0, 0};

      // ---------------------------------------------------------------- reorder buffer heads
      for (int lane = 0; lane < 2; lane++) begin
        if (active_previous) begin
          judge(HEAD_RESET, passed[HEAD_GATES + lane],
                $sformatf("u_rob%0d.u_head_gate held while the core reset was asserted", lane));
        end
        if (valid && valid_previous) begin
          bit result_valid;
          result_valid = lane ? rr1_valid === 1'b1 : rr0_valid === 1'b1;
          judge(HEAD_READ, head_previous[lane] == result_valid,
                $sformatf("u_rob%0d.u_head_gate %s in the cycle before rr%0d_valid was %0d", lane,
                          head_previous[lane] ? "passed" : "held", lane, result_valid));
        end
        head_previous[lane] = passed[HEAD_GATES + lane];
      end

      // ---------------------------------------------------------------- update hashes
      if (valid && valid_previous) begin
        judge(HOST_SECOND, passed[HOST_SECOND_GATE] == host_first_previous,
              $sformatf("u_update.u_host_hash.u_second_gate %s, first stage %s in the cycle before",
                        passed[HOST_SECOND_GATE] ? "passed" : "held", host_first_previous ? "loaded" : "held"));
        judge(MESSAGE_SECOND, passed[MESSAGE_SECOND_GATE] == message_first_previous,
              $sformatf("u_update.u_message_hash.u_second_gate %s, first stage %s in the cycle before",
                        passed[MESSAGE_SECOND_GATE] ? "passed" : "held", message_first_previous ? "loaded" : "held"));
      end
      if (valid && passed[HOST_FIRST_GATE]) begin
        judge(HOST_FIRST, host_writes > 0, "u_update.u_host_hash.u_first_gate passed with no HL_CMD write at the register port");
        if (host_writes > 0) host_writes--;
      end
      if (active) begin
        host_writes = 0;
      end else if (cr_valid === 1'b1 && cr_we === 1'b1 && cr_addr[11:2] === HL_CMD_WORD) begin
        host_writes++;
      end

      // ---------------------------------------------------------------- SipHash bursts
      // A message loads the key in a burst of 1 the cycle after its row key,
      // absorbs its header, each word and the length word in bursts of 5
      // and finishes in a burst of 9. The message key loads in the cycle
      // before the fifth burst of 5, the length word of an insert or delete,
      // which are the only messages with four beats after the header.
      if (!valid) begin
        burst_cut    = burst != 0;
        message_open = 1'b0;
        fives        = 0;
      end
      if (valid && row_key_previous) begin
        judge(ROW_KEY_LOAD, passed[SIPHASH_GATE] && !siphash_previous,
              "u_owner.u_row_key_gate passed and no SipHash burst began in the next cycle");
      end
      if (valid && message_first_previous) begin
        judge(MESSAGE_FIRST, passed[SIPHASH_GATE] && !siphash_previous,
              "u_update.u_message_hash.u_first_gate passed and no SipHash burst began in the next cycle");
      end
      if (passed[SIPHASH_GATE]) begin
        if (burst == 0) begin
          burst_row_key = row_key_previous;
          burst_message = message_first_previous;
        end
        burst++;
      end else if (burst != 0) begin
        if (burst_cut) begin
          bursts_cut++;
        end else begin
          judge(SIPHASH_BURST, burst == 1 || burst == 5 || burst == 9,
                $sformatf("u_update.u_siphash.u_state_gate loaded in a burst of %0d cycles", burst));
          if (burst < 10) bursts[burst]++;
          judge(ROW_KEY_LOAD, burst_row_key == (burst == 1),
                $sformatf("SipHash burst of %0d cycles with the row key %s in the cycle before", burst,
                          burst_row_key ? "loaded" : "held"));
          if (burst == 1) begin
            message_open = 1'b1;
            fives        = 0;
          end else if (burst == 5) begin
            judge(SIPHASH_ORDER, message_open,
                  $sformatf("SipHash burst of 5 with no key loaded, after %0d bursts of 5", fives));
            fives++;
          end else if (burst == 9) begin
            judge(SIPHASH_ORDER, message_open && fives >= 2,
                  $sformatf("SipHash burst of 9 with %s after %0d bursts of 5", message_open ? "a key" : "no key", fives));
            message_open = 1'b0;
          end
          judge(MESSAGE_FIRST, burst_message == (burst == 5 && fives == 5),
                $sformatf("message key %s in the cycle before SipHash burst %0d of 5 (burst of %0d)",
                          burst_message ? "loaded" : "held", fives, burst));
        end
        burst = 0;
        burst_cut = 1'b0;
      end
      host_first_previous    = passed[HOST_FIRST_GATE];
      message_first_previous = passed[MESSAGE_FIRST_GATE];
      row_key_previous       = passed[ROW_KEY];
      siphash_previous       = passed[SIPHASH_GATE];

      // ---------------------------------------------------------------- idle windows
      if (idle_run >= IDLE_SETTLE) begin
        string open;
        open = gate_list(passed);
        judge(IDLE, open == "", $sformatf("edges passed after %0d idle cycles: %s", idle_run, open));
        idle_cycles++;
        idle_judged++;
        if (idle_judged == IDLE_MIN) begin
          idle_windows++;
        end
        if (idle_judged > idle_best) idle_best = idle_judged;
      end
      idle = !active && !event_seen && ports_idle();
      idle_run = idle ? idle_run + 1 : 0;
      if (!idle) idle_judged = 0;
    end

    lane_accept_before   = lane_accept_previous;
    lane_accept_previous = '{lane_valid[0] && lane_ready[0], lane_valid[1] && lane_ready[1]};
    lane_valid_previous  = lane_valid;
    scan_previous        = scan_en !== 1'b0;
    valid_previous       = armed && !active_previous && !event_seen;
    active_previous      = active || event_seen;
  end

  // ---------------------------------------------------------------- summary
  final begin
    longint total_failed = 0;
    if (names[0] == "") begin
      name_gates();
    end
    if (!armed) begin
      fail(PRESENCE, "the core reset was never seen, so no cycle was judged");
    end
    if (idle_windows == 0) begin
      fail(IDLE, $sformatf("no idle window of %0d cycles after %0d idle cycles occurred (longest %0d)", IDLE_MIN, IDLE_SETTLE, idle_best));
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATE EDGES %s %0d", names[gate], total_edges[gate]);
    end
    for (int rule = 0; rule < RULES; rule++) begin
      $display("GATE RULE %s judged %0d failed %0d", rule_names[rule], judged[rule], failed[rule]);
      total_failed += failed[rule];
    end
    $display("GATE BURSTS 1:%0d 5:%0d 9:%0d cut:%0d", bursts[1], bursts[5], bursts[9], bursts_cut);
    $display("GATE IDLE windows %0d cycles %0d", idle_windows, idle_cycles);
    $display("GATE-CHECK %s: %0d gates, %0d cycles, %0d rule failures",
             total_failed == 0 ? "PASS" : "FAIL", GATES, cycles, total_failed);
  end

endmodule

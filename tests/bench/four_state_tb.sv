// ============================================================================
// four_state_tb.sv: unknown control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;
  import fte_pkg::*;

  // ---------------------------------------------------------------- constants
  // Minimum length of both resets (specification, section 5.2)
`ifndef RESET_NS
  `define RESET_NS 16.0
`endif
`ifndef CHECK_CYCLES
  `define CHECK_CYCLES 600
`endif

  localparam realtime RESET_NS      = `RESET_NS;
  localparam int      CHECK_CYCLES  = `CHECK_CYCLES;
  localparam realtime POWER_UP_NS   = 2.0;
  localparam realtime MGMT_PHASE_NS = 1.3;
  localparam int      SETTLE_CYCLES = 8;

  // ---------------------------------------------------------------- ports
  logic                   core_clk   = 1'b0;
  logic                   mgmt_clk   = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   mgmt_rst_n = 1'b1;

  logic                   lk0_valid  = 1'b0;
  logic                   lk0_ready;
  logic [LOOKUP_W-1:0]    lk0_data   = 'x;
  logic                   lk1_valid  = 1'b0;
  logic                   lk1_ready;
  logic [LOOKUP_W-1:0]    lk1_data   = 'x;

  logic                   res0_valid;
  logic                   res0_ready = 1'b1;
  logic [RESULT_W-1:0]    res0_data;
  logic                   res1_valid;
  logic                   res1_ready = 1'b1;
  logic [RESULT_W-1:0]    res1_data;

  logic                   mb_valid   = 1'b0;
  logic                   mb_ready;
  logic                   mb_last    = 'x;
  logic [MB_W-1:0]        mb_data    = 'x;

  logic                   reg_req    = 1'b0;
  logic                   reg_ack;
  logic                   reg_we     = 'x;
  logic [REG_ADDR_W-1:0]  reg_addr   = 'x;
  logic [REG_DATA_W-1:0]  reg_wdata  = 'x;
  logic [REG_DATA_W-1:0]  reg_rdata;

  logic                   scan_en    = 1'b0;
  logic                   scan_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fte dut (.*);

  // ---------------------------------------------------------------- clocks
  // 1.49 GHz at 335 and 336 ps, so that every edge lies on the 1 ps grid
  always begin
    #0.335 core_clk = 1'b1;
    #0.336 core_clk = 1'b0;
  end

  initial begin
    #(MGMT_PHASE_NS);
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // ---------------------------------------------------------------- checks
  string   phase    = "power-up";
  bit      checking = 1'b0;
  int      cycle    = 0;
  int      failures = 0;
  int      ready    = 0;
  realtime released = 0.0;
  int      unknown_cycles [string];

  // Each output is reported at its first unknown cycle after each reset
  function automatic void unknown(string signal, string detail = "");
    string key = {phase, " ", signal};
    failures++;
    if (!unknown_cycles.exists(key)) begin
      unknown_cycles[key] = 0;
      $display("X-STATE %s at core cycle %0d (%0.3f ns, %0.3f ns from the release of the %s reset)%s",
               signal, cycle, $realtime, $realtime - released, phase, detail);
    end
    unknown_cycles[key]++;
  endfunction

  // Checks of every output of the top and of each partition, one a port
`include "four_state_checks.svh"

  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      check_outputs();
      ready += lk0_ready === 1'b1 && lk1_ready === 1'b1 && mb_ready === 1'b1;
    end
  end

  // A run in which the ports never open after a reset proves nothing
  task automatic expect_ready();
    if (ready == 0) begin
      failures++;
      $display("FOUR-STATE STUCK: the ports never became ready after the %s reset", phase);
    end
    ready = 0;
  endtask

  // ---------------------------------------------------------------- resets
  task automatic pulse(input string name, input bit core, input bit mgmt);
    phase = name;
    released = $realtime + RESET_NS;
    if (core) core_rst_n = 1'b0;
    if (mgmt) mgmt_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("NOTE %0.3f ns: %s reset released after %0.1f ns", $realtime, name, RESET_NS);
  endtask

  // The clocks start with every flop unknown, and the first reset comes
  // after a few cycles. Checking goes on through the later resets, which
  // must leave no output unknown either.
  initial begin
    #(POWER_UP_NS);
    pulse("core and management", 1'b1, 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    expect_ready();
    pulse("core", 1'b1, 1'b0);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    expect_ready();
    pulse("management", 1'b0, 1'b1);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    expect_ready();
    if (failures == 0) begin
      $display("FOUR-STATE PASS: no output unknown in %0d core cycles", cycle);
    end else begin
      foreach (unknown_cycles[key]) begin
        $display("X-STATE %s: unknown in %0d core cycles", key, unknown_cycles[key]);
      end
      $display("FOUR-STATE FAIL: %0d unknown output samples", failures);
    end
    $finish;
  end

endmodule

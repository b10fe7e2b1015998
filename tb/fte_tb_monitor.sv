// ============================================================================
// fte_tb_monitor.sv: port protocol, reset and sweep checks
// ============================================================================

`timescale 1ns/1ps

module fte_tb_monitor #(
  parameter int SWEEP_CYCLES    = 256,
  parameter int OUTSTANDING_MAX = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic [1:0]  lk_valid,
  input  logic [1:0]  lk_ready,
  input  logic [1:0]  res_valid,
  input  logic [1:0]  res_ready,
  input  logic [47:0] res0_data,
  input  logic [47:0] res1_data,
  input  logic        mb_ready,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors,
  output logic        sweeping,
  output realtime     sweep_end_ns,
  output int          sweep_count
);

  bit      armed = 1'b0;
  longint  cycle = 0;
  int      error_count = 0;
  logic    sweep_active = 1'b0;
  realtime sweep_end = 0.0;
  int      sweeps = 0;

  assign errors       = error_count;
  assign sweeping     = sweep_active;
  assign sweep_end_ns = sweep_end;
  assign sweep_count  = sweeps;

  task automatic fail(input string text);
    error_count++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_rst_n) begin
    armed = 1'b1;
  end

  // ---------------------------------------------------------------- core reset

  task automatic check_core_quiet(input string when);
    if (lk_ready !== 2'b00 || mb_ready !== 1'b0 || res_valid !== 2'b00) begin
      fail($sformatf("%s: lk_ready %b, mb_ready %b, res_valid %b; all must be 0 while core_rst_n is low (interface specification, section 7)",
                     when, lk_ready, mb_ready, res_valid));
    end
  endtask

  always @(negedge core_rst_n) begin
    #0.010;
    if (!core_rst_n) begin
      check_core_quiet("10 ps after core_rst_n fell");
    end
  end

  always @(posedge core_clk) begin
    if (armed && !core_rst_n) begin
      check_core_quiet("core edge during reset");
    end
  end

  // ---------------------------------------------------------------- sweep

  bit         in_reset = 1'b0;
  int         since_release = 0;
  logic [2:0] risen = '1;
  string      ready_name [3] = '{"lk0_ready", "lk1_ready", "mb_ready"};

  // Each ready must stay low for the whole sweep of 256 cycles after release
  always @(posedge core_clk) begin
    logic [2:0] level;
    level = {mb_ready, lk_ready[1], lk_ready[0]};
    if (!core_rst_n) begin
      in_reset = armed;
      sweep_active = 1'b0;
    end else if (in_reset || sweep_active || risen != 3'b111) begin
      if (in_reset) begin
        in_reset      = 1'b0;
        since_release = 0;
        risen         = '0;
        sweep_active  = 1'b1;
      end
      since_release++;
      for (int i = 0; i < 3; i++) begin
        if (level[i] === 1'b1 && !risen[i]) begin
          risen[i] = 1'b1;
          if (since_release <= SWEEP_CYCLES) begin
            fail($sformatf("%s rose at core edge %0d after core_rst_n release; the sweep holds it low for %0d cycles (interface specification, section 7)",
                           ready_name[i], since_release, SWEEP_CYCLES));
          end
        end
      end
      if (sweep_active && risen[0]) begin
        sweep_active = 1'b0;
        sweep_end = $realtime;
        sweeps++;
        $display("NOTE sweep ended: lk0_ready rose at core edge %0d after core_rst_n release (%0.3f ns)", since_release, $realtime);
      end
    end
  end

  // ---------------------------------------------------------------- result lanes

  logic [1:0]  last_valid = '0;
  logic [1:0]  last_ready = '0;
  logic [47:0] last_data [2] = '{48'd0, 48'd0};
  bit          core_reset_seen = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  // A result, once valid, must hold with unchanged data until it transfers
  always @(posedge core_clk) begin
    logic [47:0] data [2];
    data[0] = res0_data;
    data[1] = res1_data;
    for (int lane = 0; lane < 2; lane++) begin
      if (armed && core_rst_n && !core_reset_seen && last_valid[lane] && !last_ready[lane]) begin
        if (res_valid[lane] !== 1'b1) begin
          fail($sformatf("res%0d_valid fell before its transfer (interface specification, section 2)", lane));
        end else if (data[lane] !== last_data[lane]) begin
          fail($sformatf("res%0d_data changed from %h to %h before its transfer (interface specification, section 2)",
                         lane, last_data[lane], data[lane]));
        end
      end
      last_valid[lane] = res_valid[lane] === 1'b1;
      last_ready[lane] = res_ready[lane];
      last_data[lane]  = data[lane];
    end
    core_reset_seen = 1'b0;
  end

  // ---------------------------------------------------------------- outstanding lookups

  int outstanding [2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!core_rst_n) begin
        outstanding[lane] = 0;
      end else begin
        if (outstanding[lane] >= OUTSTANDING_MAX && lk_ready[lane] === 1'b1) begin
          fail($sformatf("lk%0d_ready is 1 with %0d lookups outstanding; it must be 0 at %0d (interface specification, section 3.2)",
                         lane, outstanding[lane], OUTSTANDING_MAX));
        end
        if (lk_valid[lane] && lk_ready[lane] === 1'b1) begin
          outstanding[lane]++;
        end
        if (res_valid[lane] === 1'b1 && res_ready[lane]) begin
          outstanding[lane]--;
        end
      end
    end
  end

  // ---------------------------------------------------------------- register port

  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  bit          mgmt_reset_seen = 1'b1;

  always @(negedge mgmt_rst_n) begin
    mgmt_reset_seen = 1'b1;
    #0.010;
    if (!mgmt_rst_n && reg_ack !== 1'b0) begin
      fail("reg_ack is not 0 10 ps after mgmt_rst_n fell (interface specification, section 7)");
    end
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      if (armed && reg_ack !== 1'b0) begin
        fail("reg_ack is not 0 while mgmt_rst_n is low (interface specification, section 7)");
      end
      mgmt_reset_seen = 1'b1;
    end else if (armed && !mgmt_reset_seen) begin
      if (reg_ack === 1'b1 && !last_ack && !last_req) begin
        fail("reg_ack rose without reg_req (interface specification, section 8.1)");
      end
      if (reg_ack === 1'b0 && last_ack && last_req) begin
        fail("reg_ack fell while reg_req was still 1 (interface specification, section 8.1)");
      end
      if (reg_ack === 1'b1 && last_ack && reg_rdata !== last_rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1 (interface specification, section 8.1)",
                       last_rdata, reg_rdata));
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
    end else begin
      mgmt_reset_seen = 1'b0;
    end
    last_req   = reg_req;
    last_ack   = reg_ack === 1'b1;
    last_rdata = reg_rdata;
  end

endmodule

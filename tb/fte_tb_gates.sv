// ============================================================================
// fte_tb_gates.sv: clock gate activity watch
// ============================================================================

`timescale 1ns/1ps

package fte_tb_gates_pkg;

  bit    watching = 1'b0;
  int    front_gates = 0;
  int    front_edges = 0;
  string first_gate = "";

  // Advanced by every core reset, so that a burst that a reset cut is not judged
  longint reset_stamp = 0;

  int    hash_gates = 0;
  int    hash_bursts = 0;
  int    hash_faults = 0;
  string first_fault = "";

endpackage

module fte_tb_gate_watch (
  input wire clk,
  input wire gclk
);

  string  path;
  bit     front = 1'b0;
  bit     siphash = 1'b0;
  bit     passed = 1'b0;
  int     burst = 0;
  longint burst_stamp = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    front = contains(path, "u_front");
    siphash = front && contains(path, "u_siphash");
    if (front) begin
      fte_tb_gates_pkg::front_gates++;
    end
    if (siphash) begin
      fte_tb_gates_pkg::hash_gates++;
    end
  end

  always @(posedge gclk) begin
    if (front && fte_tb_gates_pkg::watching) begin
      if (fte_tb_gates_pkg::front_edges == 0) begin
        fte_tb_gates_pkg::first_gate = path;
      end
      fte_tb_gates_pkg::front_edges++;
    end
    passed = 1'b1;
  end

  // SipHash state loads come in bursts of 1 (key load), 5 (word absorbed)
  // or 9 (finish) cycles, with a gap between bursts
  always @(negedge clk) begin
    if (siphash) begin
      if (passed) begin
        if (burst == 0) begin
          burst_stamp = fte_tb_gates_pkg::reset_stamp;
        end
        burst++;
      end else if (burst != 0) begin
        if (burst_stamp == fte_tb_gates_pkg::reset_stamp) begin
          fte_tb_gates_pkg::hash_bursts++;
          if (burst != 1 && burst != 5 && burst != 9) begin
            if (fte_tb_gates_pkg::hash_faults == 0) begin
              fte_tb_gates_pkg::first_fault = $sformatf("%0d loads at %0.3f ns", burst, $realtime);
            end
            fte_tb_gates_pkg::hash_faults++;
          end
        end
        burst = 0;
      end
    end
    passed = 1'b0;
  end

endmodule

// The watch attaches to the clock gate cell wherever it is instantiated, so
// the bench names nothing inside the design. A netlist whose cells the
// simulator has inlined has no cell instance to attach to.
bind ICGx1_ASAP7_75t_R fte_tb_gate_watch u_gate_watch (
  .clk  (CLK),
  .gclk (GCLK)
);

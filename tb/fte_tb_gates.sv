// ============================================================================
// fte_tb_gates.sv: clock gate activity watch
// ============================================================================

`timescale 1ns/1ps

package fte_tb_gates_pkg;

  bit    watching = 1'b0;
  int    front_gates = 0;
  int    front_edges = 0;
  string first_gate = "";

endpackage

module fte_tb_gate_watch (
  input wire clk,
  input wire gclk
);

  string path;
  bit    front = 1'b0;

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
    if (front) begin
      fte_tb_gates_pkg::front_gates++;
    end
  end

  always @(posedge gclk) begin
    if (front && fte_tb_gates_pkg::watching) begin
      if (fte_tb_gates_pkg::front_edges == 0) begin
        fte_tb_gates_pkg::first_gate = path;
      end
      fte_tb_gates_pkg::front_edges++;
    end
  end

endmodule

// The watch attaches to the clock gate cell wherever it is instantiated, so
// the bench names nothing inside the design. A netlist whose cells the
// simulator has inlined has no cell instance to attach to.
bind ICGx1_ASAP7_75t_R fte_tb_gate_watch u_gate_watch (
  .clk  (CLK),
  .gclk (GCLK)
);

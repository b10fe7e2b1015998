// ============================================================================
// fte_sync.sv: two-stage bit synchronizer
// ============================================================================

module fte_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_qn;

  // Both stages clear to a synchronized 0. Each QN feeds the next D, so the
  // two inversions cancel.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (d),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (q)
  );

endmodule

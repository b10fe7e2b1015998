// ============================================================================
// fte_reset_sync.sv: reset synchronizer, asynchronous assert
// ============================================================================

module fte_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // Stage one is cleared by the reset (QN high) and stage two is set (QN
  // low), so the chain needs no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_qn)
  );

  // Scan shift holds every synchronized reset inactive
  assign rst_sync_n = stage2_qn | scan_mode;

endmodule

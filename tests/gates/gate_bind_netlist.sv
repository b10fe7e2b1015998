// ============================================================================
// gate_bind_netlist.sv: gate checker binds for the routed front end
// ============================================================================

// Every drive strength and threshold flavour that the router may choose
bind ICGx1_ASAP7_75t_R  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_R  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_R  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_R  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_R  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx1_ASAP7_75t_L  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_L  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_L  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_L  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_L  gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx1_ASAP7_75t_SL gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_SL gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_SL gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_SL gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_SL gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

bind fte_front gate_judge u_gate_judge (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .lk0_valid  (lk0_valid),
  .lk0_ready  (lk0_ready),
  .lk1_valid  (lk1_valid),
  .lk1_ready  (lk1_ready),
  .rq_valid   (rq_valid),
  .rq_credit  (rq_credit),
  .rs_valid   (rs_valid),
  .rs_credit  (rs_credit),
  .rr0_valid  (rr0_valid),
  .rr0_credit (rr0_credit),
  .rr1_valid  (rr1_valid),
  .rr1_credit (rr1_credit),
  .fm_valid   (fm_valid),
  .fm_credit  (fm_credit),
  .up_valid   (up_valid),
  .us_valid   (us_valid),
  .cr_valid   (cr_valid),
  .cr_we      (cr_we),
  .cr_addr    (cr_addr),
  .cr_ack     (cr_ack)
);

// ============================================================================
// fte_hash.sv: two-stage bijective mixing of a lookup key
// ============================================================================

module fte_hash
  import fte_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_first,
  input  logic             load_second,
  input  logic [KEY_W-1:0] key,
  output logic [KEY_W-1:0] mixed
);

  function automatic logic [KEY_W-1:0] rotl(input logic [KEY_W-1:0] value, input int amount);
    rotl = (value << amount) | (value >> (KEY_W - amount));
  endfunction

  logic             first_clk;
  logic             second_clk;
  logic [KEY_W-1:0] y;
  logic [KEY_W-1:0] y_q;
  logic [KEY_W-1:0] z;

  // ---------------------------------------------------------------- first stage
  assign y = key
           ^ rotl(key, 2)
           ^ rotl(key, 14)
           ^ rotl(key, 24)
           ^ rotl(key, 88)
           ^ rotl(key, 120)
           ^ rotl(key, 132);

  fte_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    y_q <= y;
  end

  // ---------------------------------------------------------------- second stage
  assign z = y_q
           ^ rotl(y_q, 43)
           ^ rotl(y_q, 60)
           ^ rotl(y_q, 61)
           ^ rotl(y_q, 66)
           ^ rotl(y_q, 133)
           ^ rotl(y_q, 138);

  fte_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    mixed <= z;
  end

endmodule

// ============================================================================
// fte_siphash.sv: iterative SipHash-2-4, half a round per cycle
// ============================================================================

module fte_siphash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic [127:0] key,
  input  logic         absorb,
  input  logic [63:0]  word,
  input  logic         finish,
  output logic         ready,
  output logic [63:0]  digest
);

  localparam logic [63:0] INIT0 = 64'h736f6d6570736575;
  localparam logic [63:0] INIT1 = 64'h646f72616e646f6d;
  localparam logic [63:0] INIT2 = 64'h6c7967656e657261;
  localparam logic [63:0] INIT3 = 64'h7465646279746573;

  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    rotl = (value << amount) | (value >> (64 - amount));
  endfunction

  logic        state_clk;
  logic [63:0] v0;
  logic [63:0] v1;
  logic [63:0] v2;
  logic [63:0] v3;
  logic [63:0] message;
  logic [3:0]  steps;
  logic        folding;
  logic        busy;
  logic        inject_step;
  logic        invert_step;
  logic        first_half;
  logic        second_half;
  logic        fold_now;
  logic [63:0] sum_01;
  logic [63:0] sum_23;
  logic [63:0] sum_03;
  logic [63:0] sum_21;
  logic [63:0] sum0;
  logic [63:0] sum1;
  logic [63:0] sum2;
  logic [63:0] sum3;
  logic [63:0] term0;
  logic [63:0] term1;
  logic [63:0] term2;
  logic [63:0] term3;

  // ---------------------------------------------------------------- step control
  // A word is held at the edge that takes it and enters v3 one cycle later.
  // The compression then takes four half rounds. The finalization inverts
  // v2 and takes eight.
  assign busy        = steps != 4'd0;
  assign ready       = ~busy;
  assign inject_step = folding & (steps == 4'd5);
  assign invert_step = steps == 4'd9;
  assign first_half  = busy & ~init & ~inject_step & ~invert_step & ~steps[0];
  assign second_half = busy & ~init & ~inject_step & ~invert_step & steps[0];
  assign fold_now    = folding & (steps == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps   <= 4'd0;
      folding <= 1'b0;
    end else if (init) begin
      steps   <= 4'd0;
      folding <= 1'b0;
    end else if (absorb) begin
      steps   <= 4'd5;
      folding <= 1'b1;
    end else if (finish) begin
      steps   <= 4'd9;
      folding <= 1'b0;
    end else if (busy) begin
      steps   <= steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      message <= word;
    end
  end

  // ---------------------------------------------------------------- adders
  assign sum_01 = v0 + v1;
  assign sum_23 = v2 + v3;
  assign sum_03 = v0 + v3;
  assign sum_21 = v2 + v1;

  // ---------------------------------------------------------------- next state
  // Each word is the XOR of a chosen sum and a term that the step counter
  // selects early, so that only an AND-OR and an XOR follow the adders.
  assign sum0 = ({64{first_half}} & rotl(sum_01, 32)) | ({64{second_half}} & sum_03);
  assign sum1 = ({64{first_half}} & sum_01) | ({64{second_half}} & sum_21);
  assign sum2 = ({64{first_half}} & sum_23) | ({64{second_half}} & rotl(sum_21, 32));
  assign sum3 = ({64{first_half}} & sum_23) | ({64{second_half}} & sum_03);

  always_comb begin
    term0 = v0;
    term1 = v1;
    term2 = v2;
    term3 = v3;
    if (init) begin
      term0 = key[63:0] ^ INIT0;
      term1 = key[127:64] ^ INIT1;
      term2 = key[63:0] ^ INIT2;
      term3 = key[127:64] ^ INIT3;
    end else if (inject_step) begin
      term3 = v3 ^ message;
    end else if (invert_step) begin
      term2 = v2 ^ 64'h0000_0000_0000_00ff;
    end else if (first_half) begin
      term0 = '0;
      term1 = rotl(v1, 13);
      term2 = '0;
      term3 = rotl(v3, 16);
    end else if (second_half) begin
      term0 = fold_now ? message : '0;
      term1 = rotl(v1, 17);
      term2 = '0;
      term3 = rotl(v3, 21);
    end
  end

  fte_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (init | busy),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    v0 <= sum0 ^ term0;
    v1 <= sum1 ^ term1;
    v2 <= sum2 ^ term2;
    v3 <= sum3 ^ term3;
  end

  assign digest = v0 ^ v1 ^ v2 ^ v3;

endmodule

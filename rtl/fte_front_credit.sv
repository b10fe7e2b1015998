// ============================================================================
// fte_front_credit.sv: request queue credits and lane arbitration
// ============================================================================

module fte_front_credit
  import fte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SLICES-1:0]  hc_credit,

  input  logic               request0,
  input  logic [SLICE_W-1:0] slice0,
  output logic               grant0,

  input  logic               request1,
  input  logic [SLICE_W-1:0] slice1,
  output logic               grant1
);

  logic [XQ_DEPTH-1:0] credit [SLICES];
  logic [SLICES-1:0]   has_one;
  logic [SLICES-1:0]   has_two;
  logic                same_slice;
  logic                contended;
  logic                lane1_first;

  // ---------------------------------------------------------------- counters
  // Each count is a thermometer code, so that one and two credits are read
  // from single bits. A credit returned in this cycle can be spent at once,
  // which keeps the loop through the request queue at two cycles.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       take0;
    logic       take1;
    logic [1:0] taken;

    assign has_one[s] = credit[s][0] | hc_credit[s];
    assign has_two[s] = credit[s][1] | (credit[s][0] & hc_credit[s]);
    assign take0      = grant0 & (slice0 == SLICE_W'(s));
    assign take1      = grant1 & (slice1 == SLICE_W'(s));
    assign taken      = 2'(take0) + 2'(take1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '1;
      end else begin
        case ({hc_credit[s], taken})
          3'b001:  credit[s] <= credit[s] >> 1;
          3'b010:  credit[s] <= credit[s] >> 2;
          3'b100:  credit[s] <= {credit[s][XQ_DEPTH-2:0], 1'b1};
          3'b110:  credit[s] <= credit[s] >> 1;
          default: credit[s] <= credit[s];
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- arbitration
  // Both lanes can take the last two credits of a slice in one cycle. When
  // only one is left, the lanes take turns.
  assign same_slice = request0 & request1 & (slice0 == slice1);
  assign contended  = same_slice & has_one[slice0] & ~has_two[slice0];

  assign grant0 = request0 & has_one[slice0] & ~(contended & lane1_first);
  assign grant1 = request1 & has_one[slice1] & ~(contended & ~lane1_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane1_first <= 1'b0;
    end else if (contended) begin
      lane1_first <= ~lane1_first;
    end
  end

endmodule

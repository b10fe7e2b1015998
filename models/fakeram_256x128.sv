// ============================================================================
// fakeram_256x128.sv: behavioural model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Power-up contents are random
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Read returns the old word on a write. An idle cycle leaves the output
  // random, so that no design can rely on it holding.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule

// ============================================================================
// fte_ecc_decode.sv: (128,120) SECDED decoder and corrector
// ============================================================================

module fte_ecc_decode
  import fte_pkg::*;
(
  input  logic [CODE_W-1:0]      code,
  output logic [CODE_DATA_W-1:0] data,
  output logic                   uncorrectable
);

  localparam int CHECK_W = CODE_W - CODE_DATA_W - 1;

  // Hamming position of data bit index, as in the encoder
  function automatic int unsigned data_position(int unsigned index);
    int unsigned count;
    int unsigned result;
    count  = 0;
    result = 0;
    for (int unsigned position = 1; position < CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = position;
        end
        count++;
      end
    end
    return result;
  endfunction

  logic [CODE_W-1:0]  recomputed;
  logic [CHECK_W-1:0] syndrome;
  logic               odd_error;

  // Syndrome and overall parity
  fte_ecc_encode u_recompute (
    .data (code[CODE_DATA_W-1:0]),
    .code (recomputed)
  );

  assign syndrome      = code[CODE_W-2:CODE_DATA_W] ^ recomputed[CODE_W-2:CODE_DATA_W];
  assign odd_error     = ^code;
  assign uncorrectable = (syndrome != '0) & !odd_error;

  // Single-error correction of the data bits. The data of an uncorrectable
  // word is undefined, so the flip does not wait for the overall parity.
  for (genvar i = 0; i < CODE_DATA_W; i++) begin : g_correct
    localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(data_position(i));
    assign data[i] = code[i] ^ (syndrome == POSITION);
  end

endmodule

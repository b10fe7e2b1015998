// ============================================================================
// fte_ecc_encode.sv: (128,120) SECDED encoder
// ============================================================================

module fte_ecc_encode
  import fte_pkg::*;
(
  input  logic [CODE_DATA_W-1:0] data,
  output logic [CODE_W-1:0]      code
);

  localparam int CHECK_W = CODE_W - CODE_DATA_W - 1;

  // Hamming position of a data bit, the index-th integer above 0 that is
  // not a power of two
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

  // Data bits covered by check bit j
  function automatic logic [CODE_DATA_W-1:0] check_mask(int unsigned j);
    logic [CODE_DATA_W-1:0] mask;
    int unsigned            position;
    for (int unsigned i = 0; i < CODE_DATA_W; i++) begin
      position = data_position(i);
      mask[i]  = position[j];
    end
    return mask;
  endfunction

  logic [CHECK_W-1:0] check;
  logic               parity;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [CODE_DATA_W-1:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign parity = ^{check, data};
  assign code   = {parity, check, data};

endmodule

// ============================================================================
// fte_front_mailbox.sv: mailbox beat buffer with credit return
// ============================================================================

module fte_front_mailbox
  import fte_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            fm_valid,
  input  logic            fm_last,
  input  logic [MB_W-1:0] fm_data,
  output logic            fm_credit,

  output logic            beat_valid,
  output logic            beat_last,
  output logic [MB_W-1:0] beat_data,
  input  logic            beat_take,

  output logic            pending,
  output logic [2:0]      headers
);

  localparam int POINTER_W = $clog2(MQ_DEPTH);
  localparam int COUNT_W   = $clog2(MQ_DEPTH + 1);

  logic                 arrived;
  logic                 arrived_last;
  logic                 arrived_header;
  logic [MB_W-1:0]      arrived_data;
  logic                 after_last;

  logic [MB_W-1:0]      slot_data   [MQ_DEPTH];
  logic [MQ_DEPTH-1:0]  slot_last;
  logic [MQ_DEPTH-1:0]  slot_header;
  logic [MQ_DEPTH-1:0]  slot_valid;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // ---------------------------------------------------------------- input register
  // The port lands on plain flops, so that fm_valid drives no enable. The beat
  // counts only when arrived is set, and the top's mailbox register is reset,
  // so arrived is 0 when the reset ends.
  always_ff @(posedge clk) begin
    arrived      <= fm_valid;
    arrived_last <= fm_last;
    arrived_data <= fm_data;
  end

  // A beat is a header when the beat before it ended a message. Nothing is
  // a header before the first last beat after reset, because that message
  // lost its header.
  assign arrived_header = after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 1'b0;
    end else if (arrived) begin
      after_last <= arrived_last;
    end
  end

  // ---------------------------------------------------------------- beat buffer
  // The sender holds a credit for every slot, so a beat always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      slot_valid    <= '0;
    end else begin
      if (arrived) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (beat_take) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count + COUNT_W'(arrived) - COUNT_W'(beat_take);
      for (int i = 0; i < MQ_DEPTH; i++) begin
        if (arrived && write_pointer == POINTER_W'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (beat_take && read_pointer == POINTER_W'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      if (arrived && write_pointer == POINTER_W'(i)) begin
        slot_data[i]   <= arrived_data;
        slot_last[i]   <= arrived_last;
        slot_header[i] <= arrived_header;
      end
    end
  end

  assign beat_valid = count != '0;
  assign beat_last  = slot_last[read_pointer];
  assign beat_data  = slot_data[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_credit <= 1'b0;
    end else begin
      fm_credit <= beat_take;
    end
  end

  // ---------------------------------------------------------------- waiting headers
  // Host lookups wait for the messages whose headers arrived before them.
  always_comb begin
    headers = {2'b00, arrived & arrived_header};
    for (int i = 0; i < MQ_DEPTH; i++) begin
      headers = headers + {2'b00, slot_valid[i] & slot_header[i]};
    end
  end

  assign pending = arrived | beat_valid;

endmodule

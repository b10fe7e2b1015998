// ============================================================================
// fte_xbar.sv: crossbar buses between front end and slices
// ============================================================================

module fte_xbar
  import fte_pkg::*;
(
  input  logic [SLICES-1:0]        front_rq_valid,
  input  sreq_t [SLICES-1:0]       front_rq_data,
  output logic [SLICES-1:0]        front_rq_credit,
  output logic [SLICES-1:0]        front_rs_valid,
  output sres_t [SLICES-1:0]       front_rs_data,
  input  logic [SLICES-1:0][1:0]   front_rs_credit,

  output logic [SLICES-1:0]        slice_rq_valid,
  output sreq_t [SLICES-1:0]       slice_rq_data,
  input  logic [SLICES-1:0]        slice_rq_credit,
  input  logic [SLICES-1:0]        slice_rs_valid,
  input  sres_t [SLICES-1:0]       slice_rs_data,
  output logic [SLICES-1:0][1:0]   slice_rs_credit
);

  // Every bus runs flop to flop between the two partitions' port registers.
  // A pipeline register here would add two cycles to every lookup.
  assign slice_rq_valid  = front_rq_valid;
  assign slice_rq_data   = front_rq_data;
  assign front_rq_credit = slice_rq_credit;
  assign front_rs_valid  = slice_rs_valid;
  assign front_rs_data   = slice_rs_data;
  assign slice_rs_credit = front_rs_credit;

endmodule

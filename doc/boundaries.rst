=============================
Miramichi-FTE partition ports
=============================

1 Conventions
=============

Every signal that crosses a partition edge leaves a flop in the sending level
and enters a flop in the receiving level, with only the top's wires and
buffers between. Flow control across an edge uses credits, so no ready
signal has to cross and come back in one cycle. The sender holds a counter
that starts at the receiver's buffer depth after core reset, takes one for
each word sent and gets one back for each one-cycle credit pulse. Every
partition has the ports ``core_clk`` and ``core_rst_n``, receives the raw
reset from the top and synchronizes it itself.

The word layouts below are the packed structures of ``fte_pkg``.

2 Front end, ``fte_front``
==========================

The ports of the front end are listed in the following table.

=================  ====  =====  =============================================================
Port               Dir   Width  Function
=================  ====  =====  =============================================================
``lk0_valid``      in    1      lookup lane 0, straight from the top-level port
``lk0_data``       in    176    the lookup word
``lk0_ready``      out   1      lane 0 accepts a lookup
``lk1_*``                       lane 1, as lane 0
``rq_valid``       out   4      lookup for slice n, from its request queue
``rq_data``        out   724    four ``sreq_t``: {lane, hreq_t}, slice n in bits [181n+180:181n]
``rq_credit``      in    4      a request buffer slot of slice n was freed (``SQ_DEPTH``)
``rs_valid``       in    4      result from slice n
``rs_data``        in    220    four ``sres_t``: {lane, seq, result_t}, slice n in bits
                                [55n+54:55n]
``rs_credit``      out   8      a result queue slot of slice n, lane m was freed
                                (``RQ_DEPTH``), in bit 2n+m
``rr0_valid``      out   1      result of lane 0 in order, for the top's result port
``rr0_data``       out   48     ``result_t``
``rr0_credit``     in    1      a result port slot of lane 0 was freed (``RP_DEPTH``)
``rr1_*``                       lane 1, as lane 0
``fm_valid``       in    1      mailbox beat from the top's mailbox register
``fm_last``        in    1      its ``mb_last``
``fm_data``        in    64     the beat
``fm_credit``      out   1      a mailbox buffer slot was freed (``MQ_DEPTH``)
``init_done``      out   1      the front end and all four slices have ended the sweep
``up_valid``       out   4      update operation for slice n
``up_data``        out   183    ``up_t``, common to the four slices
``us_valid``       in    4      status of slice n
``us_data``        in    76     four ``us_t``, slice n in bits [19n+18:19n]
``sw_done``        in    4      slice n has ended its sweep
``cr_valid``       in    1      one-cycle register request from the bridge
``cr_we``          in    1      write
``cr_addr``        in    12     byte address
``cr_wdata``       in    32     write data
``cr_ack``         out   1      one-cycle completion of the request
``cr_rdata``       out   32     read data, valid with ``cr_ack``
``scan_*``                      ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=================  ====  =====  =============================================================

The front end sends at most one operation on ``up_*`` at a time and waits for
every addressed slice's ``us_*`` before the next. An owner set addresses all
four slices with ``up_valid`` = 4'b1111. A register request is one cycle of
``cr_valid``, and the bridge sends no other until ``cr_ack``.

3 Slice, ``fte_slice``
======================

The ports of a slice are listed in the following table.

=================  ====  =====  =============================================================
Port               Dir   Width  Function
=================  ====  =====  =============================================================
``rq_valid``       in    1      lookup from the front end's request queue
``rq_data``        in    181    ``sreq_t``: {lane, hreq_t}
``rq_credit``      out   1      a slot of the slice's request buffer was freed (``SQ_DEPTH``)
``rs_valid``       out   1      result of a lookup
``rs_data``        out   55     ``sres_t``: {lane, seq, result_t}
``rs_credit``      in    2      a result queue slot of lane n was freed (``RQ_DEPTH``)
``up_valid``       in    1      update operation
``up_data``        in    183    ``up_t``
``us_valid``       out   1      status of the operation, once
``us_data``        out   19     ``us_t``
``sw_done``        out   1      the sweep has ended
``scan_*``                      ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=================  ====  =====  =============================================================

A slice issues a lookup only while it holds a result credit for the lookup's
lane, so the front end's result queues never overflow. The operations on
``up_*`` are insert, delete, grant (the owner's host grant into the slice's
grant flops), lookup (a host lookup from the register port, answered in
``us_*`` with hit, fault and action) and epoch. The base revision answers an
epoch operation with done at once and does not act on it. The owner
revocation revision writes the owner's epoch in the slice's epoch flops and
answers with done after a scrub pass over every bucket (specification,
section 11.1).

4 Top, ``fte``
==============

The top holds the crossbar ``fte_xbar``, the register bridge, the mailbox
register with its two-entry skid buffer next to the north pins, the result
port buffers of ``RP_DEPTH`` entries next to the south pins (a port
register, a skid register and a four-entry queue, because the credit loop
from the reorder-buffer read is five cycles), and its own reset
synchronizers. The crossbar is wiring only. It joins the front end's
``rq*`` and ``rs*`` ports of slice n to the ports of the same names on
``u_slice<n>``, with repeaters and no registers, so that each bus runs flop
to flop between the two partitions' port registers.

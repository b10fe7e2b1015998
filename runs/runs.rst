==================
Miramichi-FTE runs
==================

1 Table of runs
===============

Each run of the flow that decided something is listed in the following
table. Timing is at placement, at the slow corner in ``func``, with scan
flops, clock gates, 5% derates, 20 ps setup uncertainty, placement
parasitics and ideal clocks. Hold is at the fast corner. No level has been
routed yet, so overflow and DRC counts are not measured (n/m). Area is the
standard-cell area, taps included.

====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================
Run   Commit     Level       Stage      WNS (ps)   TNS (ps)   Hold      DRC    Area (um2)   Record
====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================
P1    8fe7b02    fte_slice   placement  +25.0      0          +1.9      n/m    3,037.7      first placement
P1    8fe7b02    fte_front   placement  -0.0       -0.0       -9.1      n/m    3,029 est.   first placement
P1    55ddfbe    fte         placement  -166.5     -1,529.6   +15.2     n/m    5,771.3      first placement
P2    9bb5e19    fte_slice   placement  +32.6      0          +0.6      n/m    3,086.9      first placement
P2    9bb5e19    fte_front   placement  +16.0      0          +1.9      n/m    3,824.4      first placement
P2    9bb5e19    fte         placement  +25.9      0          +15.2     n/m    5,802.9      first placement
====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================

Global-route overflow was looked at once on a trial global route of each
partition during P1, with none seen; it is not part of these runs.

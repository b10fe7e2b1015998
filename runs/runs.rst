==================
Miramichi-FTE runs
==================

1 Table of runs
===============

Each run of the flow that decided something is listed in the following
table. Runs P1 and P2 are timed at placement with placement parasitics and
ideal clocks; the R runs after routing, with extracted parasitics and
propagated clocks, in the flow's own timing. Setup is at the slow corner in
``func`` and hold at the fast corner, in ps. Overflow is that of global
routing, in edges. Area is the standard-cell area with taps, in um2. Not
measured is marked n/m.

====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================
Run   Commit     Level       Stage      WNS (ps)   TNS (ps)   Hold      DRC    Area (um2)   Record
====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================
P1    8fe7b02    fte_slice   placement  +25.0      0          +1.9      n/m    3,037.7      first placement
P1    8fe7b02    fte_front   placement  -0.0       -0.0       -9.1      n/m    3,029 est.   first placement
P1    55ddfbe    fte         placement  -166.5     -1,529.6   +15.2     n/m    5,771.3      first placement
P2    9bb5e19    fte_slice   placement  +32.6      0          +0.6      n/m    3,086.9      first placement
P2    9bb5e19    fte_front   placement  +16.0      0          +1.9      n/m    3,824.4      first placement
P2    9bb5e19    fte         placement  +25.9      0          +15.2     n/m    5,802.9      first placement
R1    2de67ec    fte_slice   routed     +0.2       0          -3.4      0      n/m          ``routing.rst`` 1
R1    2de67ec    fte_front   routed     -8.8       -14.4      +1.0      0      n/m          ``routing.rst`` 1
R3    c45f747    fte_slice   routed     +5.2       0          +0.1      0      n/m          ``routing.rst`` 1
R3    c45f747    fte_front   routed     +10.6      0          +4.6      0      n/m          ``routing.rst`` 1
R4    2de67ec    fte         global     n/m        n/m        n/m       n/m    n/m          overflow 111,163
R5    3fb87ae    fte         routed     n/m        n/m        n/m       40     n/m          overflow 901
R6    3fb87ae    fte         routed     n/m        n/m        n/m       46     n/m          overflow 1,109
R7    86123b1    fte         routed     -235.5     n/m        -2.1      0      n/m          overflow 19
R8    86123b1    fte         routed     +3.8       0          +5.5      0      n/m          ``routing.rst`` 2
R11   80b87eb    fte_slice   routed     +5.6       0          +9.2      0      3,369        ``signoff.rst``
R11   80b87eb    fte_front   routed     +9.5       0          +9.0      0      4,032        ``signoff.rst``
R11   80b87eb    fte         routed     +23.5      0          +6.1      0      6,266        ``signoff.rst``
R12   c9d6a86    fte         routed     +5.5       0          +10.3     0      n/m          ``signoff.rst`` 3
R13   78eb4e2    fte         global     n/m        n/m        n/m       n/m    n/m          ``repartition.rst`` 3
R14   78eb4e2    fte         global     n/m        n/m        n/m       n/m    n/m          ``repartition.rst`` 3
R15   78eb4e2    fte_slice   routed     +6.2       0          +3.9      0      3,213        ``repartition.rst`` 2
R15   78eb4e2    fte_front   routed     +1.7       0          +3.4      0      8,874        ``repartition.rst`` 2
R15   78eb4e2    fte         routed     +15.9      0          +11.0     0      1,580        ``repartition.rst`` 3
R16   6d662ce    fte         routed     -15.8      -64.3      +9.2      0      n/m          ``port_skew.rst``
R17   6d662ce    fte         routed     +13.4      0          +12.4     0      n/m          ``port_skew.rst``
R18   6d662ce    fte         routed     +18.3      0          +12.0     0      n/m          ``port_skew.rst``
R19   6d662ce    fte         routed     +0.9       0          +12.2     0      n/m          ``port_skew.rst``
R20   6d662ce    fte         routed     n/m        n/m        n/m       0      n/m          ``port_skew.rst``
R21   886f15c    fte_front   routed     +2.1       0          +0.3      0      8,955        ``port_skew.rst``
R21   886f15c    fte         routed     +23.0      0          +8.6      0      n/m          ``repartition.rst`` 3
R22   b9d5a46    fte         routed     +24.2      0          +8.6      0      n/m          ``port_skew.rst``
R23   8d6b264    fte_front   routed     +1.4       0          +3.0      0      8,903        ``signoff.rst`` 4
R24   3b159ea    fte         routed     +21.5      0          +6.4      0      1,154        ``port_skew.rst`` 3
R25   162222c    fte         routed     +30.2      0          +7.3      0      1,190        ``signoff.rst`` 6
R26   fd4eacf    fte_slice   routed     +13.0      0          +4.7      0      4,270        ``final_revision.rst``
R27   fd4eacf    fte_front   routed     +0.0       0          +4.9      0      8,843        ``final_revision.rst``
R28   fd4eacf    fte         routed     +8.1       0          +8.4      0      1,243        ``final_revision.rst``
R29   8d663ad    fte_slice   routed     +6.2       0          +5.3      0      4,270        ``final_revision.rst``
R29   8d663ad    fte_front   routed     +0.8       0          +4.9      0      8,844        ``final_revision.rst``
R29   8d663ad    fte         routed     +20.3      0          +8.6      0      1,180        ``final_revision.rst``
R30   549e1f1    fte_slice   routed     +6.2       0          +5.3      0      4,270        ``final_revision.rst`` 4
R30   549e1f1    fte_front   routed     +0.8       0          +4.9      0      8,840        ``final_revision.rst`` 4
R30   549e1f1    fte         routed     +27.9      0          +4.3      0      1,152        ``final_revision.rst`` 4.4
R31   9404b91    fte         routed     +45.3      0          +8.8      0      1,136        ``final_revision.rst`` 4.7
R32   675aa38    fte         routed     +45.3      0          +8.7      0      1,139        ``final_revision.rst`` 4.8
P3    fd629ac    fte_slice   placement  +28.3      0          +0.7      n/m    3,711.1      ``final_revision.rst`` 5.1
P4    fd629ac    fte_slice   placement  -0.0       0          +1.9      n/m    3,958.4      ``final_revision.rst`` 5.2
P5    fd629ac    fte_slice   placement  +30.9      0          +1.9      n/m    4,049.3      ``final_revision.rst`` 5.3
R33   fd629ac    fte_slice   routed     -8.7       -8.7       -4.2      0      4,349.5      ``final_revision.rst`` 5.3
R34   c3626b7    fte_slice   routed     -0.4       -0.7       +4.8      0      4,248.2      ``final_revision.rst`` 5.5
R35   c3626b7    fte_slice   routed     -0.5       -0.5       +5.3      0      n/m          ``final_revision.rst`` 5.5
R36   e81a4fe    fte_slice   routed     +2.4       0          +2.4      0      4,246.7      ``final_revision.rst`` 5.5
R36   e81a4fe    fte         routed     +18.2      0          +7.8      0      1,160.4      ``final_revision.rst`` 6
R37   e81a4fe    fte_slice   routed     -4.6       -11.4      +2.9      0      4,254.4      ``final_revision.rst`` 5.5
R38   c73ec29    fte_slice   routed     +1.9       0          +11.5     0      3,262        ``spares.rst`` 2
R38   c73ec29    fte_front   routed     -3.2       -134.7     +4.9      0      8,893        ``spares.rst`` 2
R38   c73ec29    fte         routed     +9.2       0          +8.6      0      n/m          ``spares.rst`` 2
R38   c73ec29    fte_slice*  routed     +3.1       0          +5.6      0      n/m          ``spares.rst`` 2
R38   c73ec29    fte_front*  routed     -0.7       -2.5       +5.4      0      n/m          ``spares.rst`` 2
R38   c73ec29    fte*        routed     +24.9      0          +7.8      0      n/m          ``spares.rst`` 2
R39   94ce9a8    fte_slice   routed     +10.7      0          +11.8     0      3,269        ``spares.rst`` 4
R39   94ce9a8    fte_front   routed     +3.9       0          +6.6      0      8,873        ``spares.rst`` 4
R39   94ce9a8    fte         routed     +24.5      0          +8.2      0      1,184        ``spares.rst`` 4
R39   94ce9a8    fte_slice*  routed     +1.4       0          +3.7      0      4,265        ``spares.rst`` 4
R39   94ce9a8    fte_front*  routed     +2.1       0          +5.5      0      8,966        ``spares.rst`` 4
R39   94ce9a8    fte*        routed     +22.8      0          +8.5      0      1,371        ``spares.rst`` 4
====  =========  ==========  =========  =========  =========  ========  =====  ===========  ==========================

A level marked * is the owner revocation revision's. The runs from R38 on
hold spare cells, and their figures are the flow's with the port budgets
found on the routed tree (``spares.rst``, section 3), except R38's, found
at the clock tree stage. R38 ran the spare cells of commit c73ec29 with
release 1.0's closure steps.

Global-route overflow was looked at once on a trial global route of each
partition during P1, with none seen; it is not part of these runs.

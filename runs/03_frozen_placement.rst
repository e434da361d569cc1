====================================
Run 03: Placement of the Frozen RTL
====================================

1 Setting
=========

Commit c6c315d, with the reset stages folded ahead of the handshake gates, was taken from synthesis through placement
repair with the committed flow (``make place BUILD=build/flow2``, four threads).

2 Result
========

The outline and the placed figures are given below.

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
standard cells with scan flops             9,093.3 um2
core                                       237.924 x 158.490 um
die                                        240.084 x 160.650 um, 38,569.5 um2
starting utilization, aspect ratio         53.04%, 1.501
placed standard cells, taps excluded       65,807 (2,618 SLVT, 4.0%)
worst setup slack at SS                    -30.4 ps
total negative slack                       -632 ps
worst hold slack at FF, ideal clocks       -10.9 ps
=========================================  =====================================

The ports ``rst_n``, ``smp_ready`` and ``hist_valid`` no longer appear among the failing paths. The worst path now runs
from a lane's sum select register into the first stage of the output rounding::

    Startpoint: g_lane[0].u_lane.sum_sel_q$_DFF_P_
    Endpoint: u_output.g_phase[2].stage1_q[43]$_DFF_P_
    -30.38   slack (VIOLATED)

It is within the placement target of -50 ps. The lane's sum leaves through a 2:1 multiplexer on its select register
rather than from a register of its own, and crosses from the middle band to the output stage in the south-east. A
register after the multiplexer would add one cycle of latency (105 to 106 cycles against 112) and is the RTL change to make
if routed timing needs it.

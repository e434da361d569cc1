====================================================
Run 04: First Clock Tree, Global and Detailed Route
====================================================

1 Setting
=========

The placed database of run 02.5 (commit 1d7f9fe, RTL of c9aebd7) was taken on with the committed clock-tree scripts:
the tree builder with BUFx12 LVT buffers and M5 clock wires, the twelve SRAM clock pins taken off the tree and hung on the
nearest ungated register leaf afterwards, the SDC read again with ``clock_tree_built`` set, and timing repair in both
corners with a 5 ps hold margin. Global routing, its repair and antenna repair followed, then detailed routing on eight
threads.

2 Result
========

The figures at each stage are given below (the flow's own timing, both corners, estimated wires before detailed routing).

===============================  ============  ===============  ===============
Figure                           After tree    After global     Detailed route
                                 and repair    route, repair    iteration 0
===============================  ============  ===============  ===============
worst setup slack                0.0 ps        +1.4 ps          n/a
worst hold slack                 +3.3 ps       +4.2 ps          n/a
hold buffers inserted            7,871         1,395 more       n/a
standard cells, taps excluded    75,615        77,116           77,116
global route overflow            n/a           0 (23.9% use)    n/a
router violations                n/a           n/a              24,530
===============================  ============  ===============  ===============

The router's table after its first pass was::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    EOL                  0      0   1500      0    256      0    171
    Metal Spacing      216      0    616      0   1392      0    258
    Recheck             30      0   3489      0   2339      0    644
    Short                0      2   2414    102    580      8    228
    eolKeepOut           0      0   7944      0    850      0    608

Global routing used M2 at 39%, M3 at 33%, M4 at 32%, M6 at 27%, M5 at 10% and M7 at 1%.

3 Diagnosis
===========

Timing closed at global route, so the miss is in routing alone. Nine in ten violations sit on M2 and M3, most of them end
of line keep-outs and shorts, while M5 and M7 stay nearly empty. Two causes are likely and both are to be read on the
violation map of the next run: pin access in the densest areas (the slice columns at two rows a bit, with the rest of the
logic packed around them), and the global router's layer adjustments, which leave the upper layers unused. The first
optimization iteration ran at about 40 minutes a pass with the count still at 24,530, so the run was stopped; at that rate
it would not have ended within the session.

The tree itself missed the plan: flop arrivals from 306 to 394 ps and SRAM clock pins up to 489 ps at SS (skew 183 ps,
insertion 489 ps, from ``make check-clock-tree`` on the same tree), against 30 ps and 300 ps. The 75 clock gates sit on
the builder's macro tree, the balancer padded the ungated tree with delay buffers, and each SRAM hangs one stage and up to
130 um of wire below a leaf that is already late.

4 Next
======

A new clock-tree post hook removes the builder's delay buffers, gives each SRAM its own chain from the ungated tree, and
balances against measured SS arrivals (trial figures in the clock-tree record). The next route takes that tree, spreads the
slice region and moves global routing onto M5 to M7 by layer adjustments, and is judged at its first detailed-route pass by
its violation map.

5 Not Run
=========

No GDS, no final database and no full sign-off run came out of this run.

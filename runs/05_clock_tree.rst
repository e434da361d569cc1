=============================================
Run 05: Clock Tree Against the Plan's Targets
=============================================

1 Setting
=========

The placed database of run 02.5 was copied into a scratch build and the clock-tree step was run on it alone, one change
at a time, each judged by ``make check-clock-tree`` (SS libraries, ``constraints/func.sdc``, placement parasitics with M5
clock wires, late arrivals with the 5% derate) and by the flow's own slack after repair. The targets are the plan's: 30 ps
of skew and 300 ps of insertion delay at SS.

2 Diagnosis of the First Tree
=============================

The first tree (run 04) gave::

    Registers: 305.9 to 394.0 ps, spread 88.0 ps
    Insertion delay: earliest 305.9 ps, mean 350.4 ps, latest 489.2 ps
    Skew: 183.3 ps

The 75 clock gates sat on the tree builder's macro tree in clusters of up to 168 um, so their clock pins arrived between
165 and 289 ps. The builder's balancer padded the ungated tree with three delay buffers and balanced only the mean of each
gated tree, which left whole gated trees 30 to 60 ps apart. Each SRAM clock buffer hung on the nearest ungated leaf, up to
130 um away and already at 330 to 390 ps. The worst hold endpoint was an SRAM input, clocked 130 ps late against its
address flops, and hold repair inserted 7,871 buffers.

3 Changes and Results
=====================

The changes were SLVT tree buffers (about 50 ps off the latest gated register), clock-gate clusters of 10 sinks within
30 um, no dummy loads, and a new post hook that takes out the builder's delay buffers, gives each SRAM its own chain of tree
buffers from the ungated net, and balances every sink against measured SS arrivals with BUFx2 delay cells (about 25 ps)
and LVT twins of SLVT tree buffers (about 5 ps). The full runs are given below.

=====  ====================================================  ========  ===========  ======  =======  =======  ======
Run    Change                                                Skew      Latest       Hold    Setup    Hold     Cells
                                                             (ps)      sink (ps)    bufs    WNS      WNS
=====  ====================================================  ========  ===========  ======  =======  =======  ======
05.0   committed scripts of run 04                           183.3     489.2        7,871   +1.4     +3.3     75,615
05.1   SLVT buffers, gate clusters, post-hook balance        45.5      348.3        4,770   +0.8     +1.8     72,163
05.2   SRAMs at the early end of the window                  66.8      348.2        4,578   +1.5     +2.1     71,930
05.3   each balance round legalized before it is measured,   25.8      332.0        4,613   +1.5     +3.1     72,284
       tree cells held before repair
05.4   SRAM chains judged on their own                       25.9      332.0        4,627   +1.5     +4.8     72,308
05.5   SRAMs in the registers' window, SRAM-early logic out  26.2      332.1        4,791   +1.3     +2.4     72,419
=====  ====================================================  ========  ===========  ======  =======  =======  ======

In run 05.1 the balance overshot: a BUFx2 in front of a clock gate adds 29 ps rather than 25, and hold repair and its
legalization moved the tree's cells another 7 ps. In run 05.2 the tree came out of the builder in another order, the
broadcast valid register hung alone on an H-tree net at 281 ps, and the coefficient residue registers slowed from 333 to 348
ps when legalization pulled their delay cells apart. A count of the hold endpoints before repair showed that skew, not the
margin, decides most of the hold buffers: repair alone on a tree with 29.4 ps of skew inserted 2,976.

4 State and What Is Open
========================

The committed scripts are those of run 05.5: skew 26.2 ps across all sinks, SRAMs included (plan 30 ps), and the latest sink
at 332.1 ps (plan 300 ps), from placement parasitics only; skew at FF was not checked. Moving the SRAMs 16 to 20 ps earlier
(run 05.4) did not change the hold count (4,613 to 4,627), so that logic was taken out. About 2,050 hold buffers end on scan
inputs and long chains sit in front of SRAM inputs, which need 50 ps of hold; a trial with the kit's HB hold cells allowed
(the don't-use list bars them) gave 2,958 at a 5 ps margin, against 4,882 without them. The tree buffers are SLVT, where
the plan names LVT for clock buffers; SLVT is 5.2% of cells against the 32% limit. Before any balance the latest register
already sits at 331 ps with SLVT buffers (381 ps with LVT), set by the widest gated trees (the sample buffer's next-line gate,
the ingress beat gate, and lane 0, whose gate also clocks control flops 140 um away), so the 300 ps target needs those
registers placed together or their gates duplicated per region. The insertion target stands in ``signoff/pending``.

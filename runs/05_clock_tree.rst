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
=====  ====================================================  ========  ===========  ======  =======  =======  ======

In run 05.1 the balance overshot: a BUFx2 in front of a clock gate adds 29 ps rather than 25, and hold repair and its
legalization moved the tree's cells another 7 ps. In run 05.2 the tree came out of the builder in another order, the
broadcast valid register hung alone on an H-tree net at 281 ps, and the coefficient residue registers slowed from 333 to 348
ps when legalization pulled their delay cells apart. A count of the hold endpoints before repair showed that skew, not the
margin, decides most of the hold buffers: repair alone on a tree with 29.4 ps of skew inserted 2,976.

4 State and What Is Open
========================

Run 05.3 met the skew target (``Skew: 25.8 ps (target 30 ps)``) and kept its figures through the repair, but missed
insertion (``FAIL insertion delay 332.0 ps is over the target of 300 ps``). In it the state SRAMs ended at 322 to 327 ps
instead of 306 to 314 ps, because a delay cell in front of a buffer whose sinks mix registers and an SRAM chain was judged
against the latest register only, so the SRAM inputs kept their hold misses (4,613 buffers against 2,958 on a trial tree).
The committed post hook carries the fix for that and is the version of run 05.4, which had not finished when the session
ended, so no figure is given for it. The natural latest register (the sample buffer's next-line gate, 299 flops over
120 x 60 um, and the lane 0 gate) sits at 325 to 329 ps with SLVT buffers, so the 300 ps target needs those gated trees
split or their gates moved, not more balance. The insertion target stands in ``signoff/pending``.

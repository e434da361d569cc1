================================================
Run 22: Hold Buffers and Cell Set on the Window
================================================

1 Question
==========

Release 1.0's tree step inserts 5,984 hold buffers, and the router's first pass leaves about 20,000 markers, most of them
M2 end-of-line markers made inside the pin access of a few cell families (run 20). This run counts the hold buffers by
the endpoint they delay, and judges two cell-set changes at the tree step and on the routing window of run 20: the kit's
HB hold delay cells freed, and AO221x1, AO221x2, AO32x1 and OA211x2 barred.

2 Method
========

The baseline is run 21's tree database (``make signoff`` of ``11dbda5``, the flow of release 1.0, whose tree step
repeated run 19's figures). The variant ``du2`` is a clean clone of ``11dbda5`` taken to the tree stage with the four
families added to the cells not used (``make cts NUM_CORES=4 DONT_USE=...``). The variant ``hb`` repeats ``du2``'s tree
step (``make redo-4_1_cts``) from the same placement with the HB cells freed, the platform's other ``*xp*`` cells still
barred. ``make hold-classes`` counts the hold buffers of a database by endpoint class. Each tree database then went
through ``make grt-plain``, ``make route-window`` (first pass on the box 100 10 180 70 um, four threads) and ``make
route-markers`` (inner box 110 20 170 60 um), as in run 20. All three window runs used the committed scripts.

3 Hold Buffers
==============

The tree step's hold buffers of run 21 are given below by the endpoint they delay. Every one is a BUFx2 LVT, and a
chain is the row of hold buffers in front of one endpoint group.

====================================  =======  ======  ============
Endpoint class                        Buffers  Chains  Per chain
====================================  =======  ======  ============
scan data inputs                      3,056    2,358   1.30
logic inputs                          1,669    690     2.42
register data inputs                  339      339     1.00
SRAM inputs                           288      190     1.52
scan enable                           1        1       1.00
several classes                       631      353     1.79
total                                 5,984    3,931
====================================  =======  ======  ============

Half of them delay scan data inputs, where the chain neighbour's QN reaches SI over a short wire. A BUFx2 adds a few
picoseconds at FF, so 10 ps of margin and 8 ps of uncertainty take one or two of them. With the HB cells freed the same
step inserted 3,381 (3,272 HB4xp67 and 109 BUFx2), one per chain::

    scan data inputs   2,274    SRAM inputs   230    logic inputs   736    several classes   141    total   3,381

The area after the tree step fell from 21,235 to 21,173 um2 against ``du2``, and the tree and its balance were the same
(396 delay cells, sinks 263.4 to 289.3 ps). No other step chose an HB cell. The 10 ps margin was kept.

4 Routing Window
================

The first pass on the window, inner box only, is given below.

==========================  =========  ==========  ============  ===============
Tree database               Window     Inner box   Per 100 um2   M2 in the box
==========================  =========  ==========  ============  ===============
run 21 (release 1.0 flow)   4,790      2,650       110.4         1,482
``du2``                     3,999      2,280       95.0          1,234
``hb``                      4,005      2,251       93.8          1,212
==========================  =========  ==========  ============  ===============

The baseline equals run 17's window (2,654 in the box), so run 20's comparison holds on release 1.0's own tree; this
closes the baseline that run 20 lost to the out-of-memory killer. With AO221x2 barred as well, synthesis used AO222x2 and
AO32x2 in a few places (30 and 28 instances in the box, 0.93 and 0.43 markers an instance in ``hb``), and the worst rate
fell from 2.29 (AO221x1) to under 1. HB4xp67 does not appear among the families with markers.

5 Result and Open Points
========================

Both changes are in the flow from commit ``98b98b3``: the HB cells are freed, and the four families are barred. Synthesis
area rose 0.8% (19,371 against 19,218 um2) and the tree step's setup slack was +0.8 ps against +4.0 ps, both before
routing. What the window cannot show is the full route's time and its later passes, which the next full run of the flow
gives. The class "logic inputs" holds buffers placed ahead of a gate rather than at a register, so its endpoints are not
yet split further.

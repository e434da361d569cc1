==============================================
Run 23: The Revision Judged at Global Route
==============================================

1 Setting
=========

Run 23 takes the revised RTL of release 1.1 (one interpolator slice, one rounding unit with a pointer queue, the wave
handshake), the frozen outline, the QN pair step and the cell set of run 22 through synthesis, placement, the tree step
and global route with its repair (``make cts`` and ``make redo-5_1_grt``, six threads), beside run 21. Its tree was the
content of commits ``a7251e1`` to ``0876e6e`` together with commit ``98b98b3``'s cell list, in which the HB cells were
free in every step. A first attempt sized the core from the revised netlist (232.416 x 154.980 um) and was stopped at
placement; commit ``2df0faa`` keeps the frozen outline, and the floorplan check failed on that database as it must.

2 Size
======

Synthesis gave 58,945 cells and 18,335.5 um2 (run 21: 67,456 and 19,217.8 um2). The netlist starts at 50.62% of the
frozen core, and the QN pair step flipped 304 flops and removed 608 inverters. The placed database counts as follows, by
the method of plan section 10, against run 21 (release 1.0's flow).

=====================  ==========  ==========
Unit                   Run 21      Run 23
=====================  ==========  ==========
lanes                  25,571      25,760
``u_interp``           6,420       2,341
``u_output``           9,793       5,775
``u_state_store``      5,718       5,899
``u_ring_buffer``      3,541       3,270
``u_sequencer``        2,642       2,551
placed cells           67,052      58,161
=====================  ==========  ==========

The tree step balanced with 333 delay cells and 146 LVT twins (sinks 266.0 to 291.8 ps) and inserted 3,796 hold buffers
(run 21: 5,984), one per chain::

    scan data inputs   2,357    logic inputs   767    several classes   341    SRAM inputs   222    register data   109

Global route had no overflow (649,414 um) and added 200 repair and 251 hold buffers. The database then holds 64,146
cells, against the goal of 66,000 for the final database, and 2,590 inverters sit on a flop's QN (run 21: 3,910).

3 Timing and Port Groups
========================

The repair ended at +1.6 ps of setup on ``hist_valid``. The own check on the global-route database, with wires estimated
from placement (``make check-port-slack PORT_SPEF=placement``), gave::

    PORT-SLACK all    max worst of the mode     5.35 ps
    PORT-SLACK smp    max to   ports     8.92 ps
    PORT-SLACK hist   max from ports    14.41 ps
    PORT-SLACK hist   max to   ports     5.35 ps
    PORT-SLACK bcast  max from ports   177.04 ps
    PORT-SLACK scan   max to   ports   227.07 ps

The worst path runs from ``rst_n`` through its input buffer, an AND2 and one buffer to ``hist_valid``::

    17.8   598.6 v rst_n (in)
    49.6   648.2 v input726/Y (HB2xp67_ASAP7_75t_SL)
    29.2   677.4 v place15297/Y (BUFx3_ASAP7_75t_L)
    30.3   707.7 v _098610_/Y (AND2x2_ASAP7_75t_L)
    34.6   742.4 v place6990/Y (BUFx10_ASAP7_75t_L)
           5.4   slack (MET)

With the HB cells free in every step, port buffering took them as plain buffers: 418 input and 257 output buffers are
HB3xp67 or HB2xp67, where run 21 has BUFx2. The input buffer of ``rst_n`` alone costs 49.6 ps. Commit ``6fdfd64`` keeps
the HB cells barred and frees them only around the tree step's hold repair, which is what run 22 judged. The
``hist_ready`` path (14.4 ps here) carries the same kind of input buffer.

4 Open
======

Run 24 is the full ``make signoff`` of ``6fdfd64``, which gives the port groups with BUFx2 port buffers on extracted
wires. This run made no detailed route and no sign-off run.

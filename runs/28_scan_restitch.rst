=================================================
Run 28: Scan Chains Stitched Along the Clock Tree
=================================================

1 Question
==========

Run 25's final database holds 3,842 hold buffers, and 2,436 of them sit in front of scan data inputs (``make
hold-classes``). In functional mode each of them switches with the data of the flop before it, and together they are
about 4% of the placed cells. This run finds why the scan hops need them and judges a second stitch of the chains
after the tree is built (commit ``87ebb30``) on the tree step and global route.

2 Diagnosis
===========

``make scan-hops`` traces every scan data input back to the QN that launches it and reads the hold check of the hop at
FF: the capture clock (late) less the launch clock (early) less the reconvergence credit, the hold time of SI and the
clock-to-QN. The need is the delay that the hop must add after QN to meet the check with the flow's margin of 10 ps. On
run 25's eco database with its extracted wires the hops split as follows by where the two clock paths part.

==============================================  ======  ============  =========  =========  ===========  ========
Clock relation of the two flops                 Hops    With a hold   Skew (ps)  Hold time  Clock-to-QN  Need
                                                        buffer                   (ps)       (ps)         (ps)
==============================================  ======  ============  =========  =========  ===========  ========
same clock net                                  2,004   0             +0.2       4.5        33.1         -10.4
different nets below one clock gate             1,369   1             +2.1       4.3        32.5         -8.1
different nets, with a hold buffer              2,705   2,705         +14.8      4.8        30.1         +7.5
different nets, no hold buffer                  2,915   0             +7.6       4.2        35.4         -5.5
==============================================  ======  ============  =========  =========  ===========  ========

Values are means. The 8 hops from the scan input ports are left out. The hold requirement is the hold time (about
4.8 ps), the 8 ps of hold uncertainty and the flow's 10 ps margin, 22.8 ps in all, against 30 to 35 ps of clock-to-QN,
so a hop meets it with up to about 7 to 12 ps of skew. Within one clock net the skew is under 2.1 ps and no hop needed a
buffer. Between nets the derate on the clock paths below the common point adds about 16% of their delay at FF after
reconvergence credit (fitted on the 8,993 hops of run 25's tree database, with a standard deviation of 0.46 ps), and the buffered hops saw
14.8 ps of skew on average (2.8 to 44.2 ps). Of the 2,706 buffered hops, 1,820 part at the clock port (626, between the
``clk_regs`` tree and the main tree) or at a tree buffer of the top three levels. One HB4xp67 adds about 36 ps
where 7.5 ps was needed on average. A hop on run 25's tree database reads::

    153.535 ^ g_lane[2].u_lane.product_sum_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    186.506 v g_lane[2].u_lane.product_sum_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    224.710 v hold16896/Y (HB4xp67_ASAP7_75t_L)
    ...
    177.668 ^ g_lane[2].u_lane.acc0_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -9.657 176.011   clock reconvergence pessimism
     43.835   slack (MET)

The cause is the order. The first stitch runs before the tree exists, through vertical strips of flops, and 78% of
its hops join two clock nets.

3 Fix
=====

``flow/scan_restitch.tcl`` stitches the chains again in the tree step, after the balance and before timing repair, so
that repair and hold repair see the new chains. Plan section 9 gives its rules. The first stitch after global placement
stays, so that placement, its repair and the checks of the placed database see whole chains, and its scan port buffers
are kept. On run 25's placement the second stitch reports::

    [INFO FLW-1161] Scan chains stitched along the tree: 220 blocks, 7861 of 8993 hops within one clock net, 485 to a later clock at FF, 0 buffers removed.

4 Trial
=======

Run 25's ``3_place.odb`` and ``3_place.sdc`` were taken through the tree step (``make redo-cts NUM_CORES=4``) and global
route with its repair (``make redo-5_1_grt NUM_CORES=4``) with commit ``87ebb30``. The tree step without the new line
at four threads gave a database equal to run 25's (the same sha1), so run 25's databases are the baseline. The figures
below come from the stage logs, ``make hold-classes``, ``make check-clock-tree`` and a timing of ``func.sdc`` and
``shift.sdc`` at SS (setup) and FF (hold), with wires from placement at the tree step and from global routing at global
route.

==============================================  ================  ================  ================  ================
Figure                                          Run 25, tree      Run 28, tree      Run 25, global    Run 28, global
                                                step              step              route             route
==============================================  ================  ================  ================  ================
hold buffers                                    3,635             1,279             3,842             1,389
on scan data inputs                             2,311             28                2,436             33
on register data inputs                         104               227               126               279
on logic inputs                                 716               788               772               841
on several classes                              272               6                 276               6
cells (taps, fill and macros excluded)          63,871            61,515            64,184            61,728
design area                                     20,145 um2        19,904 um2        20,183 um2        19,934 um2
worst setup, flow SDC, end of repair            +0.02 ps          +0.02 ps          +0.44 ps          +0.41 ps
worst setup, ``func``                           +17.11 ps         +0.99 ps          +2.49 ps          +4.43 ps
worst hold, ``func``                            +9.84 ps          +10.03 ps         +10.00 ps         +10.02 ps
worst setup and hold, ``shift``                 6,758 / 10.05 ps  6,713 / 11.15 ps  6,758 / 10.05 ps  6,726 / 11.15 ps
skew, own check, placement wires                25.7 ps           25.7 ps           25.7 ps           25.7 ps
global route overflow, wire length              n/a               n/a               0, 644,979 um     0, 641,570 um
``scan_*`` to ports, ``func``, placement wires  n/a               n/a               193.9 ps          183.2 ps
==============================================  ================  ================  ================  ================

The shift figures at global route use placement wires. The tree step saw 1,240 hold violations against 3,781 and took
365 s (run 25: 397 s at eight threads). The tree is unchanged, 7,861 of 8,993 hops now stay within one clock net, and
the 36 scan hops that still have a hold buffer at global route see 17.3 ps of skew on average.

The worst ``func`` path at the tree step is the one that run 25 signed off at +12.6 ps, from ``g_lane[0]``'s
``sum_sel_q`` into ``u_output.stage1_sum_q[47]``. In run 25 the path read -11.5 ps before repair (flow SDC), and repair
gave ``_051960_`` an INVx3, which left +17.1 ps. In this run the path was not among the two endpoints that failed before
repair, so repair kept the INVx2, and it reads +0.99 ps. The repair after global route gives it the INVx3
as well, and with the wires of global routing ``func`` reads +4.43 ps against +2.49 ps for run 25, so no setup is lost
at that stage.

5 Checks
========

``make check-scan-hold`` failed on run 25's eco database as it must::

    FAIL 2436 of 3842 hold buffers are in front of scan data inputs, the limit is 600

and passed on the global-route database of this run (33 of 1,389). ``make test-check-scan-hold`` on that database
failed its three bad inputs as it must (601 planted buffers, 634 counted; a table without the scan row; a count that is
not a number). ``make check-scan-shift`` on the global-route database traced eight chains (1,125 flops each, 1,126 in
chain 7) and shifted them with no wrong bit, and ``make check-floorplan`` with run 25's floorplan traced the same
lengths and passed.

6 Open
======

Detailed route, extraction, the ECO round and sign-off were not run, so the count in the final database, the routed
setup and hold figures and the power saved are not measured. Run 25 added 125 hold buffers on scan data inputs between
the tree step and its final database, where this run added 5 up to global route. The next full ``make signoff`` gives
them, and ``check-scan-hold`` runs in ``check-layout``.

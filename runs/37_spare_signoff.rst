=====================================================
Run 37: First Clean Build with Spares, Clock Too Late
=====================================================

1 Setting
=========

Run 37 is ``make signoff NUM_CORES=8`` from a clean clone of ``bda90b9``, the first full build with the spare
clusters of Design Plan section 13 (48 clusters, SDFHx1 spare flops joined to leaf nets after the tree builder). It
ran from 06:00 to 08:53, beside run 38 and a CI run. Detailed routing ended with 0 violations after the same pass
pattern as run 34 (16,006, then 2,165, down to 13 and 0). The committed views and ``runs/signoff.csv`` were still
release 1.2's, with ``rebuilt`` and ``record`` on the pending list.

2 Sign-off and Own Checks
=========================

Sign-off ended ``SIGNOFF FAIL fdl_unit (not signed off): 28 passed; failed: record; open: rebuilt``. ``record``
failed on its own pending row (``nothing fails under the pending row fdl_unit:record: remove the row``): the figures
stayed within the record's margin of release 1.2's. Every timing, layout, deck and function
check passed. ``signoff run --record`` on the same build, with run 37's views copied into a working tree, ended
``SIGNOFF PASS fdl_unit: 29 passed``. Neither the views nor that record were committed, for the reason below. The
figures against release 1.2 are given below.

===========================================  ================  ================
Figure                                       Run 34            Run 37
===========================================  ================  ================
placed cells (sign-off)                      61,150            62,378
placed cells without spares (own count)      61,150            61,658
spares, clusters and cells                   0                 48 and 720
largest reach to a spare of any function     n/a               18.6 um
setup slack, ``func`` at SS                  +12.53 ps         +16.29 ps
hold slack at FF                             +5.19 ps          +4.91 ps
workload power at TT                         57.54 mW          57.58 mW
wire length                                  530,120 um        530,854 um
hold buffers in front of scan data inputs    48                72 of 1,671
clock registers at SS (own check)            267.3 to 292.1    303.0 to 335.1
===========================================  ================  ================

``make check-clock-tree`` failed, and ``make check-layout`` stopped there, so the port-group check was not run::

    Registers:       303.0 to 335.1 ps, spread 32.1 ps
    Latest sink:     u_state_store.g_input[3].input_q[18]$_DFF_P_/CLK
    FAIL insertion delay 335.1 ps is over the target of 300 ps
    FAIL skew 32.1 ps is over the target of 30 ps

Scan shift through all eight chains, the scan hold buffers, slices, SLVT share (5.06%) and ``make check-spares`` on
the eco database passed.

3 Cause, as Far as Read
=======================

The late registers are there before the ECO round. On the flow's final database the own check reads 256.0 to
335.1 ps, with ``g_lane[5].u_lane.acc0_q[0]`` latest, where the tree step had estimated 271.3 to 297.5 ps. The ECO
round's clock step then slowed every early branch to within its 25 ps window below the latest register, which moved
the whole tree late::

    ECO-CLOCK before: registers 256.0 to 335.1 ps (spread 79.1), SRAM pins 267.4 to 290.8 ps, all sinks 256.0 to 335.1 ps (skew 79.1)
    ECO-CLOCK round 7, 12 swaps: registers 303.0 to 335.1 ps (spread 32.1), SRAM pins 312.6 to 325.7 ps, all sinks 303.0 to 335.1 ps (skew 32.1)

Run 34's final database read 258.5 to 292.2 ps before the same step. Which registers arrive after 300 ps, and on
which leaf nets, was not found in this session: a probe that lists them crashed in OpenSTA twice. The balance's 531
delay cells (run 36) and the spare flops on leaf nets are the two changes to the tree against run 34, and neither is
shown to be the cause.

4 Next
======

List the registers after 300 ps on the final database, with their leaf nets and whether a spare flop shares them,
before any setting is tried. The ECO round's clock step must also not follow a few late outliers: a window set
against the latest register lets one late sink pull the whole tree past the 300 ps bar.

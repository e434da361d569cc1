=============================================
Run 24: First Full Sign-Off of the Revision
=============================================

1 Setting
=========

Run 24 is ``make signoff NUM_CORES=8`` from a clean clone of ``6fdfd64``, the revised RTL of release 1.1 with the QN
pair step, the HB cells freed for the tree step's hold repair alone and the four cell families barred. It started at
23:54 UTC and ended in 2 h 22 min (26.3 GB at most), beside run 21's last 34 minutes (seven threads), two CI runs and
analysis runs of one or two threads. The detailed-route step took 1 h 26 min. The router's markers after each pass::

    16,059   1,807   1,339   67   22   6   6   0        (run 21: 20,038   2,944   2,165   79   10   9   9   0)

2 Result
========

The make's ``signoff run`` ended ``SIGNOFF FAIL fdl_unit: 27 passed; failed: rtl, rebuilt, record``. The goals passed,
among them both targets of release 1.1. The figures are given below against run 21 (release 1.0).

====================================  ======================  ======================
Figure                                Run 21                  Run 24
====================================  ======================  ======================
placed cells (goal at most 66,000)    75,886                  64,627
power at TT (goal at most 89.0 mW)    91.44 mW                88.26 mW
clock tree, registers, combinational  8.57, 8.41, 11.08 mW    7.08, 6.92, 10.88 mW
macros (30 mW of it fixed)            63.37 mW                63.37 mW
setup slack, ``func`` and ``shift``   +4.08 ps, +6.69 ns      +17.07 ps, +6.71 ns
hold slack, FF, TT, SS                +5.46, +13.6, +18.7 ps  +4.86, +14.8, +18.1 ps
IR drop, VDD                          2.11%                   2.11%
clock skew (sign-off)                 28.4 ps                 26.0 ps
registers                             9,476                   9,001
wire length                           596,566 um              534,056 um
hold buffers                          6,378                   3,997
latency, lines per timestep           105, 8                  109, 8
====================================  ======================  ======================

``rebuilt`` and ``record`` failed because the committed views and ``runs/signoff.csv`` are release 1.0's. ``rtl``
failed: 2,182 of 9,072 registers' next states differ from the RTL, and every difference comes through registers that the
QN pair step renamed. Sign-off reports 81 registers of the RTL without a partner (``u_output.current_q[63]`` and others)
and 17 of the netlist (``u_output.current_q_n[16]`` and others). On run 21's netlist the same step passed ``rtl`` and
``equiv``, so the renamed bits of the new output stage are not paired; ``equiv`` (netlist against synthesis) passed here.

3 Own Checks
============

Scan shift through all eight chains (1,125 or 1,126 flops each), slice, SLVT, clock tree (skew 26.0 ps on the ECO
round's extraction), floorplan and the four-state check passed. The port-group check in this commit stopped on the
parasitic annotation summary, a fault of the script that ``299c0f4`` had not yet fixed; the fixed script on this run's
eco database gives::

    PORT-SLACK all    max worst of the mode    17.07 ps
    PORT-SLACK smp    max to   ports    28.56 ps
    PORT-SLACK hist   max to   ports    35.59 ps
    PORT-SLACK hist   max from ports    66.64 ps
    PORT-SLACK bcast  max from ports   213.48 ps
    PORT-SLACK scan   max to   ports   208.27 ps

``hist_ready`` now has 66.6 ps against 4.1 ps in release 1.0. The ``smp_*`` group misses the 30 ps bar by 1.4 ps on the
reset path into the handshake, whose output buffer is a BUFx2 (52.4 ps)::

     18.8  591.6 ^ rst_n (in)
     34.6  626.2 ^ input726/Y (BUFx2_ASAP7_75t_L)
     32.0  658.3 ^ _098623_/Y (AND2x2_ASAP7_75t_L)
     52.4  710.6 ^ output1230/Y (BUFx2_ASAP7_75t_L)
      3.7  714.3 ^ smp_ready (out)
           28.6   slack (MET)

4 Open
======

- ``rtl``: the QN pair step's renamed flops in the output stage, to be paired ([[retimed]] with a reason, or a rename
  that keeps each bit's partner) and shown on a full run.
- The ``smp_*`` port group at 28.6 ps against 30 ps: the output buffer of ``smp_ready`` (and ``hist_valid``) is the
  first attempt's cause.
- Views and ``runs/signoff.csv`` are release 1.0's until a release run of 1.1.

=====================================================
Run 41: Layout of the Ring Close of Release 1.2.2
=====================================================

1 Setting
=========

Run 41 is ``make signoff NUM_CORES=8`` from a clean clone of ``91d3988``. It holds the RTL in which a timestep whose
last active line is not processed is closed through the ring buffer (Design Plan, sections 6 and 7), with the flow,
constraints and ECO round of release 1.2.1. It ran from 22:58 to 02:00 (3 h 02 min), beside CI runs, RTL sign-off
checks and scratch bench runs. Global routing took 28 min on one thread. Detailed routing took 1 h 33 min at 34.5 GB,
with 16,204 violations after the first pass, 2,177 after the second, 11 from the fifth to the stubborn-tile passes and
0 at the end.

Two earlier starts of the same run, at ``f6f9df6`` and ``70c807f``, were stopped in placement and at the tree step when
review found faults in those revisions (Yellowtail-FDL Design Review, section 4).

2 Results
=========

The sign-off of ``make signoff`` ended ``SIGNOFF FAIL fdl_unit (not signed off): 29 passed; failed: rebuilt; not
applicable: frozen, antenna, levels, faults``. Only the comparison with the committed views failed, which were release
1.2.1's::

    fail views/fdl_unit_ss.lib: 2765 entries differ from build/flow/views/fdl_unit_ss.lib ...
    fail views/fdl_unit_ff.lib: 2798 entries differ from build/flow/views/fdl_unit_ff.lib ...

The LEF was equal. The record check passed against release 1.2.1's figures. Every own check passed: the views' SPEF
against sign-off's parasitics, scan shift through all eight chains, scan hold, slices, SLVT, the clock tree, the port
groups at SS and FF, the spares, the floorplan and the four-state check::

    SCAN HOLD PASS: 44 of 1309 hold buffers in front of scan data inputs, limit 600
    PORT-SLACK hist   max from ports    47.20 ps
    PORT-SLACK PASSED: every port group at 30 ps or more
    ECO-CLOCK round 3, 4 swaps: registers 272.4 to 297.8 ps (spread 25.3), SRAM pins 275.6 to 290.5 ps, ...

With run 41's LEF and Liberty views committed, ``signoff run --record`` on its build ended ``SIGNOFF PASS fdl_unit: 29
passed; not applicable: frozen, antenna, levels, faults, record`` and wrote the rows of ``runs/signoff.csv``.
``signoff run --release`` on the same build, with those rows committed (``beae248``), ended
``SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults``.

The figures of run 41 are given below against those of run 40 (release 1.2.1).

=========================================  =================  =================
Figure                                     Run 40             Run 41
=========================================  =================  =================
placed cells (sign-off)                    61,629             61,708
placed cells without spares (own count)    60,909             60,973
spare clusters, reach                      48, 19.3 um        49, 19.2 um
setup slack, ``func`` at SS                +8.63 ps           +9.21 ps
setup slack, ``shift`` at SS               +6.10 ns           +6.01 ns
hold slack at FF                           +2.41 ps           +5.15 ps
workload power at TT                       57.51 mW           57.51 mW
static IR drop, VDD                        0.86%              0.79%
clock registers at SS (own check)          270.9 to 296.0     272.4 to 297.8
clock skew at SS (own check)               25.1 ps            25.3 ps
worst port group at SS                     ``hist_*`` 47.51   ``hist_*`` 47.20
scan flops, scan hold buffers              9,011, 52 of       9,006, 44 of
                                           1,235              1,309
timed endpoints, exceptions                48,820, 1          48,831, 1
line latency, lines per timestep           109, 8             109, 8
=========================================  =================  =================

The ECO round's clock step brought the registers from 252.4 to 297.4 ps (spread 45.0 ps) to 272.4 to 297.8 ps in
three rounds of buffer swaps, and its threshold-voltage step made one swap in ``func`` and none in ``shift``. The
worst clock pin slew at TT rose from 22.7 ps to 40.0 ps, at ``u_bcast_pipe.stage2_valid_q``, under the bar of 60 ps.
Its cause was not looked into.

3 Mutants at the Release Bar
============================

The mutant check of run 41 and of the ``--record`` run caught 28 of 30 over all modules and 20 of 20 in control logic.
At a release only the locked bench counts. In the release run mutant 16 was set aside by the rule for RAM pins and
redrawn, and the locked bench caught 26 of 30 (86.7%, bar 26), with mutants 0, 14, 18 and 19 left. Mutant 14 is
caught only by the clock gate bench, as in release 1.2.1, and mutant 19 (``flush_end`` held at 0) only by the
turnaround bench (Yellowtail-FDL Verification, section 3.3). The bar is met with no mutant to spare.

4 Not Done
==========

The layout has no clean repeat. The views were built once, by this run, and no rebuild from a clean clone has been
compared with them.

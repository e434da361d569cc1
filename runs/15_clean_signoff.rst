=====================================================
Run 15: Clean Rebuild with the ECO Round and Sign-Off
=====================================================

1 Setting
=========

Run 15 is ``make signoff NUM_CORES=8`` from a clean clone of commit ``4c2aaa8`` (the hold margins and wire limit of
``e10f60d``, as in run 12), started on an idle machine. The make was stopped once its GDS was written, before the
old target's views and sign-off run. The ECO round, the views and the sign-off then ran on the same build with the
flow of commit ``6309d99``, whose ``make signoff`` differs only in these later steps: between the two commits no file
that the flow's stages read changed (the RTL, ``flow/config.mk``, the constraints and the stage hooks are equal),
``flow/eco_vt.tcl`` is new, and the ``signoff`` target now runs the round. The steps were::

    make signoff NUM_CORES=8                  # commit 4c2aaa8, stopped after 6_final.gds
    make eco-vt eco-final                     # commit 6309d99, on the same build
    make views VIEWS_VARIANT=eco
    signoff run signoff/fdl_unit.toml -D build=<run 15>/flow -D variant=eco --record --out build/signoff/run15
    make check-layout check-floorplan xcheck  # on the eco database

The views of the result were copied to ``views/`` before the sign-off run, and the pending rows of slack and
electrical were taken out, since the round's timer showed nothing under them.

2 Flow
======

The stages up to the tree gave the figures of run 12 again (6,208 hold buffers after the tree, 340 repair buffers and
561 hold buffers at global route, no overflow), so the flow repeats at eight threads. The table below gives the times.

==============================  ================  ==========================================
Stage                           Elapsed           Note
==============================  ================  ==========================================
synthesis                       4 min 37 s
floorplan                       about 3 min       four steps
placement                       about 20 min      global 9 min, repair 4 min, detailed 6 min
clock tree                      14 min 13 s       75 gates, 31 split into 128 copies
global route                    20 min 20 s
detailed route                  3 h 57 min        28.5 GB peak
fill, final report, GDS         about 8 min
==============================  ================  ==========================================

Synthesis to GDS took 5 h 11 min. Run 16's sign-off run and a CI check ran beside the first two passes of the
detailed route, which took 55 min and 73 min against run 08's 32 and 53. The router's passes gave::

    pin access 7 min 42 s
    pass 0: 20,312   pass 1: 2,887   pass 2: 1,947   pass 3: 54   passes 4 and 5: 8   stubborn pass 6: 0

After pass 1, 975 of the 2,887 markers were M2 end-of-line keep-out, as in run 08 (1,041 of 2,757). The last eight
were M3 spacing between signal wires and supply shapes, and the stubborn-tile pass cleared them in about 20 minutes.

3 ECO Round
===========

The round's timer read the base database at -0.12 ps of setup on one endpoint (``u_output.entry_q[2][9]``) and hold at
+5.59 ps, so the hold step had nothing to do, and the setup step (commit ``48334b5``) gave seven buffers on the
history output paths their SLVT twins::

    ECO-VT func before: setup WNS -0.12 ps, hold WNS 5.59 ps, setup endpoints failing 1, hold endpoints failing 0
    ECO-VT func setup round 1, 7 swaps: setup WNS 5.14 ps, hold WNS 5.59 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO-VT func after, 8 swaps, 0 undone: setup WNS 5.14 ps, hold WNS 5.59 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO-VT shift after, 0 swaps, 0 undone: setup WNS 6768.17 ps, hold WNS 8.31 ps, setup endpoints failing 0, hold endpoints failing 0

The eighth swap gave the driver of a scan-enable branch (``fanout21955``) its SLVT twin for slew. The first attempt
stopped in the slew step on a driver that ``findInst`` did not resolve by name; commit ``6309d99`` maps cells through
the timer, and the round was run again from the start. Round, final report and GDS took 16 minutes.

4 Sign-Off
==========

The sign-off run ended (20 min 23 s)::

    PASS  electrical   13 of 13 items passed, 315 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1115 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_unit: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are given below, against run 08 and its ECO round (run 16).

==========================================  =====================  =====================
Figure                                      Run 16 (ECO of 08)     Run 15 (with ECO)
==========================================  =====================  =====================
setup slack, func, SS                       +11.36 ps              +8.95 ps
hold slack, FF / TT / SS                    +1.51 / +5.67 / +7.64  +5.59 / +10.7 / +18.6
setup slack, shift, SS                      +6.69 ns               +6.70 ns
pins over the 320 ps slew limit             0                      0
DRC violations, router markers              0, 0                   0, 0
IR drop, worst rail                         2.11%                  2.11%
power, workload at TT                       90.62 mW               91.98 mW (63.37 in the macros)
mean clock arrival, SS / TT / FF            298.6 / 226.6 / 186.4  259.9 / 198.6 / 164.9 ps
clock skew (sign-off)                       40.3 ps                32.0 ps
skew of the port registers                  18.4 ps                15.3 ps
placed cells                                not read               76,551
utilization                                 55.7%                  56.3%
routed wire length                          602,788 um             610,649 um
==========================================  =====================  =====================

5 Own Checks
============

On the eco database: scan shift through all eight chains passed (``SCAN SHIFT PASS``), and so did the slice check,
the SLVT share (4.94%, 3,780 of 76,551 cells, no RVT), the floorplan check with the pin order and the four-state reset
check. The clock-tree check failed::

    Registers:       258.1 to 293.2 ps, spread 35.1 ps
    Insertion delay: earliest 258.1 ps, mean 278.3 ps, latest 322.9 ps (target 300 ps)
    Skew:            64.7 ps (target 30 ps)
    Latest sink:     u_state_store.state_ram_3.u_macro/rclk

At global route the same tree passed (latest 298.3 ps, skew 29.8 ps, run 12). Once routed and extracted, the
registers spread 35.1 ps and stay under 300 ps, while the SRAM clock chains end later: ``state_ram_3`` at 322.9 ps
(four buffers) and the coefficient SRAM at 305.5 ps, the other six between 275.5 and 282.8 ps. The balance is done on
placement parasitics with the clock wires taken as M5, so the routed clock wires, not the tree's structure, move the
late sinks; this was not traced further.

6 Findings
==========

- The current flow, run from a clean clone, routes to 0 markers and, with the ECO round, passes every sign-off check.
  The block's timing closes with seven SLVT twins and no added cell.
- The clock tree misses the plan's targets on the routed database, by its SRAM clock chains (322.9 ps) and by the
  registers' spread (35.1 ps). The figures of the three tree attempts on routed databases are run 06 (335.3 ps, 31.2
  ps, the reworked tree of run 05), run 08 (342.1 ps, 42.5 ps, with the repair limits) and run 15 (322.9 ps, 64.7 ps;
  registers alone 293.2 ps and 35.1 ps, with the gate copies of run 10).
- Detailed routing is most of the build (3 h 57 min of 5 h 11 min), with the same M2 end-of-line markers as runs 06
  and 08; its cause was not removed.

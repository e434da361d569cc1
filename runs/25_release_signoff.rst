=================================
Run 25: Release 1.1 Sign-Off Run
=================================

1 Setting
=========

Run 25 is ``make signoff NUM_CORES=8`` from a clean clone of ``ad7d368``. Against run 24 (``6fdfd64``) it changes two
things, both found on run 24's reports:

- The QN pair step (``flow/qn_pairs.tcl``) leaves a flop whose old Q net has only a number. Sign-off's comparison with
  the RTL pairs a flipped flop with its register through the name of the net that QN drives, and nine bits of
  ``u_output.current_q`` had been flipped with numbered nets. They lost their partners, and ``rtl`` failed on the 2,182
  registers behind them. The step now flips 295 flops and removes 590 inverters (304 and 608 before). Before the run,
  ``signoff run --only rtl`` on run 24's synthesized netlist after the changed step passed (28,888 compare points, 3 of
  them on random cycles), as it did on the netlist without the step.
- The flow SDC gives every output 40 ps more outside the block than the sign-off modes do. The ``smp_*`` group had
  missed the 30 ps bar on the path from ``rst_n`` through one AND gate into ``smp_ready``, where repair had judged the
  path met and left a BUFx2 output buffer. On run 24's tree database that path reads -17.1 ps with the flow SDC, so
  repair now works on it.

At global route, the port-group check with placement parasitics gave ``smp_*`` 43.1 ps and ``hist_*`` 47.2 ps (22.9 and
28.8 ps on run 24's global-route database). The run started at 03:14 UTC and ended in 2 h 24 min (27.2 GB at most),
beside a CI run of 9 minutes and small analysis sessions. The detailed-route step took 1 h 29 min, with these markers
after each pass::

    15,705   1,747   1,203   39   5   5   0        (run 24: 16,059   1,807   1,339   67   22   6   6   0)

2 Result
========

The make's ``signoff run`` ended ``SIGNOFF OPEN fdl_unit (not signed off): 28 passed; open: rebuilt, record``. ``rtl``
passed (28,891 compare points, 2 on random cycles). ``rebuilt`` and ``record`` were open because the committed views and
``runs/signoff.csv`` were still release 1.0's. With run 25's LEF and Liberty views in ``views/`` and those two pending
rows dropped, ``signoff run --record`` on its build ended ``SIGNOFF PASS fdl_unit: 29 passed`` (``record`` is not
compared in the run that writes it). These files and the figures it wrote were committed as ``3d091e6``, and
``signoff run --release`` at that commit on the same build ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are given below against run 21 (release 1.0) and run 24.

====================================  ======================  ======================  ======================
Figure                                Run 21                  Run 24                  Run 25
====================================  ======================  ======================  ======================
placed cells (goal at most 66,000)    75,886                  64,627                  64,184
power at TT (goal at most 89.0 mW)    91.44 mW                88.26 mW                88.09 mW
clock tree, registers, combinational  8.57, 8.41, 11.08 mW    7.08, 6.92, 10.88 mW    7.01, 6.92, 10.80 mW
macros (30 mW of it fixed)            63.37 mW                63.37 mW                63.37 mW
setup slack, ``func`` and ``shift``   +4.08 ps, +6.69 ns      +17.07 ps, +6.71 ns     +12.60 ps, +6.71 ns
hold slack, FF, TT, SS                +5.46, +13.6, +18.7 ps  +4.86, +14.8, +18.1 ps  +4.77, +12.2, +12.4 ps
worst port group at SS (bar 30 ps)    4.1 ps (``hist_*``)     28.6 ps (``smp_*``)     44.5 ps (``smp_*``)
IR drop, VDD and VSS                  2.11%, 1.75%            2.11%                   2.11%, 1.75%
clock skew (sign-off)                 28.4 ps                 26.0 ps                 26.9 ps
registers                             9,476                   9,001                   9,001
hold buffers                          6,378                   3,997                   3,842
wire length                           596,566 um              534,056 um              535,300 um
SLVT share                            4.95%                   5.08%                   5.10%
latency, lines per timestep           105, 8                  109, 8                  109, 8
====================================  ======================  ======================  ======================

The worst setup path of ``func`` at SS runs from a lane's sum select through two OR4 gates and two placement buffers
into the rounding unit's first sum register (+12.6 ps). It is the rounding unit's select logic, not a port::

     73.8  350.8 v g_lane[0].u_lane.sum_sel_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     51.2  402.0 v place13157/Y (BUFx5_ASAP7_75t_L)
     71.5  473.5 v _051957_/Y (OR4x1_ASAP7_75t_SL)
     83.1  556.7 v _051958_/Y (OR4x1_ASAP7_75t_SL)
     71.1  627.7 ^ _051960_/Y (INVx3_ASAP7_75t_SL)
     93.2  720.9 ^ place10560/Y (BUFx2_ASAP7_75t_SL)
      ...
      0.1 1174.1 v u_output.stage1_sum_q[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           12.6   slack (MET)

The worst hold path at FF is a scan hop from a state-store input register into a broadcast stage register (+4.8 ps),
which has no hold buffer: QN drives the next flop's scan input directly, with 4.2 ps of wire delay.

3 Own Checks
============

Scan shift through all eight chains (1,125 flops in chains 0 to 6, 1,126 in chain 7), slice (3,398 sliced flops, 142 in
the interpolator's one slice), SLVT (5.10%), clock tree (skew 26.3 ps, latest sink 283.6 ps against 300 ps), the
floorplan check, the views' read-back and SPEF checks and the four-state check passed. The port-group check gave::

    PORT-SLACK all    max worst of the mode    12.60 ps
    PORT-SLACK smp    max from ports   218.50 ps
    PORT-SLACK smp    max to   ports    44.54 ps
    PORT-SLACK hist   max from ports    68.01 ps
    PORT-SLACK hist   max to   ports    54.32 ps
    PORT-SLACK bcast  max from ports   221.01 ps
    PORT-SLACK bcast  max to   ports   378.86 ps
    PORT-SLACK scan   max from ports   256.10 ps
    PORT-SLACK scan   max to   ports   209.34 ps
    PORT-SLACK PASSED: every port group at 30 ps or more

Repair sized the two handshake output buffers (BUFx6f on ``smp_ready``, BUFx3 on ``hist_valid``)::

     18.9  592.1 ^ rst_n (in)
     33.6  625.7 ^ input726/Y (BUFx2_ASAP7_75t_L)
     35.7  661.5 ^ _098623_/Y (AND2x2_ASAP7_75t_L)
     34.2  695.6 ^ place6365/Y (BUFx6f_ASAP7_75t_L)
      3.1  698.7 ^ smp_ready (out)
           44.5   slack (MET)

The hold buffers by class (``make hold-classes`` on the eco database) are 2,436 on scan data inputs, 772 on logic
inputs, 232 on SRAM inputs, 126 on register data inputs and 276 on several classes, 3,842 in all. The workload power by
unit (``make power-units``, 58.09 mW modelled, the macros' fixed 30 mW aside) is 33.37 mW in the SRAM macros, 7.58 mW
in the lanes, 6.81 mW in the clock tree, 3.99 mW in repair buffers, 1.68 mW in the state store, 1.43 mW in the broadcast
pipe and 0.61 mW in the output stage (1.99 mW in release 1.0).

4 Open
======

- The clock gates for the state store's rarely loaded registers were not built. Run 25's clock-tree skew of 26.3 ps
  leaves 3.7 ps to the plan's 30 ps, and more gated branches are balanced coarsely by the tree builder.
- The DRC deck runs on 85 of the die's 425 windows a draw. Three more draws on run 25's build (``signoff run --only drc
  --seed`` 1, 2 and 3) passed as well. How many distinct windows the four draws cover was not counted.

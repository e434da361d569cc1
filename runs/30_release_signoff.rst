=================================
Run 30: Release 1.2 Sign-Off Run
=================================

1 Setting
=========

Run 30 is ``make signoff NUM_CORES=8`` from a clean clone of ``030d560``. Against run 29 (``dafd9b0``) it changes one
thing in the flow: the tree step gives a register or gate that hangs on a net between tree levels, more than 40 um from
that net's buffer, a BUFx12 of its own (``825cafd``). The RTL, constraints and every other step are run 29's.

Before the run, the tree step and global route of ``825cafd`` were run in the working build on the placement of the same
RTL. A probe at global route (TT libraries, the global-route parasitics, every register and macro clock pin; a scratch
script, not committed) gave 40.3 ps on the worst clock pin and 11.3 ps on ``u_bcast_pipe.stage1_valid_q``. On run 29's own
global-route database the same probe gives 145.2 ps on that flop and 81.9 ps on ``u_bcast_pipe.stage2_valid_q``, so the
global route already showed the miss that sign-off found on the routed database.

The run started at 15:33 UTC and ended in 2 h 31 min, with only the probes above and one ``make power-units`` beside it.
The tree step gave two sinks a buffer of their own (``FLW-0982``), as on the trial. Detailed routing took 1 h 35 min (26.8 GB
at most), with these markers after each pass::

    15,415   2,114   1,460   34   16   7   0

2 Result
========

The make's ``signoff run`` ended as below::

    FAIL  clocks       10 of 11 items passed, 410 s
            fail pending/*: nothing fails under the pending row fdl_unit:clocks: remove the row
    OPEN  rebuilt      0 of 3 items passed, 1 s
    OPEN  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL fdl_unit (not signed off): 27 passed; failed: clocks; open: rebuilt, record; not applicable: frozen,
    antenna, levels, faults

``clocks`` passed every item of its own, with 31.9 ps on the worst clock pin at TT (80.1 ps in run 29). It failed only
because ``signoff/pending`` still listed it. ``rebuilt`` and ``record`` were open because the committed views and
``runs/signoff.csv`` were release 1.1's. Every own check of the make passed.

Run 30's LEF and SS and FF Liberty views were then copied into ``views/``, and the three pending rows were dropped.
``signoff run signoff/fdl_unit.toml -D build=<run 30>/flow -D variant=eco --record`` on its build ended
``SIGNOFF PASS fdl_unit: 29 passed; not applicable: frozen, antenna, levels, faults, record`` (``record`` is not
compared in the run that writes it). The views, the figures it wrote and the pending list were committed as ``a4441f4``.
``signoff run --release`` at ``a4441f4`` on the same build ended as given in section 4.

The figures are given below against run 25 (release 1.1) and run 29.

=========================================  ====================  ====================  ====================  ===========
Figure                                     Run 25 (release 1.1)  Run 29                Run 30                Goal or bar
=========================================  ====================  ====================  ====================  ===========
power, workload at TT                      88.09 mW              57.50 mW              57.54 mW              85.0 mW
clock, registers, combinational, macros    7.01, 6.92, 10.80,    6.17, 6.04, 10.79,    6.17, 6.04, 10.83,
                                           63.37 mW              34.51 mW              34.51 mW
placed cells                               64,184                61,093                61,150                62,000
hold buffers, on scan data inputs          3,842, 2,436          1,390, 46             1,451, 48             600
setup slack, ``func`` and ``shift`` at SS  +12.60 ps, +6.71 ns   +10.72 ps             +15.15 ps, +6.69 ns   0
hold slack, FF, TT, SS                     +4.77, +12.2, +12.4   +4.26 ps (FF)         +5.30, +16.6, +24.7   0
worst port group at SS                     smp 44.5 ps           hist 43.3 ps          hist 42.4 ps          30 ps
worst clock pin slew at TT                 under 60 ps           80.1 ps               31.9 ps               60 ps
skew, latest register (own check)          26.3 ps, 283.6 ps     24.8 ps, 294.2 ps     24.8 ps, 291.1 ps     30, 300 ps
clock skew, port skew (sign-off)           26.9 ps, 12.3 ps      24.6 ps               24.6 ps, 12.4 ps
IR drop, worst rail                        2.11%                 0.83%                 0.84%                 3%
SLVT share                                 5.10%                 5.52%                 5.52%                 32%
wire length                                535,300 um            530,103 um            530,088 um
design area (flow)                         20,183 um2            19,890 um2            19,896 um2
router markers, LVS                        0, pass               0, pass               0, pass
latency, lines per timestep                109, 8                109, 8                109, 8                112, 8
=========================================  ====================  ====================  ====================  ===========

The macros' 34.51 mW hold the 30 mW of fixed IR power, so their modelled part fell from 33.37 mW in run 25 to 4.51 mW.
That saving rests on the kit's abstract views, which charge every clock edge and have no standby state, and is an
estimate (Design Plan, section 9.2).

The worst setup path of ``func`` at SS runs from the rounding unit's group counter through its select logic into the
first sum register (+15.15 ps), the same logic as release 1.1's worst path (a lane's sum select through two OR4 gates
into ``u_output.stage1_sum_q``, +12.6 ps in run 25), which no path of run 30 reaches below +15.15 ps::

     94.6  384.7 v u_output.group_q[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     56.6  441.3 v place13413/Y (BUFx5_ASAP7_75t_L)
     93.6  534.9 v place13412/Y (BUFx5_ASAP7_75t_SL)
     41.2  576.1 v place13411/Y (BUFx2_ASAP7_75t_SL)
     46.6  622.7 v _58889_/Y (OR4x1_ASAP7_75t_L)
     44.6  667.4 v _58896_/Y (AND4x1_ASAP7_75t_SL)
      ...
     32.1 1188.1 v _73429_/Y (XNOR2x2_ASAP7_75t_SL)
      0.0 1188.1 v u_output.stage1_sum_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           15.1   slack (MET)

The worst hold path at FF runs between two gated registers of the ingress, ``beat_payload_q[104]`` into
``pending_payload_q[104]`` (+5.30 ps). QN drives the endpoint through one inverter, and the capture register's gated
branch reaches its leaf buffer 37 ps after the launch register's.

3 Own Checks
============

Scan shift through all eight chains (1,125 flops in chains 0 to 6, inverting; 1,126 in chain 7, not inverting; no wrong
bit), slice (3,398 sliced flops), SLVT (5.52%), clock tree (skew 24.8 ps, latest register 291.1 ps against 300 ps, macro
clock pins 271.3 to 288.9 ps), the floorplan check with all 793 pins held to the pin order, the views' read-back and SPEF
checks, the four-state check and ``make check-scan-hold`` (``SCAN HOLD PASS: 48 of 1451 hold buffers in front of scan
data inputs, limit 600``) passed. The port-group check gave::

    PORT-SLACK all    max worst of the mode    15.15 ps
    PORT-SLACK smp    max from ports   203.13 ps
    PORT-SLACK smp    max to   ports    49.58 ps
    PORT-SLACK hist   max from ports    42.44 ps
    PORT-SLACK hist   max to   ports    52.99 ps
    PORT-SLACK bcast  max from ports   216.85 ps
    PORT-SLACK bcast  max to   ports   408.45 ps
    PORT-SLACK scan   max from ports   251.81 ps
    PORT-SLACK scan   max to   ports   194.70 ps
    PORT-SLACK PASSED: every port group at 30 ps or more

The ``hist_*`` group's worst path is ``hist_ready`` into the output register's load enable, through three placement
buffers that carry it to the 85 flops of ``output_beat_q`` (68.0 ps in run 25, 43.3 ps in run 29)::

     34.3  814.0 v hist_ready (in)
     38.4  852.4 v input725/Y (BUFx2_ASAP7_75t_L)
     19.2  871.6 ^ _50606_/Y (OAI21x1_ASAP7_75t_L)
     56.2  927.9 ^ place10148/Y (BUFx2_ASAP7_75t_L)
     84.4 1012.3 ^ place10147/Y (BUFx2_ASAP7_75t_L)
     81.6 1093.9 ^ place10146/Y (BUFx2_ASAP7_75t_L)
     39.5 1133.4 ^ _68012_/Y (AND2x2_ASAP7_75t_L)
     15.8 1149.1 ^ _68013_/Y (AO21x2_ASAP7_75t_SL)
      0.1 1149.2 ^ u_output.output_beat_q[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           42.4   slack (MET)

The hold buffers by class (``make hold-classes`` on the eco database) are given below against run 25.

==================================  ======  ======
Class                               Run 25  Run 30
==================================  ======  ======
scan data inputs                    2,436   48
logic inputs                        772     980
SRAM inputs                         232     203
register data inputs                126     220
several classes                     276     0
total                               3,842   1,451
==================================  ======  ======

The workload power by unit (``make power-units`` on the eco database, 27.54 mW modelled, the macros' fixed 30 mW aside)
is given below against run 25.

===========================  ========  ========  ========  ========
Unit or kind                 Run 25    Run 25    Run 30    Run 30
                             cells     mW        cells     mW
===========================  ========  ========  ========  ========
SRAM macros                  8         33.365    8         4.506
lanes                        25,811    7.578     26,206    7.631
clock tree                   1,564     6.812     1,704     5.910
repair buffers               4,720     3.987     4,816     4.056
``u_state_store``            5,902     1.678     4,584     0.831
``u_bcast_pipe``             779       1.431     779       1.403
``u_coef_stage``             3,500     0.773     3,636     0.795
``u_output``                 5,813     0.608     5,690     0.597
port buffers                 748       0.509     749       0.510
``u_sequencer``              2,570     0.368     2,623     0.373
``u_ingress``                533       0.286     556       0.302
``u_ring_buffer``            3,278     0.171     3,285     0.150
hold buffers                 3,842     0.169     1,451     0.129
``u_config``                 1,220     0.150     1,234     0.161
``u_interp``                 2,345     0.101     2,295     0.099
``u_sample_buffer``          754       0.064     736       0.051
other units and kinds        108,234   0.041     107,680   0.043
total                        171,621   58.093    168,032   27.544
===========================  ========  ========  ========  ========

The cells of a unit include its clock gates, so each macro's clock gate counts with the unit of its wrapper, and the
BUFx12 beside it (``sram_clock_*``) with the clock tree.

4 Release
=========

``signoff run signoff/fdl_unit.toml -D build=<run 30>/flow -D variant=eco --release`` at ``a4441f4`` on run 30's build
ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 is therefore ``a4441f4``. The DRC deck runs on 85 of the die's 425 windows a draw. Four more draws on run
30's build (``signoff run --only drc --seed`` 2, 3, 4 and 5, each with its own ``--out``) passed as well. How many
distinct windows the five draws cover was not counted.

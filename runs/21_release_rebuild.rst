=================================================
Run 21: Release 1.0 Rebuilt from a Clean Clone
=================================================

1 Setting
=========

Run 21 is ``make signoff NUM_CORES=8`` from a clean clone of ``11dbda5`` (release 1.0's flow and RTL), started at 21:21
UTC on a machine that held no earlier build. Beside it ran the routing-window and tree-step runs of run 22 (four threads
each), syntheses and simulations of the release 1.1 revision (up to four threads) and run 23 (six threads). The make was
stopped by a process match meant for run 23 while the detailed route ran; the router finished on its own and wrote
``5_2_route.odb`` at 23:30, and ``make signoff NUM_CORES=7`` in the same clone took the flow on from the fill step by
make's own dependencies. The first part took 2 h 09 min (detailed routing 1 h 37 min, 28.8 GB at most), the second
34 min (10.6 GB at most).

2 Result
========

The make's ``signoff run`` ended ``SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults``,
``record`` and ``rebuilt`` among the passes, and the own checks passed: scan shift through all eight chains, slice, SLVT,
clock tree, floorplan and the four-state check. Every figure repeats run 19's, as given below.

===========================  ===================  ===================
Figure                       Run 19               Run 21
===========================  ===================  ===================
first routing pass markers   20,038               20,038
setup slack, ``func``, SS    +4.081 ps            +4.081 ps
hold slack, FF               +5.464 ps            +5.464 ps
power, workload at TT        91.435 mW            91.435 mW
wire length                  596,566 um           596,566 um
placed cells                 75,886               75,886
clock skew (sign-off)        28.4 ps              28.4 ps
===========================  ===================  ===================

The detailed-route step took 1 h 37 min here (the router's own passes 1 h 33 min), against 3 h 35 min in run 19,
which ran beside two other routing runs and CI.

3 Worst Paths
=============

The paths below come from ``make check-port-slack`` and ``make port-paths-ff`` on the eco database with the flow's final
SPEF, whose worst setup (4.08 ps) and hold (5.46 ps) equal sign-off's. Each shows the data path after the launch.

The worst setup path of ``func`` at SS is also the worst of the ``hist_*`` group (4.1 ps). ``hist_ready`` arrives 500 ps
into the cycle and reaches the enables of the 340 history queue entries that shift on every pop, through an AND3 with the
queue count and four levels of placement buffers (21 loads on the last)::

     44.2  821.1 ^ hist_ready (in)
     39.3  860.4 ^ input725/Y (BUFx2_ASAP7_75t_L)
     32.8  893.2 ^ _078841_/Y (AND3x1_ASAP7_75t_L)
     26.6  919.8 ^ place11014/Y (BUFx6f_ASAP7_75t_L)
     55.8  975.6 ^ place11013/Y (BUFx3_ASAP7_75t_L)
     36.3 1011.8 ^ place11012/Y (BUFx6f_ASAP7_75t_L)
     99.2 1111.0 ^ place11000/Y (BUFx3_ASAP7_75t_L)
     41.4 1152.4 v _114907_/Y (AOI211x1_ASAP7_75t_L)
     32.2 1184.5 v _114908_/Y (AO21x1_ASAP7_75t_L)
      0.1 1184.7 v u_output.entry_q[2][64]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            4.1   slack (MET)

The ``smp_*`` group's worst (54.4 ps) is the reset path into the handshake, which has 170 ps between the 300 ps budget
of ``rst_n`` and the 500 ps of ``smp_ready``::

     17.3  594.2 v rst_n (in)
     34.7  628.9 v input726/Y (BUFx2_ASAP7_75t_L)
     29.2  658.2 v _115164_/Y (AND2x2_ASAP7_75t_SL)
     31.2  689.4 v place5862/Y (BUFx6f_ASAP7_75t_L)
      3.1  692.4 v smp_ready (out)
           54.4   slack (MET)

The ``bcast_*`` group's worst (266.9 ps) is ``bcast_in_valid`` into the enable of the first stage's clock gate, and the
``scan_*`` group's (189.0 ps) is a chain end that reaches ``scan_out[7]`` over three wire buffers. Neither is near its
budget.

The worst hold path at FF is a sample header bit, which goes from its pin through the input buffer straight into the
ingress register, and the hold margin is what the flow left on a direct path from a port::

     19.3  172.3 v smp_data[158] (in)
     16.6  188.9 v input790/Y (BUFx2_ASAP7_75t_L)
      0.1  189.0 v u_ingress.beat_kind_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            5.5   slack (MET)

The other groups' worst hold paths at FF have 10.7 ps (``scan_in[6]``, one hold buffer and the scan port buffer before a
chain's first SI), 12.6 ps (a ``bcast_in_data`` bit behind four hold buffers) and 50.4 ps (``rst_n`` to ``hist_valid``).

4 Hold Buffers and Power
========================

The final database holds 6,378 hold buffers (the tree step's 5,984 and 394 from global route), by endpoint class:

====================================  =======  ======
Endpoint class                        Buffers  Chains
====================================  =======  ======
scan data inputs                      3,302    2,438
logic inputs                          1,776    746
register data inputs                  339      339
SRAM inputs                           289      191
several classes and scan enable       672      357
====================================  =======  ======

Sign-off gives the workload's 91.44 mW at TT by group: 63.37 mW in the macros (30 mW of it the fixed macro power of the
requirements), 8.57 mW in the clock tree, 8.41 mW in registers and 11.08 mW in combinational logic. ``make
power-units`` sums the 61.44 mW of its instance table by unit. The largest logic shares are given below.

=====================================  =======  ========
Unit or kind                           Cells    mW
=====================================  =======  ========
SRAM macros, modelled part             8        33.37
clock tree                             1,745    8.39
lanes                                  25,628   7.57
repair buffers                         5,242    3.93
output stage                           9,793    1.99
state store                            5,718    1.64
broadcast feedthrough                  779      1.42
coefficient stage                      3,452    0.76
hold buffers                           6,378    0.61
interpolator                           6,431    0.16
=====================================  =======  ========

The interpolator draws little, because its clock gate keeps it idle in all but a few cycles of a line; its area, not
its power, is what release 1.1 recovers. The clock tree and the lanes are the largest logic shares.

5 Picture
=========

``runs/floorplan.png`` is drawn from this run's eco database by ``flow/picture.tcl``, which now leaves out fill and decap
cells, so that macros, slice columns, logic and flops can be told apart in a routed database.

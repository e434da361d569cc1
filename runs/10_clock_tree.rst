=======================================================
Run 10: Clock Gates Copied by Region of Their Registers
=======================================================

1 Setting
=========

The placed database of run 06 (``3_place.odb`` of ``make signoff`` from commit eaac5f4) was copied into a scratch build,
and the clock-tree step alone was run on it with ``make redo-4_1_cts`` on four threads, one attempt at a time. Every
attempt was first judged on the tree builder's own result, with the builder's delay buffers taken out and before the
post hook's balance, measured as that hook measures ("tree alone" below). The better ones were then run through the
whole step (tree, SRAM chains, balance and timing repair) and judged by ``make check-clock-tree`` on the step's database
(SS, ``constraints/func.sdc``, placement parasitics with M5 clock wires, late arrivals with the 5% derate) and by the
flow's slack after repair. The targets are the plan's: 300 ps of insertion delay and 30 ps of skew at SS.

2 Cause
=======

The tree alone of the committed scripts gave the registers of run 06 again, 201.6 to 337.6 ps. The path to the latest
register, ``g_lane[0].u_lane.mul1_state_q``, is given below with the late arrival at each cell's clock input.

=========================================  ===============  ============
Cell                                       Position (um)    Arrival (ps)
=========================================  ===============  ============
``clkbuf_0_clk`` (root)                    123.1, 80.2      34.8
``clkbuf_1_1_0_clk``                       158.2, 80.2      76.3
``clkbuf_leaf_6_clk``                      148.1, 36.5      118.6
``g_lane[0].u_lane.u_lane_gate.u_icg``     122.8, 36.5      163.5
``clkbuf_0_g_lane[0].u_lane.lane_gclk``    113.7, 36.2      197.1
``clkbuf_1_1__f_g_lane[0]...``             86.2, 41.0       231.6
``clkbuf_leaf_23_g_lane[0]...``            176.0, 48.6      284.6
``g_lane[0].u_lane.mul1_state_q``          176 to 197       337.6
=========================================  ===============  ============

The tree builder builds one tree for the clock gates and one tree below each gate. The gate tree brings the gates' clock
pins in between 160 and 186 ps (the ring buffer's capture gate, on the register tree, at 122 ps), whatever the tree
below each gate, so the widest gated trees set the latest registers: lanes 0 and 1 (398 registers each), the sample
buffer's next-line and current-line gates (299 and 288 registers over 106 x 76 um) and the ingress beat gate. Lane 0's
gate serves 391 registers in its slice column (x from 40 to 80 um) and seven control flops about 130 um east of it
(``operand_state_q``, ``mul1_state_q`` and five more). Its tree has three levels, and the last leaf drives registers 92
um apart. The balance then delayed every other sink to that register, with 759 delay cells in run 06.

3 Attempts
==========

For the copies by region, a gate whose registers spread over more than a span, or number more than a count, is copied
for each group of them. The registers are cut in two along the longer side of their box, where the two groups spread
least, until every group fits (at least four registers a group). Every copy shares the gate's clock, enable and test
enable, and each gate or copy is placed at the centre of its own group and legalized before the tree is built.

The tree alone of each attempt is given below, with the range of clock arrivals at the gates.

=====  ==========================================================  =====  =========  =========  ==========
Run    Change against the committed scripts                        Gates  Earliest   Latest     Gate clock
                                                                          (ps)       (ps)       (ps)
=====  ==========================================================  =====  =========  =========  ==========
10.0   none                                                        75     201.6      337.6      122 to 186
10.1   copies, span 40 um, 150 registers                           128    221.3      315.3      135 to 213
10.2   10.1, three static levels (``-num_static_layers 3``)        128    223.4      333.6      134 to 212
10.3   10.1, gate clusters of 20 within 50 um                      128    234.1      305.4      159 to 202
10.4   copies, span 30 um, 64 registers, gate clusters as 10.3     206    236.9      294.9      164 to 215
10.5   10.4, register clusters of 30 within 25 um                  206    214.6      294.9      164 to 215
10.6   10.3 with the register clusters of 10.5                     128    214.0      305.4      159 to 202
10.8   10.4, root buffer BUFx24                                    206    246.2      309.4      167 to 219
10.9   every gate at the centre of its registers, no copies        75     202.7      336.0      122 to 186
10.10  gate clusters of 20 within 50 um, no copies                 75     206.8      362.2      127 to 190
10.11  copies, span 30 um, 64 registers                            206    226.0      292.1      149 to 213
10.12  10.11, gate clusters of 30 within 60 um                     206    229.3      294.2      156 to 212
10.15  10.11, tree buffers every 40 um                             206    228.3      296.8      149 to 218
=====  ==========================================================  =====  =========  =========  ==========

The copies alone brought the latest register 22 ps earlier (10.1), but they raised the gates' clock by up to 27 ps. With
128 gates in 27 clusters the gate tree stopped at its first level, and one buffer drove 14 leaves over 86 x 90 um in 95
ps. Larger gate clusters made up for that with 128 gates (10.3), but made the tree of 75 gates 25 ps later (10.10).
Smaller groups (30 um, 64 registers) left every gated tree with its root buffer and one leaf level, and with the
committed gate clusters they gave the lowest insertion delay, 292.1 ps (10.11). Three static levels slowed the ungated
tree to 334 ps. Register clusters of 30 changed only the ungated tree, because the trees below the gates are clustered
by the buffer's load. A BUFx24 root became the root of every gated tree too, where each ICGx1 drives its larger input.
Gates at the centre of their registers alone gained 1.6 ps, since the far control flops stay on lane 0's gate, and
buffers every 40 um lengthened the gate tree.

The whole step of the better attempts is given below, against run 06. Delay cells and twins are those of the balance,
hold buffers those of the repair in the step, slack is the flow's after that repair in ps, and cells exclude taps and
macros.

=====  ==============================  =========  =========  =====  ==============  =====  =======  =======  ======
Run    Scripts                         Earliest   Latest     Skew   Delay cells,    Hold   Setup    Hold     Cells
                                       (ps)       (ps)       (ps)   twins           bufs   WNS      WNS
=====  ==============================  =========  =========  =====  ==============  =====  =======  =======  ======
06     committed                       312.2      338.2      26.0   759, 88         4,358  +0.07    +4.89    71,985
10.7   as 10.4                         269.9      295.5      25.5   330, 208        3,992  +0.13    +3.72    71,509
10.13  as 10.11                        267.0      292.6      25.7   399, 80         3,110  +1.57    -0.19    70,715
10.14  as 10.11, balance window 10 ps  267.0      292.6      25.7   399, 231        3,131  +2.78    +4.82    70,736
10.16  as 10.11, with this record      267.0      292.6      25.7   399, 80         3,110  +1.57    -0.19    70,715
=====  ==============================  =========  =========  =====  ==============  =====  =======  =======  ======

A balance window of 10 ps instead of 15 ps added 151 twins but left the earliest register at 267.0 ps, where a delay
cell (25 to 29 ps) would pass the latest register, so the window stays at 15 ps. In run 10.13, 18 registers stand
between 267 and 270 ps and 7,894 of the 9,488 sinks between 280 and 290 ps.

4 Fix
=====

The pre-CTS hook copies the gates by region (``FDL_GATE_SPAN_UM`` = 30 and ``FDL_GATE_SINKS`` = 64 in the flow
settings), and the rest of the step is unchanged. Run 10.16 was made with these scripts and the repair limits of
``constraints/flow.sdc`` (commit 7765001), which the earlier runs did not have, and it repeated run 10.13 exactly. Its
step reported::

    [INFO FLW-0985] 75 clock gates, 31 split by region into 131 more.
    [INFO FLW-0994] 12 delay buffers of the tree builder removed, registers 226.0 to 292.1 ps.
    [INFO FLW-0997] Balance: 399 delay cells and 80 LVT twins in 7 rounds, 1870 tree cells held, sinks 267.0 to 292.6 ps.
    [INFO RSZ-0032] Inserted 3110 hold buffers.

and the clock-tree check on its database::

    Tree: 1664 buffers and inverters, 206 clock gates, 9476 registers, 12 macro clock pins
    Registers:       267.0 to 292.6 ps, spread 25.7 ps
    Insertion delay: earliest 267.0 ps, mean 283.6 ps, latest 292.6 ps (target 300 ps)
    Skew:            25.7 ps (target 30 ps)
    CLOCK TREE CHECK PASSED

Against run 06 the latest register is 45.6 ps earlier, the balance inserts 360 fewer delay cells, hold repair inserts
1,248 fewer buffers, and the step ends with 1,270 fewer cells. The SRAM clock pins arrive between 280.0 and 288.4 ps.
One hold endpoint misses by 0.19 ps after the last legalization, an input of ``state_ram_3`` from
``u_sequencer.state_write_address_q[6]``, and is left to the repair after global routing. Of the 131 copies, 35 serve
fewer than 16 registers, while every gate of the RTL still serves at least 16. A gate with no register, or without a net
on its clock, enable or test-enable pin, stops the hook (FLW-0986, FLW-0987). The second was seen to stop it on a copy
of the placed database with one gate's test enable disconnected.

The figures can be made again from a build folder holding run 06's ``1_synth``, ``2_*``, ``3_place.odb`` and
``3_place.sdc`` results::

    make BUILD=build/cts NUM_CORES=4 redo-4_1_cts
    make BUILD=build/cts CLOCK_ODB=build/cts/results/asap7/fdl_unit/base/4_1_cts.odb check-clock-tree

5 What Was Not Checked
======================

No attempt was routed or extracted, so every figure above rests on placement parasitics. In run 06 routing and
extraction moved the skew from 26.0 to 31.2 ps and the latest register from 338.2 to 335.3 ps, so a skew of 25.7 ps at
this step leaves about 4 ps for routing. Skew at FF, sign-off timing, the equivalence and gate-level checks and the scan
shift were not run on a netlist with the copies. Clock wires on M6 and M7 were not tried, because the clock-tree check
estimates M5 wires before routing and only a routed extraction could judge another layer.

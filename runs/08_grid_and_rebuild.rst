==================================================
Run 08: Power, IR Drop and the Rebuilt Supply Grid
==================================================

1 Power and IR Drop of Run 06
=============================

The power and IR checks had never run, because the scan port buffers of run 06 were named with bare brackets and their
nets lost the extracted parasitics. A copy of run 06's ``6_final.odb`` with the 16 buffers and their nets renamed was
judged with ``signoff run --only parasitics,power,ir`` (its own output folder). Every one of the 73,921 loaded nets was
annotated, and the workload run ``+test=workload`` annotated 100% of 256,285 pins. Sign-off reported::

    pass total: 90.22 mW on the run test=workload, mode func, corner TT
    fail drop/VDD: 8.1277 % (at most 3), 56.9 mV at sram_clock_u_state_store.state_ram_0.u_macro_4 (164.484, 157.95)
    fail drop/VSS: 5.9586 % (at most 3), 41.7 mV at sram_clock_u_state_store.state_ram_1.u_macro_3 (164.484, 122.04)

The power splits as given below. The macro figure is what the SRAM views and the requirements' macro powers give, so the
power and the drop are estimates.

===============  ========
Part             mW
===============  ========
internal         48.63
switching        10.41
leakage          1.18
clock            7.68
sequential       8.45
combinational    10.71
macros           63.37
total            90.22
===============  ========

The worst drop stood at the state-store SRAM column (x 156 to 180 um, the north half of the die), which takes four
macros between two VDD bump columns, and the logic away from the macros dropped 2 to 3%. The picture ``ir_run06.png``
(``make ir-picture`` on that run's ``ir`` folder) shows the worst drop in each 1 um square, VDD left and VSS right, from
blue at no drop to red at the 3% limit and magenta above it.

2 Cause
=======

Sign-off gives M7, M8 and M9 0.401 ohm a square and a V8 cut 6.3 ohm. A single 1.6 um strap on M8 or M9 is then 0.25
ohm per um, and the VDD M8 and M9 straps of the grid met only under the bumps, 50 um apart in each direction. Current
from a bump reached the cells along one M8 strap and then along M7 straps 21.6 um apart (0.74 ohm per um each), so the
M9 straps between the bumps carried nothing and the SRAM column, 24 mW in 33 x 84 um macros, drew its current through a
few M7 straps.

3 Grid Variants
===============

Each variant was judged by a scratch OpenROAD script (not part of the repository) on a copy of run 06's global-route
database: the grid was taken off and built again by the variant's grid script, the per-instance power of the sign-off
power run above was loaded, and the drop was solved with sign-off's layer resistances and with the feed points along
each M9 strap of the rail under each 16 um bump of the bump plan. With the committed grid it gave 8.13% and 5.96%, the
sign-off figures. The variants are given below, VDD only unless both are named.

=====  ===================================================================  ===========
Run    Grid                                                                 Drop
=====  ===================================================================  ===========
08.0   committed grid (commit eaac5f4)                                      8.13%, 5.96%
08.1   M7 straps every 10.8 um                                              5.83%
08.2   M8 and M9 straps in pairs of 2 um straps, 8 um apart                 5.75%
08.3   08.2 and 08.1                                                        4.07%
08.4   08.3 and single M8 straps halfway between the bump rows              3.17%
08.5   08.4 with M7 straps every 5.4 um                                     2.71%
08.6   08.5 and M5 straps every 2.7 um over the SRAMs                       2.28%, 1.94%
08.7   08.6 with 0.216 um M5 straps in the core grid (0.12 um before)       2.11%, 1.76%
=====  ===================================================================  ===========

Three straps under each bump were asked for in other trials, and pdngen placed only two of them, so the pairs stand.
M8 rows every 12.5 um gave nothing over 08.5. The deck allows M8 and M9 wires up to 2 um wide, and M5 and M7 straps of
0.216 and 0.544 um are within its widths. Run 08.7 is the grid of commit ``78c0988``: ``flow/pdn.tcl`` builds it from
``flow/bump_plan.tcl``, which also gives ``flow/bump_sources.tcl`` the bump centres, so that the feed points in
``signoff/fdl_unit.bumps.toml`` (270 for VDD, 310 for VSS) follow the straps under each bump and no bump is added where
the new straps cross.

4 Rebuild
=========

``make signoff NUM_CORES=8`` was run from a clean clone of commit ``c1f343d`` (the grid above, the repair limits of
``constraints/flow.sdc`` and the pending rows of that commit) with an empty build. Synthesis to GDS took 3 h 57 min,
2 h 45 min of it in detailed routing (peak 28.1 GB). Placement repair now splits every signal net above 24 loads: 44 nets
of the placed database keep more, all of them clock nets, against 908 in run 06. Global routing had no overflow (25.5% of
the tracks, M7 0.8%). Detailed routing went from 19,801 violations after the first pass to 2,757, 2,049, 80, 4, 4 and 0.

The routed database was judged twice. The clean checkout's own ``make signoff`` ended::

    SIGNOFF FAIL fdl_unit (not signed off): 25 passed; failed: ir; open: slack, electrical, record

where ir failed only because its pending row had nothing left to hold. Then ``make views`` built the hand-off views from
the same database, the committed LEF and timing models were renewed from them, and ``signoff run --record`` with the
configuration of commit ``4b45e5e`` wrote ``runs/signoff.csv``::

    FAIL  ir           2 of 3 items passed, 1423 s
            fail pending/*: nothing fails under the pending row fdl_unit:ir: remove the row
    OPEN  electrical   11 of 13 items passed, 580 s
            fail slew/func/SS: 1 pins over; worst _073327_/A 0.3281 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 586 s
            fail hold/func/FF: -0.006074 ns (at least 0), u_sequencer.coef_address_q[7]$_DFF_P_/QN to
            u_coef_stage.coef_ram.u_macro/addr_in[7]; 14 of 20091 endpoints miss, by 0.02834 ns in all
    SIGNOFF FAIL fdl_unit (not signed off): 26 passed; failed: ir, record; open: slack, electrical

Its ``record`` failed for the same reason as ir, since the run itself wrote the file. Both rows were taken out of
``signoff/pending`` (commit ``b7ba08d``), and a second full run on the same database ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fdl_unit (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults

The figures before and after are given below.

==========================================  ====================  ====================
Figure                                      Run 06 (``eaac5f4``)  Run 08 (``c1f343d``)
==========================================  ====================  ====================
setup slack, func, SS                       -20.3 ps (64 ends)    +11.4 ps
hold slack, worst corner (FF)               -16.9 ps (12 ends)    -6.1 ps (14 ends)
pins over the 320 ps slew limit, SS / FF    35 / 101              1 / 0
worst slew                                  381 ps (FF)           328.1 ps (SS)
IR drop, VDD / VSS                          8.13% / 5.96%         2.11% / 1.75%
power, workload at TT                       90.22 mW              90.62 mW
clock arrival at the registers, SS          297 ps                298.6 ps
clock skew (sign-off)                       28.7 ps               40.3 ps
own clock-tree check, latest / skew         335.3 / 31.2 ps       342.1 / 42.5 ps
cells (taps, fill and macros excluded)      72,407                74,175
hold buffers                                4,765                 5,341
utilization                                 55.2%                 55.7%
routed wire length                          not recorded          602,788 um
sign-off checks passed                      22                    26
==========================================  ====================  ====================

The project's own checks on the routed database passed except the clock tree: scan shift through all eight chains
(``SCAN SHIFT PASS``), slices, SLVT share, four-state reset, and the floorplan check with the pin order of commit
``599ae36``. The clock tree missed the plan's targets by more than in run 06, since the repair limits added buffers in
front of the gated trees and the balance step padded 817 sinks (759 in run 06). The gate copies of run 10 address this
and were not part of the run.

5 What Is Open
==============

There are 14 hold misses at FF, 28.3 ps in all. The five that the hold report lists are inputs of the coefficient SRAM
and of ``state_ram_3``, 2.6 to 6.1 ps; the others were not read. They and the one slew pin are left to the ECO round on
the routed database, whose local route (run 09) has not yet run on the full block. The IR drop rests on the
typical-only SRAM views and the requirements' macro powers, so it is an estimate. The picture ``ir_run08.png`` shows the
drop of this run in the style of ``ir_run06.png``, and ``routed.png`` the routed layout of this run.

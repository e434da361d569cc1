===================================
Run 16: Threshold-Voltage ECO Round
===================================

1 Setting
=========

Runs 13 and 14 showed that an ECO which adds cells cannot yet be routed locally on this block. Run 08's two misses
are small: hold at FF by 6.1 ps on 14 endpoints, mostly SRAM inputs behind chains of hold buffers with over 400 ps
of setup slack, and one pin at 328.1 ps of slew against 320 ps. The kit's three flavours (SLVT, LVT, RVT) share each
cell's outline and pins, so swapping a cell for its twin changes delay and drive without changing a wire.

``flow/eco_vt.tcl`` (``make eco-vt``, commit ``77631c2``) does this on the final database:

- One openroad session a mode: the functional mode, then shift, then the functional mode again on the result. Each
  reads the kit's LVT, RVT and SLVT Liberty at SS and FF, the macros' views, the mode's sign-off SDC with the port
  budgets measured on the built tree, and the flow's final SPEF for each corner.
- Hold: for each endpoint under a 3 ps target, the cells on its path are tried in order of their setup slack, and
  one takes its slower twin (LVT to RVT) a round. A swap is undone if the setup slack through the cell falls under
  5 ps, if a driver of its inputs falls below a setup or hold target that it met, or if the endpoint does not gain.
- Slew: the driver of each pin above 310 ps takes its faster twin (LVT to SLVT), under the same neighbour rule.
- Flops, clock gates, macros and clock-network cells are never swapped.
- ``make eco-final`` then writes the variant's final database, SPEF, reports and GDS with ``ASAP7_USE_VT = LVT SLVT
  RVT``, so that the report and the GDS merge read the RVT views.

Two faults were found while writing it and are guarded in the script. The timer's incremental worst setup slack
read -375 to -1,001 ps after a swap while ``report_checks`` gave +9.21 ps, so the script reads its figures from
path queries. The slew report was first read from the return value of ``with_output_to_variable``, which is empty,
so every slew check passed unseen; the script now checks that a report is captured and fails on any line it cannot
parse.

2 Result
========

The round ran on run 08's database (commit ``c1f343d``) with the flow of commit ``77631c2``::

    make eco-vt eco-final BUILD=<run 08>/flow ECO_VARIANT=vt

Its sessions reported::

    ECO-VT func before: setup WNS 9.21 ps, hold WNS -6.07 ps, setup endpoints failing 0, hold endpoints failing 18
    ECO-VT func after, 86 swaps, 0 undone: setup WNS 9.21 ps, hold WNS 0.53 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO-VT func: 0 pins above 320 ps after the swaps
    ECO-VT shift after, 0 swaps, 0 undone: setup WNS 6743.62 ps, hold WNS 3.05 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO-VT func after, 0 swaps, 0 undone: setup WNS 9.21 ps, hold WNS 0.53 ps, setup endpoints failing 0, hold endpoints failing 0

Of the 86 swaps, 84 were for hold (60 BUFx2, 6 BUFx3, 13 inverters and 5 gates, all LVT to RVT) and 2 for slew (the
BUFx3 drivers ``place12843`` and ``place12803``, LVT to SLVT). The three sessions took about 9 minutes on one thread
each, the final report 6 minutes and the GDS merge under a minute. The new SPEF differs from run 08's only in its
date and in the cell names of the swapped instances.

The views were rebuilt from the result (``make views``), and ``signoff run --out build/signoff/run16`` judged it
with them, on a copy of the working tree whose pending list still held run 08's rows::

    FAIL  electrical   13 of 14 items passed, 497 s
            fail pending/*: nothing fails under the pending row fdl_unit:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 513 s
            fail pending/*: nothing fails under the pending row fdl_unit:slack: remove the row
    SIGNOFF FAIL fdl_unit (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

Every other check passed, drc, lvs (with the RVT and SLVT twins in the GDS), routing, ir, power, gatesim, equiv, rtl,
rebuilt and record among them. The run took 42 minutes beside run 15's detailed route.

===========================  =====================  =====================
Figure                       Run 08                 Run 16 (ECO of 08)
===========================  =====================  =====================
setup slack, func, SS        +11.36 ps              +11.36 ps
hold slack, FF               -6.07 ps (14 ends)     +1.51 ps
hold slack, TT               not read               +5.67 ps
hold slack, SS               not read               +7.64 ps
pins over 320 ps of slew     1 (328.1 ps)           0
IR drop, VDD                 2.11%                  2.11%
power, workload at TT        90.62 mW               90.62 mW
clock skew (sign-off)        40.3 ps                40.3 ps
===========================  =====================  =====================

3 Findings
==========

- The round closes run 08's hold and slew misses without a route, in about 16 minutes with its final report and
  GDS, and sign-off finds nothing under the two pending rows. ``make signoff`` now runs it on the flow's final
  database (variant ``eco``) ahead of the views and the sign-off run.
- The round can only slow a path by the flavours' difference: a path whose cells are all RVT keeps its slack. In run
  16 the last endpoint ended at +0.53 ps in the round's timer (+1.51 ps in sign-off's) against the 3 ps target.
- This is run 08's database, built with the flow of commit ``c1f343d``, not a clean ``make signoff``. The clock
  tree's own check was not part of the sign-off run.

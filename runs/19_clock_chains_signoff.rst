=========================================================
Run 19: ``make signoff`` with the SRAM Chain Taps
=========================================================

1 Setting
=========

Run 19 is ``make signoff NUM_CORES=8`` from a clean clone of commit ``80ba0d4``, started at 11:27 UTC and left to
finish in 5 h 38 min (``/usr/bin/time -v``; 29.2 GB peak). Its flow is run 17's with the SRAM chain taps and the ECO
round's clock step of ``9af67d1`` (run 18). Two routing-window runs (run 20) and one CI check ran beside it on four
threads each.

2 Flow
======

The tree step balanced with 495 delay cells and 131 LVT twins (sinks 268.5 to 293.9 ps on placement estimates) and
added 5,984 hold buffers; global routing added 124 repair and 394 hold buffers (run 17: 340 and 561) with no overflow.
The router's markers after each pass::

    pass 0: 20,038   pass 1: 2,944   pass 2: 2,165   pass 3: 79   pass 4: 10   passes 5 and 6: 9   stubborn pass: 0

Detailed routing took 3 h 35 min (run 17: 3 h 44 min).

3 ECO Round
===========

The clock step read the extracted tree (1,745 buffers, 9,476 registers, 12 SRAM clock pins)::

    ECO-CLOCK before: registers 255.3 to 289.2 ps (spread 33.9), SRAM pins 260.6 to 278.3 ps, all sinks 255.3 to 289.2 ps (skew 33.9)
    ECO-CLOCK round 1, 7 swaps: registers 262.5 to 289.7 ps (spread 27.2), SRAM pins 266.5 to 278.3 ps, all sinks 262.5 to 289.7 ps (skew 27.2)
    ECO-CLOCK: 8 clock buffers swapped, 13 undone

The threshold-voltage step then found nothing to swap::

    ECO-VT func after, 0 swaps, 0 undone: setup WNS 6.08 ps, hold WNS 3.91 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO-VT shift after, 0 swaps, 0 undone: setup WNS 6759.59 ps, hold WNS 9.45 ps, setup endpoints failing 0, hold endpoints failing 0

4 Sign-Off in the Make
======================

The make's ``signoff run`` ended ``SIGNOFF FAIL`` with 28 checks passed and two failed, both on files of the commit
rather than on the design: ``rebuilt`` (the committed LEF and Liberty were run 15's, and the new tree moves the port
timing, for example the SS setup constraint of ``bcast_in_valid`` from 120.4 to 126.3 ps) and ``record`` (wire length
596,570 um against run 15's recorded 610,650 um, outside 2%). Its figures::

    setup_slack_ns=0.004081 hold_slack_ns=0.005464 power_mw=91.435 wire_length_um=5.9657e+05 cell_area_um2=10102

5 Own Checks
============

Scan shift through all eight chains passed (1,184 or 1,185 flops a chain), the SLVT share is 4.95%, the four-state
check passed, and the clock-tree check on the eco database passed for the first time on a routed run::

    Registers:       262.5 to 289.7 ps, spread 27.2 ps
    Insertion delay: earliest 262.5 ps, mean 276.8 ps, latest 289.7 ps (target 300 ps)
    Skew:            27.2 ps (target 30 ps)
    Macro clock:     u_state_store.state_ram_3.u_macro/rclk           272.1 ps

Run 15's latest sink, ``state_ram_3``, arrived at 322.9 ps; the taps near each SRAM bring every SRAM clock pin to 266.5
to 278.3 ps, inside the register spread. The make ended with an error because ``signoff run`` failed.

6 Views and Record
==================

Commit ``34b308a`` takes the views that run 19 rebuilt (generated files, one per corner in its own session) and drops
the clock-tree row from the pending list. ``signoff run signoff/fdl_unit.toml -D build=build/flow -D variant=eco
--record`` and ``--release`` were then run at ``34b308a`` on run 19's database, each with its own output folder; their
verdicts are in the README. The flow of ``34b308a`` equals that of ``80ba0d4`` (the commits between add the
routing-window tools, views and records), so ``make signoff`` of ``34b308a`` builds run 19's database.

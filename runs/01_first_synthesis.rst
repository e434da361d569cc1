====================================
Run 01: First Synthesis at Six Lanes
====================================

1 Setting
=========

The whole RTL at ``LANES`` = 6 (commit c9aebd7) was synthesized with the flow's settings: LVT first with SLVT, an empty
adder map, ``-noabc``, the slow corner, and a 1,000 ps clock. The per-module counts come from a hierarchical Yosys run of
the same RTL.

2 Result
========

The totals from the flow's synthesis report are given below.

=================================  ==============
Figure                             Value
=================================  ==============
cells                              67,728
flip-flops (DFFHQNx1)              9,475
clock gates (ICGx1)                75
chip area, macros included         19,270 um2
macro area                         10,745 um2
=================================  ==============

The split by module is given below.

=====================  ========
Module                 Cells
=====================  ========
six lanes              22,932
``fdl_output``         8,616
``fdl_interp``         6,483
``fdl_state_store``    3,364
``fdl_coef_stage``     3,067
``fdl_ring_buffer``    2,559
``fdl_sequencer``      2,083
=====================  ========

3 Diagnosis
===========

The count is 1.8 times the plan's estimate of 37,000 cells. A lane is about 3,800 cells against 3,080 planned, and every
flip-flop maps to DFFHQNx1 plus an inverter, since only QN is offered. The output stage rounds the six history currents and
six waves of a line in parallel, and the interpolator has three phase slices although it works in 4 of a line's 80 cycles.

4 Decision
==========

``LANES`` stays at 6. Five lanes miss the latency limit (plan section 10), and seven or eight lanes move the count further
from 48,000. The cycle model also fails at 5, 7 and 8 lanes when the operations are dealt in row order, so those counts
would need a schedule of their own. The measured count is kept in the plan, and no logic was removed to reach a number.
The placed count, measured after placement repair, is in the record of the first placement.

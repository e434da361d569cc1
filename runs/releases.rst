=======================
Yellowtail-FDL Releases
=======================

1 Releases
==========

Five releases of ``fdl_unit`` are signed off, and release 1.2.2 is the current one. A release is a commit that holds
the RTL, constraints and flow together with the hand-off views and the sign-off figures of the run that built it. Releases 1.0 to
1.2 were built a second time from a clean clone, and that repeat gave the same figures. Releases 1.2.1 and 1.2.2 have no repeat.
The commits and runs of each
release are given below. The RTL and flow columns name the commits whose RTL and flow the release holds, and the repeat
column names the repeat run with the commit that it was built from.

=======  ========  ========  ========  ===========  ==================  ==========
Release  Commit    RTL       Flow      Figures      Repeat              Rebuild at
=======  ========  ========  ========  ===========  ==================  ==========
1.2.2    beae248   91d3988   91d3988   run 41       none                beae248
1.2.1    128ba4f   6dce004   f708134   runs 39, 40  none                128ba4f
1.2      ddb35b6   030d560   5997dd6   run 33       run 34, 76b8375     ddb35b6
1.1      3d091e6   ad7d368   ad7d368   run 25       run 26, 057133d     3d091e6
1.0      34b308a   80ba0d4   80ba0d4   run 19       run 21, 11dbda5     11dbda5
=======  ========  ========  ========  ===========  ==================  ==========

A release is rebuilt by checking out the commit of its last column and running ``make signoff``. For release 1.0 that
commit is ``11dbda5``, whose flow and RTL equal those of ``34b308a``.

2 Targets and Figures
=====================

2.1 Targets
-----------

The specification's limits and the releases' goals are given below with the figures of the three releases. The goals are
those of ``signoff/fdl_unit.toml`` (now release 1.2's) and of the own checks ``make check-port-slack`` and
``make check-scan-hold``. Release 1.0's figures are those of run 19 at ``80ba0d4`` (run 21 equal), release 1.1's those
of run 25 at ``ad7d368``, and release 1.2's those of run 33 at ``76b8375`` (run 34 equal). Slack is taken on the routed
database in both modes, setup at SS and hold at each corner. Throughput and latency are those of the ``+test=workload``
run.

=====================================  ====================  ==============  ==============  ==============
Target                                 Limit or goal         Release 1.0     Release 1.1     Release 1.2
=====================================  ====================  ==============  ==============  ==============
lines per timestep (workload)          at least 8            8               8               8
line latency (workload)                at most 112 cycles    105 cycles      109 cycles      109 cycles
mutants caught, all and in control     26 of 30, 14 of 20    90%, 95%        86.7%, 90%      86.7%, 100%
line and branch coverage               90%                   99.9%, 99.7%    99.9%, 99.4%    99.9%, 99.4%
placed cells in the final database     at most 66,000 (1.1)  75,886          64,184          61,150
                                       and 62,000 (1.2)
power, workload at TT                  at most 89.0 mW       91.44 mW        88.09 mW        57.54 mW
                                       (1.1) and 85.0 mW
                                       (1.2)
worst port group, setup at SS          at least 30 ps        4.1 ps          44.5 ps         43.8 ps
                                       (from 1.1)            (``hist_*``)    (``smp_*``)     (``hist_*``)
setup slack, ``func``                  0 ps                  +4.08 ps        +12.60 ps       +12.53 ps
setup slack, ``shift``                 0 ps                  +6.69 ns        +6.71 ns        +6.70 ns
hold slack at FF                       0 ps                  +5.46 ps        +4.77 ps        +5.19 ps
hold slack at TT                       0 ps                  +13.6 ps        +12.2 ps        +16.7 ps
hold slack at SS                       0 ps                  +18.7 ps        +12.4 ps        +25.0 ps
timing exceptions, excepted endpoints  no path exception     2, 0            2, 0            2, 0
slew, both modes (SDC limit)           at most 320 ps        no pin over     no pin over     no pin over
DRC, LVS, router markers               none                  0, pass, 0      0, pass, 0      0, pass, 0
static IR drop, VDD and VSS            at most 3%            2.11%, 1.75%    2.11%, 1.75%    0.84%, 0.64%
clock skew at SS (plan)                at most 30 ps         27.2 ps         26.3 ps         24.8 ps
latest register clock at SS (plan)     at most 300 ps        289.7 ps        283.6 ps        292.1 ps
die (um), frozen                       240.084 x 160.650     same            same            same
utilization at the start               53%                   53.09%          50.78%          50.40%
SLVT share of cells                    at most 32%           4.95%           5.10%           5.52%
slice, scan, four-state, floorplan     pass                  pass            pass            pass
=====================================  ====================  ==============  ==============  ==============

The IR drop figures are estimates, because they rest on the typical SRAM views. Clock skew and the latest register clock
come from the project's own clock-tree check on the routed database. The scan check shifts through all eight chains. In
release 1.2 the worst clock pin has a slew of 31.8 ps at TT against a bar of 60 ps.

Release 1.2's mutant figures are those of the locked bench alone, and its two survivors, mutants 0 and 18 in the lanes,
are listed as known misses (Yellowtail-FDL Verification, section 5).

The specification allows no false path, multicycle path or delay override. The two exceptions that sign-off counts in
every release are the ``set_case_analysis`` of ``scan_en``, at 0 in ``constraints/func.sdc`` and at 1 in
``constraints/shift.sdc``. No path exception stands in either mode, and no endpoint is excepted (run 25's sign-off
report). Release 1.0's count is taken from ``runs/signoff.csv`` of ``34b308a``.

The DRC deck of sign-off runs on 85 of the die's 425 windows a draw. Three more draws on run 25's build passed, and four
more on run 30's build (``--seed`` 2 to 5) passed. The kit has no antenna rules.

2.2 Power by Group
------------------

The workload power at TT of each release is split below into the groups that sign-off reports, in mW. Of the macro
power, 30 mW is the fixed macro power of the sign-off configuration in every release.

==============  ===========  ===========  ===========
Group           Release 1.0  Release 1.1  Release 1.2
==============  ===========  ===========  ===========
macros          63.37        63.37        34.51
clock tree      8.57         7.01         6.16
registers       8.41         6.92         6.04
combinational   11.08        10.80        10.83
total           91.44        88.09        57.54
==============  ===========  ===========  ===========

2.3 Port Groups
---------------

The setup slack of each port group at SS is given below in ps, with the worst path of the worst group. The 30 ps bar
holds from release 1.1.

===========  ====================  =====================  ==========================
Group        Release 1.0           Release 1.1            Release 1.2
===========  ====================  =====================  ==========================
``hist_*``   4.1 (``hist_ready``)  54.3                   43.8 (``hist_ready`` to
                                                          ``output_beat_q``)
``smp_*``    54.4                  44.5 (``rst_n`` to     49.6
                                   ``smp_ready``)
``scan_*``   189.0                 209.3                  195.3
``bcast_*``  266.9                 221.0                  217.0
===========  ====================  =====================  ==========================

2.4 Hold Buffers
----------------

The hold buffers of each final database are given below, with those in front of scan data inputs. Release 1.2's goal
is at most 600 on scan data inputs (``make check-scan-hold``), and the classes are counted by ``make hold-classes``.

===========  ======  ===================  ==============  ==================================
Release      All     On scan data inputs  Run             Note
===========  ======  ===================  ==============  ==================================
1.0          6,378   half                 run 21          all BUFx2
1.1          3,842   2,436                run 25
1.2          1,451   48                   runs 30 and 33
===========  ======  ===================  ==============  ==================================

3 Release 1.2.2
===============

Release 1.2.2 is release 1.2.1 with the close of a timestep whose last active line is not processed (``91d3988``,
Design Plan sections 6 and 7). The zero words of an empty timestep now follow every ring read of the lines before it,
the words of a timestep whose last active line was discarded are closed on the end 1 wave of its last processed line,
and a line is told from the next timestep by a first-line bit rather than by the 7-bit timestep number. Run 41 built
it from a clean clone of ``91d3988`` (``41_ring_close_layout.rst``). ``signoff run --record`` on its build ended
``SIGNOFF PASS``, 29 passed, and ``signoff run --release`` ended ``SIGNOFF PASS``, 30 passed. Its figures against release 1.2.1's are
given below.

=====================================  ====================  =======================  =======================
Target                                 Limit or goal         Release 1.2.1            Release 1.2.2
=====================================  ====================  =======================  =======================
lines per timestep, latency            8, at most 112        8, 109 cycles            8, 109 cycles
mutants caught, all and in control     26 of 30, 14 of 20    86.7%, 100%              86.7%, 100%
line and branch coverage               90%                   99.9%, 99.4%             99.9%, 99.5%
placed cells, without spares           at most 63,000,       61,629, 60,909           61,708, 60,973
                                       62,000
power, workload at TT                  at most 60.0 mW       57.51 mW                 57.51 mW
worst port group, setup at SS          at least 30 ps        47.51 ps (``hist_*``)    47.20 ps (``hist_*``)
setup slack, ``func`` and ``shift``    0 ps                  +8.63 ps, +6.10 ns       +9.21 ps, +6.01 ns
hold slack at FF                       0 ps                  +2.41 ps                 +5.15 ps
timing exceptions, timed endpoints     no path exception     1, 48,820                1, 48,831
static IR drop                         at most 3%            0.86%                    0.79%
clock skew, latest register at SS      30 ps, 300 ps         25.1, 296.0 ps           25.3, 297.8 ps
spares, reach                          20 um                 48 clusters, 19.3 um     49 clusters, 19.2 um
scan hold buffers                      at most 600           52                       44
=====================================  ====================  =======================  =======================

Mutant and coverage figures are those of the locked bench alone in the release run, which binds at a release. With the
extra benches the mutant check catches 28 of 30, and coverage is 99.9% of lines and 99.7% of branches. Mutant 19 of
the new close logic is caught only by the turnaround bench (Yellowtail-FDL Verification, section 3.3).

4 Release 1.2.1
===============

Release 1.2.1 is release 1.2 with the zero ring words of a timestep without a processed line (``6dce004``), the
``shift`` mode with ``scan_en`` free (``7d38427``), the ECO round's 30 ps port margin (``f708134``) and the 48 spare
clusters of Design Plan section 13 in its base layers. Run 39 built it from a clean clone of ``b3325b6``, and run 40
redid the ECO round and everything after it at ``f708134`` on run 39's base database (``39_defect_layout.rst``).
``signoff run --release`` on run 40's build ended ``SIGNOFF PASS``, 30 passed. Its figures against release 1.2's are
given below.

=====================================  ====================  ===================  ==================
Target                                 Limit or goal         Release 1.2          Release 1.2.1
=====================================  ====================  ===================  ==================
lines per timestep, latency            8, at most 112        8, 109 cycles        8, 109 cycles
mutants caught, all and in control     26 of 30, 14 of 20    86.7%, 100%          86.7%, 100%
line and branch coverage               90%                   99.9%, 99.4%         99.9%, 99.4%
placed cells, without spares           at most 63,000,       61,150, n/a          61,629, 60,909
                                       62,000
power, workload at TT                  at most 60.0 mW       57.54 mW             57.51 mW
worst port group, setup at SS          at least 30 ps        43.8 ps              47.51 ps (``hist_*``)
setup slack, ``func`` and ``shift``    0 ps                  +12.53 ps, +6.70 ns  +8.63 ps, +6.10 ns
hold slack at FF                       0 ps                  +5.19 ps             +2.41 ps
timing exceptions, timed endpoints     no path exception     2, 39,476            1, 48,820
static IR drop                         at most 3%            0.84%                0.86%
clock skew, latest register at SS      30 ps, 300 ps         24.8, 292.1 ps       25.1, 296.0 ps
spares, reach                          20 um                 none                 48 clusters, 19.3 um
scan hold buffers                      at most 600           48                   52
=====================================  ====================  ===================  ==================

The worst ``shift`` setup path now runs from ``scan_en`` to the test enable of a lane's clock gate. The one exception is
the case analysis of ``scan_en`` in ``func``. Release 1.2's cell goal was 62,000 and its power goal 85.0 mW.

5 Release 1.2
=============

5.1 Changes
-----------

Release 1.2 recovers power in the same outline and with the same function as release 1.1 (Yellowtail-FDL Design Plan,
section 9). Every macro clock pin has a clock gate of its own on the macro's port enable, with a BUFx12 beside it. The
state store's register groups are gated instead of held by multiplexers. The scan chains are stitched again along the
balanced clock tree.

Release 1.2 (run 33) draws 57.54 mW for the workload at TT against 88.09 mW for release 1.1 (run 25), with a goal of
85.0 mW. The macro clock gating accounts for 28.86 mW of the difference, which is an estimate on the kit's abstract macro
views. Release 1.2 has 61,150 placed cells against 64,184 (goal 62,000), and 48 hold buffers in front of scan data
inputs against 2,436 (goal 600).

The power audit of release 1.1 behind these changes is given in sections 9.1 to 9.7 of the Design Plan, the changes in
section 9.8 and their result in section 9.9. Their design review is section 2 of the Yellowtail-FDL Design Review. The
Yellowtail-FDL Verification describes the new extra benches (the gates, and the workload at seeds 2 and 3) and
``make seeds``, with which 100 of 100 runs passed at seeds 2 to 11 in run 27.

5.2 Build and Sign-Off
----------------------

Release 1.2 is commit ``ddb35b6``. It holds the RTL and constraints of ``030d560``, the flow of ``5997dd6``, and the
views and figures of run 33. Run 33 built that flow from run 32's tree database, which equals those of runs 30 and 31,
and from the one-thread global route. Its views were committed as ``76b8375``, and its routed block equals run 31's in
every figure (record of runs 33 and 34). ``ddb35b6`` differs from ``76b8375`` only in ``runs/signoff.csv``. The README
and the records that name ``ddb35b6`` were committed after it.

Run 34 is ``make signoff NUM_CORES=8`` from a clean clone of ``76b8375``. It ended in 2 h 44 min with::

    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

Its databases differ from run 33's only in the order of the two gates in the port region's group (record of runs 33
and 34, section 1). Its views equal the committed ones byte for byte, and every own check passed. With run 33's figures
in ``runs/signoff.csv``, ``signoff run --release`` at ``ddb35b6`` on run 34's build ended with the same line.

To rebuild release 1.2, check out ``ddb35b6`` and run ``make signoff``.

5.3 Global Route on One Thread
------------------------------

The flow of release 1.2's first commit, ``a4441f4``, did not repeat. That commit holds run 30's views and was signed off
only on run 30's build. From one tree database, its global-route stage gave three different databases in six runs
(runs 30 to 32 and scratch runs). The stage's pin access on eight threads leaves a state in memory that orders the access
points added after repair (record of run 32). The code behind that state was not found.

From ``5997dd6`` the global-route stage therefore runs on one thread (``flow/grt_layers.tcl``). Detailed routing runs on
a fixed 14 threads whatever ``NUM_CORES`` gives the other stages (``flow/route_threads.tcl``).

After the release, ``276d072`` changed ``flow/port_gates.tcl`` to sort the port region's gates by name instead of by
object handle. The handles had put the two gates in one order in run 32 and in the other in run 34. With the change, a
scratch build at ``NUM_CORES=8`` gave run 34's databases from the floorplan to detailed placement (``3_5_place_dp``
``3759c31bcac7``) and was stopped there. ``make ci`` from a clean clone with the change passed in 11 min. No full build
of ``276d072`` was run, so release 1.2 stays ``ddb35b6``.

5.4 Testbench
-------------

The locked testbench passes unchanged on release 1.2's RTL and netlists. Run 30 gave 8 lines per timestep, 109 cycles
of latency, and line and branch coverage of 99.9% and 99.4%. Run 33 gave the same figures.

6 Release 1.1
=============

6.1 Build and Sign-Off
----------------------

Release 1.1 is commit ``3d091e6``. It holds the RTL, constraints and flow of ``ad7d368`` with the views and figures of
run 25. Run 25 is ``make signoff NUM_CORES=8`` from a clean clone of ``ad7d368``. It ended in 2 h 24 min with
``SIGNOFF OPEN`` and 28 checks passed, and every own check passed. ``rebuilt`` and ``record`` were open because the
committed views and ``runs/signoff.csv`` were still release 1.0's.

Run 25's views and the figures of ``signoff run --record`` on its build were then committed as ``3d091e6``. On run 25's
build at ``3d091e6``, ``signoff run --release`` ended with the line below (record of run 25).

::

    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

``3d091e6`` differs from ``ad7d368`` only in the committed views, ``runs/signoff.csv``, ``signoff/pending`` and
documents.

Run 26 is ``make signoff NUM_CORES=8`` from a clean clone of ``057133d``, which holds the release's RTL, flow and views.
It ended ``SIGNOFF PASS fdl_unit: 30 passed`` in 2 h 14 min on an idle machine. Every stage's database equals run 25's,
and every own check passed (record of run 26).

To rebuild release 1.1, check out ``3d091e6`` and run ``make signoff``.

6.2 Changes Against Release 1.0
-------------------------------

Release 1.1 differs from release 1.0 in the following:

- One interpolator slice is shared over the three phases and both delay groups, with the ring reads in pairs four steps
  apart. It has 2,494 synthesized cells against 6,818.
- One rounding unit serves the twelve results of a line. The history queue is read by pointer behind an output
  register, so that ``hist_ready`` reaches 89 flops instead of 343, and the wave returns to the ring buffer through a
  handshake. The output stage has 6,149 synthesized cells against 10,654.
- The inverter pairs around 295 QN-only flops are removed ahead of the floorplan (``flow/qn_pairs.tcl``, 590 inverters).
  A flop whose old Q net has no name from the RTL keeps its pair.
- The tree step's hold repair uses the kit's HB delay cells, so one HB4xp67 stands where a chain of BUFx2 stood.
- AO221x1, AO221x2, AO32x1 and OA211x2 are barred because of the router's M2 markers (runs 22 and 23).
- The flow SDC carries 40 ps of output margin, so that repair sizes the paths from ``rst_n`` into the handshake outputs.
- The frozen outline is taken from the configuration rather than from the synthesized area.
- The plan is revised in sections 4 to 7, 10 and 12 of the Design Plan, with its design review (findings V1 to V5).
  Section 10 also gives the answer for the other units above their planned size, for which no change was made.

6.3 Testbench and CI
--------------------

The locked testbench passes unchanged on release 1.1's RTL and netlists. In its ten runs of run 25 it gave 8 lines per
timestep and 109 cycles of latency (105 in release 1.0, limit 112). It caught 26 of 30 mutants and 18 of 20 in control,
with line and branch coverage of 99.9% and 99.4%.

``make ci`` passed from a clean clone of ``ad7d368`` in 8 min 49 s beside run 25, and from a clean clone of ``2191f2d``
in 10 min 0 s beside three DRC runs.

7 Release 1.0
=============

Release 1.0 is commit ``34b308a``, with the flow and RTL of ``80ba0d4`` and the figures of run 19. On run 19's database,
``signoff run --release`` ended with the line below.

::

    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

Run 21 rebuilt the release with ``make signoff NUM_CORES=8`` from a clean clone of ``11dbda5``, whose flow and RTL equal
those of ``34b308a``. Every figure equals run 19's (record of run 21).

To rebuild release 1.0, check out ``11dbda5`` and run ``make signoff``.

8 Build Times
=============

Build times depend on what else runs on the machine. From ``5997dd6`` the global-route stage runs on one thread and
takes about 30 min, against 8 min on eight threads before. Detailed routing runs on 14 threads from the same commit. The
full builds of the releases are given below. All ran with ``NUM_CORES=8``, and the memory is the largest that the run
or its detailed routing reached.

===  =======  ==================  ==================  ========  ===================================================
Run  Release  Whole run           Detailed routing    Memory    Beside it
===  =======  ==================  ==================  ========  ===================================================
41   1.2.2    3 h 02 min          1 h 33 min          34.5 GB   CI runs, RTL sign-off checks and scratch bench runs
39   1.2.1    2 h 38 min          1 h 15 min          29.5 GB   a CI run and a scratch build to global route
40   1.2.1    34 min, from the    n/a                 n/a       nothing
              ECO round
34   1.2      2 h 44 min          n/a                 n/a       the end of run 33, its ``--record`` run and small
                                                                probes
33   1.2      started at          1 h 21 min          28.4 GB   nothing during detailed routing
              detailed routing
30   1.2      2 h 31 min          1 h 35 min          26.8 GB   small probes only
26   1.1      2 h 14 min          n/a                 n/a       nothing (idle machine)
25   1.1      2 h 24 min          1 h 29 min          27.2 GB   a CI run and small analysis sessions
21   1.0      2 h 09 min and      1 h 37 min          28.8 GB   routing-window, tree-step and synthesis runs of four
              34 min                                            to six threads
19   1.0      5 h 38 min          3 h 35 min          n/a       two routing runs and CI
===  =======  ==================  ==================  ========  ===================================================

Run 21 ran in two parts. The first reached the end of detailed routing in 2 h 09 min. The second, with
``NUM_CORES=7``, took the ECO round, views, sign-off and own checks in 34 min more (record of run 21).

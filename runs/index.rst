===================
Yellowtail-FDL Runs
===================

The runs that decided something are listed below, with the stage each reached. Slack is the worst at the slow corner (SS)
for setup and the worst at any corner for hold, in ps, with placement estimates of the wires before routing and sign-off's
extraction after it. Cells exclude taps, fill and macros; the area is the flow's design area, macros included. Each run
has a record in this folder.

=====  ========  ==========================================  =======  =======  ======  ========  ======  ======  =========
Run    Commit    Stage reached                               WNS      TNS      Hold    Overflow  DRC     Cells   Area um2
=====  ========  ==========================================  =======  =======  ======  ========  ======  ======  =========
01     c9aebd7   synthesis                                   n/a      n/a      n/a     n/a       n/a     67,728  19,270
02.1   c9aebd7   placement, first                            -158.5   -406     -15.2   0         n/a     65,906  20,051
02.3   c9aebd7   placement, port pins and port-gate region   -85.1    -6,221   -11.1   n/a       n/a     66,088  20,070
02.4   c9aebd7   placement, ``scan_en`` budget in the flow   -24.0    -42.0    -10.8   n/a       n/a     66,079  20,064
02.5   1d7f9fe   placement, ``make ci-flow``                 -22.0    -35.4    -12.5   n/a       n/a     65,995  20,060
03     c6c315d   placement, frozen RTL                       -30.4    -632     -10.9   n/a       n/a     65,807  n/a
04     1d7f9fe   detailed route, stopped at iteration 1      +1.4     0        +4.2    0         24,530  77,116  n/a
05.1   1d7f9fe   clock tree and repair, scratch              +0.8     0        +1.8    n/a       n/a     72,163  n/a
05.2   1d7f9fe   clock tree and repair, scratch              +1.5     0        +2.1    n/a       n/a     71,930  n/a
05.3   1d7f9fe   clock tree and repair, scratch              +1.5     0        +3.1    n/a       n/a     72,284  n/a
05.5   1d7f9fe   clock tree and repair, scratch              +1.3     0        +2.4    n/a       n/a     72,419  n/a
06     eaac5f4   GDS and full sign-off, ``make signoff``     -20.3    -554     -16.9   0         0       72,407  20,819
07     12761bc   ECO round on run 06, stopped in detailed    +10.1    0        +3.1    n/a       1,116   72,474  n/a
                 route (repair figures before routing)
08.0   eaac5f4   power and IR drop of run 06, scan buffers   -20.3    -554     -16.9   0         0       72,407  20,819
                 renamed (8.13% and 5.96% drop)
08.1   eaac5f4   grid variants on run 06's global route, IR  n/a      n/a      n/a     n/a       n/a     n/a     n/a
                 drop only (2.11% and 1.76% at best)
08     c1f343d   GDS and full sign-off, ``make signoff``     +11.4    0        -6.1    0         0       74,175  20,989
09     eb27ca8   ECO route on the kit's gcd design, scratch  n/a      n/a      n/a     n/a       0       n/a     n/a
10.16  7765001   clock tree and repair, copies, scratch      +1.6     0        -0.2    n/a       n/a     70,715  n/a
11     f4f0e86   global route, gate copies                   +0.7     0        +3.9    0         n/a     72,605  n/a
12     e10f60d   clean rebuild with the hold and wire        +0.1     0        n/a     0         n/a     n/a     21,238
                 limits, stopped in detailed route pass 1
                 (figures at global route)
13     eb27ca8   ECO round on run 08, stopped in its first   +13.7    0        +3.1    n/a       863     n/a     n/a
                 repair pass (repair figures before
                 routing)
14     e0bf9e3   held ECO route on run 08, stopped at pass   +13.7    0        +3.1    n/a       2,550   n/a     n/a
                 2 (repair figures before routing)
15     6309d99   clean ``make signoff`` of 4c2aaa8 to        +9.0     0        +5.6    0         0       76,551  21,238
                 GDS, ECO round and sign-off: SIGNOFF PASS
16     77631c2   threshold-voltage ECO on run 08, GDS and    +11.4    0        +1.5    0         0       74,175  20,989
                 full sign-off (86 swaps, no new route)
17     0b5071d   one uninterrupted ``make signoff`` of       +9.0     0        +5.6    0         0       76,551  21,238
                 0b5071d from a clean clone: SIGNOFF PASS,
                 own clock-tree check failed
18     9af67d1   SRAM chain taps: tree step to global route  +5.5     0        +5.7    0         n/a     76,551  21,238
                 on run 15 (scratch), and the ECO clock
                 step on run 15's database, partial
                 sign-off
19     80ba0d4   one uninterrupted ``make signoff`` of       +4.1     0        +5.5    0         0       75,886  21,160
                 80ba0d4 from a clean clone; release 1.0
                 (``34b308a``) signed off on its database
20     9410088   first detailed-route pass on a window,      n/a      n/a      n/a     0         4,052   n/a     n/a
                 M2 markers by cell family, one cell-set
                 variant (markers of the window)
21     11dbda5   clean ``make signoff`` of release 1.0's     +4.1     0        +5.5    0         0       75,886  21,160
                 flow, resumed after detailed route:
                 SIGNOFF PASS, figures equal to run 19's
22     98b98b3   hold buffers by class, HB cells and four    +0.8     n/a      n/a     0         4,005   n/a     21,173
                 families barred: tree step and routing
                 window (markers of the window)
23     0876e6e   release 1.1 revision to global route, HB    +1.6     0        n/a     0         n/a     64,146  20,212
                 cells free in every step (scratch)
24     6fdfd64   first ``make signoff`` of the revision:     +17.1    0        +4.9    0         0       64,627  n/a
                 SIGNOFF FAIL on rtl (QN renames), rebuilt
                 and record; goals met
25     ad7d368   clean ``make signoff`` of release 1.1's     +12.6    0        +4.8    0         0       64,184  20,183
                 flow: SIGNOFF OPEN on rebuilt and record
                 alone; release 1.1 (``3d091e6``) signed
                 off on its database
26     057133d   clean ``make signoff`` at release 1.1's     +12.6    0        +4.8    0         0       64,184  20,183
                 views: SIGNOFF PASS, every database equal
                 to run 25's
27     5d19f5c   RTL testbench, ten runs at seeds 2 to 11,   n/a      n/a      n/a     n/a       n/a     n/a     n/a
                 ``make seeds``: 100 of 100 pass
28     87ebb30   scan chains stitched along the clock tree:  +0.4     0        +10.0   0         n/a     61,728  19,934
                 tree step and global route from run 25's
                 placement (scratch)
29     dafd9b0   ``make signoff`` of release 1.2's RTL:      +10.7    0        +4.3    0         0       61,093  19,890
                 SIGNOFF FAIL on one clock pin's slew at
                 TT, rebuilt and record
30     030d560   clean ``make signoff`` of release 1.2's     +15.2    0        +5.3    0         0       61,150  19,896
                 flow: clocks met, failed only on its stale
                 pending row; release 1.2 (``a4441f4``)
                 signed off on its database
31     a4441f4   clean ``make signoff`` at release 1.2's     +12.5    0        +5.2    0         0       61,150  n/a
                 views: SIGNOFF FAIL on rebuilt alone, the
                 global route differs from run 30's in one
                 net's guides
32     4a39767   global route of a clean ``make signoff``,   n/a      n/a      n/a     0         n/a     n/a     n/a
                 stopped: a third global-route database;
                 scratch runs of the stage find the cause
33     5997dd6   ``make signoff`` from run 32's tree         +12.5    0        +5.2    0         0       61,150  19,896
                 database and a one-thread global route:
                 SIGNOFF OPEN on rebuilt alone (run 30's
                 views); its views committed as ``76b8375``
34     76b8375   clean ``make signoff`` of the commit with   +12.5    0        +5.2    0         0       61,150  19,896
                 run 33's views: SIGNOFF PASS, views equal
                 byte for byte; release 1.2 (``ddb35b6``)
35     c7fee3d   local route of changed nets on run 34's     n/a      n/a      n/a     n/a       n/a     n/a     n/a
                 database: held wires as STRIPE boxes, four
                 cases converge with no marker added
36     bda90b9   spare clusters at the tree step from run    n/a      n/a      n/a     n/a       n/a     61,827  n/a
                 34's floorplan (scratch), six versions
                 of the spare flop and its clock
37     bda90b9   clean ``make signoff`` with 48 spare        +16.3    0        +4.9    0         0       62,378  n/a
                 clusters: SIGNOFF FAIL on record's stale
                 row; own clock check 303.0 to 335.1 ps
38     c7fee3d   ``make eco-spare`` on a copy of run 34's    +12.4    0        +5.2    0         0       61,150  n/a
                 database, three pin swaps: six nets
                 rerouted, sign-off failed only frozen
                 (layers read the wrong way) and record
39     b3325b6   clean ``make signoff``, empty-timestep      +8.6     0        +2.4    0         0       61,629  n/a
                 fix and timed ``scan_en``: SIGNOFF FAIL
                 on record and the port check (``hist_*``
                 18.57 ps); clock 270.9 to 296.0 ps
40     f708134   ``make signoff`` in run 39's folder, ECO    +8.6     0        +2.4    0         0       61,629  n/a
                 round with 30 ps port margin: own checks
                 pass (``hist_*`` 47.51 ps); ``--record``
                 and ``--release`` on its build: SIGNOFF
                 PASS
41     91d3988   clean ``make signoff``, ring close of       +9.2     0        +5.1    0         0       61,708  n/a
                 timesteps without their last line: SIGNOFF
                 FAIL on rebuilt only, own checks pass;
                 ``--record`` with its views: SIGNOFF PASS
=====  ========  ==========================================  =======  =======  ======  ========  ======  ======  =========

Records:

- ``01_first_synthesis.rst``: cell count at six lanes and the choice of ``LANES``.
- ``02_first_placement.rst``: the first placements and the fixes between them.
- ``03_frozen_placement.rst``: placement of the frozen RTL and its outline.
- ``04_first_route.rst``: the first clock tree and route, stopped in detailed routing.
- ``05_clock_tree.rst``: the clock tree reworked against the plan's skew and insertion targets.
- ``06_clean_signoff.rst``: the frozen RTL from a clean checkout to GDS, the first full sign-off run and its misses.
- ``07_eco.rst``: the first timing ECO round on the routed database, stopped in its detailed route.
- ``08_grid_and_rebuild.rst``: power and IR drop of run 06, the supply grid rebuilt, and the clean rebuild with it.
- ``09_eco_routing.rst``: why the ECO's detailed route walked the whole block, and a local route tried on a small design.
- ``10_clock_tree.rst``: clock gates copied by region of their registers, against the plan's insertion target.
- ``11_gate_copies_route.rst``: the gate copies through global route in the whole flow.
- ``12_margins_rebuild.rst``: the flow's hold margins and wire limit for run 08's misses, rebuilt to detailed route.
- ``13_eco_full_block.rst``: the ECO round on the whole routed block, and why its detailed route was not local.
- ``14_held_eco_route.rst``: a route of the changed nets alone, with the far nets held, on the small design and the block.
- ``15_clean_signoff.rst``: the clean rebuild of the current flow, its ECO round and the first ``SIGNOFF PASS``.
- ``16_vt_eco.rst``: the threshold-voltage ECO round on run 08's database, which needs no route, and its sign-off run.
- ``17_uninterrupted_signoff.rst``: one uninterrupted ``make signoff`` of a single commit from a clean clone.
- ``18_clock_chains.rst``: why run 15's SRAM clock pins end late, taps near the SRAM, and the clock balanced again on
  the extracted wires.
- ``19_clock_chains_signoff.rst``: ``make signoff`` of the flow with the SRAM chain taps; the routed clock tree meets the
  plan.
- ``20_m2_window_study.rst``: where the first detailed-route pass's M2 end-of-line markers come from, on a window of the
  block.
- ``21_release_rebuild.rst``: release 1.0 rebuilt from a clean clone, its worst paths by port group, hold buffers by
  class and power by unit.
- ``22_cell_set_window.rst``: hold buffers by endpoint class, the HB delay cells freed and four cell families barred,
  judged at the tree step and on the routing window.
- ``23_revision_global_route.rst``: the revised RTL of release 1.1 with the frozen outline and the QN pair step, judged
  at global route; port buffers taken from the HB cells.
- ``24_revision_signoff.rst``: the first full sign-off of the revision; goals met, ``rtl`` failed on the QN renames.
- ``25_release_signoff.rst``: the release 1.1 run; the QN pair step pairs with the RTL, and the handshake outputs meet the
  port-group bar.
- ``26_release_repeat.rst``: release 1.1 repeated from a clean clone at a commit with its views; SIGNOFF PASS.
- ``27_seeds.rst``: the ten runs of the locked testbench at seeds 2 to 11.
- ``28_scan_restitch.rst``: why the scan hops of release 1.1 need hold buffers, and the chains stitched again along the
  clock tree, judged at the tree step and global route.
- ``29_power_signoff.rst``: the first full sign-off of release 1.2's RTL; goals met, one clock pin over the slew bar.
- ``30_release_signoff.rst``: the release 1.2 run; the lone tree sink gets its own buffer, and the clock pins meet the
  slew bar.
- ``31_release_repeat.rst``: release 1.2 repeated from its commit; the global route does not repeat, and the rebuilt
  Liberty views differ.
- ``32_global_route_repeat.rst``: why the global-route stage did not repeat (its pin access on eight threads), found by
  scratch runs of the stage on run 32's tree database; the stage on one thread.
- ``33_release_rebuild.rst``: release 1.2 built with the one-thread global route (run 33, which writes the views) and
  built again from a clean clone of the commit that holds them (run 34).
- ``35_local_route.rst``: why run 14's held route broke end-of-line rules, and a local route of the changed nets
  that holds every other wire on the whole block.
- ``36_spare_tree_step.rst``: the spare clusters at the tree step, and how the spare flops join the clock.
- ``37_spare_signoff.rst``: the first clean build with spares, its figures, and the clock tree that ends too late.
- ``38_eco_stage_trial.rst``: the metal-only ECO stage end to end on release 1.2's block, and its sign-off.
- ``39_defect_layout.rst``: the layout of the empty-timestep fix with ``scan_en`` timed in shift (run 39), and the
  ECO round's port margin that closed the ``hist_*`` group (run 40).
- ``41_ring_close_layout.rst``: the layout of release 1.2.2, whose timesteps closed without their last active line
  write their ring words in order (run 41), and its mutant figure at the release bar.

The releases, their figures against the specification and their build times are given in ``releases.rst``.

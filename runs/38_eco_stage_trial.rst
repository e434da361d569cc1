===================================================
Run 38: Metal-Only ECO Stage on Release 1.2's Block
===================================================

1 Setting
=========

The metal-only ECO stage (``make eco-spare``) was first run end to end on a copy of release 1.2's eco database from
run 34, which has no spare cells, so that the stage and its sign-off configuration could be judged before the first
database with spares was routed. The change swapped the two inputs of three NAND2 gates far apart (x = 61, 118 and
195 um), a swap of like pins that keeps the function and needs new wires on six nets and no spare. It was written
by hand and not committed::

    eco_move _82265_/A net12873
    eco_move _82265_/B _01437_
    ...

The stage ran with ``ECO_SPARE_THREADS=4`` beside run 37's detailed route, and sign-off ran with
``signoff/fdl_unit_eco_timing.toml`` (``[frozen]`` from run 34's ``eco/6_final.odb``, keeping ``logic``,
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``).

2 Stage
=======

The whole stage took 8 min 27 s: the mapping a few seconds, the local route of run 35 3 min 8 s, the final report
3 min 51 s, then the GDS and the views. The route's own lines::

    ECO held: 62658 nets held as 1275726 special boxes at 21.8 s
    ECO held: detailed route ended with 0 violations at 149.8 s
    ECO held: every pin of the changed nets touched by its new wire
    ECO held: router's checker shows no marker on a changed net against others in 4 areas (45 markers of unchanged nets), 188.3 s for the held route

3 Sign-off
==========

The run took 16 min 33 s and ended ``SIGNOFF FAIL fdl_unit-spare (not signed off): 28 passed; failed: frozen, record;
not applicable: antenna, rebuilt, levels, faults``. Every timing, layout, deck and function check passed. The two
failures had causes in the configuration and the record, not in the layout.

- ``frozen``: the first configuration listed M1 to M7 and V1 to V6 under ``layers``, read as the layers the change may
  use. Sign-off holds the listed layers unchanged ("What [frozen] names is unchanged since the start database"), so the
  new vias of the six nets failed them (``fail layer/M1: 6 changes``). Both ECO configurations now hold the supply
  layers above M7 (V7, M8, V8 and M9). ``signoff run --only frozen`` with that change passed 10 of 10 items.
- ``record``: ``runs/signoff.csv`` has no row for ``fdl_unit-spare``. A rehearsal is not merged, so its row belongs in
  the record of a scratch clone only.

Sign-off's frozen figures against the change are given below.

=================  ======  ===========================================
Figure             Value   Against the change
=================  ======  ===========================================
cells_added        0       no cell is added by a metal-only change
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      6       the six nets of the swapped pins, no other
=================  ======  ===========================================

Setup slack came out at +12.44 ps in ``func`` at SS (release 1.2: +12.53 ps), hold at +5.19 ps at FF, and the workload
power at 57.54 mW.

4 Not Shown
===========

- No spare was used, since release 1.2 has none. The rehearsals on the spares of release 1.3 are open.
- The views were built (LEF, both Liberty models, SDC, netlist, SPEF) but not compared with anything, because the
  ECO configurations list no ``[[rebuilt]]`` view.

5 First Change on Spares
========================

The timing rehearsal was started on a copy of run 37's eco database, though run 37 is no release. ``make
eco-hold-change`` picked the four register inputs with the least hold slack at FF (+5.4 to +6.8 ps, with 485 to
846 ps of setup at SS), and the mapping put each buffer on a spare 8.0 to 16.5 um away, with 12 nets to route. The
local route stopped before routing::

    Error: eco_local_route.tcl, 41 ECO: 4 changed nets have no route guide: eco_hold_net_0 eco_hold_net_1 eco_hold_net_2 eco_hold_net_3

A net that a change creates has no global route. The mapping step must run between ``global_route
-start_incremental`` and ``-end_incremental``, as the flow's ECO round does, so that every changed net has guides.
That is not done yet, and no rehearsal on spares has been routed or signed off.

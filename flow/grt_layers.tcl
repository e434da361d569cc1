# ---------------------------------------------------------------------------
# grt_layers.tcl : global-route stage set-up (PRE_GLOBAL_ROUTE_TCL): one
# thread, capacity adjustments, wire length limit
# ---------------------------------------------------------------------------

# The stage runs on one thread. With eight, its database did not repeat: from
# one tree database, six runs (runs 30 to 32 and scratch runs of the stage)
# gave three different databases. Three scratch runs wrote the access points,
# netlist, placement and guides after each step, and those were the same in
# all three; their final databases differed only in the order of access
# points. In another run one net's guides differed as well. The stage's pin
# access runs on all threads, and what it leaves in memory orders the access
# points that the incremental global routes after repair add: the later
# steps, run from a database that already held the access points with pin
# access left out, repeated at eight threads, and with pin access run again
# they did not. With one thread, two runs of the stage side by side gave the
# same database. Pin access then takes about 20 minutes instead of 4.
set_thread_count 1

# The stock setting (0.25 on M2 to M7) left M2 at 39% and M3 at 33% of their
# tracks while M5 took 10% and M7 1% (run 04). Detailed routing then found
# nine in ten of its 24,530 first-pass violations on M2 and M3, where the
# cells' pins are reached. Fewer global tracks on M2 and M3 send the longer
# wires up to M4 to M7 and leave the lower layers for pin access.
# The floorplan stores the stock setting in the database, where placement
# reads it, so the change is made here, ahead of global routing only.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Repair after global routing keeps the wire length limit of placement
source flow/wire_length.tcl

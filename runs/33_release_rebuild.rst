===================================================
Runs 33 and 34: Release 1.2 Built and Built Again
===================================================

1 Setting
=========

Runs 33 and 34 build release 1.2's RTL and constraints with the flow of ``5997dd6``, in which the global-route stage runs
on one thread and detailed routing on a fixed 14 (``runs/32_global_route_repeat.rst``). Run 33 writes the views; run 34
is a clean ``make signoff`` of the commit that holds them.

Run 33 is ``make signoff NUM_CORES=8`` of ``5997dd6`` in a build folder that already held run 32's databases up to the
tree step (their SHA-1 equal runs 30 to 32's, ``4_1_cts`` ``f9b6a354b8a1``) and the global-route database of a scratch
run of the stage on one thread (``b879accd1150``, repeated by a second run beside it; ``runs/32_global_route_repeat.rst``).
The make started at detailed routing at 23:20 UTC and ended at 01:17, alone on the machine until 01:02. Detailed routing
took 1 h 21 min on 14 threads (28.4 GB at most), with the markers of run 31 after each of its first passes (15,286 and
2,036), and ended with 0.

Its sign-off ended ``SIGNOFF OPEN fdl_unit (not signed off): 29 passed; open: rebuilt``. ``rebuilt`` compared with run
30's views: the LEF is equal, and the SS and FF Liberty differ in the 929 and 977 entries that run 31 gave, with the same
values, so run 33's routed block equals run 31's in every figure below. ``record`` passed against run 30's figures. Every
own check passed.

Run 33's LEF and Liberty views were committed as ``76b8375`` with the ``rebuilt`` row dropped from ``signoff/pending``.
``signoff run signoff/fdl_unit.toml -D build=<run 33>/flow -D variant=eco --record`` on its build, at ``76b8375``, ended
``SIGNOFF PASS fdl_unit: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and wrote the figures now in
``runs/signoff.csv``.

Run 34 is ``make signoff NUM_CORES=8`` from a clean clone of ``76b8375``, started at 01:02 UTC beside the end of run 33,
its ``--record`` run and small probes.

Run 34 ended in 2 h 44 min with ``SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults``, every own check passed, and the figures of run 33. Its
stages up to the tree step differ from run 32's in one thing: the port region's group (``flow/port_gates.tcl``) holds its
two gates, ``_96091_`` and ``_96092_``, in the other order. The DEF written from each database (global placement, the
tree step, global route, detailed route) differs from run 32's and run 33's in that line alone, the routing guides are the same
file, detailed routing gave the same markers after each pass (15,286, 2,036, 1,502, 55, 16, 8, 8, 0), the SPEF differs
only in its date line, and the LEF and both Liberty views equal the committed ones byte for byte. The script sorted the
gates by their object handles, which hold memory addresses; it sorts them by name from the commit after the release.

2 Figures
=========

The figures of run 33 are given below against run 30 (release 1.2's first build) and run 25 (release 1.1).

=========================================  ====================  ====================  ====================  ===========
Figure                                     Run 25 (release 1.1)  Run 30                Run 33                Goal or bar
=========================================  ====================  ====================  ====================  ===========
power, workload at TT                      88.09 mW              57.54 mW              57.54 mW              85.0 mW
clock, registers, combinational, macros    7.01, 6.92, 10.80,    6.17, 6.04, 10.83,    6.16, 6.04, 10.83,
                                           63.37 mW              34.51 mW              34.51 mW
placed cells                               64,184                61,150                61,150                62,000
hold buffers, on scan data inputs          3,842, 2,436          1,451, 48             1,451, 48             600
setup slack, ``func`` and ``shift`` at SS  +12.60 ps, +6.71 ns   +15.15 ps, +6.69 ns   +12.53 ps, +6.70 ns   0
hold slack, FF, TT, SS                     +4.77, +12.2, +12.4   +5.30, +16.6, +24.7   +5.19, +16.7, +25.0   0
worst port group at SS                     smp 44.5 ps           hist 42.4 ps          hist 43.8 ps          30 ps
worst clock pin slew at TT                 under 60 ps           31.9 ps               31.8 ps               60 ps
skew, latest register (own check)          26.3 ps, 283.6 ps     24.8 ps, 291.1 ps     24.8 ps, 292.1 ps     30, 300 ps
clock skew, port skew (sign-off)           26.9 ps, 12.3 ps      24.6 ps, 12.4 ps      24.1 ps, 12.5 ps
IR drop, worst rail                        2.11%                 0.84%                 0.84%                 3%
SLVT share                                 5.10%                 5.52%                 5.52%                 32%
wire length                                535,300 um            530,088 um            530,120 um
router markers, LVS                        0, pass               0, pass               0, pass
latency, lines per timestep                109, 8                109, 8                109, 8                112, 8
=========================================  ====================  ====================  ====================  ===========

The worst setup path of ``func`` at SS is run 30's, from ``u_output.group_q[0]`` through the rounding unit's select logic
into ``u_output.stage1_sum_q[30]`` (+12.53 ps). The worst hold path at FF runs from the state store's
``g_end[0].g_phase[2].op_u_q[23]`` into lane 2's ``u_q[23]`` (+5.19 ps). The worst port group is ``hist_*`` from its
ports, ``hist_ready`` into ``u_output.output_beat_q[53]`` (43.8 ps at SS).

3 Own Checks
============

In run 33's make: scan shift through all eight chains (1,125 flops in chains 0 to 6, inverting; 1,126 in chain 7, not
inverting; no wrong bit), ``make check-scan-hold`` (``SCAN HOLD PASS: 48 of 1451 hold buffers in front of scan data
inputs, limit 600``), slice (457 flops in each lane, 142 in the interpolator, 257 in each broadcast column), SLVT (5.52%),
clock tree (registers 267.3 to 292.1 ps, skew 24.8 ps; macro clock pins 271.4 to 288.9 ps), the port-group checks at SS
and FF, the floorplan check, the views' read-back and SPEF checks and the four-state check passed. The port-group check
at SS gave::

    PORT-SLACK all    max worst of the mode    12.53 ps
    PORT-SLACK smp    max from ports   203.32 ps
    PORT-SLACK smp    max to   ports    49.59 ps
    PORT-SLACK hist   max from ports    43.84 ps
    PORT-SLACK hist   max to   ports    53.00 ps
    PORT-SLACK bcast  max from ports   216.98 ps
    PORT-SLACK bcast  max to   ports   408.59 ps
    PORT-SLACK scan   max from ports   251.55 ps
    PORT-SLACK scan   max to   ports   195.25 ps
    PORT-SLACK PASSED: every port group at 30 ps or more

The hold buffers by class (``make hold-classes``) are those of run 30: 203 on SRAM inputs, 980 on logic inputs, 220 on
register data inputs, 48 on scan data inputs, 1,451 in all. The workload power by unit (``make power-units`` on run 33's
eco database and sign-off run) differs from run 30's by at most 0.007 mW a unit (clock tree 5.903 mW against 5.910,
``u_state_store`` 0.830 against 0.831), 27.536 mW modelled in all against 27.544.

4 Release
=========

``signoff run signoff/fdl_unit.toml -D build=<run 34>/flow -D variant=eco --release`` at ``ddb35b6`` (``76b8375`` with
run 33's figures in ``runs/signoff.csv``) on run 34's build ended::

    SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 is therefore ``ddb35b6``. The DRC deck runs on 85 of the die's 425 windows a draw, one draw in each sign-off run.

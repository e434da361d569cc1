==========================================
Run 26: Release 1.1 Repeated at Its Commit
==========================================

Run 26 is ``make signoff NUM_CORES=8`` from a clean clone of ``057133d``, whose RTL, constraints, flow and committed
views equal those of the release commit ``3d091e6``. It repeats run 25 at a commit that holds run 25's views and figures,
so that one ``make signoff`` of a single commit is judged with nothing open. It started at 06:41 UTC on an idle machine.

Every stage's database equals run 25's, as the flow's log gives the first 20 digits of each SHA-1 sum. They are listed
below.

==============  ====================  ==============  ==============
Stage           SHA-1 (first 20)      Run 25 time     Run 26 time
==============  ====================  ==============  ==============
2_1_floorplan   3b4d5eba5cc25750d29e  41 s            49 s
3_3_place_gp    4640b4d9c878044e8695  201 s           197 s
3_5_place_dp    963845896c8298a6dffe  148 s           159 s
4_1_cts         e2020495ad49efd7c011  397 s           475 s
5_1_grt         dab23506cb52545510cd  419 s           448 s
5_2_route       e98c89505f23aa19d355  5,337 s         4,879 s
==============  ====================  ==============  ==============

The router's markers after each pass were those of run 25 (15,705, 1,747, 1,203, 39, 5, 5, 0).

The make ended in 2 h 14 min with no error. Its sign-off ended ``SIGNOFF PASS fdl_unit: 30 passed; not applicable:
frozen, antenna, levels, faults``, with ``rebuilt`` and ``record`` passed against the committed views and
``runs/signoff.csv``, and its figures line equals run 25's::

    figures: bench_lines_per_timestep=8 bench_line_latency_cycles=109 synth_cells=58944 die_area_um2=38569
    core_area_um2=37709 cell_area_um2=9124.8 wire_length_um=5.353e+05 power_mw=88.093 period_ns=1
    setup_slack_ns=0.012597 hold_slack_ns=0.004773 timed_endpoints=39288 exceptions=2 excepted_endpoints=0

Every own check passed: scan shift, slices, SLVT, clock tree, port groups at SS and FF, views' read-back and SPEF,
floorplan and the four-state check.

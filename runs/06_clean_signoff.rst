=================================================================
Run 06: Frozen RTL to GDS from a Clean Checkout (``make signoff``)
=================================================================

1 Setting
=========

``make signoff NUM_CORES=8`` was run once in a fresh clone of commit eaac5f4, with an empty ``build/`` and an empty HOME:
synthesis of the frozen RTL (c6c315d), floorplan, placement, the clock tree of run 05.5, global route with the layer
adjustments of commit aaefa9c (half of M2, 40% of M3, a quarter of M4 and 15% of M5 to M7 held back), detailed route on
eight threads with up to 64 passes, fill cells, the final report and the GDS, then the full ``signoff run``, the project's
layout checks on ``6_final.odb`` and the four-state check. It took 4 h 21 min of wall time and 27.6 GB at its peak (in
detailed routing). Every figure below comes from that build.

2 Clock Tree and Global Route
=============================

The tree step gave the figures of the scratch run 05.5 again::

    [INFO FLW-0994] 26 delay buffers of the tree builder removed, registers 201.6 to 337.6 ps.
    [INFO FLW-0993] u_coef_stage.coef_ram.u_macro clocked through a chain of 4 buffers.
    [INFO FLW-0997] Balance: 759 delay cells and 88 LVT twins in 11 rounds, 1893 tree cells held, sinks 312.2 to 338.2 ps.
    [INFO RSZ-0032] Inserted 4358 hold buffers.

Global routing ended without overflow. Against run 04 the demand on M2 fell from 277k to 189k and on M3 from 317k to
234k, while M7 stayed nearly empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              469932        189269           40.28%             0 /  0 /  0
    M3              726987        234425           32.25%             0 /  0 /  0
    M4              732230        244820           33.43%             0 /  0 /  0
    M5              927138        112637           12.15%             0 /  0 /  0
    M6              713120        221330           31.04%             0 /  0 /  0
    M7              768980          1957            0.25%             0 /  0 /  0
    Total          4338387       1004438           23.15%             0 /  0 /  0

Repair after global routing inserted 407 hold buffers and left setup at -1.35 ps (TNS -2.6 ps) on the path from
``g_lane[1].u_lane.sum_sel_q`` to ``u_output.g_phase[0].stage1_q[34]``, with no hold violation at a 5 ps margin.

3 Detailed Route
================

Detailed routing converged in seven passes and 2 h 41 min (2 h 31 min of it in the passes, 8 min in pin access)::

    [INFO DRT-0199]   Number of violations = 17952.     pass 0, 40 min
    [INFO DRT-0199]   Number of violations = 2358.      pass 1, 56 min
    [INFO DRT-0199]   Number of violations = 1698.      pass 2, 35 min
    [INFO DRT-0199]   Number of violations = 45.        pass 3, 18 min
    [INFO DRT-0199]   Number of violations = 2.         pass 4, 1 min
    [INFO DRT-0199]   Number of violations = 2.         pass 5
    [INFO DRT-0199]   Number of violations = 0.         pass 6, 1 min

After the first pass, 17,952 violations against run 04's 24,530, with end-of-line keep-outs on M2 still the largest
group (5,910). The wire ran 581 mm: M2 95 mm, M3 142 mm, M4 154 mm, M5 63 mm, M6 125 mm, M7 1.2 mm. The kit has no antenna
diode, so the flow's antenna repair inserted nothing (GRT-0246), and sign-off has no antenna rules for it (antenna N/A).

4 Sign-off
==========

The full run took 24 min; drc was its longest check (22 min). It ended::

    SIGNOFF FAIL fdl_unit (not signed off): 22 passed; failed: structure, power, ir, parasitics, slack, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

with these items::

    fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": hist_data[84], ...
    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": smp_data[156], smp_data[157]
    fail SS: 32 of 73921 loaded nets have no or partial parasitics (unrouted or open?): _002246_, _002396_, ...
    fail slew/func/SS: 35 pins over; worst _114040_/A2 0.342 ns (at most 0.32)
    fail slew/func/FF: 101 pins over; worst _114040_/A2 0.3808 ns (at most 0.32)
    fail setup/func/SS: -0.020323 ns (at least 0), hist_ready to u_output.entry_q[0][0]$_DFFE_PP_/D; 64 of 20091 endpoints miss
    fail hold/func/FF: -0.014577 ns (at least 0), scan_in[0] to u_bcast_pipe.stage1_valid_q$_DFF_P_/SI; 12 of 20091 endpoints miss
    error run: the parasitics do not fit the layout (instance scan_buffer_scan_out\[2\]:A not found)

and routing (no router marker, no open, no short), drc (0 violations), lvs, grid, macros, placement, clocks, sdc,
constrained, exceptions, corners, equiv, gatesim, bench, coverage and mutants passed. Main figures: 72,407 placed cells,
55.2% utilization, clock latency 297 ps and skew 28.7 ps at SS (sign-off's measure), clock slew 55.7 ps, setup slack in
``shift`` +6.73 ns at SS.

5 Diagnosis
===========

- parasitics, power and ir: the scan port buffers were created by ``flow/scan_stitch.tcl`` as ``scan_buffer_scan_in[0]``
  and so on, with bare brackets. The extracted SPEF escapes them (``scan_buffer_scan_in\[0\]``), and the timer then reads
  another name: 16 buffers and the 16 nets on their pins were not annotated, and the power check stopped on the first.
  The same warning (STA-1650) appears when the flow's own SPEF is read.
- structure: the constant outputs are the history header bits 93:84, which no field names, and bit 95 of the kind field;
  the unread inputs are sample header bits 157:156. The interface specification (sections 3.1 and 4) makes them so, and
  the configuration listed no ``[[allow]]`` for them.
- slack: the setup miss starts at ``hist_ready`` (500 ps budget from the mean arrival), which fans out through an AND3x4
  and a BUFx24 to 105 loads; one AOI211x1 behind that net takes 178 ps. The hold misses are scan-input paths in both
  modes, where the input buffer's net had no parasitics.
- electrical: the slew misses sit on the far pins of the same high-fanout nets.
- record: no ``runs/signoff.csv`` had been written yet.

6 Own Checks on the Routed Database
===================================

From the same ``make signoff``::

    SCAN SHIFT PASS                       8 chains, final netlist
    SLICE CHECK PASSED
    SLVT share 5.04%, limit 32%           68,757 LVT, 3,650 SLVT
    Registers:       304.1 to 335.3 ps, spread 31.2 ps
    Insertion delay: earliest 304.1 ps, mean 317.8 ps, latest 335.3 ps (target 300 ps)
    FAIL insertion delay 335.3 ps is over the target of 300 ps
    FAIL skew 31.2 ps is over the target of 30 ps
    XCHECK PASS

The floorplan check stopped with a Tcl error on the routed database (``getShapes`` is no method of ``dbWire``): its
routed-layer section had never run on wires. It now walks each wire by path; on this database it passes, and it fails on a
copy with an M8 wire (``tests/cases/floorplan_high_wire.tcl``, in ``make test-check-floorplan``).

7 Fixes
=======

The scan port buffers are now named without brackets (``scan_buffer_scan_in_0``); ``flow/eco.tcl`` renames them on a
database stitched before that. The two ``[[allow]]`` entries cite the interface specification. The timing and slew misses
went to an ECO round on this routed database (run 07).

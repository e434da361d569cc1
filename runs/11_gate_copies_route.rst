========================================
Run 11: Gate Copies Through Global Route
========================================

1 Setting
=========

The clock-gate copies of run 10 were judged in the whole flow before any detailed route. A clean clone of commit
``f4f0e86`` (the grid and repair limits of run 08 and the copies) was run through ``make cts`` and the global-route step
at four threads, beside the detailed route of run 08. Run 08's global-route database (commit ``c1f343d``, no copies) is
the comparison. Both were measured with ``make check-clock-tree`` on ``5_1_grt.odb`` (SS, placement parasitics, M5 clock
wires).

2 Results
=========

The tree step reported::

    [INFO FLW-0985] 75 clock gates, 31 split by region into 122 more.
    [INFO FLW-0997] Balance: 419 delay cells and 101 LVT twins in 9 rounds, 1869 tree cells held, sinks 266.2 to 291.8 ps.
    [INFO RSZ-0032] Inserted 3292 hold buffers.

The figures of the two runs are given below.

========================================  ======================  ======================
Figure                                    Run 08 (``c1f343d``)    Run 11 (``f4f0e86``)
========================================  ======================  ======================
latest register, SS                       342.5 ps                291.8 ps
earliest register, SS                     314.1 ps                266.2 ps
skew                                      28.4 ps                 25.6 ps
delay cells and twins of the balance      817, 188                419, 101
hold buffers after the tree               4,933                   3,292
hold buffers after global route           408                     553
setup slack after global route            +0.11 ps                +0.72 ps
hold slack after global route             +4.41 ps                +3.90 ps
overflow                                  0                       0
cells (taps, fill and macros excluded)    not counted             72,605
========================================  ======================  ======================

The clock-tree check passed on run 11 (``CLOCK TREE CHECK PASSED``) and failed on run 08 (insertion 342.5 ps).

3 Not Checked
=============

Run 11 was not routed in detail, so it has no extraction and no sign-off figure. Equivalence, gate-level simulation and
the scan shift were not run on its netlist with the copies. The next full rebuild starts from this commit or a later one.

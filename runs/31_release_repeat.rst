============================================
Run 31: Release 1.2 Repeated From Its Commit
============================================

Run 31 is ``make signoff NUM_CORES=8`` from a clean clone of ``a4441f4``, release 1.2's commit (the flow of ``030d560``
with run 30's views and record). It ran from 18:26 to about 21:15 UTC, beside a CI run, four DRC draws of ``signoff run
--only drc`` on run 30's build and small probes, with detailed routing after 19:00.

Its stages up to the tree step equal run 30's (the same SHA-1 prefixes up to ``4_1_cts``, ``f9b6a354b8a1``). The
global-route databases differ (``0ed1834daaca`` in run 30, ``23f723a90d9f`` in run 31), though their logs differ only in
run times and the DEF written from each is the same file. Their routing guides differ in one net, ``_28179_``, which has
one guide more in run 31. Detailed routing then took other paths (markers after the first passes 15,286 and 2,036,
against 15,415 and 2,114 in run 30) and ended with 0 markers.

Sign-off ended::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail views/fdl_unit_ff.lib: 977 entries differ from build/flow/views/fdl_unit_ff.lib:
            fdl_unit/rst_n/timing/rise_constraint/values (-30.74392 against -29.91849), ...
            fail views/fdl_unit_ss.lib: 929 entries differ from build/flow/views/fdl_unit_ss.lib:
            fdl_unit/bcast_out_valid/timing/cell_rise/values (374.91495 against 379.54233), ...
    SIGNOFF FAIL fdl_unit (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The LEF equals the committed one. ``record`` passed, every main figure within 2% of run 30's. The figures are given
below.

==================================  ==================  ==================
Figure                              Run 30              Run 31
==================================  ==================  ==================
power, workload at TT               57.54 mW            57.54 mW
placed cells                        61,150              61,150
setup slack, ``func`` at SS         +15.15 ps           +12.53 ps
hold slack, FF                      +5.30 ps            +5.19 ps
clock skew (sign-off)               24.6 ps             24.1 ps
worst clock pin slew at TT          31.9 ps             31.8 ps
IR drop, worst rail                 0.84%               0.84%
wire length                         530,088 um          530,120 um
==================================  ==================  ==================

So the flow does not repeat exactly at a fixed thread count, as it did for runs 25 and 26. The difference enters at
global route, and the stages before it repeat. Release 1.2 stays ``a4441f4``, signed off on run 30's build
(``runs/30_release_signoff.rst``). ``rebuilt`` is in ``signoff/pending`` until the global route repeats. Not done:
finding which step of the global-route stage makes the extra guide. (Found later, in run 32: the stage's pin access on eight threads,
``runs/32_global_route_repeat.rst``.)

Every own check of run 31 passed: scan shift of the eight chains (1,125 flops in chains 0 to 6, 1,126 in chain 7, no wrong
bit), ``make check-scan-hold`` (48 of 1,451, limit 600), slices, SLVT, clock tree (registers 267.3 to 292.1 ps, spread
24.8 ps), both port-group checks, the floorplan check, the views' read-back and SPEF checks and the four-state check.

=====================================================
Run 20: M2 End-of-Line Markers on a Routing Window
=====================================================

1 Question
==========

Every full detailed route since run 06 starts with about 20,000 markers after its first pass (run 17: 20,312, run 19:
20,038), most of them on M2: end-of-line keep-out 6,108, recheck 3,617, short 1,248 and end-of-line spacing 948 in
run 17. The first pass alone takes 46 minutes on eight threads and 28 GB. This run asks where the M2 markers come from,
on a cheaper test than a full route.

2 Method
========

``make grt-plain`` globally routes a tree database with the flow's layer adjustments and no repair
(``scripts/grt_plain.tcl``). ``make route-window`` keeps the instances whose centres lie in the box 100 10 180 70 um
(about 23,000 instances and 21,000 nets, a third of the block) and the nets wholly inside it, and runs the router's first
pass alone on four threads (about 7 GB, 25 minutes; ``scripts/route_window.tcl``). ``make route-markers`` counts the
markers in the inner box 110 20 170 60 um, where no net was cut, by class and by the cell family under each M2 marker
(``scripts/route_markers.py``, which exits with an error on any line it cannot read and was seen failing on a report
with one appended line).

3 Baseline
==========

On run 17's routed-stage database the window's first pass gave 4,527 markers (22% of the full block's pass 0 in about
a third of its cells). On run 17's tree database with the plain global route (g0; run with the window script before it
was committed) it gave 4,719 markers, 2,654 of them in the inner box (110.6 per 100 um2), 1,543 on M2. The M2 markers
sit on a few families, and almost none at a cell's side::

    family      insts  M2 markers per instance  at sides
    AO221x1        63  2.29                       0%
    AND4x1             0.65
    AO32x1             0.61
    OA211x2       416  0.58
    ICGx1              0.52
    SDFHx1             0.22
    AO21x1             0.21

The markers are therefore made inside the cell's pin access, not between neighbours, and cell padding would not remove
them. The cell LEF (asap7sc7p5t_28_L_1x_220121a) shows why: AO221x1 has five input pins on adjacent M1 columns, 0.054 um
apart, each only 0.07 to 0.164 um tall (two or three M2 tracks); OA211x2 has its short B and C pins beside A1; AO32x1
has five adjacent pins with short B1 and B2. The M2 stubs of neighbouring pins fall into each other's end-of-line
keep-out.

4 Variant: Three Families Not Used
==================================

A clean clone of ``80ba0d4`` was taken to the tree stage with AO221x1, AO32x1 and OA211x2 added to the flow's list of
cells not used (``make cts NUM_CORES=4 DONT_USE=...``). Synthesis area rose 0.7% (19,358.6 against 19,217.8 um2),
placed area from 20,303 to 20,466 um2; the tree step ended at setup WNS +1.9 ps with 5,542 hold buffers (run 19: +3.98 ps
and 5,984) and sinks 267.2 to 296.1 ps. The plain global route had no overflow (718,377 um). The window's first pass::

    markers: 4052 in the window, 2221 in the box of 2400 um2, 92.5 per 100 um2
         750  Lef58EolKeepOut on M2
         329  Recheck on M2
         210  Short on M2
    M2 markers on cell families in the box (1351 in all), most per instance first:
      AO221x2          69      167      2.42        1%
      SDFHx1         1824      526      0.29        6%
      AO21x1         1324      255      0.19        7%

The inner box has 16% fewer markers (2,221 against 2,654) and 12% fewer on M2 (1,351 against 1,543). Synthesis put
AO221x2 where AO221x1 stood, and AO221x2 has the same pin geometry and the same rate (2.42 markers per instance), so the
remaining hot spot is the AO221 function itself.

5 Open
======

- The baseline of section 3 comes from run 17's tree, the variant from ``80ba0d4``'s (run 19's flow). A baseline on
  run 19's tree with the committed scripts was started and stopped by the out-of-memory killer at 80% of the pass,
  beside two sign-off runs; it is to be repeated alone.
- The next variant drops AO221x2 as well; a cell-set change is a flow change and needs a full run, with the tree and
  hold figures compared to run 19's. None of this is in the flow: release 1.0 keeps the kit's cell set.

===================================
Run 02: First Placements at 1.0 GHz
===================================

1 Setting
=========

The RTL of commit c9aebd7 at six lanes was taken through floorplan, scan swap, slice placement, global placement, scan
stitching and placement repair with the flow's own hooks, eight threads, both corners loaded, and ``constraints/flow.sdc``
(``scan_en`` free, so that shift paths are repaired too). Slack was read with placement estimates and ideal clocks.

2 Runs and Fixes
================

Run 02.1 missed setup by 158.5 ps on a path between ports. The report's worst path was::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: smp_ready (output port clocked by clk)
    ...
    -158.50   slack (VIOLATED)

The gates between ``rst_n`` and the two handshake outputs had been placed in the middle of the die, far from the pins.
Between a 300 ps input budget and a 500 ps output budget such a path has 170 ps after the clock uncertainty. In run 02.3
``smp_ready`` and ``hist_valid`` were placed beside ``rst_n`` at the south edge centre, and the gates between these ports
were held in a small region over their pins (``flow/port_gates.tcl``).

Run 02.3 then missed by 85.1 ps, with 6.2 ns of total negative slack, all on the tree of ``scan_en`` to the scan flops and
the clock gates' test enables, which the flow timed at the 1 ns period. Sign-off holds ``scan_en`` constant in ``func`` and
gives it 3.0 ns in ``shift``, so in run 02.4 the flow's own SDC gives ``scan_en`` the whole cycle, with the reason in a
comment. Routability-driven placement was also turned off, because it spent eleven rounds reverting while global routing
showed no overflow, and global placement fell from about 12 to about 6 minutes.

3 Result
========

The run through ``make ci-flow`` (02.5, commit 1d7f9fe) is summarized below.

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
worst setup slack at SS                    -22.0 ps (target: -50 ps or better)
total negative slack                       -35.4 ps
worst hold slack at FF, ideal clocks       -12.5 ps (repaired after the tree)
standard cells, placed, taps excluded      65,995
SLVT share                                 4.3%
core                                       238.248 x 158.760 um
die                                        240.408 x 160.920 um
starting utilization, aspect ratio         53.08%, 1.501
scan chains                                8, of 1,184 to 1,185 flops
sliced flops                               3,682 (6 lanes, interpolator, broadcast stages)
=========================================  =====================================

The only paths still short are ``rst_n`` to ``smp_ready`` and to ``hist_valid``. The reset stages and the clear flag ahead
of the final AND gate can be folded into one register beside the pins, which leaves one gate between ``rst_n`` and each
output. That RTL change waits for the first full sign-off run, so that the run judges the RTL it was built from.

The placed count of 65,995 cells at six lanes is the figure that ``LANES`` is chosen against (plan section 10). It is 37%
over the 48,000 estimate, and seven or eight lanes would move it further away, so six lanes stand.

4 Not Checked
=============

Global routing was run only on run 02.1 (no overflow at 20.5% track use). The middle segment of the broadcast is not held to
M4 and M6 by any setting.

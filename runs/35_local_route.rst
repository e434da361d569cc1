================================================
Run 35: Local Route of Changed Nets on the Block
================================================

1 Setting
=========

Run 14's held route left thousands of M2 end-of-line markers on the whole block and was stopped. This run looked for
the cause on release 1.2's routed database (``eco/6_final.odb`` of run 34, 62,734 nets) before any setting was tried,
and reworked ``flow/eco_route.tcl`` until a route of the changed nets alone converged with every other wire held.
Every openroad session ran on four threads, in a work area outside the repository, and the release's build was only
read. The changes were made by script on a copy of the database and keep the function.

=====================  =======================================================================  ============
Case                   Change                                                                   Changed nets
=====================  =======================================================================  ============
small                  inputs A and B swapped on 9 NAND2, NOR2, AND2 and OR2 gates, 3 x 3 grid  18
medium                 the same on 15 gates, 5 x 3 grid                                         30
sinks                  one sink moved from a buffer's net to a sibling buffer's net, 5 times    10
ECO round              ``make eco ECO_ROUTE=held ECO_HOLD_MARGIN=8`` on run 34's base            88
=====================  =======================================================================  ============

In the sinks case both buffers are driven by one net, and the moved pins lie 7 to 56 um from their new driver. The ECO
round read run 34's ``base/5_route.odb`` and its final SPEF. Its hold margin was raised from 3 to 8 ps so that the
repair had work to do on a block that meets hold, and it gave 47 new or resized cells.

2 Cause
=======

The router reads a special box of wire shape type NONE as a path segment from one end of the box to the other with the
default end style, which adds half a width beyond both ends (``io::Parser::updateNetRouting``). A box of any other
shape type is read truncated. A held box already holds the extension of the regular wire it was copied from, so every held wire grew
by half its width at both ends (9 nm on M2 and M3). The extra length met the M2 and M3 rules ``EOLKEEPOUT 0.025`` and
``SPACING 0.018 ENDOFLINE 0.025``, which the wire had never broken. This fits run 14, whose 14,472 near nets kept their
stored wires as regular nets next to held ends and whose markers after pass 0 were mostly of these kinds (1,243 M2
keep-out). Its markers were not located, so that was not checked directly.

The router's checker showed it on the whole block with half of the signal nets (every second one) held and the rest
left regular. Markers between two held nets are not reported, so of the 793 markers of the stored wiring, 399 were to
be expected. The table below gives the counts.

=======================================  ==========  =======================  ===============  =============
Whole block, 62,734 nets                 Markers     Not in the all-regular   M2 end-of-line   Corner
                                                     check                    keep-out         spacing
=======================================  ==========  =======================  ===============  =============
every net regular (stored wiring)        793         n/a                      260              54
half held as boxes of type NONE          4,941       4,579                    2,631            348
half held as boxes of type STRIPE        385         0                        107              26
=======================================  ==========  =======================  ===============  =============

Each check took 4 min 26 s to 4 min 44 s and 39.4 to 39.6 GB. With STRIPE boxes each marker is one that the stored
wiring shows anyway, and 14 corner-spacing markers between a held and a regular net are not reported at all.

3 Fix
=====

``flow/eco_route.tcl`` keeps the scratch session of run 14 and changes four things.

- Held boxes are of shape type STRIPE, so the router sees each held wire exactly as stored.
- Every net outside the change is held, so no near nets are kept. Their guides are taken off in the scratch session,
  because the router stops on a guide of a special net (DRT-0218).
- The scratch session reads a copy of the database (``write_db``), not a DEF, and drops its stored pin access. With
  the stored access points the router stopped on release 1.2's database: on an assertion in
  ``GuideProcessor::coverPins`` with ``-no_pin_access``, and with DRT-0300 without it, where new access met stored
  access. Without them it computes the access of the cells on the changed nets alone, 15 s for the small case and
  1 min 53 s for the ECO round, against 10 min 21 s in run 14.
- A route that ends with markers is run once more with the held nets that they name left regular (released), and the
  pass limit is 16. A buffer that the ECO round's ``repair_design`` inserted had its pin under a held M2 wire::

      violation type: Short
        srcs: net:_01022_ net:net15991
        bbox = (116.7790, 44.6220) - (116.8160, 44.6400) on Layer M2

  A first version without the second round kept that short through 46 passes (252, 20, 12, then 1 to 5 markers) and
  ended after 21 min. With ``_01022_`` released, the second round ended clean (252, 12, 7, 0).

The ECO session copies back the wires of the changed nets and of the released nets whose shapes changed, checks that
every pin of a changed net touches its new wire, and runs the router's checker around those nets. The checker's memory
follows the area, so areas are joined only where their union is no larger than both. Before that, two long nets of
the sinks case were joined into one area and the session took 20.6 GB (6 min 48 s), against 8.4 GB (5 min 50 s) after. ``flow/eco_local_route.tcl`` runs the same route on a database and a list of nets::

    make -f mk/eco_route.mk eco-route ECO_ROUTE_IN=<odb> ECO_ROUTE_NETS=<list> ECO_ROUTE_OUT=<odb>

``ECO_ROUTE=held`` of ``make eco`` sources the same file, and ``ECO_ROUTE=stepped`` is unchanged.

4 Results
=========

Every case that finished was checked over the whole block afterwards with the router's checker and compared with its
input database net by net, on every wire shape, via and patch and on the special wiring. The ECO round was compared with
run 34's ``base/5_route.odb``, which holds 793 markers as well. The table below gives the figures. The time is that of
the whole session (for the ECO round, of ``make eco`` with its repair), and the memory is its peak. Run 14's row is
its own route of 114 changed nets on run 08's database, with 14,472 near nets.

===========  ==================  ==================  =================  ===========  ========  =======
Case         Scratch route       Markers after,      Markers on the     Nets beyond  Time      Memory
             (markers by pass)   whole block         changed nets       the change
                                                                        rewired
===========  ==================  ==================  =================  ===========  ========  =======
run 14       2,927, 2,550        not run             not located        not counted  stopped   24.4 GB
small, NONE  15, 0               not run             3 corner spacing   n/a          3:10      4.5 GB
small        12, 0               789, none new       0                  0            2:55      4.5 GB
medium       10, 0               793, none new       0                  0            5:51      5.9 GB
sinks        46, 0               793, none new       0                  0            5:50      8.4 GB
ECO round    252, 12, 7, 0       793, none new       0                  1 released   31:35     26.7 GB
===========  ==================  ==================  =================  ===========  ========  =======

The small case with run 14's boxes (NONE) converged in the scratch session, but on the real wires three of its new
wires broke corner spacing against held wires, which the check found and which stopped the round::

    violation type: Corner Spacing
      srcs: net:_44197_ net:_44281_
      bbox = (40.2760, 27.4320) - (40.2790, 27.4500) on Layer M2

The ECO round's held route took 29 min of its 31 min 35 s: 14 min for the first round, 12 min for the second and
3 min 28 s for the check, which covered 16 areas. Its scratch sessions peaked at 10.2 GB. The peak of 26.7 GB was the
ECO session's, which holds the timing data and also runs the check. Its 88 changed nets include 43 new ones, and the
one released net (``_01022_``) was the only other net with new wires.

The whole block held 793 markers before the small change and 789 after it. The four that went were on the rewired net
``_34197_``, and no marker names a changed net. After the medium and sinks changes and the ECO round the 793 markers
were the same ones. Of the
small case's 2 min 55 s, the scratch session took 2 min 19 s (pin access 15 s, two passes of 44 s), and the
whole-block check afterwards, which is not part of the route, took 5 min 19 s and 39.4 GB.

5 Not Checked
=============

- Sign-off DRC and LVS of the routed cases. Connectivity rests on the router and on the pin check, which found all 18
  swapped pins of the small case untouched when the old wires were kept.
- The 14 corner-spacing markers against held nets that the checker leaves out mean that the router can miss such a
  marker in the scratch session. The check after the copy stops the round then. It did not happen in these cases.
- ``make signoff`` still runs ``ECO_ROUTE=stepped``.

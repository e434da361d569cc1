=============================================
Run 07: Timing ECO Round on the Routed Layout
=============================================

1 Setting
=========

``make eco`` (``flow/eco.tcl`` in the flow's environment, four threads) was run on the routed database of run 06
(``5_route.odb``, fill cells in) with the SPEF files that run 06's sign-off extracted for SS and FF. The round renames the
scan port buffers without brackets, reads both corners' Liberty and the sign-off parasitics, takes the fill cells out,
repairs slew and load, then setup with a 5 ps margin, then hold with a 3 ps margin, legalizes only the new and resized
cells (every other cell is LOCKED meanwhile), destroys the wires of every net whose pins changed or moved, and routes them
again with an incremental global route and a detailed route.

2 Result
========

The repair, timed by the flow with the sign-off SPEF (the 16 renamed buffers' nets without parasitics)::

    ECO: 16 scan buffers and nets renamed without brackets
    ECO before: setup WNS -18.31 ps, TNS -433.2 ps, hold WNS -18.37 ps, setup endpoints failing 58, hold endpoints failing 12
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0051] Resized 30 instances: 1 up, 0 up match, 0 down, 29 VT
    [INFO RSZ-0032] Inserted 62 hold buffers.
    ECO after repair, before legalization: setup WNS 10.08 ps, TNS 0.0 ps, hold WNS 3.05 ps, setup endpoints failing 0,
    hold endpoints failing 0
    ECO: 66803 cells locked, 96 new or resized cells free to move
    ECO: wires of 158 changed nets destroyed

Legalization moved the new cells by 15.3 um at most. The flow's timing before the round (-18.3 ps setup, -18.4 ps hold)
was within 2 ps of sign-off's (-20.3 ps and -16.9 ps).

The repair found 5 slew violations where sign-off counted 35 pins at SS: the resizer judges the driver's pin, while
sign-off counts the far pins of the same nets, so the slew misses may stand after this round.

Detailed routing of the round did not stay local. Its first pass walked the whole block (47 minutes on four threads, 25 GB)
and left 1,116 violations for the later passes, against none before the round::

    [INFO DRT-0199]   Number of violations = 1116.

3 State and What Is Open
========================

The second pass was running when this record was written, at about 27 minutes a pass on four threads, and the session had
to end within its time limit, which stopped the round. There is no ECO database, no ECO GDS and no sign-off run of it; the
repair figures above are the flow's own and are not signed off. Next time:

- run the round on eight threads, from the database of a clean rebuild with the committed flow (scan buffers named without
  brackets), and time detailed routing with ``-droute_end_iter`` left at its default;
- split the ``hist_ready`` fanout before the round: the worst slew pins of run 06 (``_114040_/A2``, ``_114034_/A2`` and
  their neighbours, 0.34 ns at SS) are loads of the net that ``place9369`` (BUFx24, 105 loads, 113 fF) drives with a slew of
  only 41 ps at its own pin, so the wire's resistance makes the slew at the far pins, and the resizer, which judged five
  nets, does not see it; a slew margin or a fanout limit in the flow's repair is the first candidate;
- then ``make eco-final`` and a full ``signoff run -D variant=eco --record``.

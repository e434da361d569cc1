=======================================
Run 36: Spare Clusters at the Tree Step
=======================================

1 Setting
=========

The spare clusters of Design Plan section 13 were tried from run 34's floorplan, before any full build. Run 34's
build was copied up to ``3_2_place_iop`` and the stages from global placement to the tree step were run again with
``make redo-<stage>`` on four to eight threads, once for each version of the spare step. The figures below are the
tree step's own estimates at SS with placement parasitics, and nothing was routed. Run 34 ran the same stages at
``NUM_CORES=8`` without spares.

2 Versions
==========

The spare flop and its clock were changed three times, each time for a cause that the run before showed. The table
below gives the tree step of each version against run 34.

==============================================  ========  ================  ================  =============
Version                                         Clusters  Tree builder      After balance     Delay cells
                                                          (registers, ps)   (sinks, ps)       and twins
==============================================  ========  ================  ================  =============
run 34, no spares                               0         204.6 to 296.3    271.3 to 297.0    260 and 173
DFFHQNx1 spares, 26 x 22 um grid                43        stopped, FLW 991  n/a               n/a
same, tree step skips spare clock gates         43        220.7 to 298.9    273.9 to 299.8    285 and 217
SDFHx1 spares on ``clk``, 25 x 21 um grid       48        216.2 to 301.1    276.1 to 301.9    295 and 110
SDFHx1 spares off the builder, ungated leaf     48        205.1 to 296.3    271.0 to 297.5    642 and 180
same, leaf of the driver nearest, any leaf      48        205.1 to 296.3    271.4 to 297.5    555 and 178
same, leaf of the register nearest, any leaf    48        205.1 to 296.3    271.3 to 297.5    531 and 179
==============================================  ========  ================  ================  =============

- The first tree step stopped right after FLW 991 with ``invalid command name "NULL"``: its copies of clock gates by
  region read the open GCLK net of a spare clock gate. The copies now leave out every gate under ``dont_touch``.
- A spare flop that is no scan flop fails the scan-shift trace, and a fix that used it would break full scan, so the
  spare flop became an SDFHx1 with SI and SE on the tie (design review SP2 and SP3).
- As sinks of the tree builder the 48 SDFHx1 spares moved the latest register past the plan's 300 ps::

     [INFO FLW-0997] Balance: 295 delay cells and 110 LVT twins in 9 rounds, 2082 tree cells held, sinks 276.1 to 301.9 ps.
     FAIL insertion delay 301.9 ps is over the target of 300 ps

- The tree step now takes the spare flops off ``clk`` with the SRAM pins, so that the builder sees the design's
  registers alone, and its tree equals run 34's before the balance (205.1 to 296.3 ps). Each spare flop then joins a
  leaf net ahead of the balance. The nearest ungated leaf lay up to 74.9 um away. The leaf of the nearest register,
  gated or not, lies at most 20.9 um away::

     [INFO FLW-1204] 48 spare flops taken off the tree.
     [INFO FLW-1206] 48 spare flops on leaf nets, at most 20.9 um from a register of the net.
     [INFO FLW-0997] Balance: 531 delay cells and 179 LVT twins in 8 rounds, 2306 tree cells held, sinks 271.3 to 297.5 ps.

3 Findings
==========

- With the last version the own checks passed on the tree database: ``make check-clock-tree`` (registers 271.3 to
  297.5 ps, spread 26.2 ps, 9,049 registers reached) and ``make check-spares`` (48 clusters, 720 cells, 18.8 um at
  most from a register to a spare of any function, 61,107 placed cells without the spares).
- The balance placed 531 delay cells against run 34's 260, and none of them drives a spare flop. A probe that left
  the spare flops off the clock altogether gave 551, so the spare flops' clock pins are not the cause, and the versions
  with spares on ``clk`` gave 285 and 295. The tree step of run 37, on eight threads, gave the same 531 as the scratch
  step on six. The cause was not found.
- ``signoff run --only rtl,equiv`` on the tree database of the 43-cluster DFFHQNx1 version, taken as a final database, passed
  both (28,900 compare points, the same two on random cycles as run 34). It was not repeated for the SDFHx1 version.
- The full flow with the last version is run 37.

======================================
Run 09: Local Detailed Route of an ECO
======================================

1 Setting
=========

The detailed route of run 07 redid pin access for the whole block (17 minutes on four threads) and then walked every
worker of the block in its first pass (52 minutes, 25 GB), although 96 cells had changed and the wires of 158 nets had
been destroyed. The router of this OpenROAD (26Q2) was studied on the platform's own small design, the ASAP7 ``gcd``
(about 250 logic cells, 15 x 15 gcells), routed by the stock flow in a scratch work area that is not part of this
repository. On that database the ECO steps of ``flow/eco.tcl`` were repeated: fill cells removed, incremental global
route opened, a BUFx2 inserted on each of three nets, three BUFx2 resized to BUFx3, only the six new or resized cells
legalized, the wires of the 12 changed nets destroyed, and the incremental global route closed. Every run used four
threads. After each route the DEF was compared with the DEF before the ECO, net by net, and the router's own checker
(``drt::check_drc``) was run on the written database.

2 Cause
=======

Three things made the route of run 07 walk the whole block.

- Pin access. ``detailed_route`` recomputes the access points of every cell, although the routed database keeps them
  (every connected pin of the routed ``gcd`` has its preferred access point stored, none of the placed one has).
- The first three passes. On a database with wires the router turns the stock schedule's passes 0 to 2 (ripup mode
  ALL) into incremental passes. An incremental pass routes only the nets without wires, but it still creates every
  worker of the block, and a worker's setup costs far more than its routing. A worker is skipped only in a pass after
  the first and only when it holds no violation.
- Violations of the stored database. Read back from the database, the routed wiring shows markers to the router's
  checker that sign-off DRC does not report. A window of 30 x 30 um of run 06's ``5_route.odb`` held five (one 8 nm
  end-of-line notch on M2 of net ``_006568_``), and the routed ``gcd`` holds five, which are still there after every
  ECO below. Run 07's first pass found its violations evenly as it went (none at 20%, 1,012 at 100%), which fits
  markers of this kind spread over the block. They draw the repair passes to places that the ECO never touched.

The router's verbose output gives the worker times on ``gcd`` (first pass, stock schedule)::

    start DR worker (BOX) ( 0 0 ) ( 3.99 3.99 )
    time (INIT/ROUTE/POST) 0.835417 0.0587315 0.0042113
    time (INIT/ROUTE/POST) 3.20585 0.47236 0.0139568
    time (INIT/ROUTE/POST) 3.06478 0.734167 0.0150955

All nine workers of the first pass ran, each spending 0.8 to 3.2 s in setup and 0.06 to 0.7 s in routing.

3 Fix
=====

``flow/eco.tcl`` now routes in two ways that the stock command does not offer.

- Pin access is kept. ``detailed_route -no_pin_access`` reuses the stored access points. A new or resized cell has
  none, and the router stops on it (an assertion in its guide processing, then DRT-0218). Such a cell therefore takes
  the pin access index and the preferred access points of an unchanged twin, a cell of the same master and orientation
  whose origin has the same offsets to the tracks of its pin layer and the layer above, which is the key of the router's
  unique instances. Two unchanged cells of one key with different pin access indices stop the round. A cell without a
  twin makes the round compute pin access for the whole block, as before.
- The schedule is given by the script. ``detailed_route -single_step_dr`` prepares the router, ``drt::step_dr`` then
  runs one incremental pass (ripup mode 3) with workers of ``ECO_ROUTE_CLIP`` gcells (14 by default, twice the stock
  size) and after it the stock repair passes 3 to 16 until no violation is left. Any violation left stops the round.
  The router's Tcl marks ``-single_step_dr`` as meant for algorithm development, not as a user option.

The twin's access equals what the router computes itself. After the stock route, which recomputed pin access, the six
cells had the same preferred access points as those copied from their twins (the pin access indices differ only
because the router numbers its classes anew).

4 Results on ``gcd``
====================

The runs below differ only in the detailed route. Times are the router's elapsed times on four threads. The DEF
comparison counts the nets whose wires were not destroyed but still changed, out of 432.

=======================================  ==========  ===================  ========  ===========  =============
Route                                    Pin access  Passes (s)           Total s   Other nets   New markers
                                                                                    rewired      (check_drc)
=======================================  ==========  ===================  ========  ===========  =============
Full route of the base (stock flow)      10 s        28, 20, 24, 4        90        n/a          n/a
Stock ``detailed_route`` (as run 07)     9 s         14, 12, 12, 5        55        6            none
Twin pin access, stock schedule          skipped     14, 12, 12, 6        47        6            none
Twin pin access, own schedule, clip 7    skipped     14, 16               32        8            none
Twin pin access, own schedule, clip 14   skipped     11, 18               30        10           none
=======================================  ==========  ===================  ========  ===========  =============

With the twin's access the stock schedule gave the same wires as the stock route (the same six nets rewired, the same
violation counts 13, 4, 4 and 0). The own schedule saved passes 1 and 2 and one repair pass, and the larger clip cut the
first pass from 20 to 11 s of CPU time. The repair pass builds its workers from the guides of the nets with markers,
which reroutes a few more neighbours (the clock nets ``clk``, ``clknet_0_clk`` and ``clknet_2_1__leaf_clk`` next to the
edits, and up to seven signal nets). Every route ended with the router's ``Number of violations = 0`` and with
``check_drc`` giving exactly the five markers of the base database.

The own schedule on ``gcd`` with the round's default clip::

    ECO: pin access of 6 cells taken from a twin, 0 cells without a twin
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0195] Start 1st guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: detailed route took 1 repair passes, 0 violations left

5 Checks Seen Failing
=====================

The two new stops of the round were each run once on a bad input on ``gcd``.

- One unchanged BUFx2 given the pin access index of another class::

      Error: ECO: 16 cells share an access class with a cell of other pin access

- The repair passes left out, so that the first pass's violations stayed::

      ECO: detailed route took 0 repair passes, 10 violations left
      Error: ECO: detailed routing left 10 violations

The fallback was run too. Resized to BUFx4f, of which ``gcd`` has one other cell, two cells found no twin, the round
computed pin access for the whole block, and the route ended clean::

    ECO: no twin for input11 input1, so pin access is computed for the whole block

6 Full Block
============

No detailed route of ``fdl_unit`` was run, because a pass over the whole block needs about 25 GB. On a copy of run 06's
``5_route.odb``, with the sign-off SPEF of run 06, the round was run up to the router's setup and stopped there by hand.
It repeated run 07's repair exactly, and the class key passed its check on every unchanged cell of the changed cells'
masters. Six of the 96 cells had no twin, so the round fell back to pin access for the whole block::

    ECO before: setup WNS -18.31 ps, TNS -433.2 ps, hold WNS -18.37 ps, setup endpoints failing 58, hold endpoints failing 12
    ECO after repair, before legalization: setup WNS 10.08 ps, TNS 0.0 ps, hold WNS 3.05 ps, setup endpoints failing 0, hold endpoints failing 0
    ECO: 66803 cells locked, 96 new or resized cells free to move
    ECO: wires of 158 changed nets destroyed
    ECO: pin access of 90 cells taken from a twin, 6 cells without a twin
    ECO: no twin for _078836_ _078841_ place9239 wire16908 wire16905 load_slew16904, so pin access is computed for the whole block
    [INFO DRT-0164] Number of unique instances = 364.
    [INFO DRT-0165] Start pin access.

The session's resident size was sampled at 2.6 to 2.8 GB during the repair. Its masters and the reason why these six
found no twin were not examined.

What was not checked on the full block: the router's setup without pin access, the time and memory of the incremental
pass with a clip of 14, the number and place of its violations, the repair passes, the rewired neighbours, and the
sign-off of the result. The incremental pass still creates every worker of the block, so the route is not yet a matter
of minutes. Run 07's first pass, with the stock clip of 7, took 52 minutes on four threads.

7 Open Work
===========

- A cell without a twin could be moved by one site during its legalization, which changes its offset to the M1 tracks,
  to a place whose class has a twin. The router computes pin access for a list of cells only from C++ in this build (its
  Python binding takes no list), so the script cannot ask for the six cells alone.
- Making the incremental pass local needs the unchanged nets held as special wiring, so that the router sees only the
  changed ones, or a router that skips the workers without a change, which this OpenROAD does not.

8 Commands
==========

The round on the full block, on eight threads and with the memory of a full route free::

    make eco ECO_SIGNOFF=build/signoff/full NUM_CORES=8
    make eco-final
    signoff run signoff/fdl_unit.toml -D variant=eco --record

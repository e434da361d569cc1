=================================
Yellowtail-FDL Integration Notes
=================================

1 Block
=======

``fdl_unit`` is a flat ASAP7 hard block, clocked at 1.0 GHz, of which the simulator chip carries 16 beside its
network-solver tiles. It holds 61,708 placed standard cells, 735 of them spare cells (section 11), and eight SRAM
macros in a band along its north edge. Its signal pins sit on the south, west and east edges, and its supply pins are M9
straps. These notes describe the layout of commit ``91d3988``, built by run 41, a clean ``make signoff NUM_CORES=8`` of
that commit, and the hand-off views of section 9 are that layout's. Every figure below is read from run 41's eco
database, views, sign-off run and own checks. Run 41's sign-off failed only on the check that compares its views with
the committed ones, which were still release 1.2.1's. With its own views committed, ``signoff run --record`` on its build
ended ``SIGNOFF PASS`` (section 13).

The layout keeps release 1.2.1's pins, port budgets, outline, floorplan and supplies, and its LEF abstract is the same as
release 1.2.1's. For the chip, it differs from release 1.2.1 (commit ``128ba4f``) as follows:

- A timestep whose last active line is not processed is now closed through the ring buffer when the next timestep
  starts (Interface Specification, sections 3.4 and 9). The zero words of an empty timestep are written after every
  earlier line has made its ring reads. A start beat that would close a second such timestep of the same kind is held
  until the first close is carried out, so a history stall can stop the sample stream at such a beat. The function at
  the ports is otherwise the same.
- The chains hold 9,006 scan flops, with other lengths and inversions (section 7).
- The layout carries 49 clusters of spare cells, one more than release 1.2.1 (section 11).
- The layout holds 1,309 hold buffers, 44 of them in front of scan data inputs, where release 1.2.1 held 1,235 and 52
  (section 7).
- The clock insertion delay and the views' clock tree paths moved, so the chip tree must be balanced again (section 4).
  The timing arcs of both Liberty views changed with the layout.

The outline is given below.

=====================  ======================================================
Figure                 Value
=====================  ======================================================
die                    240.084 x 160.650 um, origin at 0, 0
core                   237.924 x 158.490 um, 1.08 um inside the die
die area               38,569.5 um2
signal routing         M2 to M7
supply straps          M1, M2 and M5 to M9, with pins on M9
pins                   793 signal pins on the south, west and east edges
north edge             no pins, the macro band flush with the core edge
=====================  ======================================================

2 Pins
======

Every signal pin is listed in ``flow/pin_order.csv`` with its port, bus, bit, edge, layer, centre and size, in um from the
die origin. The file is the hand-off pin order. ``flow/pins.tcl`` places the pins from it in the floorplan step, and
``scripts/check_floorplan.tcl`` holds the routed database to it (name, edge, layer and centre within 0.005 um, a tenth of
a track). South pins are 0.024 x 0.240 um on M5, and west and east pins are 0.240 x 0.024 um on M4, each reaching 0.240 um
into the die from its edge. Every pin centre lies on a track (0.048 um pitch, 0.012 um offset).

The buses are summarized below, from west to east along the south edge and from south to north along the west and east
edges. Bit 0 of each bus is its first pin.

.. include:: pin_table.rst

The broadcast enters on the west edge and leaves on the east edge at the same heights, on the same layer and with the same
pin size, bit for bit. The floorplan check fails when any of the 257 pairs differ.

3 Instances and the Broadcast Chain
===================================

The chip carries 16 units. Where units stand side by side, the east broadcast pins of one unit meet the west broadcast
pins of its neighbour when the two dies abut, so the broadcast passes from unit to unit without chip wiring. The solver's
broadcast enters the west pins of the first unit of a chain.

A unit passes ``bcast_in_valid`` and ``bcast_in_data`` to ``bcast_out_valid`` and ``bcast_out_data`` through exactly two
flop stages, so a beat leaves two cycles after it enters. Stage 1 stands in two columns along the west edge and stage 2
along the east edge, each bit in the row of its pins. The stages have no reset and the broadcast has no ready, so the
latency holds through a reset of any unit. A beat that enters unit 0 of a chain reaches the input of unit n 2n cycles
later and leaves a chain of 16 units 32 cycles after it entered.

Between abutted units the two broadcast budgets do not meet by themselves. A unit may drive its outputs until 570 ps
after its registers' clock (1,000 - 30 - 400 ps), while its neighbour counts on its inputs by 450 ps. The chain therefore
closes on the real arcs of the SS and FF views, and the chip's timing run with those views must show it. Both minimum
delays are 0, so the hold arcs of the views must also cover the clock skew between neighbouring units.

4 Clock
=======

``clk`` enters at the centre of the south edge (x = 120.060 um, M5). The tree inside the block is built from SLVT
BUFx12 buffers with M5 wires and balanced against measured arrivals at SS. Each of the eight macros hangs on it through a
buffer chain of its own that ends at the macro's clock gate (an ICGx1 on the macro's port enable, with ``scan_en`` as its
test enable), and a BUFx12 beside the gate drives the macro's clock pin. The four register files have two clock pins each,
with one gate for reads and one for writes, so there are twelve macro gates. A register or clock gate that stands more
than 40 um from the buffer of a net between tree levels gets a BUFx12 of its own. The 49 spare flops are joined to the
leaf net of the register nearest to each (section 11), so the tree drives 9,055 registers, and the own check's register
arrivals below include them. The figures are given below.

=======================================  ============================  ==========================================
Figure                                   Value                         Source
=======================================  ============================  ==========================================
mean clock arrival at the registers, SS  262.8 ps                      sign-off, run 41
mean clock arrival at the registers, TT  200.4 ps                      sign-off, run 41
mean clock arrival at the registers, FF  166.0 ps                      sign-off, run 41
clock skew, SS, TT and FF                25.5, 24.4 and 26.7 ps        sign-off arrivals, run 41
port register offset, ``func``           11.1 ps at SS, 12.1 ps at FF  sign-off, run 41
port register offset, ``shift``          16.7 ps at SS, 15.3 ps at FF  sign-off, run 41
worst clock pin slew, TT                 40.0 ps                       sign-off, run 41
register arrivals, SS, late derate       272.4 to 297.8 ps             ``make check-clock-tree``, run 41
macro clock pins, SS, late derate        275.6 to 290.5 ps             ``make check-clock-tree``, run 41
clock tree path in the SS view           223.8 to 280.4 ps             ``fdl_unit_ss.lib``, run 41
clock tree path in the FF view           141.7 to 185.9 ps             ``fdl_unit_ff.lib``, run 41
=======================================  ============================  ==========================================

A port register offset is the largest distance of a port register's clock arrival from the mean arrival. ``func``
has 781 port registers, and in ``shift`` every register is one.

Every port budget counts from the mean clock arrival at the unit's registers. The chip must therefore balance each unit's
``clk`` pin as a sink whose own insertion delay is the mean arrival above (the Liberty views carry it as the clock tree
path of ``clk``), so that the unit's port registers are clocked together with the solver's registers and with the
neighbouring units. Note that the insertion falls by about 97 ps from SS to FF, which the chip tree must follow at both
corners. The mean arrival at SS is 0.8 ps earlier than in release 1.2.1 (263.6 ps), and the clock tree paths of release
1.2.1's views were 221.6 to 277.9 ps at SS and 140.1 to 192.0 ps at FF, so a chip tree balanced to release 1.2.1's views
must be balanced again. The routed tree of run 41 meets the plan's targets at SS on the project's own check, with its
latest register at 297.8 ps against 300 ps of insertion and 25.3 ps of skew against 30 ps.

A macro's clock edge reaches it only in a cycle in which its port enable is set, or while ``scan_en`` is 1. Its read data
therefore hold the last word read through idle cycles, where the kit's SRAM models would set them unknown on an edge with
the enable low. No logic uses a macro's read data later than the cycle after the read (Design Plan, section 9.8).

5 Reset
=======

``rst_n`` is active low and synchronous, at x = 119.052 um on the south edge, with a budget of 300 ps from the mean clock
arrival in both modes. It is timed as a synchronous input, so the chip must drive it from a register on ``clk``, and it
needs no synchronizer at the unit. Inside, it is registered twice beside its pin, and it gates ``smp_ready`` and
``hist_valid`` in the same cycle through one AND gate. A pulse of one cycle resets the unit. ``smp_ready`` and
``hist_valid`` stay low from the first cycle of the pulse until the memory clear that follows it has ended (Interface
Specification, section 6). Each unit can be reset alone, and its broadcast keeps running through the reset.

6 Port Budgets
==============

The external delays of each mode are given below in ps, counted from the mean clock arrival at the unit's registers. They
are maxima, and every minimum is 0. Every input is driven by BUFx4_ASAP7_75t_L and every port carries 10 fF. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

=============================================  =====  =====================  =====================
Ports                                          Dir    ``func`` (1.000 ns)    ``shift`` (10.000 ns)
=============================================  =====  =====================  =====================
``rst_n``                                      in     300                    300
``smp_valid``, ``smp_data``                    in     500                    500
``smp_ready``                                  out    500                    500
``hist_ready``                                 in     500                    500
``hist_valid``, ``hist_data``                  out    500                    500
``bcast_in_valid``, ``bcast_in_data``          in     450                    450
``bcast_out_valid``, ``bcast_out_data``        out    400                    400
``scan_in``                                    in     500                    3,000
``scan_out``                                   out    500                    3,000
``scan_en``                                    in     held at 0              3,000
=============================================  =====  =====================  =====================

In ``shift``, ``scan_en`` is timed from its budget to every scan enable and clock-gate test enable, setup and hold at
SS and FF, so the chip must deliver it within 3,000 ps as it does ``scan_in``.

7 Scan
======

The unit has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, with 9,006 scan flops in all. They are stitched
by location after global placement and stitched again once the clock tree is built, so that neighbours in a chain share a
leaf buffer or a clock gate where the chain lengths allow (``flow/scan_restitch.tcl``). That leaves 44 of the layout's
1,309 hold buffers in front of scan data inputs (``make check-scan-hold``). The scan flops pass their data on from QN, so
a chain inverts when it holds an odd number of flops. The chains of run 41 are listed below, as traced on its routed eco
database and shifted in simulation (``make check-scan-shift``).

=====  =======  ===============
Chain  Flops    Data at output
=====  =======  ===============
0      1,125    inverted
1      1,126    not inverted
2      1,126    not inverted
3      1,126    not inverted
4      1,125    inverted
5      1,126    not inverted
6      1,126    not inverted
7      1,126    not inverted
=====  =======  ===============

The 49 spare flops are on no chain. ``scan_en`` must be 0 in functional operation and 1 during shift, at 100 MHz. It
reaches the scan enable of every chained flop and the test enable of every clock gate but the spare ones, the macros'
gates among them, so shift reaches every register and clocks every macro. The chain order follows the placement and the
tree, so the lengths and inversions above hold for this layout only and must be taken again from each new layout. A
metal-only fix that uses a spare flop links it into the chain beside it, which makes that chain one flop longer and
changes whether it inverts (Design Plan, section 13.1). The chip can concatenate chains, and a concatenated chain
inverts when its parts hold an odd number of flops in all.

8 Supplies
==========

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the M9 straps, 2 um wide, which run from
y = 1.071 to 159.579 um. The grid of run 41 is given below. The bump centres are those of ``flow/bump_plan.tcl``.

=====  ==================================================  ===========================================
Layer  Straps                                              Position
=====  ==================================================  ===========================================
M1     rails 0.018 um wide                                 along the cell rows, doubled on M2
M5     0.216 um wide, 5.4 um pitch                         vertical, also over the macros
M5     0.216 um wide, 2.7 um pitch, over the SRAMs only    vertical, joined to the macro pins and M6
M6     0.288 um wide, 5.4 um pitch                         horizontal
M7     0.544 um wide, 5.4 um pitch                         vertical
M8     pairs of 2 um straps, 8 um apart, 50 um pitch       centred on ``VDD`` y = 29.525 + 50j um and
       per rail, and single 2 um straps halfway between    ``VSS`` y = 4.525 + 50j um
M9     pairs of 2 um straps, 8 um apart, 50 um pitch       centred on ``VDD`` x = 31.742 + 50i um and
       per rail, the pins                                  ``VSS`` x = 6.742 + 50i um (i = 0 to 4)
=====  ==================================================  ===========================================

The macros' supply pins are M4 stripes, joined to the M5 straps that pass over them.

Static IR drop is analysed with bumps on a 50 um square grid per rail, the two rails offset by 25 um in both directions.
Each bump is a 16 um pad on M9 centred on the crossing of its rail's strap pairs, which gives 15 ``VDD`` and 20 ``VSS``
bumps. The analysis feeds the grid at points every 2 um along each M9 strap of the rail under each pad
(``signoff/fdl_unit.bumps.toml``, written by ``make bumps``, 270 points for ``VDD`` and 310 for ``VSS``), with the
macro powers of the specification (6 mW per ring macro, 4 mW for the coefficient macro, 2 mW per state macro). The drop
of run 41 is 0.79% on ``VDD`` and 0.65% on ``VSS``, at a workload power of 57.51 mW at TT. On ``VDD`` it is worst at
``state_ram_1`` (157.7, 107.3 um), and on ``VSS`` at a BUFx12 leaf buffer of the clock tree beside the east edge
(236.4, 23.8 um).

The block takes its whole drop within the IR limit of 3% of the supply per rail, from those feed points to the cells. The
chip must therefore place its bumps on the block's own M9 straps at these positions, with no chip grid between a bump and
the block, or else leave the block the 0.79% it needs and give the rest, 2.21%, to its own grid.

Note that the die width (240.084 um) is not a multiple of the 50 um bump pitch, so the straps of abutted units do not
continue one bump grid. The bump map of the chip must follow the straps of each unit.

9 Views and Corners
===================

``make views`` builds the hand-off views from the routed database into ``build/flow/views/`` (under ``BUILD``). The LEF
and the two Liberty views are also committed in ``views/``. The views are listed below.

=========================  ================================================  ============
File                       Content                                           Corner
=========================  ================================================  ============
``fdl_unit.gds``           layout
``fdl_unit.lef``           abstract: outline, pins, obstructions
``fdl_unit.v``             netlist
``fdl_unit_ss.lib``        timing model                                      SS
``fdl_unit_ff.lib``        timing model                                      FF
``fdl_unit_ss.spef``       parasitics                                        SS
``fdl_unit_ff.spef``       parasitics                                        FF
``fdl_unit_func.sdc``      constraints of ``func``
``fdl_unit_shift.sdc``     constraints of ``shift``
=========================  ================================================  ============

The corners are those of the kit, as given below.

======  ==========================  ==============================================================
Corner  Conditions                  Use
======  ==========================  ==============================================================
SS      0.63 V, 100 C               setup and hold, ``fdl_unit_ss.lib``
FF      0.77 V, 0 C                 hold, ``fdl_unit_ff.lib``
TT      0.70 V, 25 C                the only view of the SRAM macros, used at SS and FF with a
                                    derate of 10%
======  ==========================  ==============================================================

The views come from the eco database of run 41 and were built by its ``make views``, the Liberty views one corner a
session and from an SDC without a driving cell. The read-back checks of the LEF and both Liberty views passed, and the
views' SPEF equals the sign-off run's parasitics at SS and FF. Run 41 built them from a clean clone, but no second build
of this layout was run, so no rebuild has been compared with them.

10 Slice Placement and Check
============================

``flow/slices.tcl`` places the lanes', the interpolator's and the broadcast stages' datapath registers in bit-ordered
columns and fixes them. The interpolator has a single slice, shared by the three phases and both delay groups. The script
reads the register names and the geometry from ``flow/slice_config.tcl``. The flow runs it after the scan swap and before
global placement. It can be run on its own against a floorplan database, as follows::

    FDL_SLICE_CONFIG=flow/slice_config.tcl openroad -no_init -threads 4 -exit <<EOF
    read_db build/flow/results/asap7/fdl_unit/base/2_floorplan.odb
    source flow/slices.tcl
    write_db sliced.odb
    EOF

``scripts/check_slices.tcl`` reads the same configuration and confirms that every sliced register is fixed in its column
with its bits in order. It runs on its own against any placed or routed database::

    make check-slices SLICE_ODB=build/flow/results/asap7/fdl_unit/base/6_final.odb

The columns are given below, in um from the die origin. Lane and interpolator bit b stands in the row at
y = 22.95 + 0.54b um, two rows per bit with bit 0 at the bottom. A register stands in the site column nearest its nominal
x, or in the first free one east of it. The broadcast stages keep each bit in the row of its pins, and two bits that
share a row take the outer column (even bits) and the inner column (odd bits).

======================  ==========================================================  ===========================  ======
Group                   Registers, west to east                                     Columns                      Flops
======================  ==========================================================  ===========================  ======
lane k (k = 0 to 5)     ``x_q``, ``coef_q``, ``u_q``, ``mul1_sum_q``,               13 at 1.846 um from          457
                        ``mul1_carry_q``, ``mul1_u_q``, ``product_sum_q``,          x = 48.042 + 24k
                        ``product_carry_q``, ``acc0_q``, ``acc1_q``,
                        ``state_sum_q``, ``quotient_q``, ``result_q``
interpolator            ``w0_q``, ``w1_q``, ``sum_q``, ``carry_q``, ``result_q``    5 at 1.846 um from           142
                                                                                    x = 38.811
broadcast stage 1       ``stage1_data_q``, ``stage1_valid_q``                       2 from x = 2.08 eastward     257
broadcast stage 2       ``stage2_data_q``, ``stage2_valid_q``                       2 from x = 236.304 westward  257
======================  ==========================================================  ===========================  ======

The check passed on the routed eco database of run 41 with 3,398 sliced flops, 457 in each lane, 142 in the
interpolator and 257 in each broadcast stage.

11 Spare Cells
==============

The layout carries 735 spare cells in 49 clusters of 15, so that a late fix can be made in the metal layers alone
(Design Plan, section 13). Every cluster holds the cells below, all of the kit's LVT flavour.

========================  ============  ===========  ======
Cell                      Function      Per cluster  In all
========================  ============  ===========  ======
``INVx2_ASAP7_75t_L``     inverter      2            98
``BUFx2_ASAP7_75t_L``     buffer        1            49
``NAND2x1_ASAP7_75t_L``   NAND2         1            49
``NOR2x1_ASAP7_75t_L``    NOR2          1            49
``AND2x2_ASAP7_75t_L``    AND2          1            49
``AOI21x1_ASAP7_75t_L``   AOI21         1            49
``OAI21x1_ASAP7_75t_L``   OAI21         1            49
``AO21x1_ASAP7_75t_L``    AO21          1            49
``XOR2x1_ASAP7_75t_L``    XOR2          1            49
``AO22x1_ASAP7_75t_L``    AO22          1            49
``SDFHx1_ASAP7_75t_L``    scan flop     1            49
``ICGx1_ASAP7_75t_L``     clock gate    1            49
``TIELOx1_ASAP7_75t_L``   tie low       2            98
all                                     15           735
========================  ============  ===========  ======

The clusters stand on a regular grid of 25 um in x and 21 um in y over the standard-cell area, each moved to the nearest
spot with room, with extra points in the channels between macro columns. Points without room or without a register
within 20 um are dropped. In this layout 39 clusters stand in four rows below the macro band, four in the channel
between ``ring_ram_2`` and ``coef_ram``, two in the channel between the state macro columns and four east of the state
store. ``make spare-places`` lists the centre of each cluster from a routed database. ``make check-spares`` passed on
run 41's eco database, with every register within 19.2 um of a spare of each function (limit 20 um) and 60,973 placed
cells without the spares.

Every spare input is tied to one of its cluster's two TIELO cells, and every output is left open. The gates and the tie
cells are ``dont_touch``. The spare flops take ``clk`` from the leaf net of the register nearest to each, with D, SI and
SE tied, so they load the tree but start and end no timing path. The spare clock gates have CLK, ENA and SE tied low, so
they hold their output low and are not on the tree. No spare is on a scan chain, in a slice or in a port-gate region.

12 Estimates
============

The SRAM macros have a typical view only, so every figure that rests on their timing is an estimate. These are the setup
and hold slack of the paths that start or end at a macro pin, at SS and FF, and the arrivals at the macro clock pins
(275.6 to 290.5 ps at SS with the late derate in run 41, ``make check-clock-tree``), which enter the block's skew. The
IR drop rests on the macro powers of the specification, which are estimates too. The workload power of the macros
(4.51 mW modelled in run 41) rests on the kit's abstract views, which charge each clock edge the same whatever the
enables and have no standby state, so the saving from the macro clock gates is an estimate. The port arcs of the views
do not rest on the macros, because no input port reaches a macro data pin and no macro output reaches an output port
through logic alone in the routed netlist of run 41.

13 What Was Not Checked
=======================

Run 41 ended ``SIGNOFF FAIL fdl_unit (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults``.
Its sign-off judged the eco database: setup and hold of both modes at SS, TT and FF, clocks
(with every clock pin's slew within its bar), routing, DRC, LVS, the power grid, static IR drop and the workload power,
all of which passed. The record check compared the run with the figures recorded for release 1.2.1 and passed on all
of them. The rebuilt check compared the views with those committed at ``91d3988``, which were release 1.2.1's. The LEF
was equal, and both Liberty views failed, with 2,765 entries that differ at SS and 2,798 at FF. With run 41's LEF and
Liberty views committed in ``views/`` and no pending row, ``signoff run --record`` on the same build ended
``SIGNOFF PASS fdl_unit: 29 passed; not applicable: frozen, antenna, levels, faults, record`` with the same figures,
which it wrote as the new record. ``signoff run --release`` on the same build, with those rows committed, then ended
``SIGNOFF PASS fdl_unit: 30 passed; not applicable: frozen, antenna, levels, faults``. No clean repeat of run 41 was run.

The worst slack of each mode and corner in run 41's sign-off is given below in ps. The worst ``shift`` setup path at
every corner runs from ``scan_en`` to the test enable of a clock gate, at SS an operand gate of the state store and at
TT and FF a lane's gate.

======  ======  =======  =====
Mode    Corner  Setup    Hold
======  ======  =======  =====
func    SS      9.21     15.34
func    TT      84.70    12.25
func    FF      104.78   5.15
shift   SS      6,006.5  15.34
shift   TT      6,313.8  12.25
shift   FF      6,464.9  5.15
======  ======  =======  =====

The project's own checks passed on the same database: scan shift through all eight chains, slices, SLVT share (5.11%),
clock tree, the port groups at SS (every group 30 ps or more, the least 47.2 ps from the ``hist`` inputs) and at FF,
the hold buffers in front of scan data inputs, the spare cells, the floorplan check (with all 793 pins held to the pin
order file), the read-back of the LEF and both Liberty views, the views' SPEF against sign-off's, and the four-state
reset check.

Sign-off does not cover every layout rule. The DRC deck ran on 85 of the die's 425 windows, in one draw, LVS traced the
GDS's metal and vias to the cells' pins without extracting devices, and no antenna check was run, because the kit has
no antenna rules. Not yet run: the timing of abutted units through the broadcast, a chip tree balanced to the insertion
delay in the views, and any check of the chip's bump map against the block's straps.

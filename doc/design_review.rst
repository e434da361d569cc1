============================
Yellowtail-FDL Design Review
============================

1 Findings
==========

The plan was reviewed before design work, and a second set of cases was raised later against the plan and the requirements.
The revision with one rounding unit, a pointer queue and a shared interpolator slice was reviewed in the same way (V
findings). Each finding below was worked as a concrete case, and the plan was changed where the case held. No requirement
was eased. The last column names the test or run that covers the finding, and its state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` low for one cycle while the solver streams. With ``smp_ready`` gated by ``rst_n`` alone, beats taken in
       the two cycles after the pulse are wiped when the second reset stage acts.
     - high
     - ``smp_ready`` and ``hist_valid`` are the AND of ``rst_n``, both reset stages, "not clearing" and the internal flag.
     - bench runs ``test=reset`` with ``pulse`` 1, 2 and 5; pass (signoff bench, commit a13e26e)
   * - R2
     - Lines 0 and 2 active, line 1 (or 7) off. A word written only when its three line ends are done is never written,
       so lines 0 and 2 read stale far-end waves.
     - high
     - A word is written once the walker has passed its last processed slot; other slots are written as zero. A timestep
       whose last active line is not processed is closed when the next timestep starts and every earlier line has been
       taken. Without a processed line it then writes six zero words, after the earlier lines' ring reads and before
       any later line is taken.
     - bench run ``test=sparse`` and turnaround bench runs ``test=empty`` and ``test=order``; pass (signoff bench and
       coverage)
   * - R3
     - All 16 beats back to back. A two-line buffer takes line 1 while line 0 issues, and later lines leave 50 to 80 cycles
       past the 112-cycle limit.
     - high
     - The next line's beats are taken only when the issuing line is within 10 cycles of its last issue cycle.
     - bench run ``test=workload``: ``line_latency_cycles`` 105; pass (signoff bench, commit a13e26e)
   * - R4
     - Scan ports without a budget in ``func``, functional ports without one in ``shift``: 16 unconstrained ports.
     - high
     - Scan ports carry 500 ps in ``func`` and 3.0 ns in ``shift``; functional budgets hold in both modes.
     - ``signoff run --early`` in CI, both modes: constrained and sdc pass (commit f28cbad, clean clone)
   * - R5
     - ``rst_n`` low for 20 cycles while the broadcast runs. A reset on the feedthrough's valid loses about 20 beats.
     - medium
     - The broadcast stages take no reset.
     - bench run ``test=bcast_reset``; pass (signoff bench, commit a13e26e)
   * - R6
     - One visible coefficient word a cycle and one accumulator per lane need at least 87 cycles a line.
     - medium
     - Rows per end and phase, a coefficient register file of the poles in flight, a new-state register file, two partial
       sums per lane, and a cycle model of the schedule.
     - ``make model`` (80 cycles a line, slack 0 at the 8-cycle lag); bench run ``test=workload``: ``lines_per_timestep`` 8; pass
   * - R7
     - The cell estimate was 1.6 times too large, so 53% gives about 215 x 144 um, and the planned bands did not fit.
     - high
     - Two rows per bit, outline from the first synthesis with scan flops, vertical budget checked at first placement.
     - floorplan check in CI (53.04%, 1.501, bands and keep-outs) and runs 02 and 03; pass
   * - R8
     - Macros, channels and broadcast columns in the north band add to 235 um against a core of 215 to 230 um.
     - medium
     - Broadcast below the macro band, interpolator in the middle band, shared channels (about 178 um).
     - floorplan check in CI (macro positions, orientations, pin sides), placed picture in runs/; pass
   * - R9
     - A 126-bit coefficient word cannot be read through 72 bits of read data.
     - medium
     - A word is read in two halves, selected by address bit 8.
     - bench run ``test=config`` (all 256 words, both halves, during traffic); pass (signoff bench, commit a13e26e)
   * - R10
     - The lane count rule can pick seven lanes against a middle band drawn for six; staging flops were undercounted.
     - medium
     - ``LANES`` chosen from the placed count after placement repair, middle band redrawn for it.
     - runs 01 and 02: 67,728 cells synthesized, 65,995 placed at six lanes; six lanes kept
   * - S1
     - One sum per row cannot give both the history current (A - P) and the incident wave (2i + P): two (A, P) pairs
       with equal A - P give different waves.
     - high
     - Equations of the history current and the wave stated with their rounding point; A and P kept apart in two
       partial sums per lane and through the output stage.
     - bench runs ``test=workload`` and ``test=extremes``, bit-exact; a model with the wave from i * 2^s instead of i * 2^(s+1) fails the workload run; pass
   * - S2
     - Coefficient writes for line 7 sent right after its two beats overtake its coefficient reads, so early poles use the
       old set and later poles the new one.
     - high
     - Configuration beats act only after every earlier line has finished; later beats wait behind them.
     - bench run ``test=stream`` (line 7 reconfigured right after its beats); pass (signoff bench, commit a13e26e)
   * - S3
     - After a reset in traffic, the beat of an inactive line (or an unpaired beat) waits for its line and the stream hangs.
     - high
     - Beats of inactive lines and unpaired beats are accepted and discarded without a history beat; ``ACTIVE`` takes
       effect at the next timestep start.
     - bench runs ``test=stream`` and ``test=reset``; pass (signoff bench, commit a13e26e)
   * - S4
     - The lane-count rule can select five lanes, which need 96 issue cycles and miss the 112-cycle latency limit.
     - medium
     - The choice is made among six to eight lanes only.
     - plan section 10; ``make doc-schedule`` (five lanes fail the schedule's checks)
   * - V1
     - One active line, and the next timestep's beats in the cycle after its end 1 history beat. A take that waits for an
       idle ring buffer comes in step 123 of the line before, so the line's end 1 beat leaves 120 cycles after its last
       beat.
     - medium
     - The take waits only for step 104 of the line before (126 minus the first ring-read step, 22), so the first ring
       read follows the last ring write in step 123. The end 1 wave of a line still in flight closes the old timestep.
     - extra bench ``fdl_turnaround_tb`` (next timestep at every step from 93 to 131 of the last line, masks 0x01, 0x80,
       0x81, 0x03 with a discarded beat, 0x30, 0x50 and 0xFF, D = 1 and 2), bit-exact, latency at most 112 cycles.
       Before the merge with the interpolator (reads from step 26) it failed with the take held to step 123, with a
       bound of 96 and without the closing bit; pass
   * - V2
     - The plan kept release 1.0's wave steps and barred ring reads in any step in which a wave can arrive. With one
       rounding unit W(0) reaches the ring buffer in step 30 of the next line, so the (1, 0) pair could not be read
       before step 46, and end 1's pole 8 would read the previous line's input.
     - medium
     - The rule is dropped. A read has the macro port first, a held write waits at most two cycles, and ``wave_ready``
       holds a wave while the write register is full. The reads start in step 22, which leaves the tightest input five
       steps of margin.
     - ``make model`` (waves in steps 110 and 116 behind ``wave_ready``, all 255 line masks, 0 stalls) and
       ``make test-model`` (reads from step 24 against waves sent without the handshake in steps 24 and 25 fail); bench
       runs, bit-exact; pass
   * - V3
     - W(1) issued in steps 110 to 112 is written in 112 to 114, one step before the tables of the plan.
     - low
     - W(1) issues from the step after the ring buffer takes W(0), in steps 111 to 113 without contention.
     - bench runs, bit-exact; ``fdl_turnaround_tb`` holds W(1) back behind ring reads (masks 0x30 and 0x50), and it fails
       when the ring buffer takes waves without ``wave_ready``; pass
   * - V4
     - The planned size counted only the interpolator change and left out about 4,500 cells of the output stage.
     - low
     - One combined figure, marked as an estimate until the first routed run.
     - first synthesis of the revision (plan section 10); routed in run 25 with 64,184 placed cells against about
       63,800 planned (plan section 10 splits them by unit)
   * - V5
     - The plan gave the 112-cycle limit as the reason for four history places, but the case it named is contention.
     - low
     - The four places are those of the interface specification, section 4.
     - bench run ``test=backpressure``; pass

2 Power Recovery of Release 1.2
===============================

The power changes of release 1.2 (Design Plan, section 9, Power Recovery of Release 1.2) were reviewed before their RTL,
from the plan, the interface specification and the RTL of release 1.1, and seven cases were worked cycle by cycle (P
findings). Timing figures come from run 25 at SS, from its sign-off endpoint table and from ``report_checks`` on the same
database with its extracted parasitics. The change was also tried on a copy of the RTL with the twelve wrapper gates and
the 31 state store gates. That trial passed the ten bench runs and ``fdl_turnaround_tb`` under Verilator with a latch model
of the gate (``lines_per_timestep`` 8, ``line_latency_cycles`` 109), and ``make xcheck`` (1,823 cycles, no unknown clock
enable after reset). The trial is not part of the repository, and no flow stage was run on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree step finds the SRAM clock pins on the ``clk`` net. With every macro pin behind its wrapper gate none is
       left there, so ``flow/cts_pre.tcl`` stops with FLW 990 and ``make signoff`` ends at the tree step. The chains of
       ``flow/cts_post.tcl`` then join all clock pins of a macro (``rclk`` and ``wclk`` together) and are aimed at 30 ps a
       stage with no gate in them.
     - high
     - The tree step takes the CLK pin of each macro gate off the clock net, found from the macro pin through the gate's
       output net, and builds one chain per macro into its gates (both gates of a register file) with 40 ps for the gate
       and its driver in the goal. The macro gates are left out of the copies by region.
     - run 29, tree step: 12 macro pins taken off behind their gates (FLW 991), eight chains, macro pins 283.8 to
       296.1 ps against registers 271.3 to 297.0 ps at the tree step; pass
   * - P2
     - The project's clock tree check faults every macro clock pin behind a clock gate, and the planted fault of its test
       is exactly that case (``ring_ram_0`` behind ``u_ring_buffer.u_write_gate``). All twelve gated pins fail
       ``check-clock-tree``.
     - medium
     - A macro clock pin may stand behind one gate only, the gate of its own wrapper, whose enable is the macro's port
       enable. Any other gate stays a fault, so the planted case still fails.
     - ``make check-clock-tree`` on the tree database of release 1.2's RTL (skew 25.7 ps, latest 297.0 ps) and
       ``make test-check-clock-tree``; run 29
   * - P3
     - ICGx1 driving a macro clock pin (25 fF in the macros' Liberty). At 23 fF the kit's SS Liberty gives 131 ps of delay
       and a 268 ps rising edge (173 ps at TT), against 227 ps, the macros' maximum transition, and 60 ps, sign-off's
       clock-pin slew bar at TT (run 25: 25.3 ps). The BUFx12 that drives the pin today has 30.7 ps and 32 ps. The
       repair cannot size the gate up, because ICG cells are on the don't-use list. A later macro pin also eats the hold
       margin at the macro inputs (86.7 ps at ``ring_ram_1`` ``wd_in[106]`` in run 25, with 232 hold buffers there already).
     - high
     - The tree step places a BUFx12 beside each macro gate to drive the macro pins, so the gate sees one buffer input.
       The plan gives the gate's clock pin about 40 ps ahead of the macro pin. Without the buffer the gate took 148 ps
       at SS at the tree step.
     - sign-off's clocks and slew checks on run 29 (macro pins within the bars) and on run 30 (every clock pin within
       the bars, worst 31.9 ps at TT)
   * - P4
     - The rest of the plan still describes release 1.1. Section 3 says that every gate of the RTL has at least 16
       registers behind it and lists the gated units without the state store, and section 9 joins the SRAM clock pins to
       the register tree without a gate.
     - low
     - Sections 3 and 9 restated for the macro gates (one macro clock pin each) and the state store's 31 gates.
     - plan sections 3 and 9 revised
   * - P5
     - The subsection changes what "the audit below" names and lists the changes "in the order of their measured saving",
       but no audit or saving is given, in the plan or in runs/. Run 25's power report gives the eight macros 33.4 mW of
       88.09 mW at TT (2.69 mW for each single-port macro and 5.38 mW for each register file, almost all at the clock
       pins), which bounds the first change only.
     - low
     - Each change gets its saving with the run that measured it, or is marked as an estimate.
     - plan sections 9.1 to 9.8 (audit of run 25 by ``make power-audit``)
   * - P6
     - A stage that read a macro output two cycles after its read would see X with the kit's SRAM models today. Behind a
       closed gate the model gets no edge and holds the word, so the same fault would pass every bench run whenever the
       held word is the right one. No stage does so now (disabled macro, below).
     - low
     - An extra bench asserts that each capture register's clock rises exactly one cycle after a read of its macros
       (ring, coefficient and state captures), and that each macro clock pin rises exactly at the edges with its port
       enable high.
     - extra bench ``fdl_gating_tb`` (``make gating``); ``make test-gating`` fails it on a capture one cycle late, a gate
       held open and a gate held closed; pass
   * - P7
     - The state store bench and its planted faults are written for the hold multiplexers. In the trial the bench did not
       elaborate without the gate model, failed 18 checks with ``scan_en`` open, and passed with ``scan_en`` tied low. The
       fault ``state_store_operand_hold.sed`` no longer changes the RTL, so ``make test-state-store`` stops at its
       comparison.
     - low
     - The bench drives ``scan_en`` low and compiles a latch model of the gate, and the operand fault moves to the enable
       of the phase c operand gate, which serves both ends.
     - ``make state-store`` and ``make test-state-store``; pass

The cases that held are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - Configuration access
     - Only coefficient writes and reads reach a gated macro. The gate's enable is ``ce_in`` itself (``coef_read | grant``),
       so it opens in the grant cycle. A read is captured in ``capture_q`` in the next cycle and answered from that
       register with the acknowledge two cycles after the grant, so the held macro output is never used. No configuration
       access reaches the state store or the ring and state memories.
   * - Reset in a timestep
     - None of the 912 gated flops has a reset value, and ``read_d1_q`` keeps its reset and no gate. ``clearing``
       (``rst`` or ``clear_q``) opens the ring gates and the state write gates from the first cycle of the internal reset
       to the end of the clear. The coefficient gate stays closed through it, because ``core_idle`` holds "not
       clearing", so the coefficient memory keeps its words.
   * - Scan
     - ``scan_en`` forces every new gate open in ``shift``, so no chain flop stops, and the macros are clocked in
       ``shift`` as in release 1.1. In a capture cycle each gate takes its functional enable from the loaded flops.
   * - Disabled macro
     - The SRAM models set ``rd_out`` unknown on an edge with ``ce_in`` low, and the register-file model holds. Behind a
       closed gate every model holds. Each capture register is enabled by its read delayed one cycle, and no stage reads
       a macro output later.
   * - First timestep
     - Every input entry is written before its first read, residues of poles 18 and 19 are selected only for a line in
       flight, and every first ring and state read finds a cleared word. ``make xcheck`` passed on the trial.
   * - Back-to-back lines
     - A state memory is read and written in one cycle through its two gates, and a ring write waits only for reads of
       its own memory. The trial's workload run passed with eight lines a timestep.
   * - State store groups
     - The 31 groups (12 new-state entries, 12 input entries, ``op_x`` and ``op_u`` per phase for both ends, the
       capture register) hold 912 flops, and each has one load condition. ``read_macro_d1_q`` (2 flops) loads in every
       cycle and needs no gate, and no register is gated that should not be.
   * - Scan chains again
     - ``make hold-classes`` on run 25's ECO database confirms 2,436 of its 3,842 hold buffers on scan data inputs. No
       failing case was found for stitching after the tree, which was not run.

The enables were timed as follows. Every one starts at a register, and the latest comes from the reset stage through
``clearing``, about ten cells including buffers. In run 25 the macro clock pins arrive at 235 to 249 ps with 50 ps of
setup.

======================================  ====================================  =========  =========
Endpoint in run 25                      Latest start                          Arrival    Slack
======================================  ====================================  =========  =========
``ring_ram_0`` ``ce_in``                ``u_reset.stage2_q``                  882.4 ps   277.0 ps
``ring_ram_0`` ``ce_in``                ``u_sequencer.ring_read_q``           673.3 ps   486.1 ps
``coef_ram`` ``ce_in``                  ``u_reset.stage2_q``                  805.8 ps   372.2 ps
``coef_ram`` ``ce_in``                  ``u_config.state_q`` (grant)          621.5 ps   556.5 ps
``state_ram_1`` ``wen_in``              ``u_reset.stage2_q``                  866.7 ps   288.6 ps
``state_ram_3`` ``ren_in``              ``u_sequencer.state_read_macro_q``    704.0 ps   452.2 ps
``new_state_q`` at its multiplexer      ``u_sequencer.state_return_slot_q``   853.1 ps   347.0 ps
``op_u_q`` at its multiplexer           ``u_sequencer.select_state_q``        762.0 ps   427.4 ps
======================================  ====================================  =========  =========

The kit's ICGx1 needs 42 to 58 ps of setup at SS. With the macro gate one buffer ahead of the pin (P3) the worst macro
enable keeps more than 200 ps, and about 120 ps even with the gate 150 ps ahead. A state store gate stands about 90 ps
ahead of its flops (run 25: lane 0's gate at 186.9 ps, its flops at 277.0 ps), so the worst group enable keeps more
than 200 ps.

3 Spare Cells
=============

The spare cells of the Design Plan, section 13, were reviewed against sections 8 and 9 of the plan, the flow and check
scripts and sign-off's rules for ECOs, and nine cases were worked (SP findings). The flow step was tried on scratch
copies of run 34's databases. Its 43 clusters were inserted into the global placement of run 34, and resize, detailed
placement and the tree step were run on the result with two threads, with the tree step patched as SP1 gives. The same
clusters were also added, unrouted, to a copy of run 34's eco database for sign-off's ``equiv``, ``rtl`` and
``structure`` checks. Nothing was routed, and none of the copies is part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - The tree step copies every cell with a GCLK pin by region. A spare clock gate has GCLK open, so
       ``flow/cts_pre.tcl`` reads a NULL net and the step stops right after FLW 991 with ``invalid command name
       "NULL"`` (scratch tree step on run 34's placement with the 43 clusters). With a net and no load the same gate
       would stop it with FLW 986.
     - high
     - The copies by region leave out every clock gate under ``dont_touch`` (``flow/cts_pre.tcl``), and section 13.3
       says so.
     - flow run through the tree step. With that change the scratch tree step completed: 159 delay cells and 121 LVT
       twins, sinks 267.7 to 295.5 ps (FLW 997).
   * - SP2
     - ``scripts/scan_chains.tcl`` faults every clocked cell that is neither a scan flop nor a clock gate, so
       ``make check-scan-shift`` fails on every database with spares: ``FAIL 43 registers are not scan flops, first
       spare_r00c01_flop_0``. Section 13.1 holds that the scan scripts see SDFH cells only.
     - high
     - The trace leaves out a spare flop whose QN has no load and still faults every other register that is on no
       chain, a used spare included. No fault case with a loaded spare flop was added to ``make test-check-scan-shift``.
     - ``make check-scan-shift`` on a database with spares. With the exemption on the scratch tree database the trace
       found 9,001 scan flops on 8 chains, and the shift bench passed on all eight (``SCAN SHIFT PASS``).
   * - SP3
     - The requirements ask for full scan. A fix that uses a spare DFFHQNx1 adds a register on no chain, which the plan
       accepts without a reason, and which SP2's check then faults.
     - medium
     - The spare flop is an SDFHx1 with SI and SE on the tie. The restitch, the floorplan check, the chain trace and the
       hop report leave out a spare flop whose QN has no load, and a fix links it into the chain beside it in metal
       (section 13.1).
     - open: the first fix that uses a spare flop, with ``make check-scan-shift`` on its database
   * - SP4
     - Section 13.2 measures reach from the cluster centre (18.4 um), and the check of section 13.4 from each cell. On
       run 34's placement the nearest AO22 to ``u_bcast_pipe.stage2_data_q[90]`` (east column, x = 237.0 um) stood
       20.0 um away at insertion, just past the 20 um reach, and 19.9 um after the tree step, where legalization moved
       the spares by 0.74 um on average and 3.6 um at most. The grid starts half a pitch in from the west edge and
       leaves about 17 um east of its last column, so the east broadcast column binds. ``flow/spare_config.tcl`` now
       holds 25 x 21 um and a 3.0 um box (48 clusters, 720 cells, worst cell 18.4 um at insertion on the same
       placement), while the plan still gives 26 x 22 um, 4.0 um, 43 clusters and 645 cells.
     - medium
     - Section 13.2 gives the grid of ``flow/spare_config.tcl`` (25 x 21 um, 3.0 um box) and the distance from each
       register to each function's own cell. The grid was not centred, since its last column already reaches the east
       broadcast column after the nudge (18.8 um at most after the scratch tree step with 48 clusters).
     - ``make check-spares`` on the routed database of a flow run
   * - SP5
     - With the spare flops on ``clk`` the tree builder gave 18 of the 43 a leaf net of their own, behind six BUFx12
       SLVT leaf buffers, and the balance gave two of them a delay cell each. At TT with placement parasitics these
       eight cells take 0.081 mW and the 43 flops 0.053 mW (1.24 uW each), 0.134 mW in all against the plan's 0.07 mW.
       The spares arrived at 267.8 to 291.1 ps, inside the registers' 267.7 to 295.5 ps, so the tree step itself held.
       The routed figures were not measured. Release 1.2's routed tree is 7.9 ps inside the 300 ps bar and 5.2 ps
       inside the 30 ps skew bar.
     - low
     - The tree step takes the spare flops off ``clk`` before the builder and joins each to the leaf net of its
       nearest register ahead of the balance (section 13.3). On a scratch tree step with 48 clusters the latest
       register was 297.5 ps and the spread 26.2 ps, but the balance placed 531 delay cells against run 34's 260, none
       of them in front of a spare, for a cause not found.
     - ``make check-clock-tree`` on the routed database of a flow run (open); the tree step figures are given below
   * - SP6
     - Sign-off's ``placed_cells`` counts the spares, and ``signoff/fdl_unit.toml`` keeps its goal of 62,000. Release
       1.2's 61,150 cells plus 645 spares and the eight tree cells leave about 200 cells of room (about 120 with the
       720 spares of SP4). The spare release is held to 63,000 cells with spares and 62,000 without, but no figure
       counts the cells without spares, and ``scripts/count_cells.tcl`` files the spares under its other cells. Section
       13.5 also names a 60.0 mW target that no configuration holds (the goal in ``signoff/fdl_unit.toml`` is 85.0 mW).
     - low
     - ``signoff/fdl_unit.common.toml`` sets ``placed_cells`` at most 63,000 and ``power_mw`` at most 60.0, ``make
       check-spares`` counts the placed cells without the spares against 62,000, and ``scripts/count_cells.tcl`` gives
       the spares a class of their own.
     - sign-off ``goals`` and ``make count-cells`` on the routed database of a flow run
   * - SP7
     - The flop has only QN, so a register with an enable built from one cluster takes the flop, the AO22 and both
       inverters, one for the select and one that turns QN into Q for the hold input. Section 13.1 names one inverter.
     - low
     - Section 13.1 counts a register with an enable as a flop, an AO22 and two inverters, and notes that a NOR2 with
       one input left on the tie serves as a third inverter.
     - section 13.1 revised
   * - SP8
     - A fix that uses a spare flop leaves it named ``spare_r02c06_flop_0`` while the RTL names its register in
       ``u_output``. The ``rtl`` and ``equiv`` checks pair registers by name, and the ``frozen`` check's ``logic``
       rule keeps register names. The plan gives no rule for either, and no pattern for the spare names that
       ``make check-spares`` and ``except`` rely on.
     - low
     - Section 13 fixes the names as ``spare_<cluster>_<function>_<index>`` without brackets. A fix renames a used
       spare to its RTL register bit, as the QN pair step renames flops, and its ``[frozen]`` table lists the old and
       the new name under ``except`` with the reason.
     - open: the first ECO that uses a spare

The cases that held are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - Clock tree check
     - ``scripts/check_clock_tree.tcl`` requires every register to be reached and counts a spare flop as one. On the
       scratch tree database it passed with 9,044 registers, 27.9 ps of spread and 295.5 ps latest at SS, so a spare
       flop left off the clock would have failed it, as section 13.3 says.
   * - Slice columns
     - ``scripts/check_slices.tcl`` judges the sliced registers by name, and no spare name matches a slice path. It
       passed on the scratch tree database, where legalization had put a spare cell 0.27 um from a fixed slice flop.
   * - ``rtl``, ``equiv``, ``structure``
     - On the copy of run 34's eco database with the 43 clusters, ``equiv`` proved 9,013 of 9,013 registers, ``rtl``
       passed with the same 28,900 compare points as run 34 (the same two on random cycles), and ``structure`` passed
       with no new entry. A spare flop with a tied D and an open QN is no compare point.
   * - Tie cells
     - A cluster has 28 tied inputs, 14 on each TIELO (section 13.3 says 15), under the flow SDC's fanout limit of 24.
       TIELOx1 has no timing arc, so no slew is computed on a tie net. ``repair_tie_fanout`` runs at the floorplan,
       before the spares exist, and the resize step inserted the same 355 buffers in 321 nets as run 34.
   * - Repair stages
     - Through resize, detailed placement and the tree step no spare was resized, buffered or removed. ``flow/eco_vt.tcl``
       never swaps a DFF, ICG or TIE cell, and the spare gates lie on no timing path, since their inputs are constant
       and their outputs open, so its setup, hold and slew lists cannot hold them. ``flow/eco_clock.tcl`` swaps only
       tree buffers. ``remove_buffers`` runs only at the floorplan and ahead of global placement. Global-route repair
       and the ECO rounds respect ``dont_touch`` and were not run.
   * - Fill, taps and DRC
     - Taps are placed at the floorplan and the spares are legalized between them, with a clean ``check_placement``
       after detailed placement and the tree step. Fill comes after routing. A cluster holds 1.72 um2 of cells. Two of
       its masters are new to the layout (XOR2x1 and DFFHQNx1 in LVT, none in release 1.2). A DRC draw of 85 of the
       425 windows takes in about a fifth of the clusters, and detailed routing's own markers cover the whole die.
   * - Four-state and floorplan checks
     - ``make xcheck`` simulates the RTL, which has no spares. In a netlist the spare gate's clock pin is tied low, so
       its model is never judged, and no spare output reaches a control output. The floorplan check passed on the
       scratch tree database (chains of 1,125 and 1,126 flops, no cell inside a macro halo).
   * - Late fix in the output stage
     - In run 34 the output stage's control (``output_beat_q``, the queue entries, the pointers and the reservation
       count) is placed at x = 152 to 185 um and y = 54 to 67 um, above the lane slices rather than in the south band
       that section 8 describes. Clusters r02c05, r02c06 and r02c07 at y = 55.6 um put a flop, an AO22 and an inverter
       within 15.0 um of each of those registers, and every register of ``u_output`` has all three within 17.3 um.

The tree step on run 34's placement is compared below with the tree step of run 34 itself. Inserting the spares moved
other cells in legalization, so not every difference comes from the spare flops.

==========================================  ================  ==================
Figure at the tree step (SS, estimated)     Run 34            With 43 clusters
==========================================  ================  ==================
sinks of the ungated register tree          575               618
delay cells and LVT twins of the balance    260 and 173       159 and 121
hold buffers                                1,340             1,203
register spread                             25.7 ps           27.9 ps
latest register                             297.0 ps          295.5 ps
spare flop arrivals                                           267.8 to 291.1 ps
tree cells that serve only spares                             8
==========================================  ================  ==================

4 Timestep Close of Release 1.2.2
=================================

The close of a timestep whose last active line is not processed (Design Plan, sections 6 and 7) was reviewed three
times against the interface specification, once on each RTL that came out of the previous round (C findings). Each
round worked its cases cycle by cycle and simulated them on scratch copies of the turnaround bench, with random runs
that check the walker's order and every ring read against the words written. The rows give the RTL on which each case
failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``f6f9df6``: mask 0x03 with tag 2 of line 1 discarded, and the next timestep's beats 103 cycles after the line
       before. The first line of the next timestep is held until the walker begins to close, on the end 1 wave of the
       line before (about its step 116), so it is taken 115 cycles after that line and its end 1 beat leaves after 115
       cycles against the limit of 112.
     - medium
     - Only the zero words of an empty timestep hold the next timestep's first line. A close with lines acts on the end
       1 wave of the last line delivered before it, found by a count of those lines taken at the close.
     - ``+test=turnaround`` (every delay from 96 to 124 cycles) and ``+test=ring +seed=1``: 107 cycles at most; both
       fail on ``f6f9df6``
   * - C2
     - ``f6f9df6`` and ``317c64a``: mask 0x01, beats 0, 0, 1 offered 113 cycles after line 0. The second half of the
       zero words waits for a cycle without a walker write and lands after the walker's last writes, so the next line
       leaves after 113 cycles.
     - low
     - The zero words take the macros ahead of the walker's writes. No ring read is due then, and the walker's writes
       keep the bounds of section 7, four cycles behind reads and zero words at most.
     - ``+test=turnaround`` (empty timestep, every delay from 96 to 124 cycles): 107 cycles; fails on ``317c64a``
   * - C3
     - ``70c807f`` (and ``f6f9df6``): lines 0 and 1, tag 2 of line 1 discarded, then two lone tag 0 beats and six
       configuration writes. The second tag 0 waits in the beat register until the first close is carried out on the
       end 1 wave of line 0, so no beat moves for 11 cycles after the unit goes idle (limit 8, Interface Specification
       section 3.3), and with beats waiting the next timestep's first line is taken 118 cycles after the line before
       (102 in section 11).
     - low
     - The ring buffer keeps one close of each kind, each with its own flag for a line that waited in the sample buffer,
       and the ingress holds a close only behind one of its own kind.
     - scratch bench of the review: first configuration beat 2 cycles after idle, then every 3 cycles; take 102 cycles
       after the line before

The cases that held on ``91d3988`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - Order of ring writes and reads
     - The four cases of ``+test=order`` and 1,079 random runs with walker and ring checks, many with history stalls of
       up to 600 cycles, pass. No wave of a later timestep is taken while the walker holds an earlier one, and no ring
       read comes before the last write of the word it reads. Among them, an empty close arrived behind a pending close
       with lines 30 to 77 times a run. Copies of the RTL without ``zero_waiting_q``, ``open_waiting_q`` or the ring
       read term of the zero write each failed within eight runs.
   * - Walker margin
     - When the last line delivered is line 0 or 1, its six word writes end in step 123 and the next timestep's first
       line reads in step 124, as section 7 of the plan states (53 of 82 measured runs). Zero words cannot take that
       cycle: they wait while that line still has reads due, and are written before it is taken otherwise.
   * - Reset with a close pending
     - A reset 0 to 8 cycles after a close with lines, an empty close or both, then configuration and timesteps again,
       passes.
   * - Latency
     - Scratch sweeps behind a discarded last line, behind an empty timestep, behind a discarded last line followed by
       one, two or five empty timesteps, and behind a line flagged final, at delays of 60 to 140 cycles, give 107
       cycles at most in 353 runs.
   * - Deadlock
     - A close waits only for takes, ring reads and waves, and none of them waits for the ingress. Configuration beats
       wait for ``core_idle``, which a held first line does not block.
   * - Wrap of the timestep number
     - A line of timestep m+128 is recognised as the first of its timestep by its first-line bit (``+test=order
       +case=aliased``). The zero words' guard against a walker that still writes a timestep of the same number was
       never reached in simulation, and a copy of the RTL without it passed the same runs. The walker closes a timestep
       within about 130 cycles of its last line's take, and the 127 empty timesteps between take at least 381 cycles.
       The sequencer's hold behind zero words was not reached either, since the step 104 bound already holds the line
       that follows them, and it is kept so that the order does not rest on that bound.

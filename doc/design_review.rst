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
     - A word is written once the walker has passed its last processed slot; other slots are written as zero.
     - bench run ``test=sparse``; pass (signoff bench, commit a13e26e)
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

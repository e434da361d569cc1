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

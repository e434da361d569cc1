===========================
Yellowtail-FDL Verification
===========================

1 Testbench
===========

1.1 Structure
-------------

``fdl_unit`` is verified at its ports by one self-checking testbench, written from the Yellowtail-FDL Interface
Specification alone. It runs under Verilator through ``signoff``, which builds it once
and starts it once for each run of section 2. Three files make it up.

=========================  ================================================================================
File                       Content
=========================  ================================================================================
``tb/fdl_model.sv``        bit-exact reference model of the interface specification, used as the scoreboard
``tb/fdl_stimulus.sv``     beat encoders, coefficient and register styles, and the queue of offered beats
``tb/fdl_unit_tb.sv``      the design, the cycle process with its checks, and the ten test programs
=========================  ================================================================================

The model takes every accepted sample-stream beat in stream order and applies sections 3, 5, 8 and 9 of the interface
specification to it. It keeps the coefficient memory through a reset and clears the ring buffers, states and registers, as
section 6 requires. Each history beat and read response that it produces is queued with the cycle of the beat that caused
it. The model also stops the run when a line uses, or a read returns, a coefficient word that was never written, because
that content is unknown after power-up.

The stimulus class keeps its own xorshift generator, so a run repeats exactly under any simulator seed, which the mutant
and gate-level runs rely on. Header and payload bits that a beat does not use carry random data. Coefficients come in four
styles: sane (pole factors between 0.5 and 0.999 and residues below 1/32 at the line's shift), extreme (full-scale values),
random, and unity pole factors.

1.2 Checks
----------

Inputs change 0.2 period after the rising edge of ``clk`` and outputs are judged 0.8 period after it. The checks below are
made in every cycle of every run.

================================  ==================================================================================
Check                             Rule
================================  ==================================================================================
reset gating                      ``smp_ready`` and ``hist_valid`` low from the first cycle of a reset to the end of
                                  the clear, and ``smp_ready`` first high exactly 258 cycles after ``rst_n`` rises
history beats                     each beat equals the head of the expected queue, bit for bit, and an untaken beat
                                  keeps ``hist_valid`` high and ``hist_data`` unchanged
history stall                     no sample beat is accepted more than 300 cycles into a history stall (runs with
                                  random stalls)
broadcast                         ``bcast_out_valid`` equals ``bcast_in_valid`` of two cycles before, and
                                  ``bcast_out_data`` its data while valid
watchdog                          3,000 cycles without a transferred beat while work is waiting, or 20,000 cycles
                                  in all (40,000 for the workload), fail the run
end of run                        at least one history beat was checked, and the last line is ``BENCH PASS``
================================  ==================================================================================

2 Runs
======

The ten runs of the bench are listed below with the sections of the interface specification and the findings of the
Yellowtail-FDL Design Review that they cover. Section 7 (broadcast) is checked in every run. Every run starts with a
power-up reset of eight cycles and waits for the clear.

==========================  ===================================================================  ==============  ==========
Run                         Stimulus                                                             Sections        Findings
==========================  ===================================================================  ==============  ==========
``+test=workload``          21 timesteps of all eight lines, 16 beats released at the start of   3.2, 4, 8, 9,   R3, R6, S1
                            each 1,000-cycle timestep, broadcast in every cycle, prints the      11
                            two figures of section 3
``+test=reset +pulse=1``    one-cycle reset while a 200-cycle history stall holds queued beats,  3.4, 4, 6       R1, S3
                            then configuration beats offered from the first reset cycle
                            through the clear, and three timesteps with one line left at its
                            reset values
``+test=reset +pulse=2``    two-cycle reset while a register read waits behind a line in         3.3, 6          R1
                            progress, then as above
``+test=reset +pulse=5``    five-cycle reset 100 to 500 cycles after the sixteenth line, then    6               R1
                            as above
``+test=sparse``            active masks 0x05 and 0x7F, over 120 timesteps without a processed   3.2, 9          R2
                            line, delays of 1 to 4 and 120 to 126 that read across that span,
                            then line 7 alone
``+test=bcast_reset``       broadcast valid in half the cycles through a 20-cycle reset while    6, 7            R5
                            lines 0 and 1 are processed
``+test=config``            every coefficient word written (about half through the 0x1xx         3.3, 5, 10      R9, S2
                            alias) and read back in both halves, register limits, ten unlisted
                            addresses, then coefficient writes and reads between and right
                            after the beats of each line, with ``LINE4`` and ``ACTIVE``
                            rewritten inside a timestep
``+test=backpressure``      ``smp_valid`` idle in 30% of cycles, ``hist_ready`` high in 60%,     2, 3.4, 4, 10   none
                            history stalls of up to 600 cycles, reads between timesteps and
                            eight reads against a full history queue during a 500-cycle stall
``+test=extremes``          D = 1 with f = 4095 and D = 126 with f = 0, 122 timesteps with a     8, 9            S1
                            lone even beat, extreme and random coefficients at shifts from 0
                            to 31, full-scale samples, a delay rewritten mid-run, and an
                            admittance sum of 2^24 - 1 at a shift of 1 whose current rounds a
                            tie up to 2^23 and saturates
``+test=stream``            an odd tag first, tags out of order, unpaired and repeated tags,     3.2, 3.3, 10    S2, S3
                            reserved beats, a coefficient write inside a pair, ``ACTIVE``
                            written between the beats of a line, line 7 rewritten right after
                            its beats
==========================  ===================================================================  ==============  ==========

The reads against a full history queue and the tie at the output saturation were added after the coverage run of
section 3.2 showed both paths unreached. Each was then shown to catch a fault that the earlier ten runs passed. A read
response that leaves the configuration unit without waiting for queue room fails ``+test=backpressure`` (history beat 16
is lost), and an output stage that drops the saturation after rounding fails ``+test=extremes`` (``0x800000`` seen for
``0x7FFFFF``). Both faults were planted in a scratch copy of the RTL only.

The workload run at seeds 2 and 3 is also an extra bench of the sign-off configuration, so the mutant and coverage checks
see other sample, coefficient and broadcast data at full load as well.

A second bench, ``tests/fdl_turnaround_tb.sv``, drives the same ports with the same model and stimulus packages. It is an
extra bench of the sign-off configuration, so it runs in the mutant and coverage checks but not in the bench check. It
offers the first beat of each timestep a set number of cycles after the last sample beat before it, so that the next
timestep meets every step of the last line's output and ring write-back. Every line has delays of one or two timesteps,
so it reads the ring words that the timestep before has just written. ``hist_ready`` stays high except in one case of
``+test=order``, and a beat accepted during a stall is not counted as free of contention. Its cases are listed below.

==============================  ==================================================================================
Case                            Stimulus
==============================  ==================================================================================
line 0 alone                    mask 0x01, next timestep offered 92 to 130 cycles after the last beat, so six zero
                                groups follow the last wave
line 7 alone, lines 0 and 7     masks 0x80 and 0x81, 96 to 124 cycles
missing last line               mask 0x03 with the odd beat of line 1 left out, so line 0 is not flagged last and
                                the next timestep closes the ring words, offered 96 to 124 cycles after the last beat
                                in steps of one cycle
empty timestep                  mask 0x01, a lone tag 0 between two timesteps of line 0, 96 to 124 cycles in steps of
                                one cycle, so that the zero words meet each of the walker's last writes
held wave                       masks 0x30 and 0x50, the second line taken at steps 82 to 100 of line 4, so that
                                the end 1 wave of line 4 waits for the write register behind ring reads; then the
                                same after 127 timesteps without a line, whose words are written zero in place of
                                the waves of 128 timesteps before that lines 0 and 1 would otherwise read
all eight lines                 mask 0xFF, 96 to 124 cycles
==============================  ==================================================================================

The run ``+test=empty`` takes one of six cases (``+case=NAME``), each on line 6 with D0 = 1, so that the line reads the
timestep just before it. Line 6 first writes timesteps 0 to 2, so the words of timestep 128 and later hold its waves
unless they are written again.

==============================  ==================================================================================
Case                            Stimulus
==============================  ==================================================================================
``discarded``                   tags 12 and 13, then 12 alone (discarded, so the timestep processes no line), then
                                12 and 13
``inactive``                    ``ACTIVE`` = 0 for one timestep
``odd``                         one timestep whose only beat is tag 13
``several``                     three empty timesteps in a row
``consecutive``                 four tag-0 beats offered back to back, with line 6 in the fourth timestep
``closing``                     every second timestep empty, its closing beat offered 0 to 120 cycles later in
                                steps of 3, so that the zero writes wait behind ring reads
==============================  ==================================================================================

The run ``+test=order`` takes one of four cases, in which a line reads ring words at an address that a timestep closed
without its last active line also writes (Interface Specification section 9). Every ring word first holds waves.

==============================  ==================================================================================
Case                            Stimulus
==============================  ==================================================================================
``stalled``                     ``LINE5`` D1 = 126, ``hist_ready`` low while line 5 of timesteps n-2 and n-1 fills
                                the history queue, line 5 of n complete and waiting, n+1 empty and closed by a
                                tag 0; ``hist_ready`` high again 200 cycles later
``waiting``                     lines 0 to 3, ``LINE1`` D1 = 126, timestep n holds line 1 alone and waits for its
                                take, n+1 is a lone tag 1 closed by a tag 0
``long``                        ``ACTIVE`` = 0x81 with tag 14 of timestep m discarded, 128 timesteps with
                                ``ACTIVE`` = 0, then lines 0 to 3 with D0 = 1 and D1 = 2
``aliased``                     as ``long`` with 127 empty timesteps, then ``ACTIVE`` = 0x0E so that line 1 opens
                                timestep m+128, which has the timestep number of m, and line 0 reading m+128
                                three timesteps later
==============================  ==================================================================================

The run ``+test=ring`` draws 500 random rounds after 130 timesteps of every line: ``ACTIVE`` writes (0 in 15% of
them), new delays biased to 1, 2 and 120 to 126, runs of 1 to 10 or 120 to 300 empty timesteps, and timesteps in which
each line is processed, sends only one beat or none, offered 0 to 260 cycles after the last sample beat. With
``+stall`` the history stream also stalls for 1 to 600 cycles at random, and no line is then counted as free of
contention. Sign-off runs seed 1 without stalls and seed 2 with them. On the RTL of ``317c64a`` seeds 1 to 6 fail with
and without stalls (wrong history beats). On ``f6f9df6`` seeds 1 to 3 without stalls fail on the 112-cycle limit (113
cycles). On ``70c807f`` all twelve pass, with 107 cycles at most.

Each of the four cases fails on the RTL of ``317c64a``, which wrote the zero words in the order in which the ingress
closed the timesteps and left the words of timestep m open. The first failing lines were ``history beat 2084:
expected 00000a0001a5..., seen 00000a00017f...`` (``stalled``), ``history beat 1040`` (``waiting``), ``history beat
2054`` (``long``) and ``history beat 2072`` (``aliased``).

Every history beat is checked bit for bit against the model. A line whose last beat is accepted after every earlier
history beat has left meets no contention, and its end 1 beat must leave within 112 cycles of that beat. The bench was
run on four scratch copies of an earlier RTL, each of which fails it: the first line of a timestep held to step 123 of
the line before (114 cycles), the same line taken from step 96 (history beat 2 wrong), a ring buffer without the
closing bit that the pending close of Design Plan section 6 has since replaced (history beat 148 wrong), and a ring
buffer that takes every wave at once (history beat 354 wrong).

3 Results
=========

3.1 Figures
-----------

The figures below come from ``signoff run signoff/fdl_unit.toml --only lock,design,bench`` (signoff 1.6d) on the RTL with
the single interpolator slice and the one-unit output stage, and the testbench of this revision. All ten runs give
``BENCH PASS``.

=============================  ==========  ==========  ==========================================
Figure                         Limit       Measured    Source
=============================  ==========  ==========  ==========================================
``lines_per_timestep``         8           8           ``+test=workload``, timesteps 1 to 20
``line_latency_cycles``        112         109         ``+test=workload``, largest over 168 lines
RTL simulation time, all runs  40 s        1.3 s       Verilator, one thread
=============================  ==========  ==========  ==========================================

The runs simulate between 1,500 cycles (``+test=bcast_reset``) and 22,375 cycles (``+test=workload``).

3.2 Coverage
------------

``signoff run signoff/fdl_unit.toml --only mutants,coverage`` over all ten runs gives the results below, with no
exclusion.

==========  ============  ==========  =====================================
Measure     Covered       Percent     Not covered
==========  ============  ==========  =====================================
lines       868 of 869    99.9        ``rtl/fdl_sequencer.v:100``
branches    367 of 368    99.7        ``rtl/fdl_sequencer.v:100`` (case)
==========  ============  ==========  =====================================

These counts are those of the RTL with the pending closes of Design Plan section 6 (``91d3988``). Line 100 is the item
for pole 0 of the function ``factor_word``, which no input can reach. The sequencer calls the function
for a factor word only at steps 7 and later, so for poles 1 to 19, and reads word 0 of a line at the take itself.

3.3 Mutants
-----------

The mutant check of the same run draws 30 mutants over all modules and 20 in control logic. Its results are given below.

=========  ======  ========  ==========  ========  =========  =======
Draw       Bar     Caught    Survived    Percent   Proved     Set
                                                   equal      aside
=========  ======  ========  ==========  ========  =========  =======
all        26      26        4           86.7      4          1
control    14      18        2           90        0          0
=========  ======  ========  ==========  ========  =========  =======

Four mutants of the all draw were proved to change no output, and mutant 16 was set aside by the rule for RAM pins and
redrawn. The six survivors are explained in section 5. Three of them, all in the input register file and the operand
registers of ``fdl_state_store``, are caught by the state store bench of section 4.1. The else branch of
``rtl/fdl_output.v:265`` is a wave held while the ring buffer's write register is full, which the ten runs never
cause; the turnaround bench reaches it, but coverage counts the design's own bench.

On release 1.2's RTL the draw differs, since the mutants are drawn over the changed modules. The sign-off run of run 30
(``make signoff`` of ``030d560``) gives the results below; line and branch coverage are unchanged (99.9% and 99.4%).

=========  ======  =============  ==============  ========  =========
Draw       Bar     Caught by the  Caught by the   Survived  Proved
                   locked bench   extra benches             equal
=========  ======  =============  ==============  ========  =========
all        26      26             2               2         4
control    14      20             0               0         0
=========  ======  =============  ==============  ========  =========

The two caught only by the extra benches are both caught by the clock gate bench of section 4.2 (``+test=gating``):
mutant 14 inverts the clock at the pin of a gate, and mutant 16 holds the coefficient macro's gate enable at 1 on the
macro's ``ce_in`` pin. The two survivors are mutants 0 and 18 of section 5, both in the lanes, and no bench catches them.
On ``6dce004`` the draw over all modules again catches 28 of 30 (26 by the locked bench alone, 86.7%), with the same two
survivors, and the control draw 20 of 20.

On ``91d3988`` the draw over all modules catches 28 of 30, with the same two survivors and three mutants proved equal,
and the control draw 20 of 20. The locked bench alone catches 25 of the 30 (83.3%) in that draw. A release run sets
mutant 16 aside by the rule for RAM pins and draws mutant 33 in its place, which the locked bench catches, so there the
locked bench catches 26 of 30 (86.7%, bar 26), with mutants 0, 14, 18 and 19 left (``signoff run --release`` on run
41's build). Mutant 19 is caught only by the turnaround bench. It keeps
``flush_end`` at 0, so a close that meets the end 1 wave of the last line delivered before it acts one cycle later, and
the walker's last word of that timestep comes two cycles after the next timestep's first line has read it
(``+test=turnaround``, history beat 148 wrong). Without the mutant that word is written one cycle before the read, as
the schedule of Design Plan section 7 allows. The locked bench's runs at seeds 1 to 12 of ``+test=sparse``,
``stream``, ``extremes``, ``backpressure``, ``config`` and ``reset`` were run on a scratch copy of the RTL of
``70c807f`` with this change, and none of them fails. On ``91d3988`` the extra benches also reach the else branch of
``rtl/fdl_output.v:265``, so the locked bench alone covers 99.5% of the branches and all benches 99.7%.

3.4 Further Seeds
-----------------

The bench, mutant and coverage checks make every run at seed 1. ``make seeds`` makes each of the ten runs of section 2
again at the seeds 2 to 11, every run as a simulation of its own and four side by side. The bench is built as the
bench check builds it: Verilator with the same options, the files and runs of ``design.json``, the kit's fakeram models
with a write that replaces the word, and the register file and clock gate models of the project. At seed 1 this build
prints the same lines as the bench check's runs. The seed sets only the bench's own generator, so it changes
coefficients, samples, unused header bits, broadcast data and the random gaps and stalls. The beat times of the workload
run are fixed by its program, and its two figures do not depend on the seed.

A run passes when it exits with status 0 and its last line before the simulator's own report is ``BENCH PASS``. A
``BENCH FAIL`` or ``%Error`` line, any other exit status, a missing verdict and a run longer than ``SEEDS_TIMEOUT``
(120 s) fail it. The figures of the workload run are held to the bench goals of the limits file, and a workload run
that prints none fails. The target writes ``build/verify/seeds/table.txt`` (run, seed, result, figures, time and the
failure message) with a log of every run beside it, keeps every failed run in the table and fails if any run fails.
``SEEDS`` and ``SEEDS_DIR`` select other seeds and another folder. The target is not part of CI. Its result on the RTL
of ``34253de`` is run 27, in which all 100 runs pass.

``make test-seeds`` requires each of the bad inputs below to fail. The first is applied to a copy of the model under
``build/``, and the others are files in ``tests/cases/`` or options of the same script.

==============================  ==============================================  ==========================================
Case                            Bad input                                       Failure
==============================  ==============================================  ==========================================
``seeds_ties_up.sed``           model rounds ties up instead of to even         ``+test=extremes`` at seeds 2 and 3, with
                                                                                7 of 20 runs failed
``seeds_unknown_test.runs``     ``+test=missing``                               ``BENCH FAIL unknown test missing``
``seeds_tight_goal.toml``       latency goal of at most 100 cycles              ``line_latency_cycles 109 is above 100``
``seeds_own_seed.runs``         a run that names ``+seed=5`` itself             refused before any run is made
time-out                        time limit of 0.01 s                            ``time-out after 0.01 s``
crash                           ``/bin/false`` as the simulator                 ``exit status 1``
silent                          ``/bin/true`` as the simulator                  ``no verdict``
==============================  ==============================================  ==========================================

4 Four-State Reset Check
========================

Verilator has two states, so the bench cannot show an unknown value. ``tests/xcheck_tb.v`` is a short bench of its own
for Icarus Verilog that drives every input of ``fdl_unit`` to a known value from time zero and holds ``rst_n`` low for
four cycles. From cycle 3, the first edge at which the internal reset acts, it fails in the first cycle in which any of
the values below is unknown (x or z).

- ``smp_ready``, ``hist_valid`` and ``bcast_out_valid``
- ``hist_data`` while ``hist_valid`` is high
- the latched enable of any ``ICGx1_ASAP7_75t_L`` clock gate at a rising edge of ``clk``

The last check is made by the bench's own clock gate model (``tests/models/icgx1_asap7_75t_l.v``), because Icarus takes a
change from 0 to x as a rising edge and would otherwise clock the registers behind an unknown enable. The kit's fakeram
models are copied under ``build/`` at run time with two changes: a write replaces the word instead of ORing into it, so
the memory clear reaches words that start unknown, and the specify block, which Icarus cannot parse, is removed. The
register file uses ``models/fakeregfile_128x64.v``. A warning of a kit RAM model about an unknown enable or address in a
judged cycle also fails the check.

After the clear the bench writes the coefficients of lines 0 and 1, their line registers and ``ACTIVE``, reads back
``ACTIVE``, ``LINE1`` and both halves of one coefficient word, and sends three timesteps of both lines with an inactive
pair, a reserved beat and a read between them. It resets the unit for two cycles while the fourth timestep is in progress
and sends one more timestep after the clear. ``hist_ready`` is low in a quarter of the cycles, and ``smp_valid`` is low in
an eighth of the cycles in which a beat waits. The design under test is given by ``XCHECK_FILES`` and its models by
``XCHECK_MODELS``, so that the same bench can run on a netlist. Its results are given below.

=============================  ============================================================================
Target                         Result on the RTL of commit ``c9aebd7``
=============================  ============================================================================
``make xcheck``                pass, 1,832 cycles judged, 91 beats accepted, 17 history beats, 6 read
                               responses
``make test-xcheck``           each of the three cases below fails as it must
=============================  ============================================================================

The failure cases, listed below, are kept in ``tests/cases/`` as argument files of the same simulation. A scratch copy
of the RTL without the reset of the history queue count was also run once, and it fails in cycle 262 with ``hist_valid``
unknown, as soon as the clear no longer gates it.

==================================  =====================================================  ==============================
Case                                Bad input                                              Failure
==================================  =====================================================  ==============================
``xcheck_no_reset.args``            ``rst_n`` is never low                                 ``smp_ready`` unknown, cycle 3
``xcheck_unknown_valid.args``       ``smp_valid`` unknown in one cycle with ``smp_ready``  ``smp_ready`` unknown, cycle
                                    high                                                   264
``xcheck_unknown_scan_en.args``     ``scan_en`` unknown in one cycle                       unknown clock enable of
                                                                                           ``g_lane[0].u_lane``, cycle 264
==================================  =====================================================  ==============================

Note that the three ring macros are enabled for a write at an unknown address at the edge where the reset first acts,
because ``clearing`` includes the reset itself while the clear counter is still unknown. The kit model then marks its
whole array unknown, and the clear that follows writes every word again, so no output is affected. The check judges RAM
warnings only from cycle 3 for this reason.

The check has not yet run on a netlist. The kit provides Verilog models of the RVT cells only, so a netlist of LVT and
SLVT cells needs renamed copies of them under ``build/``.

4.1 State Store Bench
---------------------

``tests/state_store_tb.v`` is a short Icarus bench of ``fdl_state_store`` alone. The sequencer writes the twelve entries
of the input register file in a fixed order and reads each entry only after its own line has written it, so a write that
reaches a wrong entry of the last pair is always overwritten in time and cannot be seen at the ports. The bench writes
the entries last to first, offers a result without ``input_valid`` for every entry, and then selects both groups through
the lane operand path. It also checks that an operand register holds through a residue select and selects the samples
for an admittance pole. ``make state-store`` runs it, and ``make test-state-store`` runs it on each fault below, applied to
a copy of the RTL under ``build/``, and requires a failure.

==================================  ==============================================================  =====================
Fault (``tests/cases/``)            Change                                                          Failure
==================================  ==============================================================  =====================
``state_store_stray_write.sed``     entry 9 written by every phase a result, with or without valid  u(1, 1)[a] overwritten
``state_store_any_pair.sed``        entry 10 written by the phase b result of every end and group   u(1, 1)[b] overwritten
``state_store_operand_hold.sed``    ``op_u_q`` of end 0, phase c loaded outside state updates       operand changed by a
                                                                                                    residue select
==================================  ==============================================================  =====================

4.2 Clock Gate Bench
--------------------

``tests/fdl_gating_tb.sv`` checks the clock gates of release 1.2 (Design Plan, section 9.8) at the macro pins and at the
clock gate cells inside ``fdl_unit``. Its probes are bound to the three macro models and to ``ICGx1_ASAP7_75t_L``, and
each finds its macro or gate from its own instance path, so the bench builds both on the RTL and on the flattened design
of the mutant check, in which only those instances keep their names. It uses the model and stimulus packages of the main
testbench and checks every history beat and read response against the model.

After the power-up reset the bench writes the coefficients and registers of all eight lines, sends four timesteps of all
eight lines 1,000 cycles apart and reads two coefficient words. A three-cycle reset falls 10 to 60 cycles after the 27th
line, in the fourth timestep with lines in flight. After the clear the registers and ``ACTIVE`` are written again, two
more timesteps follow, and two more coefficient words are read. The first two checks below are made at every edge from
cycle 8 until ``scan_en`` rises, and the third in a window of eight cycles with ``scan_en`` high after the run.

=================  ===================================================================================================
Check              Rule
=================  ===================================================================================================
macro clocks       the clock pin of each macro (``clk``, or ``rclk`` and ``wclk`` of a register file) rises at an edge
                   of ``clk`` exactly when its port enable (``ce_in``, ``ren_in``, ``wen_in``) is high at that edge,
                   and at no other time
read capture       the clock of the capture register of the ring buffer, the coefficient stage and the state store
                   rises at an edge exactly when one of its macros was read at the edge before. A read is ``ce_in``
                   high with ``we_in`` low, or ``ren_in`` high, and at most one macro of a group is read at an edge.
scan               every clock gate cell of the design passes each of the eight edges, and each of the 12 macro
                   clock pins rises at each of them
=================  ===================================================================================================

The capture rule is the one of the Design Plan, sections 6 and 9.8: every read is captured in the cycle after it, and
nothing reads a macro output later. Behind a closed gate the macro models hold their last word instead of going unknown,
so a stage that read them later would pass the other benches whenever the held word is the right one (Yellowtail-FDL
Design Review, section 2, finding P6). The RTL marks a read by a register one cycle behind it, which enables the capture
register's clock gate: ``read_d1_q`` in the ring buffer and the state store, and ``capture_d1_q`` in the coefficient
stage, which also covers configuration reads. A read at an edge where the internal reset acts (``rst_n`` low two edges
before, Interface Specification, section 6) may go uncaptured, because the reset clears the marking register and drops
the line in flight. The run needs that exception once, for a state read at edge 4923, where the mid-run reset acts.

``make gating`` builds the bench with Verilator as ``make seeds`` builds the main bench and runs it once. The result on
the RTL of ``1af7123`` is given below.

==========================  ===================================================================================
Figure                      Result
==========================  ===================================================================================
cycles                      6,931, of which 6,912 judged, 6 timesteps, 43 lines
checked at the ports        84 history beats and 6 read responses
enabled clock edges         ring 662, 661 and 609, coefficient 1,472, state read 660, 660, 637 and 600, state
                            write 1,179, 1,179, 1,148 and 1,119
captures                    ring 344, coefficient 1,240, state 2,556
scan window                 134 clock gates and 12 macro pins open at all 8 edges
time                        7 s for the build and the run, 0.08 s of which is simulation
==========================  ===================================================================================

``make test-gating`` applies each fault below to a copy of one RTL file under ``build/`` and requires the bench to fail
with the message of its own check. The four builds and runs take 38 s.

=================================  ===============================================  ===========================================
Fault (``tests/cases/``)           Change                                           Failure
=================================  ===============================================  ===========================================
``gating_open_ring_gate.sed``      gate enable of the ring wrapper tied high        ``ring_ram_0 clk rose 1 times at an edge
                                                                                    with ce_in 0``, cycle 268
``gating_closed_coef_gate.sed``    gate enable of the coefficient wrapper tied low  ``coef_ram clk rose 0 times at an edge
                                                                                    with ce_in 1``, cycle 272
``gating_late_ring_capture.sed``   ring capture gate enabled by ``read_d2_q``       ``read at edge 1732 not captured by
                                                                                    u_ring_buffer.capture_q``, cycle 1733
``gating_write_gate_no_scan.sed``  test enable of the register files' write gate    the write gate of ``state_ram_0`` passed
                                   tied low                                         0 of 8 edges with ``scan_en`` high
=================================  ===============================================  ===========================================

The bench was also run as an extra bench (``+test=gating``) of a copy of the sign-off configuration. ``signoff run`` with
``--only coverage`` passed in 40 s, and with ``--only mutants`` it passed in 141 s (all draw 28 of 30 caught with 4 proved
equal, control draw 20 of 20), with the bench built on the flattened design and passing with no mutant. In that draw the
bench alone caught two mutants. ``ce_in`` of ``coef_ram`` stuck at 1 at the macro pin fails in cycle 8 (``coef_ram clk
rose 0 times at an edge with ce_in 1``). The clock of ``u_sample_buffer.u_next_gate`` inverted at the gate fails in the scan
window (7 of 8 edges), because that gate takes ``scan_en`` half a cycle late.

The bench checks neither the data that a capture register takes nor that it holds between loads, because the flattened
design keeps no register names. It runs on the RTL with the latch model of ICGx1 at one seed, and it does not check
``scan_out``.

5 Known Misses
==============

Six mutants of release 1.1's draw survive; of release 1.2's draw, mutants 0 and 18 survive (section 3.3), and they are
the same two changes. Each was read against the RTL, and none can be shown at the ports by any input
sequence, for the reasons given below. Mutants 24, 95 and 105 are caught by the state store bench (section 4.1).

=====  =======  ==============================================================  ======================================================
No.    Draw     Change                                                          Reason it is not seen
=====  =======  ==============================================================  ======================================================
0      all      ``rtl/fdl_lane.v:83``, ``mul2_valid_q & ~mul2_state_q`` stuck   The extra writes of ``acc1_q`` come only when
                at 1 in ``acc1_write`` of ``g_lane[2]``, so ``acc1_q`` is       ``mul2_select_q`` is high with no valid product.
                written whenever ``mul2_select_q`` is high                      Operations carry the select bit only while valid
                                                                                and never on a state update, so this happens only
                                                                                with stale flags left by a reset or by power-up.
                                                                                Every propagation sum then starts with a product
                                                                                flagged first, which ignores the old ``acc1_q``.
13     all      ``rtl/fdl_clock_gate.v:11``, clock inverted at the gate of      The next-line registers load at the falling edge of
                ``u_sample_buffer.u_next_gate``                                 the cycle in which a line is admitted instead of the
                                                                                rising edge after it, with the same data. Admission
                                                                                needs ``next_valid`` low and every reader of these
                                                                                registers needs it high, so nothing samples them in
                                                                                that half cycle.
18     all      ``rtl/fdl_lane.v:116``, ``operand_last_q`` of ``g_lane[2]``     Lane 2 then raises ``sum_valid`` after every residue
                stuck at 1                                                      product. ``fdl_output`` acts only on the AND of all
                                                                                six ``sum_valid`` bits, and lane 5 shares the
                                                                                operation flags of lane 2 (phase c), so the extra
                                                                                pulses are masked in every cycle.
24     all      ``rtl/fdl_state_store.v:162``, ``input_valid`` and the pair     Entry 9 (u(1, 1)[a]) then also takes every phase a
                match stuck at 1 for entry 9                                    result and any held result of phase a. The pair
                                                                                (1, 1) is written last in every line, in steps 41
                                                                                to 43, and first read in step 63, and the next line
                                                                                writes phase a again only from its own step 29, so
                                                                                every read finds the line's own value.
95     control  ``rtl/fdl_state_store.v:198``, load condition of ``op_u_q``     ``op_u_q`` of end 0, phase c is then loaded in every
                inverted for end 0, phase c                                     cycle except its own state update, so the lane gets
                                                                                the value loaded one cycle earlier. That cycle is
                                                                                the phase b state update of the same pole, which
                                                                                selects the same input. The sample is fixed from the
                                                                                take of the line, and the interpolated inputs are
                                                                                written in steps 29 to 43 and first selected in
                                                                                step 39 + r, never between the two loads.
105    control  ``rtl/fdl_state_store.v:162``, pair match stuck at 1 for        As for mutant 24, the extra writes of phase b come
                entry 10                                                        before the pair (1, 1) writes its own value.
=====  =======  ==============================================================  ======================================================

Mutant 18 shows that lanes 2 and 5 carry identical operation-flag pipelines, so the flags of one are checked only
through the other. The uncovered line of section 3.2 is the only coverage miss.

6 Known Weaknesses
==================

The weaknesses below are known and remain open.

- The workload run keeps every state and current well inside range, so it never saturates and rarely rounds a tie.
  Saturation and ties are reached only in ``+test=extremes``, from a few lines and one directed case.
- No test checks the configuration beat rate of Interface Specification section 3.3, or the 700-cycle bound of a
  timestep and the spacing of line takes of section 11. The workload run measures only the lines processed in each
  timestep and the latency.
- No run tests a coefficient write accepted before a reset, which Interface Specification section 6 allows to be
  carried out whole or not at all. The model applies every write when it is accepted, so a test of the case would need a
  model that takes both outcomes.
- Sign-off and CI make every run at seed 1 only. Seeds 2 to 11 are run by ``make seeds`` (section 3.4) outside CI.
- The bench never raises ``scan_en`` and does not check ``scan_out``.
- The four-state check covers the RTL only, and its traffic uses two lines at a shift of 16.
- Behind a timestep whose last active line was discarded, the first line of the next timestep is taken without waiting
  for the words to be closed (Design Plan section 7). That they are complete before its first ring read rests on the
  schedule, as for a timestep closed by its last line, and no assertion checks it. The runs ``+test=turnaround``
  (missing last line) and ``+test=order +case=long`` reach the case.

==========================
Yellowtail-FDL Design Plan
==========================

1 Design
========

Yellowtail-FDL (``fdl_unit``) computes the history current sources of eight three-phase transmission lines for the network
solver of a real-time grid transient simulator, once per 1 us timestep, that is once per 1,000 cycles of its 1.0 GHz clock.
Each line has two ends, so one unit serves 16 line ends. The line model is the phase-domain frequency-dependent model in
pole-residue form. The characteristic admittance has eight real poles, and the propagation function has two delay groups of
six real poles each, so each line end carries 20 poles in each of its three phases.

In each timestep the solver sends one sample beat per line end, with three phase voltages and three phase currents. For
every line end and pole the unit updates three states (one per phase) and forms nine residue products, so a line costs
2 x 20 x 12 = 480 multiply-accumulates. The propagation poles take their input from the far end's incident wave, delayed by
the group's delay and recovered by linear interpolation from ring buffers that keep 128 timesteps. The output stage returns
one history beat per line end and writes each line end's new incident wave back to the ring buffers.

The block is one flat level, ``fdl_unit``, implemented on ASAP7 with OpenROAD-flow-scripts and the project's own floorplan,
power grid, clock and repair scripts. Everything seen at the ports, the beat encodings, the registers and the arithmetic are
given in the Yellowtail-FDL Interface Specification. This plan gives the structure, the schedule, the floorplan and the
derivation of the main sizes and margins.

2 Interfaces
============

The interfaces are grouped below with their edge and their external budgets. Budgets are delays against the mean clock
arrival at the port registers. The functional budgets hold in both modes, and the scan ports also carry a budget in
``func``, where chain-end flops still drive them.

=================  ======================================================  ======  =================  ============================
Interface          Ports                                                   Dir     Edge               Budget
=================  ======================================================  ======  =================  ============================
Clock, reset       ``clk``, ``rst_n``                                      in      south, centre      ``rst_n`` 300 ps input
Sample stream      ``smp_valid``, ``smp_ready``, ``smp_data[159:0]``       in/out  south, west half   500 ps in and out
History stream     ``hist_valid``, ``hist_ready``, ``hist_data[95:0]``     out/in  south, east half   500 ps in and out
Broadcast in       ``bcast_in_valid``, ``bcast_in_data[255:0]``            in      west, lower 60 um  450 ps input
Broadcast out      ``bcast_out_valid``, ``bcast_out_data[255:0]``          out     east, lower 60 um  400 ps output
Scan               ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``        in/out  south, centre      500 ps ``func``, 3.0 ns ``shift``
=================  ======================================================  ======  =================  ============================

``scan_en`` is held at 0 in ``func``, so only its 3.0 ns budget in ``shift`` is timed, to every flop's scan enable and
every clock gate's test enable, setup and hold at SS and FF.

``smp_ready`` and ``hist_valid`` are the AND of ``rst_n``, both reset stages, "not clearing" and the internal flag. The path
from ``rst_n`` to either output has 1,000 - 30 - 300 - 500 = 170 ps after the setup uncertainty, so ``rst_n`` meets one
AND gate only. The two reset stages are folded into one register that equals their AND in every cycle, and the other terms
are combined ahead of that gate.
All pins of one bus are placed in bit order, and the broadcast pins sit at the same heights on the west and east edges.

3 Clocks, Modes and Reset
=========================

There is one clock, ``clk``, and one reset, ``rst_n``, active low and synchronous because ASAP7 scan flops have no
asynchronous reset. The two sign-off modes are listed below.

=========  ============  =================  ==============================================
Mode       Period        Case analysis      Timed
=========  ============  =================  ==============================================
``func``   1.000 ns      ``scan_en`` = 0    every functional path, SS setup, FF and SS hold
``shift``  10.000 ns     none               every path, ``scan_en`` from its port budget
=========  ============  =================  ==============================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% derates on cells and nets, early and late, and
10% on the SRAM macros, which have typical views only. There is no false path, multicycle path or maximum-delay exception in
either mode. ``rst_n`` is registered twice near its pin, and the second stage drives the internal reset with a full cycle to
reach every register. The broadcast feedthrough takes no reset, so its two-cycle latency holds through a reset of the unit.

Clock gates are ICGx1 cells behind the wrapper ``fdl_clock_gate``, with ``scan_en`` on the test enable, so scan shift
reaches every register. The lanes, the interpolator, the coefficient staging, the ring-buffer staging, the output stage's
operand, wave and queue registers and the broadcast data stages are gated. From release 1.2 every macro clock pin has a
gate of its own on the macro's port enable, and the state store's register groups are gated (section 9.8), so a gate
may have a single register group or a single macro behind it.

4 Units and Pipeline
====================

The units are listed below, one module each. ``LANES`` is the only sizing parameter. The six-lane schedule of section 5 is
the one that is built.

======================  =================================================================  ============================
Unit                    Function                                                           Main storage
======================  =================================================================  ============================
``fdl_ingress``         skid buffer, beat decode, timestep starts, pairing, discards       2 x 160 + 144 flops
``fdl_sample_buffer``   the issuing line and the next one (four line ends)                 576 flops
``fdl_config``          control registers, configuration accesses, read responses          about 360 flops
``fdl_sequencer``       line, window and operation counters, addresses, issue, clear       counters
``fdl_coef_stage``      coefficient reads, register file of the poles in flight            128 + about 540 flops
``fdl_state_store``     state reads and write-backs, new-state register file               4 macros, about 430 flops
``fdl_ring_buffer``     wave reads through one capture register, write walker, staging     3 macros, about 650 flops
``fdl_interp``          one interpolator slice, 24 x 13 bit, shared by phases and groups   slice columns
``fdl_lane`` (x6)       24 x 18 multiply, two 48-bit partial sums, shift, round, saturate  slice columns
``fdl_output``          one rounding unit, pointer queue, output register, responses       12 x 48 + 4 x 85 flops
``fdl_bcast_pipe``      two-stage broadcast feedthrough, no reset                          2 x 257 flops
======================  =================================================================  ============================

A lane has six register stages: operands, two multiplier stages (radix-4 Booth recoding of the 18-bit coefficient, nine
partial products reduced to carry-save), one accumulate stage, and two stages of shift, round half to even and saturation.
The accumulate stage is the only loop. It adds the carry-save product to one of the two 48-bit partial sums, or to the
shifted input for a state update, and resolves the carry in the same cycle. An operation presented in cycle t returns its
new state in cycle t+6, and the last product of a sum leaves the lane in cycle t+4.

The work of a line splits into six rows, one per line end and phase, and lane 3e + r serves the row of end e and phase r.
A row holds, for each of its 20 poles, the state update of its own phase and the three residue products that feed its own
current, so 80 operations. The admittance sum (poles 0 to 7) and the propagation sum (poles 8 to 19) are kept apart in the
two partial sums of the lane, because the history current needs A - P and the incident wave needs P alone.

The interpolator is one slice that forms u(e, g)[r] for one phase in each cycle, so a line's twelve inputs (two ends, two
delay groups, three phases) take twelve slice cycles. It takes the two ring words of one line end and group from the ring
buffer's staging registers, selects one phase, and has three register stages: the two 24-bit samples, the 36-bit product
sum in carry-save form, and the rounded result. The fraction, the line end and the group are captured with the words and
travel with the data, and the slice counts the phase itself. Each result is written with its end, group and phase into
the input register file of ``fdl_state_store``, which holds twelve 24-bit entries, and the lane operands are selected from
there as before. A reset clears the slice's valid bits and its phase counter, and an entry is written only with a valid
result.

The output stage forms the twelve results of a line, the history currents h and incident waves W of both ends in three
phases, in one rounding unit at one result a cycle. Steps are counted as in the sequencer, from 3 in the cycle after the
line is taken. The admittance sums of all six rows reach the output stage in step 51 and the propagation sums in step 99.
The next line's residues overwrite a lane's admittance partial sum from step 100, and the lane's sum bus shows the
propagation sum only in step 99, so both sums are copied into the output stage. The registers that hold a line's operands
are listed below.

=====================================================  ==========  ============  =============================
Registers                                              Bits        Loaded        Last read
=====================================================  ==========  ============  =============================
``admittance_q``, A of six rows                        6 x 48      step 51       step 104
``propagation_q``, P of six rows                       6 x 48      step 99       step 113, at the latest 115
``current_q``, i of both ends                          6 x 24      step 51       step 113, at the latest 115
``line_q``, ``timestep_q``, ``last_q``, ``shift_q``    16          step 51       step 115, at the latest 117
=====================================================  ==========  ============  =============================

Each group is loaded in one cycle and stands behind its own clock gate, so it needs no hold multiplexer. The next line
loads the same registers in its steps 51 and 99, which are steps 131 and 179 of the line before at the earliest.

The rounding unit has three stages: the 48-bit addition of A - P, or of P and i x 2^(s+1) with the current shifted in the
same stage, then the arithmetic shift by s with the half and sticky bits and the range check of the quotient, then rounding
half to even and saturation, whose result goes straight to its destination. The second stage keeps 24 bits of the
quotient, its sign and one bit that says whether it fits in 24 bits. The order of the twelve operations is fixed, as given
below.

==================================  =============================  ============================================
Issue steps                         Operations                     Result written
==================================  =============================  ============================================
99 to 101                           h(0)[a], h(0)[b], h(0)[c]      queue entry of end 0, steps 101 to 103
102 to 104                          h(1)[a], h(1)[b], h(1)[c]      queue entry of end 1, steps 104 to 106
105 to 107                          W(0)[a], W(0)[b], W(0)[c]      wave register, steps 107 to 109
111 to 113, after W(0) is taken     W(1)[a], W(1)[b], W(1)[c]      wave register, steps 113 to 115
==================================  =============================  ============================================

The operation of step 99 takes P(0)[a] from the sum bus of lane 0, because ``propagation_q`` is loaded at the end of that
cycle. The history currents go first because they set the line latency (section 7). W(0) is complete in the wave register
in step 110 and is offered to the ring buffer with ``wave_valid``. The waves of end 1 are issued from the step after the
ring buffer takes W(0) (``wave_valid`` and ``wave_ready`` high), so one wave register of 72 bits is enough.

History beats and read responses pass through a queue of three entries, read and written by pointer, and the output
register ``output_beat_q``, which drives ``hist_data``. Together they hold the four beats of the interface specification,
section 4. A history beat is written into the entry at the write pointer one 24-bit field a cycle, its header with the
first field, and is queued once its third field is written. A read response is written whole in one cycle. Each field of
an entry stands behind its own clock gate, and all entries share one write bus. The output register loads the entry at the
read pointer when it is empty or when its beat is taken. If that entry is receiving its third field in the same cycle, the
field comes straight from the rounding unit, so a beat can leave in the cycle after its last result. Bits 95 and 93 to 84
of a beat are always zero and have no register. Each pointer is an entry index (0 to 2) and a lap bit, so the number of
queued beats follows from the two pointers, and a full queue differs from an empty one without a count that
``hist_ready`` would load.

The registers listed below are the only registers that ``hist_ready`` reaches. The read pointer is ``read_index_q``
(two flops) and ``read_lap_q``.

=====================  =====  ===============================================  ============================================
Register               Flops  Next value, ``hist_ready`` high                  Next value, ``hist_ready`` low
=====================  =====  ===============================================  ============================================
``output_beat_q``      85     head of the queue if one is queued, else kept    kept, or head of the queue if empty
``output_valid_q``     1      high if a beat is queued                         high if held or loaded
read pointer           3      advanced if a beat is loaded                     advanced if the empty register loads
=====================  =====  ===============================================  ============================================

``hist_ready`` enters two gates only, the load enable of the output register and read pointer, and the next value of
``output_valid_q``. Each of them is the last gate of a kept net, and its other inputs are kept nets formed from registers
(a beat is queued, the output register is empty, the output register is held), so synthesis cannot move the port deeper
into the queue logic. The output register keeps its value through a multiplexer on the load enable, which is cheaper than
forming both next values of every bit and selecting between them on ``hist_ready`` (about 400 cells more in a trial
synthesis). In the first synthesis the port reaches the 89 flops through 204 cells at two to six levels, the two gates,
their buffers and the output register's select logic, against 1,089 cells and 343 flops in release 1.0. The 89 flops and
that logic are to be placed in one region beside the ``hist_ready`` pin. The queue advances on ``hist_ready`` and
``output_valid_q``, without the reset terms of ``hist_valid``. The two differ only while ``rst_n`` is low or in the two
cycles after it falls, and the internal reset then empties the queue, so no beat that the port could still show is lost or
repeated.

A line reserves two places when it is taken, and a reservation ends when the beat's third field is written, so a beat in
assembly is covered by its own reservation. The places in use are the output register if it is full, the queued beats and
the reservations, all taken from registers. The sequencer takes a line only when they leave room for two more (at most
two in use), and a read response is written only when one place is free (at most three in use). Configuration acts only
when no line holds a reservation, and no line is taken while a response waits, so a response never meets a beat in
assembly and stream order holds.

A reset drops the line in the output stage with its partly written entry and wave, as the interface specification states
for queued beats (section 6). The operation counter with its running and holding bits, the stage valid bits, the pointers,
the reservation count and the valid bits of the output and wave registers are reset. The operand registers, the entries
and the wave data are not. The ring buffer's side of the wave handshake is reset with it: the write walker's timestep
state, the valid bits of the group in assembly and of the write register, the count of lines in flight and the pending
close of section 6. A wave that arrives after a reset therefore never moves a stale group over a cleared word.

5 Issue Schedule
================

A line is issued in 20 windows of four cycles, one window per pole. In cycle 4p + j of a line, the lane of end e and phase r
makes the state update of pole p when j = r, and in the other three cycles the residue products of pole p - 2 for the state
phases a, b and c in order. Residues therefore run two poles behind the state updates. The residues of poles 18 and 19 fill
windows 0 and 1 of the next line, so back-to-back lines keep every lane busy in every cycle, and a lone line runs two drain
windows.

The distance from a state update to the first residue product that uses it is at least 8 cycles. State phase c of pole
p - 2 is updated in cycle 4(p-2) + c and first used in cycle 4p + c, and the lane returns the state after 6 cycles, to which
the new-state register file adds one. Each state word (one pole and phase, both ends) is read once and
written once per line, one read and one write per cycle at most, in the state memory of the line. The coefficients of a
line are read in order, 29 words, at most one a cycle, into a register file that holds the pole factor of the current pole
and the residues of the poles in flight.

Events of a line are counted in steps. The line is taken in step 2 and issue cycle c runs in step c + 8, so the state
update of pole p and phase r runs in step 4p + r + 8 and its operands are selected in the step before. The interpolated
inputs of group 0 are therefore first read in step 39 + r (pole 8) and last in step 59 + r (pole 13), and those of group 1
in steps 63 + r (pole 14) to 83 + r (pole 19).

The eight ring reads of a line come in pairs, one pair for each line end and group in the order (0, 0), (1, 0), (0, 1),
(1, 1). Pairs are four steps apart, so the staging registers hold both words of a pair through its three phases, and the
slice needs no input queue. The steps of pair k (0 to 3) are given below. A register that is loaded or written in a step
holds the new value from the next step.

=========================================================  ====================
Event                                                      Step
=========================================================  ====================
ring read of timestep n - D                                22 + 4k
ring read of timestep n - D - 1                            23 + 4k
both words held in the staging registers                   26 + 4k to 28 + 4k
phase r loaded into the slice's sample registers           26 + 4k + r
u(e, g)[r] written into the input register file            29 + 4k + r
=========================================================  ====================

Every input is written before its first read. The margins are given below, as the number of steps by which the write
could be later.

===================  ===============  ==================  ========
Line end, group      Written (step)   First read (step)   Margin
===================  ===============  ==================  ========
(0, 0)               29 + r           39 + r              9
(1, 0)               33 + r           39 + r              5
(0, 1)               37 + r           63 + r              25
(1, 1)               41 + r           63 + r              21
===================  ===============  ==================  ========

The reads start in step 22, which leaves five steps on (1, 0), the tightest input. An earlier start would also work. It is
bound only by the take and by the input register file, where the next line must not overwrite an entry before this
line's last read of it. The next line is taken in step 82 at the earliest, so its first (0, 1) write comes in step 117
of this line, after the last group 1 read in step 85. Pairs three steps apart would not hold the staging registers long
enough, because the next pair's w0 would replace the sample w0 one step before phase c is loaded.

Ring reads and wave writes meet only at the macro ports. A read has the port first, and a write waits for the first cycle
in which its macro is not read, which is at most two cycles, because reads come in pairs (section 6). A wave that opens a
new word group is taken only when the write register is free (``wave_ready``), so a held write is never overwritten.

In back-to-back lines the next line's first ring read comes in step 102 of the line before, and its first input is written
in step 109, 24 steps after that line's last input read. The slice is busy from step 26 to step 43 of a line.

The cycle model (``model/schedule.py``) runs this schedule cycle by cycle and checks the dependencies and the memory ports.
At six lanes it also replays the ring reads, the staging registers and the slice, checks that every select of an
interpolated input finds the entry written by its own line, and runs the ring write register over all 255 sets of active
lines with the output stage's wave steps. At other lane counts it deals the 480 operations of a line in row order to the
lanes. Its results are given below.

.. include:: schedule_result.rst

6 Memories
==========

All eight macros are the kit's fakeram views behind wrapper modules. Their use is given below.

======================  ==================  ============  ===================================================  =================
Instances               Macro               Size (um)     Content                                              Use per line
======================  ==================  ============  ===================================================  =================
``ring_ram_0..2``       fakeram7_256x256    33.25 x 84.0  incident waves, one word per timestep for three      8 reads, under 1
                                                          line ends, interface specification section 9         write
``coef_ram``            fakeram_256x128     16.72 x 84.0  200 coefficients per line, seven per word, 29 words  29 reads
                                                          per line, 232 words used
``state_ram_0..3``      fakeregfile_128x64  8.36 x 33.6   one pole and phase for both line ends (48 bits),     60 reads,
                                                          line L in macro L mod 4 at 60 (L div 4) + 3p + r     60 writes
======================  ==================  ============  ===================================================  =================

Every macro's read data goes into a capture register beside the macro. The three ring macros share one capture register
behind a 3:1 multiplexer, because only one is read at a time. A second register stage then carries the data across the block
to the lanes and the interpolator. A ring-buffer write takes the first cycle in which its macro is not read. A line's
reads come in pairs four steps apart (section 5), so a write waits at most two cycles. A wave that opens a new word group
is taken from the output stage only when the write register is free (``wave_ready``), so a write held back by reads is
never overwritten. The first ring read of a timestep comes only after every ring word of the previous timestep has been
written (section 7).

The walker closes the words of a timestep on the end 1 wave of its last active line, which the sequencer flags final.
When that line is not processed, the beat that starts the next timestep closes the timestep instead. The ingress then
passes a close with the old timestep number and a bit that tells whether any line was processed. The ring buffer keeps
one close of each kind, and the ingress holds a close beat only behind a pending close of the same kind. A close acts
only once every line delivered before it has been taken, so each close records whether a line waited in the sample
buffer when it arrived, and clears that flag at the next take.

- With processed lines, the ring buffer counts the lines delivered before the close that have not sent their end 1
  wave. The walker closes the timestep on the end 1 wave that brings the count to zero, as on a wave flagged final, or
  at once if the count is already zero.
- Without one, the ring buffer writes six zero words at the closed timestep's address, the three macros at once, one
  half of the address range per cycle. It writes them once no taken line has a ring read to come, and never while the
  walker still writes a timestep with the same 7-bit number. The zero words take the macros ahead of the walker, whose
  write then waits a cycle, and the sequencer holds the first line of any later timestep until they are written.

A line's first-line bit comes from the ingress (no line processed before it in its timestep), because the 7-bit
timestep number repeats after 128 timesteps. The zero words therefore follow every ring read of the lines before and
come before any read of the lines after, for any number of empty timesteps in a row and however long the lines before
are held by a history stall or by their take. The words of a timestep whose last active line was discarded keep the
bounds of section 7. A single flag shared by the two kinds of close would not do: with a regular timestep between a close
with lines and a later empty close, the close with lines would count the later timestep's line as one of its own.

7 Throughput and Latency
========================

At six lanes a line takes 80 issue cycles, so eight lines need 640 of the 1,000 cycles of a timestep, and the rest is left
for the beats and the pipeline. A line's last history current must leave within 112 cycles of its last sample beat when no
other work contends. The steps of that latency are given below, as measured on release 1.0 by the workload run and as
planned with one rounding unit. A line taken at a window boundary of the line before waits four cycles for its take, and
the first line of a timestep two, so the table gives the worst case. The first line of a timestep is taken no earlier
than step 104 of the line before (below). Without contention the line before has finished computing, that is its h(1) is
written in step 106, so this bound never holds that take back.

===============================================================  ===========  ===========
Step                                                             Release 1.0  One unit
===============================================================  ===========  ===========
last beat to line taken (sample buffer, window boundary)         4            4
take to first issue cycle (coefficient and state reads)          6            6
20 windows of issue                                              80           80
two drain windows (residues of poles 18 and 19)                  8            8
lane accumulate, propagation sums at the output stage            3            3
end 0 rounded and in the output register                         3            5
end 1 rounded and in the output register                         1            3
Total                                                            105          109
===============================================================  ===========  ===========

The ring reads (eight a line) and the interpolator run in steps 22 to 43 of a line, beside the admittance windows, and
every input is written before the state update that first reads it (section 5), so they add nothing to the latency. The
sample buffer takes the next line's beats only when the issuing line is within 10 cycles of its last issue cycle, so a
waiting line never adds an issue period to its own latency.

The waves of end 0 are ready in step 110 and those of end 1 in step 116 when the ring buffer takes them at once. With
lines 80 cycles apart these steps fall within the next line's eight ring reads (its steps 22 to 35, steps 102 to 115 of
the line before), and a read holds back a write to its macro. The ring buffer therefore takes a wave that opens a new word
group only when its write register is free (section 6). A write waits at most two cycles behind a pair of reads, so W(0)
is taken by step 112 and the last W(1) operation reads ``current_q`` and ``propagation_q`` in step 115 at the latest,
before the next line reloads them in step 131. W(1) is then taken by step 120.

Every ring word of a timestep is written before the first ring read of the next one. After the last line of a timestep no
ring read holds a write back, so its end 1 wave is taken in step 116 and at most six word writes follow, the last in
step 123. The first line of the next timestep is therefore taken no earlier than step 126 - 22 = 104 of the line before,
so its first ring read (its own step 22) comes in step 124 or later. Except behind an empty timestep (below), the take
does not wait for the ring buffer itself, which would move a take after a lone line from step 109 to step 123 and its
latency to 120 cycles. If the ring reads move to an earlier first step, the bound becomes 126 minus that step. In the workload the last line is taken about 566 cycles
into its timestep, so its writes end near cycle 690, well before the next timestep's beats at 1,000.

A timestep whose last active line was discarded is closed on the end 1 wave of its last processed line, or, if the
next timestep starts later, at that start. In the first case the words are complete by step 123 of that line, as for a
line flagged final. In the second the walker writes at most six words from the start, one a cycle, with no ring read
in their way, while the next timestep's first line reads 19 cycles after its take at the earliest. The take therefore
does not wait for this close. A variant of the RTL that held it until the walker began to close measured 115 cycles of
latency for a line whose beats came between the history beat and the end 1 wave of the line before.

Behind an empty timestep the sequencer holds the first line of the next timestep until the zero words are written. They
need the last line taken to have made its ring reads (its step 35), and then two cycles from the close, since they go
ahead of the walker's writes. The close comes with the first beat of the next timestep, so the hold adds at most a
cycle to a take that the step 104 bound allows, and the turnaround bench measures 107 cycles of latency behind an empty
timestep at every delay from 96 to 124 cycles.

The zero words can delay a walker write by two cycles, right after the last pair of reads, so a write can then wait
four cycles in all. W(0) is then taken by step 114 and W(1) by step 122, still before the next line reloads the output
registers in step 131. A run of empty timesteps can take two cycles in every three. The first line of a later timestep
is taken only after the last of them, and the walker then has at most six writes left, before that line's first ring
read 19 cycles later. Empty closes pass the ingress one at a time, so timestep starts that follow empty timesteps are
accepted at most one every three cycles. A close with lines holds only a later close with lines, so the sample stream
and configuration beats keep moving behind it. None of this applies when every timestep processes its last active line.

The history queue holds four beats, as the interface specification fixes it (section 4). Two lines can hold reservations
at once, because the next line is taken in step 82 of the line before, while that line's beats are written in steps 101 to
106. Without any backpressure the workload run of release 1.0 holds four reservations in 2,793 of its 22,375 cycles. With
three places each line that follows another would wait about 23 cycles, for the first beat of the line before to leave.
That is contention, which the 112-cycle limit does not cover, and eight lines would still fit a timestep. Under
backpressure the four places fill, the next line then waits, and the sample stream stops as in release 1.0. A read
response takes one of the four places only when no line holds a reservation, so it needs no place of its own.


8 Floorplan
===========

The floorplan follows the data flow, from the solver at the south edge to the lanes in the middle and the memories in the
north. The outline is a rectangle of aspect ratio 1.5:1, wider than tall, sized so that the synthesized standard cells with
scan flops plus the macros fill 53% of the core. The first synthesis with scan flops gave 9,148.5 um2 of cells, so the
core is 238.2 x 158.8 um (section 12 gives the frozen figures), against 215 x 144 um from the estimate.

- North band, 84 um of macros plus a 2 um halo, flush with the north edge, from west to east: ``ring_ram_0..2`` (MY, pins
  east) each followed by a 10 um channel for its capture and staging registers; ``coef_ram`` (R0, pins west) facing the
  channel of ``ring_ram_2``, which widens to 14 um; the 2 x 2 block of ``state_ram_0..3``, whose columns (MY and R0) face
  one shared 10 um channel.
- Middle band: the distribution registers (about 8 um) under the macros, then the six lane slices side by side across the
  centre, with the interpolator slice to their west under the ring buffers. Each lane's datapath registers stand in
  bit-ordered columns, bit 0 at the bottom, at a pitch of two rows (0.54 um), so a 48-bit register spans 26 um. The
  interpolator slice has five such columns (the two samples, the two halves of the product sum and the result) at the
  lanes' column step of 24/13 um, about 9.2 um in all, and its 36-bit product sum spans 19.4 um.
- South band, about 22 um: ingress and sample buffer behind the sample pins in the west, sequencer and configuration in the
  centre, output stage and history queue behind the history pins in the east.
- Broadcast: pins in the lower 60 um of the west and east edges, below the macro band. Stage 1 stands in a bit-ordered
  column along the west edge and stage 2 along the east edge, and the middle segment crosses the lane slices on M4 and M6.

The vertical budget is 86 (macros and halo) + 8 (distribution) + 28 (slices) + 22 (south band) = 144 um, and the
measured core height of 158.5 um leaves 14.5 um more for the south band and the broadcast columns. The slice placement
script places and fixes the sliced registers after the scan swap and before global placement. A check on the routed
database confirms that each sliced register is in its planned column and in bit order.

9 Power, Clock Tree and Scan
============================

Signal routing uses M1 to M7. The grid uses M1 rails, M5 and M6 straps every 5.4 um (also over the macros, whose supply
pins are M4 stripes, with M5 straps every 2.7 um of their own), M7 straps every 5.4 um, and M8 and M9 straps fed from bumps.
The M8 and M9 straps run in pairs, 2 um wide and 8 um apart, through the bump rows and columns of their rail, and single M8
straps run halfway between the bump rows. For IR analysis each rail is fed at the M9 strap points under
16 um pads on a 50 um square grid, the two rails offset by 25 um in both directions, with the macro powers of the
requirements (6 mW per ring macro, 4 mW for the coefficient macro, 2 mW per state macro). The limit is 3% of the supply per
rail.

The clock enters at the south edge centre. The tree is built by the flow's tree builder with a planned buffer and wire
layer, and the SRAM clock pins, behind their own gates from release 1.2, are joined to the register tree after it is built. The targets are 30 ps of skew and 300 ps of
insertion delay at SS, and registers on port paths within 30 ps of the mean arrival.

The design has eight scan chains of about equal length. They are stitched by location after global placement, so that
placement and its checks see whole chains, and stitched again in the tree step after the balance and before timing repair
(``flow/scan_restitch.tcl``). A hop between flops on two clock nets must cover the skew between them and the derate of
their clock paths below the common point, about 16% of that delay at FF after reconvergence credit, which a hop within
one net does not carry. The second stitch therefore follows the tree: a chain leaves a clock net only once all its flops
are stitched, subtrees of up to 150 flops stay whole, and within a net the chain enters at the flop whose clock arrives
first and leaves at the one whose QN switches last. The subtrees are laid into eight strips from west to east, each chain
climbs the west half of its strip and comes down the east half, and its last flop is not a port register. The final
database may hold at most 600 hold buffers in front of scan data inputs (``make check-scan-hold``, run 28). ASAP7 scan
flops have only QN, so the chains invert and the scan test accounts for it. Standard cells use LVT first (flops and logic), with SLVT
allowed up to 32% of the cell count. The threshold-voltage ECO round on the routed database (``flow/eco_vt.tcl``) then
gives cells on hold paths their RVT twins and drivers of nets near the slew limit their SLVT twins; twins share outline
and pins, so no wire changes (run 16).

The clock tree departs from the first plan in its buffer: it is built from SLVT BUFx12 with M5 clock wires, because LVT
buffers left the latest register at 381 ps against 331 ps with SLVT (run 05). The tree builder's delay buffers are taken
out after it runs; each SRAM gets its own chain of tree buffers from an ungated net near it (chains laid across the row
under the SRAMs were detoured by global routing, run 18), and every sink is balanced against measured SS arrivals with
BUFx2 delay cells and LVT twins of tree buffers. The ECO round balances the tree again on the extracted wires, with
slower twins of clock buffers above early sinks (``flow/eco_clock.tcl``, run 18). Before the tree is built, a clock gate whose
registers spread over more than 30 um, or number more than 64, is copied once for each group of them, with the same
clock, enable and test enable, and each copy is placed at the centre of its group; a copy may then serve as few as four
registers (run 10). The kit's HB hold cells are barred by the don't-use list (every ``*xp*`` cell), except in the tree
step's hold repair, which frees them (run 22).

The power of release 1.1 was audited on the sign-off run of run 25, before any change, with ``make power-audit``
(``scripts/power_audit.tcl`` and ``scripts/power_audit.py``). Sections 9.1 to 9.7 give its figures.

9.1 Workload Power
------------------

Sign-off computes the power of the routed eco database at TT with the activity of the ``+test=workload`` run
(22,379 cycles, 21 timesteps, 168 lines). Run 25 gives 88.09 mW. Of that figure, 30.00 mW is the fixed macro power
of the sign-off configuration (6, 4 and 2 mW per macro, the figures of the requirements for IR analysis), which no
activity or design change moves. The other 58.09 mW is the sum of the instance powers, of which 33.37 mW are the
eight macros as their Liberty models them. The groups that sign-off reports for run 25 are given below.

=============  ========
Group          mW
=============  ========
clock          7.007
sequential     6.916
combinational  10.804
macro          63.365
total          88.093
=============  ========

The instance powers of run 25, summed by the units of ``make count-cells``, are given below.

===========================  ========  ========  =======
Unit or kind                 Cells     mW        Share
===========================  ========  ========  =======
SRAM macros                  8         33.365    57.4%
lanes                        25,811    7.578     13.0%
clock tree                   1,564     6.812     11.7%
repair buffers               4,720     3.987     6.9%
``u_state_store``            5,902     1.678     2.9%
``u_bcast_pipe``             779       1.431     2.5%
``u_coef_stage``             3,500     0.773     1.3%
``u_output``                 5,813     0.608     1.0%
port buffers                 748       0.509     0.9%
``u_sequencer``              2,570     0.368     0.6%
``u_ingress``                533       0.286     0.5%
``u_ring_buffer``            3,278     0.171     0.3%
hold buffers                 3,842     0.169     0.3%
``u_config``                 1,220     0.150     0.3%
``u_interp``                 2,345     0.101     0.2%
``u_sample_buffer``          754       0.064     0.1%
other units and kinds        108,234   0.041     0.1%
total                        171,621   58.093    100.0%
===========================  ========  ========  =======

9.2 Macros
----------

The kit's macro models charge 1.345 pJ on every edge of a clock pin, with no condition on the chip enable or the
write enable. The enable, address and data pins carry only their own input energy. The single-port macros have one
clock pin (``clk``) and the register files two (``rclk`` and ``wclk``, both tied to the same clock in the wrapper).
Every macro clock pin is on the ungated tree, so each pin costs 2.69 mW whatever the macro does, and 32.28 of the
33.37 mW of macro power in run 25 is clock-pin power. Leakage is 0.129 mW a macro (1.031 mW in all), so the
power that depends on the enables, addresses and data at all is 0.054 mW for the eight macros.

The accesses per timestep of each macro in the workload of run 25 are given below, beside the accesses that the
schedule needs. Enabled cycles are the duty of ``ce_in`` (``ren_in`` and ``wen_in`` for the register files) times the
workload's 22,379 cycles, divided by its 21 timesteps. They include the 232 configuration writes of ``coef_ram`` and
the clearing after reset, which enables every macro for its 256 clear cycles and about 10 reset cycles (12.7 a
timestep when spread over the run). The saving is the clock-pin power that goes if each clock pin were clocked only in the
cycles its enable is high, before the cost of one clock gate per clock pin (0.86 uW each in run 25).

=========================  =================  ==========  ===============  ========  =========  ========
Macro                      Enabled cycles     ``we_in``   Planned reads    Power     Clock pin  Saving
                           per timestep       cycles      and writes       (mW)      (mW)       (mW)
=========================  =================  ==========  ===============  ========  =========  ========
``coef_ram``               243.1              11.0        232, 0           2.847     2.690      2.076
``ring_ram_0``             38.7               14.7        24, 2            2.830     2.690      2.592
``ring_ram_1``             38.7               14.7        24, 2            2.821     2.690      2.592
``ring_ram_2``             30.7               14.7        16, 2            2.820     2.690      2.613
``state_ram_0``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
``state_ram_1``            120.0 / 132.7                  120, 120         5.511     5.380      4.742
``state_ram_2``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
``state_ram_3``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
total                                                                      33.365    32.280     28.842
=========================  =================  ==========  ===============  ========  =========  ========

The measured accesses match the schedule exactly. The coefficient macro is enabled in 5,104 cycles, which are the
232 configuration writes and 29 reads for each of the 168 lines. The state macros read 60 words for each of their 42
lines, and write as often plus 266 cycles of clearing. A ring macro is enabled for 8 reads of each of its lines, two
writes a timestep and the same 266 cycles of clearing (812.5 cycles for ``ring_ram_0``, 644.5 for ``ring_ram_2``),
and its ``we_in`` is high in exactly the clearing and write cycles.

The buffers of each macro's own clock chain (``sram_clock_*``) take 0.041 to 0.055 mW a macro, 0.409 mW in all, and
would gain the same idle share if the gate stood at the root of the chain.

Note that the macro models have no standby state, so the saving is a saving of the model. A real SRAM already draws
little clock energy in a cycle without chip enable, and how much of the 28.84 mW a gated macro clock would save in
silicon cannot be told from the kit's views. A gate on a macro clock also moves the insertion delay of that pin, which
the clock chains of section 9 balance against measured arrivals.

9.3 Registers on the Ungated Clock
----------------------------------

Of the 9,001 flops of run 25, 7,514 are clocked from a clock gate and 1,487 from the ungated tree. Of the ungated
flops, 1,127 take their own QN back into D through at most four cells, none of them an XOR, XNOR or majority cell. In 1,009 of them a single
net of that logic separates loading from holding, so they are registers with a hold multiplexer, 45 registers in
all. The other 118 are mostly counters and state registers whose next value is not a plain choice between hold and
load, and 11 bits of the ``op_x_q`` registers of line end 1, whose logic mixes the enable with the forwarding select
in a form that the search does not resolve within its depth.

The ten largest registers by the power of their flops and hold multiplexers are given below. The load rate is the
duty of the enable net, with its polarity taken from the logic. The saving is the clock-pin power of the flops times
the idle share, plus the power of the hold multiplexer, less one clock gate. The clock-pin power of a flop is taken as
1.254 uW, the median internal power of the 27 ungated flops whose D and QN do not toggle, and never more than the
flop's own internal power.

============================================  =====  =====  ========  =======  ========  ========
Register                                      Flops  Load   Flops     Mux      Total     Saving
                                                     rate   (mW)      (mW)     (mW)      (mW)
============================================  =====  =====  ========  =======  ========  ========
``u_output.output_beat_q``                    85     0.015  0.100     0.001    0.101     0.098
``u_state_store.capture_q``                   48     0.450  0.073     0.016    0.089     0.048
``u_state_store.g_end[1].g_phase[1].op_x_q``  22     0.601  0.041     0.011    0.052     0.021
``u_state_store.g_end[0].g_phase[1].op_x_q``  24     0.601  0.041     0.009    0.050     0.020
``u_state_store.g_end[0].g_phase[2].op_x_q``  24     0.601  0.042     0.008    0.049     0.019
``u_state_store.g_end[0].g_phase[0].op_x_q``  24     0.601  0.040     0.004    0.045     0.016
``u_state_store.g_end[1].g_phase[0].op_x_q``  19     0.601  0.033     0.009    0.042     0.018
``u_state_store.g_end[1].g_phase[2].op_x_q``  20     0.601  0.037     0.005    0.042     0.014
``u_state_store.g_end[0].g_phase[0].op_u_q``  24     0.150  0.028     0.002    0.031     0.025
``u_state_store.g_end[0].g_phase[2].op_u_q``  24     0.150  0.028     0.002    0.031     0.025
============================================  =====  =====  ========  =======  ========  ========

The 45 registers take 1.379 mW, and a clock gate for each of them would save 1.065 mW. The multiplexer power counts only the cells between QN and D. The clock-net load of
the flop pins (0.49 fF a pin) and the data logic that a gate would make redundant are left out.

9.4 Clock Gates and Idle Share
------------------------------

The flow copies each RTL clock gate for groups of nearby registers, so run 25 has 226 gates for 91 RTL gates. The
gates with the most flop power are given below with the mean duty of their enables. The remaining gates of the
coefficient register file, the output queue and the configuration registers have enables below 0.08 and less than
0.005 mW of flops each.

=====================================  =======  =====  ==============  ==============  ==============
RTL gate                               Copies   Flops  Duty            Idle            Flops
                                                                                       (mW)
=====================================  =======  =====  ==============  ==============  ==============
``u_bcast_pipe.u_stage1_gate``         4        256    0.9990          0.0010          0.610
``u_bcast_pipe.u_stage2_gate``         4        256    0.9990          0.0010          0.531
``g_lane[0..5].u_lane.u_lane_gate``    9 to 11  398    0.609 to 0.611  0.389 to 0.391  0.459 to 0.488
``u_ingress.u_beat_gate``              4        158    0.4345          0.5655          0.163
``u_coef_stage.u_capture_gate``        3        126    0.2177          0.7823          0.078
``u_coef_stage.u_distribution_gate``   3        126    0.2177          0.7823          0.071
``u_output.u_admittance_gate``         12       448    0.0075          0.9925          0.038
``u_output.u_propagation_gate``        8        288    0.0075          0.9925          0.034
``u_coef_stage.g_phase[0..2].u_gate``  1        18     0.6006          0.3994          0.024 to 0.027
``g_lane[0..5].u_lane.u_acc1_gate``    1        48     0.2703          0.7297          0.024
``g_lane[0..5].u_lane.u_acc0_gate``    1        48     0.1802          0.8198          0.020
``u_sample_buffer.u_next_gate``        9        299    0.0075          0.9925          0.023
``u_ingress.u_pending_gate``           4        144    0.0075          0.9925          0.020
``u_interp.u_product_gate``            3        74     0.0901          0.9099          0.014
``u_interp.u_sample_gate``             2        64     0.0901          0.9099          0.011
``u_interp.u_result_gate``             2        28     0.0901          0.9099          0.006
=====================================  =======  =====  ==============  ==============  ==============

The 7,514 gated flops take 4.958 mW. A lane gate is enabled in about 13,650 of the workload's 22,379 cycles, close to
the 13,440 issue cycles of 168 lines at 80 cycles each, so the lane registers are already idle in the 39% of cycles
that the schedule leaves them. The workload's preamble of configuration and clearing (about 1,400 cycles) has no
lane work.

The operands of the gated datapath registers were read from the toggle rates of their D and QN pins, as given below.
A D toggle that never reaches QN is switching of the logic in front of the register in cycles that it does not load.

===============================  =====  ======  ==========  ==========  ============  ==============
Registers behind                 Flops  Duty    D toggles   QN toggles  Not taken     D drivers
                                                (M/s)       (M/s)                     (mW)
===============================  =====  ======  ==========  ==========  ============  ==============
``u_lane_gate``, each lane       398    0.61    168 to 170  168 to 170  0.00          0.077 to 0.111
``u_acc0_gate``, each lane       48     0.18    199 to 204  54 to 58    0.71 to 0.73  0.006 to 0.007
``u_acc1_gate``, each lane       48     0.27    199 to 204  49 to 53    0.73 to 0.76  0.006 to 0.007
``u_interp.u_sample_gate``       64     0.090   30.5        25.9        0.15          0.005
``u_interp.u_product_gate``      74     0.090   24.6        24.6        0.00          0.002
``u_interp.u_result_gate``       28     0.090   31.6        31.6        0.00          0.001
``u_output.u_admittance_gate``   448    0.0075  119.1       3.8         0.97          0.106
``u_output.u_propagation_gate``  288    0.0075  183.2       3.5         0.98          0.106
===============================  =====  ======  ==========  ==========  ============  ==============

Every D toggle of the lane operand registers reaches QN, so their inputs do not switch while the lane is idle. The
48-bit accumulate sum feeds both partial sums and toggles about 200 million times a second, and 71 to 76% of those
toggles are not taken by the partial sum behind each gate. The sums that the output stage copies from the lanes
toggle 119 and 183 million times a second at its D pins, and 97 to 98% of those toggles never reach QN, because the
output stage loads them in 0.75% of cycles. Only the power of the last cell in front of each D is counted here
(0.21 mW for the two output-stage groups), because average activity does not say in which cycles the rest of the
logic switches.

9.5 Hold Buffers
----------------

The hold buffers of run 25, by the class of endpoint that they delay (``make hold-classes``), take the power given
below.

====================  =======  =========  ========
Class                 Buffers  Switching  Total
                               (mW)       (mW)
====================  =======  =========  ========
logic inputs          772      0.036      0.087
scan data inputs      2,436    0.028      0.065
SRAM inputs           232      0.008      0.010
several classes       276      0.005      0.007
register data inputs  126      0.001      0.001
total                 3,842    0.078      0.169
====================  =======  =========  ========

The scan-input buffers switch only with the functional data on QN, and scan shift is not part of the workload.

9.6 Candidate Changes
---------------------

The changes below are ranked by the saving measured on run 25. Release 1.2 makes the macro gates and the state store's
gates (section 9.8).

======================================================================  ============  ==========================
Change                                                                  Saving (mW)   Basis
======================================================================  ============  ==========================
gate ``rclk`` and ``wclk`` of the four state macros by their enables    18.97         macro model, section 9.2
gate ``clk`` of the three ring macros by ``ce_in``                      7.80          macro model, section 9.2
gate ``clk`` of ``coef_ram`` by ``ce_in``                               2.08          macro model, section 9.2
the same idle share on the SRAM clock chains                            up to 0.41    section 9.2
clock gates for the 45 ungated registers with hold multiplexers         1.07          section 9.3
======================================================================  ============  ==========================

The hold buffers (0.17 mW) and the idle share of the gated registers leave little to gain. The repair buffers
(3.99 mW) and the clock tree (6.81 mW) were not split further in this audit.

9.7 Limits of the Audit
-----------------------

The figures come from average toggle rates and duties, one pair for each pin. They cannot say which toggles fall in
cycles in which a unit is idle, how many of a ring macro's write-enable cycles are writes, or how much of the lanes'
combinational power is spent on results that are not kept. That needs activity split by cycle, such as a trace of the
workload or counts taken with the enable as a condition. The activity comes from a run without cell delays, so
glitch power is left out, and every macro figure rests on the kit's abstract views and is an estimate.

The tables are printed by ``make power-audit`` on the sign-off run of run 25 (``POWER_RUN`` its release sign-off
folder, ``POWER_ODB`` its eco ``6_final.odb``), which also walks the routed database for clock roots, hold loops and
hold-buffer classes.

9.8 Power Recovery of Release 1.2
---------------------------------

Release 1.2 keeps the function, the schedule, the outline and the floorplan of release 1.1 and changes only the enables,
clock gates and chain order that the audit names. The changes are listed in the order of their saving in run 25
(section 9.6).

**Macro clocks (28.84 mW in run 25).** The macros' Liberty views give almost all of their power to the clock pins,
1.345 pJ on each edge whatever the enables, so a macro draws the same power idle as in use (section 9.2). Each macro clock pin therefore gets its own clock
gate in the wrapper module, whose enable is the macro's own port enable, as given below. The enable pins of the macro
stay connected as before, so a gated edge is always an enabled one. The gates' test enable is ``scan_en``, so every macro
is clocked in ``shift`` as before.

======================  =====================  ==============================================================
Wrapper                 Gate                   Enable
======================  =====================  ==============================================================
``ring_ram_0..2``       ``u_clock_gate``       ``clearing``, or a ring read or a ring write of this macro
``coef_ram``            ``u_clock_gate``       a coefficient read, or a granted configuration access
``state_ram_0..3``      ``u_read_gate``        a state read of this macro
``state_ram_0..3``      ``u_write_gate``       ``clearing``, or a state write-back of this macro
======================  =====================  ==============================================================

The kit's models of the two SRAMs set the read data unknown on an edge with ``ce_in`` low, and the register-file model
holds them. With the gate closed the edge does not come, so the read data of every macro hold the last word read. Every
read is captured in the cycle after it (section 6) and nothing reads the macro outputs later, so the change is not seen
beyond the capture registers. An ICGx1 would take about 130 ps into a macro clock pin at SS, with a 270 ps edge, so the tree step
places a BUFx12 tree buffer beside the gate to drive the macro pins. The gate's enable must be stable at the gate's own
clock pin, about 40 ps ahead of the macro pin. Every macro enable starts at a register, and the tightest one had 277 ps
of slack at the macro pin in run 25. The SRAM clock chain of the tree step ends at the gate, which stands beside the
macro's clock pin, and it is aimed so that the macro pin arrives where it did in release 1.1. The saving rests on the
kit's abstract views, which have no standby state (section 9.2), and is an estimate.

**State store registers (part of the 1.07 mW of section 9.3).** The new-state register file (12 entries of 24 bits), the input register file (12 entries of
24 bits), the operand registers (``op_x`` and ``op_u`` of three phases, 48 bits each) and the read capture register
(48 bits) load through hold multiplexers on the free clock. Each group gets a clock gate of its own, whose enable is the
group's present load condition, and its hold multiplexer goes. That is 31 gates for 912 flops. The gates are placed and
copied by the region of their registers in the tree step, as the gates of other units are (run 10).

**Not changed.** The output register ``output_beat_q`` (85 flops, 0.10 mW of the 1.07 mW in section 9.3) keeps its
hold multiplexer. Its load enable is the one gate that ``hist_ready`` enters on its way to the register (section 4),
and a clock gate would make it a gating check at the gate's clock pin, ahead of the register, on the tightest port
group of release 1.0. The other ungated registers of section 9.3 outside the state store are not among its ten largest, so each takes at most 0.031 mW. The
lanes are gated already and their operands do not switch while a lane is idle (section 9.4), so they are not changed.

**Scan chains (0.07 mW and about 1,800 cells in run 25, section 9.5).** The chains are stitched by location after global placement, before the tree exists, so a hop between
two flops on different leaves sees the skew between them, and 2,436 of run 25's 3,842 hold buffers stand in front of scan
data inputs. In ``func`` those buffers switch with the data of the flop that they follow, though their power is small. The chains are stitched again
once the tree is balanced, so that neighbours in a chain share a leaf buffer or a clock gate wherever the chain lengths
allow, and hold repair follows. Eight chains of about equal length stay, with the same ports and chain ends.

9.9 Power of Release 1.2
------------------------

Run 30 (``make signoff`` of ``030d560``, release 1.2's RTL and flow) gives 57.54 mW for the workload at TT, against
88.09 mW in run 25, with the same 30.00 mW of fixed macro power in both. The groups that sign-off reports are given
below.

=============  ========  ========
Group          Run 25    Run 30
               mW        mW
=============  ========  ========
clock          7.007     6.165
sequential     6.916     6.043
combinational  10.804    10.830
macro          63.365    34.506
total          88.093    57.544
=============  ========  ========

By unit (``make power-units`` on run 30's eco database, the record of run 30), the modelled macro power fell from
33.37 to 4.51 mW, the clock tree from 6.81 to 5.91 mW, the state store from 1.68 to 0.83 mW and the hold buffers from
0.17 to 0.13 mW. The lanes (7.63 mW), the repair buffers (4.06 mW) and the broadcast pipe (1.40 mW) are within 0.07 mW
of run 25. Of the 30.55 mW saved, 28.86 mW is the macro gating, and it rests on the kit's abstract macro views
(section 9.2), so it is an estimate.

10 Size
=======

The requirements estimated about 48,000 placed cells. The design measures 72,407 standard cells in the routed database of
run 06 at six lanes (taps, fill and macros excluded, tie cells included), at 55.2% utilization of the frozen core, and
that count is the planned size. It is 1.5 times the estimate. No logic was added or removed to move it towards either
figure.

The split by unit is given below, beside the estimate of the first plan, which counted cells before placement repair and
the clock tree. The routed cells of a unit include its registers and clock gates.

==========================================================  ========  ========  ========  ========
Unit                                                        Estimate  Estimate  Routed    Routed
                                                            cells     flops     cells     flops
==========================================================  ========  ========  ========  ========
six lanes (``g_lane[0..5]``)                                18,500    1,900     25,576    2,997
interpolator (``u_interp``)                                 3,500     300       6,420     441
ring buffer, coefficient and state staging, register files  7,000     2,500     12,694    2,514
ingress, sample buffer, configuration                       3,000     1,300     3,000     1,342
sequencer                                                   1,000     150       2,632     198
output stage                                                3,000     500       9,793     1,467
broadcast feedthrough                                       800       514       773       514
reset stages                                                                    5         3
logic that feeds only ports                                                     257
hold buffers                                                                    4,765
clock tree, balance cells and SRAM clock chains                                 1,818
placement and routing repair buffers                                            3,448
port buffers                                                                    751
scan port buffers                                                               16
tie cells                                                                       459
total                                                       36,800    7,164     72,407    9,476
==========================================================  ========  ========  ========  ========

The cells were counted by instance in ``6_final.odb`` of run 06. Registers and clock gates keep their RTL path, so they
count with the unit that their name begins with. Synthesis leaves its logic cells unnamed (``_060474_``), so each of them
counts with the unit of the nearest register, clock gate or macro that it feeds, found by a walk backwards from their
inputs through logic cells, one level at a time. Logic between two units therefore counts with the unit that it feeds.
Cells added by the flow count by their name (``hold*``, ``place*``, ``rebuffer*``, ``wire*``, ``clone*``, ``clkbuf_*``,
``clock_balance*``, ``sram_clock_*``, ``input*``, ``output*``, ``scan_buffer_*``) and tie cells by their master.

The count is above the estimate for the following reasons.

- The kit's flop (DFFHQNx1) and its scan twin have only QN, so synthesis maps every register bit to a flop and an
  inverter, and 3,849 inverters still sit directly on a flop's QN in the routed netlist. There are 9,476 flops against
  about 7,200 estimated.
- A lane is 4,263 cells against 3,080 planned: the 24 x 18 Booth multiplier in carry-save form, the 48-bit accumulate that
  resolves its carry in one cycle, and two stages of shift, rounding and saturation.
- Release 1.0's output stage rounds the six history currents and the six waves of a line in parallel, and the
  interpolator has three phase slices of 24 x 13 bits although it works in 4 of a line's 80 cycles, so together they are
  16,213 cells against 6,500.
- Hold repair inserted 4,765 buffers. In run 05 about 2,050 hold buffers ended on scan inputs, and long chains stood in
  front of SRAM inputs, which need 50 ps of hold. The kit's hold cells are barred by the don't-use list.
- The clock tree has 1,818 cells, 759 of them balance delay cells, and placement and routing repair added 3,448 buffers,
  the port buffers 751 and the tie cells 459.

The interpolator is reduced to one slice in this revision (section 4), within the frozen outline. One phase slice of
run 06 is about 2,130 routed cells with its registers. The single slice adds a phase select on both samples (about 100
cells) and about 30 flops for the fraction, the tags and the valid bits, so the interpolator is estimated at about 2,300
cells and 169 flops, against 6,420 and 441. The ring buffer loses six flops of tag delay, and the input register file of
the state store keeps its 288 flops with a write enable for each phase. Synthesis, counted by the same method, gives the
interpolator 2,494 cells and 171 flops against 6,818 cells and 441 flops for release 1.0, and the whole block 63,376 cells
against 67,456. After placement and its repair the interpolator has 2,340 cells.

Synthesis gave 67,466 cells for the frozen RTL in run 06. The floorplan removed 998 unused cells and global placement 5,308
of synthesis's buffers, so the flow's own cells (11,257) are 18% of the 61,150 synthesized cells that remain.

The output stage of section 4 replaces the three rounding units and the shifting queue of release 1.0. Its planned size is
given below beside run 06. The figures are estimates from the register count and from a synthesis of release 1.0's output
stage alone, which gave 8,272 cells with 1,467 flops before the inverters on QN and the repair buffers, of which about 2,160
cells fall to each phase. A register is counted as one flop and one inverter, and a register that is not gated adds its
hold multiplexer.

====================================================================  ==========  ==========
Part                                                                  Flops       Cells
====================================================================  ==========  ==========
admittance, propagation, current and line registers (gated)           736         1,480
rounding unit, operand selection, stage registers, operation counter  90          1,900
wave register (gated)                                                 85          170
queue entries                                                         255         1,020
output register, pointers, reservation count                          95          590
control of the queue, clock gates, sequencer handshake                10          150
total, one rounding unit                                              1,271       5,310
routed in run 06, three rounding units                                1,467       9,793
====================================================================  ==========  ==========

The routed count of a unit leaves out the flow's buffers (above), so the two totals compare directly. The saving is about
4,500 cells and 200 flops, most of it in the two rounding units that go and in the hold multiplexers of the gated
registers.

The first synthesis of the revision confirms the saving. Counted by the walk above on the synthesized database, with flops
before the scan swap, the output stage has the cells and flops given below.

=====================================  ==========  ==========
Synthesis                              Flops       Cells
=====================================  ==========  ==========
release 1.0, three rounding units      1,467       10,654
revision, one rounding unit            1,260       6,149
=====================================  ==========  ==========

Synthesized cells include buffers that placement later removes, so the routed output stage is estimated at about 5,700
cells (9,793 x 6,149 / 10,654). With the interpolator of this revision the planned size is about 63,800 routed cells and
9,000 flops (72,407 - 6,420 + 2,300 - 4,483 cells). These figures are estimates until the first routed run of the
revision.

Release 1.1 was counted by the same method in the eco database of run 25 (``make power-units``, which runs
``scripts/count_cells.tcl``). Its 64,184 placed cells are split by unit below, beside run 06.

==========================================================  ========  ========  ========  ========
Unit                                                        Run 06    Run 06    Run 25    Run 25
                                                            cells     flops     cells     flops
==========================================================  ========  ========  ========  ========
six lanes (``g_lane[0..5]``)                                25,576    2,997     25,811    2,997
interpolator (``u_interp``)                                 6,420     441       2,345     171
ring buffer, coefficient and state staging, register files  12,694    2,514     12,680    2,509
ingress, sample buffer, configuration                       3,000     1,342     2,507     1,342
sequencer                                                   2,632     198       2,570     205
output stage                                                9,793     1,467     5,813     1,260
broadcast feedthrough                                       773       514       779       514
reset stages                                                5         3         5         3
logic that feeds only ports                                 257                 290
hold buffers                                                4,765               3,842
clock tree, balance cells and SRAM clock chains             1,818               1,564
placement and routing repair buffers                        3,448               4,720
port buffers                                                751                 748
scan port buffers                                           16                  16
tie cells                                                   459                 459
other flow cells                                                                35
total                                                       72,407    9,476     64,184    9,001
==========================================================  ========  ========  ========  ========

The interpolator and the output stage came out near their planned sizes (2,300 and 5,700 cells). The repair buffers rose
by 1,272, and 2,616 inverters still sit directly on a flop's QN after the QN pair step.

Release 1.2 was counted by the same method in the eco database of run 30. Its 61,150 placed cells are split below,
beside run 25.

==========================================================  ========  ========  ========  ========
Unit                                                        Run 25    Run 25    Run 30    Run 30
                                                            cells     flops     cells     flops
==========================================================  ========  ========  ========  ========
six lanes (``g_lane[0..5]``)                                25,811    2,997     26,206    2,997
interpolator (``u_interp``)                                 2,345     171       2,295     171
ring buffer, coefficient and state staging, register files  12,680    2,509     11,505    2,509
ingress, sample buffer, configuration                       2,507     1,342     2,526     1,342
sequencer                                                   2,570     205       2,623     205
output stage                                                5,813     1,260     5,690     1,260
broadcast feedthrough                                       779       514       779       514
reset stages                                                5         3         5         3
logic that feeds only ports                                 290                 288
hold buffers                                                3,842               1,451
clock tree, balance cells and SRAM clock chains             1,564               1,704
placement and routing repair buffers                        4,720               4,816
port buffers                                                748                 749
scan port buffers                                           16                  16
tie cells                                                   459                 459
other flow cells                                            35                  38
total                                                       64,184    9,001     61,150    9,001
==========================================================  ========  ========  ========  ========

The hold buffers fell by 2,391, nearly all of them on scan data inputs (2,436 to 48), after the second stitch along the
tree (section 9.8). The state store lost 1,318 cells with its hold multiplexers, while the macro wrappers gained their
clock gates. The clock tree has 140 cells more; it now holds a BUFx12 beside each of the 12 macro gates and the branches
behind the state store's 31 gates. The cells' split between those was not counted.

The other units that stand above their estimate were asked the same question, whether they work at a higher rate or
width than the schedule needs. Their placed counts in run 21 and the answers are given below. The savings come from a
synthesis of each unit alone with the flow's libraries, and none of these changes is made in this revision.

- Lanes (25,571 cells, 2,997 flops). The Booth multiplier, its carry-save tree and the accumulate stage work in every
  cycle, because the 480 products of a line fill all six lanes for 80 issue cycles. The state-update path does not. A
  lane updates a state in one cycle of four, and in any cycle at most one lane of each line end does so, so the u x 2^s
  shifter, the state sum register and the shift, rounding and saturation stages are idle three cycles in four. Sharing
  them between the three lanes of an end, with u shifted once in the state store, would remove about 4,000 cells and
  800 flops, but it redraws the lane slices and puts a 48-bit path across three of them. A Han-Carlson carry tree in
  the accumulate would remove about 1,000 cells more at the cost of one prefix level in the only loop.
- Ring buffer, coefficient and state staging (12,707 cells, 2,514 flops). The flops match the estimate, and the excess
  is in the selects: reads at a variable offset with strides of 72, 18 and 24 bits are built as general shifters rather
  than multiplexers of three to nine inputs. Written as case selects, the same function needs about 1,450 fewer cells.
  The ring buffer's write register copies the assembly register so that a finished word can wait for a cycle free of
  reads, and it could go if the write were made in the cycle the group completes.
- Sequencer (2,642 cells, 198 flops). The two line contexts are needed, since the next line is taken during the last
  windows of the one before. Every memory address, with its delay and fraction lookups, is formed for both contexts in
  every cycle, although each event belongs to one context at a time. With the owning context chosen first, the unit
  needs about 25% fewer cells with the same register outputs (proved by Yosys on the unit alone). The estimate of 150
  flops left out the registered address of every macro port.

The inverters on QN are removed where a register can hold its value inverted with no new logic. A flop whose D comes
from an inverter with no other load, and whose QN feeds one inverter and nothing else, is given the inverter's input on D
and drives that inverter's loads from QN, and both inverters go (``flow/qn_pairs.tcl``, ahead of the floorplan). The flop
is renamed with ``_n`` ahead of its bit index, so that the equivalence checks pair it with its register as an inverted
one, and sliced registers are left out because the slice placement finds them by name. The comparison with the RTL pairs
such a flop through the name of the net that QN now drives, so a flop whose old Q net has only a number (``_015014_``)
is left as it is: nine bits of the output stage's ``current_q`` were flipped with numbered nets in run 24, lost their
partners, and failed the ``rtl`` check on 2,182 registers behind them. On the revision's netlist the step flips 295 flops
and removes 590 inverters; 24 more would qualify but have a numbered Q net and keep their inverters. With that rule, the ``rtl`` check passed
on run 24's synthesized netlist after the step (28,888 compare points, 3 on random cycles). Mapping all flops inverted and synthesizing again made the netlist 2.7%
larger and is not used.

``LANES`` may be 6 to 8: five lanes need 96 issue cycles a line, which leaves 16 cycles for the pipeline against the
112-cycle limit, while section 7 needs 29. Among six to eight, the lane count whose placed cell count after placement
repair is nearest 48,000 is chosen, which is six (65,995 placed cells in run 02): every further lane adds about 4,300
routed cells to a count that is already above 48,000.

11 Fixed Names
==============

The names below are used by the limits and scripts and do not change.

=====================================  ==========================================================
Item                                   Name
=====================================  ==========================================================
Level, top module, configuration       ``fdl_unit``, ``signoff/fdl_unit.toml``
Clock, reset                           ``clk``, ``rst_n``
Modes                                  ``func``, ``shift``
Port prefixes                          ``smp_``, ``hist_``, ``bcast_in_``, ``bcast_out_``, ``scan_``
Sizing parameter                       ``LANES``
Bench figures                          ``FIGURE lines_per_timestep N``, ``FIGURE line_latency_cycles N``
=====================================  ==========================================================

12 RTL Freeze and Outline
=========================

The RTL is frozen at commit c6c315d, after the first placements and the change that they called for (the reset stages
folded ahead of the handshake gates). Later RTL changes need a reason from a report, a review or a failing test. The outline
that 53% starting utilization gives with that commit's synthesized netlist (9,093.3 um2 of standard cells with scan flops
and 10,907.1 um2 of macros) is given below. It is the frozen outline.

=====================  =========================
Figure                 Value
=====================  =========================
die                    240.084 x 160.650 um
core                   237.924 x 158.490 um
die area               38,569.5 um2
core area              37,708.6 um2
starting utilization   53.04%
=====================  =========================

Later netlists keep this outline. The floorplan takes the core from the configuration rather than from the synthesized
area, and the revision's netlist starts at 50.78% of it (runs 24 and 25).

13 Spare Cells
==============

The layout carries spare cells in its base layers, so that a late fix, functional or timing, can be made in the metal
layers alone. The spares are standard cells of the kit's LVT flavour, grouped in clusters that each hold one cell of
every function a late fix in control logic needs, with their own tie cells. The clusters stand on a regular grid over
the standard-cell area and are inserted after global placement, when every register has its place and the slice
columns are fixed. ``flow/spare_config.tcl`` holds the grid, the mix and the distance, and ``flow/spares.tcl`` inserts
them.

13.1 Mix
--------

The mix follows the released netlist (run 34), whose control logic is built mainly of AO21 (8,072 cells), buffers,
inverters, AND2, XNOR2, OA21, NOR2 and NAND2, with 320 ICG cells and 9,001 SDFH flops. Each cluster holds the cells
below. An AO22 with one of the inverters on its select forms a 2:1 multiplexer. The flop has only QN, so a register
with an enable takes the flop, the AO22 and both inverters, one for the select and one that turns QN into the hold
input, and a NOR2 with one input left on the tie serves as a third inverter. XOR2 with an inverter serves as XNOR2.

=============  ========================  =====  ==========================================
Function       Cell                      Count  Use in a fix
=============  ========================  =====  ==========================================
inverter       ``INVx2_ASAP7_75t_L``     2      inversion, inverter pair, select
buffer         ``BUFx2_ASAP7_75t_L``     1      delay, load split
NAND2          ``NAND2x1_ASAP7_75t_L``   1      gating, decode
NOR2           ``NOR2x1_ASAP7_75t_L``    1      gating, decode
AND2           ``AND2x2_ASAP7_75t_L``    1      enable qualification
AOI21          ``AOI21x1_ASAP7_75t_L``   1      complex gate
OAI21          ``OAI21x1_ASAP7_75t_L``   1      complex gate
AO21           ``AO21x1_ASAP7_75t_L``    1      set or hold term
XOR2           ``XOR2x1_ASAP7_75t_L``    1      compare, parity, polarity
AO22           ``AO22x1_ASAP7_75t_L``    1      2:1 multiplexer with an inverter
flop           ``SDFHx1_ASAP7_75t_L``    1      new state bit, register with enable
clock gate     ``ICGx1_ASAP7_75t_L``     1      new gated group
tie low        ``TIELOx1_ASAP7_75t_L``   2      the cluster's inputs
=============  ========================  =====  ==========================================

The flop is the scan flop of the design's registers, with SI and SE on the tie, so that the design keeps full scan
after a fix. An unused spare flop is on no chain: the stitch runs before the spares exist, and the restitch along the
tree, the floorplan check, the scan-shift trace and the hop report leave out every spare flop whose QN has no load. A
fix that uses one links it into the chain beside it in metal (its SI from that chain's flop before it, its QN to the
flop after it), which makes that chain one flop longer.

Spares are named ``spare_<cluster>_<function>_<index>`` (``spare_r02c06_flop_0``), with the cluster's tie nets
``spare_<cluster>_low_<index>``. A fix that uses a spare flop for a register of the RTL renames it to that register's
bit, as the QN pair step renames flops, so that the ``rtl`` and ``equiv`` checks pair it, and lists the old and the new
name under ``except`` in its ``[frozen]`` table.

13.2 Number and Places
----------------------

The grid has a pitch of 25 um in x and 21 um in y, starting half a pitch from the core's south-west corner. Each grid
point is moved to the nearest spot within 11 um where a cluster box of 3.0 x 1.08 um (four rows) clears the macros by
3 um, the slice and broadcast registers by 0.5 um, the port-gate region and the core edge. A grid point with no spot is
dropped. The four channels between macro columns that are at least 6 um wide (at x = 39.3, 82.6, 127.8 and 166.9 um)
get a point at their centre in each grid row above the macros' lower edge, where no grid point stands within 4 um. A
point with no placed register within 20 um is dropped, because no fix can need it. The cells of a cluster are placed
in its box and legalized with the rest of the design in detailed placement.

Every placed register must have a spare of every function within 20 um, measured from the register's centre to the
spare's centre in a straight line. The table below gives the result of ``flow/spares.tcl`` on run 34's global
placement, read by the check of section 13.4 before legalization. The flow's own figures come from that check on the
routed database.

=========================================  =======================
Figure                                     Run 34's placement
=========================================  =======================
grid points without room, dropped          12
points without a register in reach         20
clusters                                   48
spare cells (15 a cluster)                 720, 1.18% of 61,150
largest distance, any function             18.7 um
=========================================  =======================

The farthest registers stand in the middle of the lane slices, between the clusters below and above the slice band.
A denser grid does not bring them closer, since no cluster fits inside the band. A pitch of 26 x 22 um with a box of
4 um gave 43 clusters and 20.0 um, because the wider box puts its cells up to 2 um farther from the point.

13.3 Safety
-----------

- Every spare input is tied to one of the cluster's two TIELO cells, at most 15 pins to a tie, within the flow SDC's
  fanout limit of 24. Outputs are left open.
- The gates, the tie cells and the tie nets are ``dont_touch``, so repair neither sizes, buffers nor removes them.
- The spare flops are not ``dont_touch``, because the tree builder stops on a ``dont_touch`` sink (ODB-0370). Their
  D input is tied and their QN output open, so no timing path starts or ends at them and no repair sees them.
- The spare flops take the clock, but not from the tree builder. The tree step takes their CLK pins off ``clk`` with
  the SRAM pins and, once the tree is built, joins each to the leaf net of the register nearest to it, gated or not,
  ahead of the balance, which then treats it as any other register. A fix that uses one moves its clock pin to the
  leaf net it needs, so no fix adds a sink to the tree, and the own clock-tree check, which requires every register to
  be reached, holds. As sinks of the builder the spare flops moved the latest register of a scratch tree step from
  297.0 to 301.9 ps, against the plan's 300 ps. Each flop costs about 1.3 uW of internal power at TT (the median
  ungated flop with quiet data, section 9.3) and 0.49 fF of clock pin, and a spare on a gated leaf only while its
  gate is open.
- The spare clock gates do not take the clock. Their CLK, ENA and SE inputs are tied low, so GCLK is held low. A fix
  that uses one moves registers behind it, which reworks a leaf net whatever the gate's clock input. The tree step's
  copies of clock gates by region leave out every gate under ``dont_touch``, which only the spares are.
- Spares join no scan chain (section 13.1), no port-gate region and no slice.

13.4 Check
----------

``make check-spares`` reads the routed database and fails if the spares differ from the plan: a count by function
against the mix, an input not driven by a tie cell of its cluster (a spare flop's SI and SE included, so no spare is
on a chain), a spare whose output has a load, a spare flop with a clock pin off ``clk``'s tree, a spare gate resized,
buffered or without ``dont_touch``, a placed register farther than 20 um from the nearest spare of any function, or
more than 62,000 placed cells without the spares. It prints the count by function and the distance figures, and it
fails on a database without spares (release 1.2's) and on three planted faults (``make test-check-spares``).

13.5 Cost
---------

The spares add 720 cells (1.18%) and 90 um2 of cell area (0.24% of the core) to the starting utilization, and about
0.45 uW of leakage at TT from the Liberty's state averages, and the flops about 0.06 mW. On a scratch tree step the
balance placed 531 delay cells against run 34's 260, none of them in front of a spare flop, and 551 with the spare
flops left off the clock altogether (run 36), so the cause lies elsewhere and was not found. The first flow build with spares gives the measured cost against the 2.46 mW between
release 1.2's 57.54 mW and release 1.3's goal of 60.0 mW.

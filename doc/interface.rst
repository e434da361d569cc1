======================================
Yellowtail-FDL Interface Specification
======================================

1 Overview
==========

``fdl_unit`` takes one sample beat per line end and timestep from the network solver on the sample stream and returns one
history beat per active line end on the history stream. The same sample stream carries configuration writes and reads.
Read responses return on the history stream. A 256-bit node-voltage broadcast passes through the unit with a fixed latency of
two cycles. All signals are synchronous to ``clk``. This document states what is seen at the ports and in the registers. The
line model, the schedule and the floorplan are in the Yellowtail-FDL Design Plan.

2 Ports
=======

The ports are listed below. Every input and output is sampled or driven on the rising edge of ``clk``.

=====================  =====  ======  =================================================================
Port                   Dir    Width   Function
=====================  =====  ======  =================================================================
``clk``                in     1       clock, 1.0 GHz
``rst_n``              in     1       synchronous reset, active low
``smp_valid``          in     1       sample stream beat valid
``smp_ready``          out    1       sample stream beat accepted when high with ``smp_valid``
``smp_data``           in     160     sample stream beat (section 3)
``hist_valid``         out    1       history stream beat valid
``hist_ready``         in     1       history stream beat taken when high with ``hist_valid``
``hist_data``          out    96      history stream beat (section 4)
``bcast_in_valid``     in     1       broadcast beat valid
``bcast_in_data``      in     256     broadcast beat
``bcast_out_valid``    out    1       ``bcast_in_valid`` delayed by two cycles
``bcast_out_data``     out    256     ``bcast_in_data`` delayed by two cycles
``scan_en``            in     1       scan shift enable, 0 in functional operation
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs, low until scan insertion
=====================  =====  ======  =================================================================

Both streams follow the usual valid/ready rules. A beat is transferred in a cycle in which valid and ready are both high. Once
``hist_valid`` is high it stays high, with ``hist_data`` unchanged, until the beat is taken. ``smp_ready`` may rise and fall
in any cycle, and the solver may raise or drop ``smp_valid`` in any cycle.

3 Sample Stream
===============

3.1 Beat format
---------------

A sample beat has a 16-bit header in ``smp_data[159:144]`` and a 144-bit payload in ``smp_data[143:0]``. The header fields
are given below.

===========  =======  ==========================================================================
Field        Bits     Meaning
===========  =======  ==========================================================================
kind         159:158  0 sample, 1 configuration write, 2 configuration read, 3 reserved
address      155:144  configuration address (kinds 1 and 2, section 5)
tag          147:144  line-end tag (kind 0): line = tag[3:1], end = tag[0]
===========  =======  ==========================================================================

Header bits not named for a kind are ignored. A sample beat carries six 24-bit two's complement words in its payload, as
follows.

=======  =======  ===============================
Word     Bits     Content
=======  =======  ===============================
va       23:0     phase a voltage
vb       47:24    phase b voltage
vc       71:48    phase c voltage
ia       95:72    phase a current
ib       119:96   phase b current
ic       143:120  phase c current
=======  =======  ===============================

A configuration write carries its data in the payload (section 5). A configuration read and a reserved beat ignore the payload.

3.2 Timesteps and lines
-----------------------

The solver sends the beats of one timestep in ascending tag order, with a beat for every line end, whether its line is active
or not. A sample beat starts a new timestep when it is the first sample beat since reset, or when its tag is less than or
equal to the tag of the previous sample beat. The timestep number counts these starts modulo 128, and the first timestep
after reset is number 0. At the start of each timestep the active-line mask in use is loaded from the register ``ACTIVE``, so
a change of ``ACTIVE`` takes effect at the next timestep.

The two beats of a line (tags 2L and 2L+1) form one line update. A line is processed when the beat with tag 2L+1 arrives and
the previous sample beat of the same timestep was tag 2L. Beats that break these rules are accepted and discarded without a
history beat, as listed below.

==========================================================  ==========================================================
Case                                                        Outcome
==========================================================  ==========================================================
beat of a line that is inactive in the mask in use          discarded
tag 2L+1 whose previous sample beat is not tag 2L           discarded
tag 2L whose next sample beat is not tag 2L+1               discarded (the next beat is judged on its own)
reserved beat (kind 3)                                      discarded, does not count as a previous sample beat
==========================================================  ==========================================================

Discarded beats still count for timestep starts. Configuration beats between the two beats of a line do not break the pair.

3.3 Order of configuration beats
--------------------------------

Configuration writes and reads act in stream order. A configuration beat is carried out only after every line whose second
beat came before it has finished computing, which means that the line's two history beats have entered the history
stream's queue. Later beats wait behind it. A configuration write therefore never changes a line that is in progress, and a
line always uses the coefficients and control values that were written before its second beat. Reads return their
response after the history beats of those lines. While no line is in progress and ``hist_ready`` is high, configuration
beats are accepted at a rate of at least one beat every 8 cycles.

3.4 Flow control
----------------

``smp_ready`` is low in every cycle in which ``rst_n`` is low, in the two cycles after ``rst_n`` returns high, and during the
memory clear that follows (section 6). Otherwise it is high when the unit can take a beat. To hold the line latency, the unit
takes the beats of the next line only when the line being processed is within a few cycles of its last issue cycle, so
``smp_ready`` is low for most of each line's 80 issue cycles while lines stream. Beats that are discarded or that carry
configuration wait in the same order. A timestep whose last active line is not processed (no line processed, or the
beats of that line discarded) is closed by the sample beat that starts the next timestep. Such a beat is held while an
earlier close of the same kind, with or without a processed line, is still carried out (section 9). That close waits
for the lines of earlier timesteps, so a history stall can stop the sample stream at such a beat, and timestep starts
that follow empty timesteps are accepted at most one every three cycles.

4 History Stream
================

A history beat has a 24-bit header in ``hist_data[95:72]`` and a 72-bit payload in ``hist_data[71:0]``. Its fields are given
below.

===========  ======  =============================================================================
Field        Bits    Meaning
===========  ======  =============================================================================
kind         95:94   0 history currents, 1 read response
address      83:72   configuration address of the read (kind 1)
tag          75:72   line-end tag (kind 0)
payload      71:0    kind 0: ha [23:0], hb [47:24], hc [71:48]; kind 1: read data (section 5)
===========  ======  =============================================================================

Header bits not named for a kind are zero. A processed line gives two history beats, end 0 (tag 2L) first and end 1 (tag
2L+1) second. History beats leave in the order in which the lines were processed, and a read response leaves in stream order
among them: after the history beats of every line whose second beat came before the read, and before those of every later
line.

Backpressure on ``hist_ready`` fills an internal queue of four beats. The unit starts a line only when the queue will have room
for its two beats, so a long stall on the history stream stops the sample stream and never loses a beat.

5 Configuration
===============

5.1 Address map
---------------

The configuration address has 12 bits. The map is given below. A write to an address not listed is ignored, and a read of one
returns zero data.

=================  ==========  ===========================================================================
Address            Access      Content
=================  ==========  ===========================================================================
0x000 to 0x0FF     write       coefficient word (address bits 7:0), written whole
0x000 to 0x0FF     read        coefficient word, half 0: coefficients 0 to 3
0x100 to 0x1FF     write       coefficient word (address bits 7:0), written whole (bit 8 is ignored)
0x100 to 0x1FF     read        coefficient word, half 1: coefficients 4 to 6
0x200              write/read  ``ACTIVE``, the active-line mask for the next timestep
0x201              read        ``ACTIVE_NOW``, the active-line mask in use
0x210 to 0x217     write/read  ``LINE0`` to ``LINE7``, per-line shift and delays
=================  ==========  ===========================================================================

5.2 Coefficient words
---------------------

The coefficient memory holds 256 words of seven 18-bit two's complement coefficients. In a write, coefficient k (0 to 6) sits
in payload bits [18k+17:18k], and payload bits [143:126] are ignored. A read of half 0 returns coefficients 0 to 3 in
[71:0] (coefficient k in [18k+17:18k]). A read of half 1 returns coefficients 4 to 6 in [53:0] (coefficient 4+k in
[18k+17:18k]) and zero in [71:54]. The memory is neither reset nor cleared, so its content after power-up is unknown until
written, and a reset keeps it.

Line L uses words 29L to 29L+28. Its coefficient j (0 to 199) is coefficient (j mod 7) of word 29L + floor(j / 7). With
j = 10p + m, m = 0 is the pole factor a(p) and m = 1 + 3r + c is the residue R(p)[r][c], where p is the pole, r the phase of
the current that it feeds and c the phase of the state that it multiplies (0, 1, 2 for a, b, c). Poles 0 to 7 belong to the
characteristic admittance, poles 8 to 13 to propagation group 0 and poles 14 to 19 to propagation group 1. Coefficients 4 to
6 of word 29L+28 and words 232 to 255 are not used by any line.

5.3 Control registers
---------------------

The control registers are listed below with their reset values. Fields not listed read as zero and ignore writes.

============  ========  =========================================================  ==========
Register      Bits      Field                                                      Reset
============  ========  =========================================================  ==========
ACTIVE        7:0       bit L high: line L is active from the next timestep        0
ACTIVE_NOW    7:0       active-line mask of the current timestep (read only)       0
LINEL         4:0       shift s, 0 to 31                                           0
LINEL         14:8      delay D0 of propagation group 0, in timesteps              1
LINEL         27:16     fraction f0 of group 0, in 1/4096 of a timestep            0
LINEL         38:32     delay D1 of propagation group 1, in timesteps              1
LINEL         51:40     fraction f1 of group 1                                     0
============  ========  =========================================================  ==========

A delay is stored limited to the range 1 to 126: a written 0 is stored as 1 and a written 127 as 126, and a read returns
the stored value. A read response carries the register in payload bits [51:0], with every other bit zero. A write takes
the register from the same payload bits and ignores the others.

6 Reset
=======

``rst_n`` is registered twice and the second stage resets the unit. The outcome of a reset is given below.

=========================================  ====================================================================
Item                                       After reset
=========================================  ====================================================================
sample and history streams                 ``smp_ready`` and ``hist_valid`` low until the memory clear ends
beats accepted before reset                lost, with their lines, queued history beats and pending reads,
                                           except coefficient writes
coefficient write accepted before reset    carried out whole or not at all
control registers                          reset values of section 5.3
coefficient memory                         kept
ring buffers and states                    cleared to zero by the memory clear
timestep number                            restarts: the first sample beat after reset starts timestep 0
broadcast feedthrough                      not reset, keeps its two-cycle latency through the reset
=========================================  ====================================================================

The memory clear starts when the second reset stage releases and lasts 256 cycles. It writes zero to every word of the ring
buffers and the state memories. ``smp_ready`` and ``hist_valid`` are gated with ``rst_n`` and both reset stages as well as with
the clear, so no beat is taken or offered from the first cycle of a reset pulse of any length until the clear has ended. If
``rst_n`` is first high again in cycle T, the clear runs from cycle T+2 to T+257, and ``smp_ready`` is first high in cycle
T+258.

7 Broadcast Feedthrough
=======================

``bcast_out_valid`` and ``bcast_out_data`` equal ``bcast_in_valid`` and ``bcast_in_data`` two cycles earlier, in every cycle,
including during and after a reset. ``bcast_out_data`` is defined only in cycles in which ``bcast_out_valid`` is high.

8 Line Arithmetic
=================

8.1 Number formats
------------------

Samples, states and waves are 24-bit two's complement, coefficients 18-bit two's complement, and sums 48-bit. A sum wraps
modulo 2^48 and is then read as a signed number. Two functions are applied at every write-back and output.

- rnd(x, s) is x / 2^s rounded to the nearest integer, with ties to the even integer. rnd(x, 0) = x.
- sat(y) limits y to the range -2^23 to 2^23 - 1.

8.2 Equations
-------------

For an active line L in timestep n, let s be its shift, e its end (0 or 1), e' = 1 - e the far end, and v(e)[r] and i(e)[r]
the voltages and currents of the beat of end e for phase r. W(k, t)[r] is the incident wave of line end k stored for timestep
t (section 9). x(e, p, r) is the state of end e, pole p and phase r, kept from the last timestep in which the line was active.

Interpolation, for propagation group g with delay Dg and fraction fg:

    u(e, g)[r] = sat(rnd(W(2L+e', n-Dg)[r] * (4096 - fg) + W(2L+e', n-Dg-1)[r] * fg, 12))

State update, for every pole p and phase r, with u = v(e)[r] for poles 0 to 7 and u = u(e, g)[r] for the poles of group g:

    x(e, p, r) <- sat(rnd(wrap48(a(p) * x(e, p, r) + u * 2^s), s))

Residue sums with the new states, for each phase r:

    A(e)[r] = wrap48( sum over p = 0..7  and c = 0..2 of R(p)[r][c] * x(e, p, c) )
    P(e)[r] = wrap48( sum over p = 8..19 and c = 0..2 of R(p)[r][c] * x(e, p, c) )

History current and new incident wave:

    h(e)[r]          = sat(rnd(wrap48(A(e)[r] - P(e)[r]), s))
    W(2L+e, n)[r]    = sat(rnd(wrap48(P(e)[r] + i(e)[r] * 2^(s+1)), s))

The history beat of end e carries h(e)[0..2]. The interpolation product sums are exact (38 bits) and are not wrapped.

9 Ring Buffers
==============

The incident waves of the last 128 timesteps are kept in three single-port memories of 256 words. Slot k (0 to 17) holds
line end k, and slots 16 and 17 are always zero. Word group q = floor(k / 3) holds slots 3q to 3q+2 and sits in memory
q mod 3 at address 128 * floor(q / 3) + (n mod 128). Slot 3q+j occupies word bits [72j+71:72j], phase a in the lowest 24
bits, and bits [255:216] are zero.

Every timestep writes all six word groups of its own address once, whole. A slot whose line is not processed in that
timestep (inactive, or its beats discarded) is written as zero. A read in timestep n uses timesteps n-D and n-D-1 with D
between 1 and 126, so it never meets the word that timestep n writes. A line of timestep n-1 with D = 126 reads the word
of timestep n-128 at the same address, so the words of timestep n are written after every line of the earlier
timesteps has made its ring reads, and they are complete before any line of a later timestep reads.

The words of a timestep are closed by its last active line. When that line is not processed, the sample beat that
starts the next timestep closes them. A timestep with processed lines then writes its words after the last of those
lines, and a timestep without a processed line writes six zero words once every earlier line has made its ring reads.
No line of a later timestep is taken before these zero words are written. This holds for any number of such timesteps
in a row, 128 and more included.

10 Order Where Requests Meet
============================

The cases in which two requests can meet on one address or resource are listed below with their outcome.

=================================================  ================================================================
Case                                               Outcome
=================================================  ================================================================
configuration write or read of the coefficient     acts after every earlier line has finished (section 3.3), so no
memory while lines are in progress                 line sees a partly written coefficient set
configuration write to a line's registers while    the same: the line in progress keeps its values, the next line
that line is in progress                           of that line number uses the new ones
``ACTIVE`` written within a timestep               takes effect at the next timestep start
history beats against read responses               stream order (section 4)
ring-buffer read against the write of the same     cannot meet: reads use timesteps n-1 and older (section 9)
timestep
state read and write of one word in one cycle      cannot occur in the schedule; the state memory model returns the
                                                   old word if it did
beats out of tag order or for an inactive line     section 3.2
backpressure on the sample stream                  the unit waits; no state changes until the next beat
backpressure on the history stream                 queue of four beats, then lines wait, then the sample stream
                                                   stops (section 4)
=================================================  ================================================================

11 Throughput and Latency
=========================

With all eight lines active and the 16 beats of a timestep offered at the start of the timestep, the unit takes at most 700
of the timestep's 1,000 cycles from the first beat accepted to the last history beat. With beats waiting, the lines of one
timestep are taken 80 cycles apart, and the first line of the next timestep 102 cycles after the line before. When no
other work contends (no line in progress, ``hist_ready`` high, no read waiting), a line's history beat for end 1 leaves at
most 112 cycles after the line's last sample beat was accepted. The testbench run ``+test=workload`` measures the lines
processed in each timestep and this latency.

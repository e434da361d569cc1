#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# schedule.py : cycle model of the lane issue schedule
# ---------------------------------------------------------------------------
"""Cycle model of the fdl_unit lane issue schedule."""

import argparse
import math
import os
import shlex
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Fixed figures
# ---------------------------------------------------------------------------
POLES = 20
ADMITTANCE_POLES = 8
ROWS = 6
OPS_PER_LINE = 480
WORDS_PER_LINE = 29
COEFS_PER_WORD = 7
STATE_MACROS = 4

LANE_LATENCY = 6      # state update presented in t, new state out in t+6
SUM_LATENCY = 4       # last product presented in t, sum out in t+4
FORWARD_STAGES = 2    # new-state register file, then distribution register
COEF_LEAD = 5         # coef_ram address to operand at the lane
STATE_READ_LEAD = 3   # state address to operand at the lane
STATE_WRITE_LAG = 7   # state update presented to write of its new word
TAKE_LEAD = 6         # line taken to its first issue cycle
RESIDUE_SLOTS = 3
FACTOR_SLOTS = 2

# Steps of a line: taken in step 2, issue cycle c in step c + 8
STEP_TAKEN = 2
RING_START = 22       # first ring read of a line
PAIR_SPACING = 4      # steps from one pair of ring reads to the next
PAIRS = [(0, 0), (1, 0), (0, 1), (1, 1)]    # (line end, group) in read order
STAGING_LEAD = 3      # ring read to its word in a staging register
SLICE_DEPTH = 3       # sample, product and result registers
WAVE_STEPS = (110, 116)                      # one rounding unit, behind wave_ready
RING_GROUPS = 6
RING_MACROS = 3


def word_of(coefficient):
    return coefficient // COEFS_PER_WORD


def factor_index(pole):
    return 10 * pole


def residue_index(pole, row_phase, phase):
    return 10 * pole + 1 + 3 * row_phase + phase


# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------
class Op:
    __slots__ = ("seq", "line", "kind", "end", "phase", "pole", "column",
                 "lane", "cycle")

    def __init__(self, seq, line, kind, end, phase, pole, column):
        self.seq = seq
        self.line = line
        self.kind = kind
        self.end = end
        self.phase = phase
        self.pole = pole
        self.column = column
        self.lane = None
        self.cycle = None

    def coefficient(self):
        if self.kind == "state":
            return factor_index(self.pole)
        return residue_index(self.pole, self.phase, self.column)

    def sum_select(self):
        return 0 if self.pole < ADMITTANCE_POLES else 1

    def __repr__(self):
        if self.kind == "state":
            what = "state p%d" % self.pole
        else:
            what = "residue p%d c%d" % (self.pole, self.column)
        return "line %d (seq %d) end %d phase %d %s" % (
            self.line, self.seq, self.end, self.phase, what)


def row_sequence(seq, line, end, phase, lag):
    """The ops of one row in the order the six-lane schedule issues them."""
    slots = []
    for window in range(POLES + lag):
        for step in range(4):
            if window < POLES and step == phase:
                slots.append(Op(seq, line, "state", end, phase, window, None))
            elif window >= lag and step != phase:
                column = step if step < phase else step - 1
                slots.append(Op(seq, line, "residue", end, phase,
                                window - lag, column))
    return slots


# ---------------------------------------------------------------------------
# Six-lane schedule as the sequencer issues it
# ---------------------------------------------------------------------------
def six_lane_schedule(lines, lag):
    """Take and issue lines as fdl_sequencer does. Returns ops and starts."""
    ops = []
    starts = []
    takes = []
    issue_start = None
    pending = list(enumerate(lines))
    cycle = 0
    while pending:
        seq, (line, ready) = pending[0]
        if cycle < ready:
            cycle += 1
            continue
        if issue_start is None:
            allowed = True
        else:
            position = cycle - issue_start
            tail = 4 * (POLES + lag) - TAKE_LEAD
            near_end = 4 * POLES - TAKE_LEAD
            allowed = (position >= near_end and
                       ((position - near_end) % 4 == 0 or position >= tail))
        if not allowed:
            cycle += 1
            continue
        pending.pop(0)
        start = cycle + TAKE_LEAD
        takes.append(cycle)
        starts.append(start)
        issue_start = start
        for end in range(2):
            for phase in range(3):
                for op in row_sequence(seq, line, end, phase, lag):
                    if op.kind == "state":
                        op.cycle = start + 4 * op.pole + phase
                    else:
                        window = op.pole + lag
                        step = op.column if op.column < phase else op.column + 1
                        op.cycle = start + 4 * window + step
                    op.lane = 3 * end + phase
                    ops.append(op)
        cycle += 1
    return ops, starts, takes


def six_lane_coef_reads(starts):
    """coef_ram reads of each line: the word of a(q) at 4q-5, the next
    residue-only word at 4q-4."""
    reads = []
    for seq, start in enumerate(starts):
        for pole in range(POLES):
            first = word_of(factor_index(pole))
            reads.append((start + 4 * pole - COEF_LEAD, seq, first))
            following = word_of(factor_index(pole + 1)) if pole + 1 < POLES \
                else WORDS_PER_LINE
            if first + 1 < following:
                reads.append((start + 4 * pole - COEF_LEAD + 1, seq, first + 1))
    return reads


# ---------------------------------------------------------------------------
# Dealt schedule for other lane counts
# ---------------------------------------------------------------------------
def dealt_schedule(lines, lanes, lag):
    share = math.ceil(OPS_PER_LINE / lanes)
    ops = []
    starts = []
    start = TAKE_LEAD
    for seq, (line, ready) in enumerate(lines):
        start = max(start, ready + TAKE_LEAD)
        starts.append(start)
        order = []
        for row in range(ROWS):
            order.extend(row_sequence(seq, line, row // 3, row % 3, lag))
        for index, op in enumerate(order):
            op.lane = index // share
            op.cycle = start + index % share
            ops.append(op)
        start += share
    return ops, starts, share


def stalled_cycles_per_line(lanes, lag, count):
    """Issue the dealt order in each lane, stalling a residue product until
    its state updates have come through. Returns cycles per line."""
    share = math.ceil(OPS_PER_LINE / lanes)
    queues = [[] for _ in range(lanes)]
    for seq in range(count):
        order = []
        for row in range(ROWS):
            order.extend(row_sequence(seq, seq % 8, row // 3, row % 3, lag))
        for index, op in enumerate(order):
            queues[index // share].append(op)
    done = {}
    heads = [0] * lanes
    finish = {}
    cycle = 0
    limit = count * OPS_PER_LINE * 4
    while any(heads[lane] < len(queues[lane]) for lane in range(lanes)):
        if cycle > limit:
            return None
        for lane in range(lanes):
            if heads[lane] >= len(queues[lane]):
                continue
            op = queues[lane][heads[lane]]
            if op.kind == "residue":
                needed = [(op.seq, op.end, column, op.pole)
                          for column in range(3)]
                if not all(key in done and
                           cycle >= done[key] + LANE_LATENCY + FORWARD_STAGES
                           for key in needed):
                    continue
            else:
                done[(op.seq, op.end, op.phase, op.pole)] = cycle
            heads[lane] += 1
            finish[op.seq] = cycle
        cycle += 1
    steady = [finish[seq] - finish[seq - 1] for seq in range(count // 2, count)]
    return max(steady)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, name, ok, detail):
        self.lines.append("  %-44s %s  %s" % (name, "pass" if ok else "FAIL",
                                                detail))
        if not ok:
            self.failures.append(name)

    def figure(self, name, value):
        self.lines.append("  %-44s %s" % (name, value))


def check_lane_slots(ops, report):
    used = {}
    clash = None
    for op in ops:
        key = (op.lane, op.cycle)
        if key in used and clash is None:
            clash = (used[key], op)
        used[key] = op
    report.check("one operation per lane and cycle", clash is None,
                 "" if clash is None else "%r and %r at cycle %d" % (
                     clash[0], clash[1], clash[1].cycle))


def check_dependencies(ops, report):
    states = {}
    for op in ops:
        if op.kind == "state":
            states[(op.seq, op.end, op.phase, op.pole)] = op.cycle
    worst = None
    worst_op = None
    for op in ops:
        if op.kind != "residue":
            continue
        produced = states[(op.seq, op.end, op.column, op.pole)]
        slack = op.cycle - (produced + LANE_LATENCY + FORWARD_STAGES)
        if worst is None or slack < worst:
            worst = slack
            worst_op = op
    report.check("residue product after its state updates", worst >= 0,
                 "least slack %d cycles (lane %d + forward %d), at %r" % (
                     worst, LANE_LATENCY, FORWARD_STAGES, worst_op))


def check_state_ports(ops, report, six_lanes):
    """One read and one write per state macro and cycle. Each state word
    (pole, phase) holds both ends."""
    needs = defaultdict(list)
    results = defaultdict(list)
    for op in ops:
        if op.kind == "state":
            needs[(op.seq, op.line, op.pole, op.phase)].append(op.cycle)
            results[(op.seq, op.line, op.pole, op.phase)].append(
                op.cycle + LANE_LATENCY)
    reads = defaultdict(int)
    writes = defaultdict(int)
    read_at = {}
    write_at = {}
    for key, cycles in needs.items():
        seq, line, pole, phase = key
        macro = line % STATE_MACROS
        for cycle in sorted(set(cycles)):
            reads[(macro, cycle - STATE_READ_LEAD)] += 1
        read_at[key] = min(cycles) - STATE_READ_LEAD
        done = max(results[key]) + STATE_WRITE_LAG - LANE_LATENCY
        writes[(macro, done)] += 1
        write_at[key] = done
    most_reads = max(reads.values())
    most_writes = max(writes.values())
    report.check("state reads per macro and cycle", most_reads <= 1,
                 "most %d" % most_reads)
    report.check("state writes per macro and cycle", most_writes <= 1,
                 "most %d" % most_writes)
    # A word is read only after the previous line instance wrote it
    order = defaultdict(list)
    for key in needs:
        seq, line, pole, phase = key
        order[(line, pole, phase)].append(seq)
    stale = None
    for (line, pole, phase), seqs in order.items():
        seqs.sort()
        for before, after in zip(seqs, seqs[1:]):
            if read_at[(after, line, pole, phase)] <= \
                    write_at[(before, line, pole, phase)]:
                stale = (line, pole, phase, after)
    report.check("state read after the previous write", stale is None,
                 "" if stale is None else
                 "line %d pole %d phase %d, seq %d" % stale)
    if six_lanes:
        split = [key for key, cycles in needs.items() if len(set(cycles)) > 1]
        report.check("both ends of a state word in one cycle", not split,
                     "%d words split" % len(split))


def check_six_lane_coefficients(ops, starts, report):
    """Replay coef_ram reads into the pole register file and check every
    operand select against it."""
    reads = six_lane_coef_reads(starts)
    per_cycle = defaultdict(int)
    for cycle, seq, word in reads:
        per_cycle[cycle] += 1
    report.check("coef_ram reads per cycle", max(per_cycle.values()) <= 1,
                 "most %d, %d reads a line" % (max(per_cycle.values()),
                                              len(reads) // len(starts)))
    # Register file writes land at the end of read + 3
    writes = defaultdict(list)
    for cycle, seq, word in reads:
        for position in range(COEFS_PER_WORD):
            index = COEFS_PER_WORD * word + position
            if index >= POLES * 10:
                continue
            pole, member = divmod(index, 10)
            if member == 0:
                slot = ("factor", pole % FACTOR_SLOTS, 0)
            else:
                slot = ("residue", (POLES * seq + pole) % RESIDUE_SLOTS, member)
            writes[cycle + 3].append((slot, (seq, index)))
    selects = defaultdict(list)
    for op in ops:
        if op.kind == "state":
            slot = ("factor", op.pole % FACTOR_SLOTS, 0)
        else:
            slot = ("residue", (POLES * op.seq + op.pole) % RESIDUE_SLOTS,
                    1 + 3 * op.phase + op.column)
        selects[op.cycle - 1].append((slot, (op.seq, op.coefficient()), op))
    content = {}
    missing = None
    last = max(list(writes) + list(selects))
    for cycle in range(min(list(writes) + list(selects)), last + 1):
        for slot, wanted, op in selects.get(cycle, []):
            if content.get(slot) != wanted and missing is None:
                missing = (op, cycle, content.get(slot))
        for slot, value in writes.get(cycle, []):
            content[slot] = value
    report.check("pole register file holds each coefficient", missing is None,
                 "%d factor and %d residue slots" % (
                     FACTOR_SLOTS, RESIDUE_SLOTS) if missing is None else
                 "%r selected in %d found %r" % missing)


def check_dealt_coefficients(ops, starts, report):
    """Read words in order, each as late as its first use allows, at most
    one a cycle, and count the coefficients held at once."""
    first_use = {}
    last_use = {}
    for op in ops:
        key = (op.seq, word_of(op.coefficient()))
        first_use[key] = min(first_use.get(key, op.cycle), op.cycle)
        ckey = (op.seq, op.coefficient())
        last_use[ckey] = max(last_use.get(ckey, op.cycle), op.cycle)
    order = sorted(first_use)
    times = [first_use[key] - COEF_LEAD for key in order]
    for index in range(len(times) - 2, -1, -1):
        times[index] = min(times[index], times[index + 1] - 1)
    read_cycle = dict(zip(order, times))
    events = defaultdict(int)
    for (seq, index), used in last_use.items():
        written = read_cycle[(seq, word_of(index))] + 4
        events[written] += 1
        events[used] -= 1
    held = 0
    most = 0
    for cycle in sorted(events):
        held += events[cycle]
        most = max(most, held)
    capacity = FACTOR_SLOTS + RESIDUE_SLOTS * 9
    report.check("coefficients held at once", most <= capacity,
                 "most %d, six-lane register file has %d" % (most, capacity))


def check_accumulators(ops, report):
    spans = defaultdict(lambda: [None, None])
    for op in ops:
        if op.kind != "residue":
            continue
        key = (op.lane, op.seq, op.end, op.phase, op.sum_select())
        span = spans[key]
        span[0] = op.cycle if span[0] is None else min(span[0], op.cycle)
        span[1] = op.cycle if span[1] is None else max(span[1], op.cycle)
    events = defaultdict(lambda: defaultdict(int))
    for (lane, *_), (first, last) in spans.items():
        events[lane][first] += 1
        events[lane][last + 1] -= 1
    most = 0
    for lane, changes in events.items():
        open_sums = 0
        for cycle in sorted(changes):
            open_sums += changes[cycle]
            most = max(most, open_sums)
    partials = defaultdict(set)
    for (lane, seq, end, phase, select) in spans:
        partials[(seq, end, phase, select)].add(lane)
    most_partials = max(len(lanes) for lanes in partials.values())
    report.check("partial accumulators per lane", most <= 2,
                 "most %d open at once" % most)
    report.figure("lanes holding parts of one sum", most_partials)


def line_figures(ops, starts, ready, report, lanes):
    last_issue = defaultdict(int)
    last_sum = defaultdict(int)
    for op in ops:
        last_issue[op.seq] = max(last_issue[op.seq], op.cycle)
        if op.kind == "residue":
            last_sum[op.seq] = max(last_sum[op.seq], op.cycle + SUM_LATENCY)
    # Spacing of lines that were already waiting when the one before began
    spacing = [starts[seq + 1] - starts[seq] for seq in range(len(starts) - 1)
               if ready[seq + 1] + TAKE_LEAD <= starts[seq]]
    state_span = defaultdict(lambda: [None, None])
    for op in ops:
        if op.kind == "state":
            span = state_span[op.seq]
            span[0] = op.cycle if span[0] is None else min(span[0], op.cycle)
            span[1] = op.cycle if span[1] is None else max(span[1], op.cycle)
    target = math.ceil(OPS_PER_LINE / lanes)
    # A line holds the lanes for whole windows of four cycles
    span = max(4 * ((last - starts[seq]) // 4 + 1)
               for seq, (first, last) in state_span.items())
    if lanes != 6:
        span = target
    steady = max(spacing) if spacing else span
    report.check("issue cycles per line", steady == target,
                 "%d (ceil(480 / %d) = %d), starts %s" % (
                     steady, lanes, target,
                     " ".join(str(s) for s in starts[:4]) + " ..."))
    latency = max(last_sum[seq] - starts[seq] for seq in last_sum)
    report.figure("line start to last sum (cycles)", latency)
    report.figure("line taken to last sum (cycles)", latency + TAKE_LEAD)


# ---------------------------------------------------------------------------
# Ring reads, interpolator slice and ring writes
# ---------------------------------------------------------------------------
def step_cycle(take, step):
    return take + step - STEP_TAKEN


def ring_group(slot):
    return slot // 3


def ring_macro(slot):
    return ring_group(slot) % RING_MACROS


def ring_reads(lines, takes, start, spacing):
    """Each line's eight reads, far end of (end, group), w0 then w1."""
    reads = []
    for seq, take in enumerate(takes):
        line = lines[seq][0]
        for pair, (end, group) in enumerate(PAIRS):
            cycle = step_cycle(take, start + spacing * pair)
            macro = ring_macro(2 * line + 1 - end)
            reads.append((cycle, seq, pair, "w0", macro))
            reads.append((cycle + 1, seq, pair, "w1", macro))
    return reads


def slice_events(reads):
    """Replay the staging registers and the slice. Returns the slice loads
    that found a wrong word, the loads per cycle and the input writes."""
    loads = defaultdict(list)
    staged = defaultdict(dict)
    for cycle, seq, pair, word, macro in reads:
        staged[word][cycle + STAGING_LEAD] = (seq, pair)
        if word == "w1":
            for phase in range(3):
                loads[cycle + STAGING_LEAD + phase].append((seq, pair, phase))
    wrong = []
    writes = []
    for cycle in sorted(loads):
        for seq, pair, phase in loads[cycle]:
            for word in ("w0", "w1"):
                held = [when for when in staged[word] if when <= cycle]
                if not held or staged[word][max(held)] != (seq, pair):
                    wrong.append((seq, pair, phase, word, cycle))
            end, group = PAIRS[pair]
            writes.append((cycle + SLICE_DEPTH, seq, (end, group, phase)))
    return wrong, loads, writes


def check_interpolated_inputs(ops, writes, report):
    """Every lane select of u(e, g)[r] must find the entry written by its
    own line, so it is written in time and kept until its last read."""
    by_entry = defaultdict(list)
    for cycle, seq, entry in writes:
        by_entry[entry].append((cycle, seq))
    for entry in by_entry:
        by_entry[entry].sort()
    least = None
    least_at = None
    stale = None
    for op in ops:
        if op.kind != "state" or op.pole < ADMITTANCE_POLES:
            continue
        group = 0 if op.pole < 14 else 1
        entry = (op.end, group, op.phase)
        select = op.cycle - 1
        found = [(cycle, seq) for cycle, seq in by_entry[entry] if cycle < select]
        if not found or found[-1][1] != op.seq:
            if stale is None:
                stale = (op, found[-1] if found else None)
            continue
        own = [cycle for cycle, seq in by_entry[entry] if seq == op.seq]
        margin = select - 1 - own[0]
        if least is None or margin < least:
            least = margin
            least_at = op
    report.check("interpolated input written before its reads",
                 stale is None,
                 "least margin %s steps, at %r" % (least, least_at)
                 if stale is None else
                 "%r selected the write %r" % stale)
    return least


def ring_walker(lines, takes, reads, wave_steps, handshake):
    """Ring write walker of one timestep: waves in slot order, one assembly
    group, one write register written in the first cycle in which no read
    uses its macro. Returns overwrites, stalls, the longest write wait and
    the step of the last line in which the last word is written."""
    read_macros = defaultdict(set)
    for cycle, seq, pair, word, macro in reads:
        read_macros[cycle].add(macro)
    waves = []
    for seq, take in enumerate(takes):
        line = lines[seq][0]
        for end in range(2):
            waves.append([step_cycle(take, wave_steps[end]), 2 * line + end,
                          seq == len(takes) - 1 and end == 1])
    cycle = waves[0][0]
    assembly = None
    committed = set()
    write = None
    finishing = False
    overwrites = 0
    stalls = 0
    longest = 0
    while True:
        write_now = write is not None and \
            ring_macro(3 * write[0]) not in read_macros[cycle]
        if write_now:
            longest = max(longest, cycle - write[1])
        free = write is None or write_now
        if write_now:
            write = None
        wave = waves[0] if waves and waves[0][0] <= cycle else None
        if wave is not None:
            group = ring_group(wave[1])
            if assembly is not None and group != assembly:
                if not free and handshake:
                    stalls += 1
                    for later in waves:
                        later[0] = max(later[0], cycle + 1)
                    cycle += 1
                    continue
                if not free:
                    overwrites += 1
                committed.add(assembly)
                write = (assembly, cycle + 1)
            assembly = group
            finishing |= wave[2]
            waves.pop(0)
            # The second wave leaves the output stage in order behind the first
            if waves and handshake:
                waves[0][0] = max(waves[0][0], cycle + wave_steps[1] - wave_steps[0])
        elif free:
            zero = [group for group in range(RING_GROUPS)
                    if group not in committed and
                    ((assembly is not None and group < assembly) or
                     (finishing and group != assembly))]
            if zero:
                committed.add(min(zero))
                write = (min(zero), cycle + 1)
            elif finishing and assembly is not None:
                committed.add(assembly)
                write = (assembly, cycle + 1)
                assembly = None
        if finishing and len(committed) == RING_GROUPS and assembly is None \
                and write is None:
            break
        cycle += 1
    return overwrites, stalls, longest, cycle - takes[-1] + STEP_TAKEN


def check_ring(lines, ops, takes, report, options):
    reads = ring_reads(lines, takes, options.ring_start, options.pair_spacing)
    per_cycle = defaultdict(int)
    for cycle, *_ in reads:
        per_cycle[cycle] += 1
    report.check("ring reads per cycle", max(per_cycle.values()) <= 1,
                 "most %d, first pair in step %d, pairs %d steps apart" % (
                     max(per_cycle.values()), options.ring_start,
                     options.pair_spacing))
    wrong, loads, writes = slice_events(reads)
    report.check("staging registers hold each pair", not wrong,
                 "" if not wrong else
                 "seq %d pair %d phase %d finds another %s in %d" % wrong[0])
    busiest = max(len(items) for items in loads.values())
    report.check("one slice load per cycle", busiest <= 1,
                 "most %d" % busiest)
    check_interpolated_inputs(ops, writes, report)


def sweep_masks(report, options):
    """Every set of active lines, one timestep of lines waiting back to back
    or arriving options.gap apart, through the slice and the write walker."""
    worst = None
    overwrites = 0
    stalls = 0
    longest = 0
    latest = (0, 0)
    for mask in range(1, 256):
        active = [line for line in range(8) if mask >> line & 1]
        lines = [(line, seq * options.gap) for seq, line in enumerate(active)]
        ops, starts, takes = six_lane_schedule(lines, options.residue_lag)
        sub = Report()
        check_ring(lines, ops, takes, sub, options)
        if sub.failures and worst is None:
            worst = (mask, sub.failures[0])
        reads = ring_reads(lines, takes, options.ring_start,
                           options.pair_spacing)
        seen = ring_walker(lines, takes, reads, options.wave_steps,
                           options.wave_ready)
        overwrites += seen[0]
        stalls += seen[1]
        longest = max(longest, seen[2])
        latest = max(latest, (seen[3], mask))
    report.check("slice and inputs over all 255 line masks", worst is None,
                 "" if worst is None else "mask 0x%02x: %s" % worst)
    report.check("write register free at every group move",
                 overwrites == 0,
                 "waves in steps %d and %d, %s" % (
                     options.wave_steps[0], options.wave_steps[1],
                     "%d overwrites" % overwrites if not options.wave_ready
                     else "held by wave_ready"))
    report.figure("wave_ready stalls over all masks",
                  stalls if options.wave_ready else "no handshake")
    report.figure("longest ring write wait (cycles)", longest)
    report.figure("last ring write, step of the last line",
                  "%d, mask 0x%02x" % latest)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def make_stream(count, gap):
    return [(seq % 8, seq * gap) for seq in range(count)]


def run(lanes, count, gap, lag, options, quiet=False):
    report = Report()
    lines = make_stream(count, gap)
    if lanes == 6:
        ops, starts, takes = six_lane_schedule(lines, lag)
    else:
        ops, starts, share = dealt_schedule(lines, lanes, lag)
    line_figures(ops, starts, [ready for line, ready in lines], report, lanes)
    check_lane_slots(ops, report)
    check_dependencies(ops, report)
    if lanes == 6:
        check_six_lane_coefficients(ops, starts, report)
        check_ring(lines, ops, takes, report, options)
        sweep_masks(report, options)
    else:
        check_dealt_coefficients(ops, starts, report)
    check_state_ports(ops, report, lanes == 6)
    check_accumulators(ops, report)
    if lanes != 6:
        stalled = stalled_cycles_per_line(lanes, lag, min(count, 16))
        report.figure("cycles per line when stalled for states",
                      "deadlock (a lane waits on its own later update)"
                      if stalled is None else stalled)
    if not quiet:
        print("LANES = %d, %d lines, arrival every %d cycles, residue lag %d "
              "windows" % (lanes, count, gap, lag))
        for line in report.lines:
            print(line)
        print("  result: %s" % ("pass" if not report.failures else
                                "FAIL (%s)" % ", ".join(report.failures)))
        print()
    return report


def run_cases(folder):
    """Each case file holds the options of one run and an expected result."""
    bad = 0
    names = sorted(name for name in os.listdir(folder)
                   if name.startswith("schedule_") and name.endswith(".args"))
    if not names:
        print("no schedule cases in %s" % folder)
        return 1
    for name in names:
        expect = None
        words = []
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("# expect:"):
                    expect = line.split(":", 1)[1].strip()
                elif line and not line.startswith("#"):
                    words.extend(shlex.split(line))
        if expect not in ("pass", "fail"):
            print("%s: no '# expect: pass' or '# expect: fail' line" % name)
            bad += 1
            continue
        options = parse(words)
        failed = False
        for lanes in options.lanes:
            report = run(lanes, options.lines, options.gap,
                         options.residue_lag, options, quiet=True)
            failed |= lanes == 6 and bool(report.failures)
        seen = "fail" if failed else "pass"
        print("%-36s expected %s, seen %s" % (name, expect, seen))
        bad += seen != expect
    return 1 if bad else 0


def parse(argv):
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="At six lanes the sequencer's own schedule is run, at other "
               "counts the operations of a line are dealt in row order to the "
               "lanes. The exit status is 1 when a check fails at six lanes.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[5, 6, 7, 8])
    parser.add_argument("--lines", type=int, default=16,
                        help="lines in the stream (line ids 0 to 7 repeating)")
    parser.add_argument("--gap", type=int, default=0,
                        help="cycles between line arrivals (0: all waiting)")
    parser.add_argument("--residue-lag", type=int, default=2,
                        help="windows from state updates to residue products")
    parser.add_argument("--ring-start", type=int, default=RING_START,
                        help="step of a line's first ring read")
    parser.add_argument("--pair-spacing", type=int, default=PAIR_SPACING,
                        help="steps between pairs of ring reads")
    parser.add_argument("--wave-steps", type=int, nargs=2,
                        default=list(WAVE_STEPS), metavar=("END0", "END1"),
                        help="steps of a line in which its two waves reach "
                             "the ring buffer")
    parser.add_argument("--wave-ready", action=argparse.BooleanOptionalAction,
                        default=True,
                        help="waves wait while the write register is full")
    parser.add_argument("--cases", metavar="FOLDER",
                        help="run the schedule_*.args cases in FOLDER")
    return parser.parse_args(argv)


def main():
    options = parse(sys.argv[1:])
    if options.cases:
        return run_cases(options.cases)
    status = 0
    for lanes in options.lanes:
        report = run(lanes, options.lines, options.gap, options.residue_lag,
                     options)
        if lanes == 6 and report.failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

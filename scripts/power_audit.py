# ---------------------------------------------------------------------------
# power_audit.py : macro, register and hold-buffer power of a workload
# ---------------------------------------------------------------------------

import argparse
import itertools
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

CLOCK_HZ = 1.0e9

# Enable pins of each macro kind, and the clock pin each one qualifies
MACRO_PINS = {
    "fakeram7_256x256":   [("clk", "ce_in", "we_in")],
    "fakeram_256x128":    [("clk", "ce_in", "we_in")],
    "fakeregfile_128x64": [("rclk", "ren_in", None), ("wclk", "wen_in", None)],
}

# Accesses per timestep that the schedule needs (Design Plan, sections 5 and 6).
# Ring macro m holds the line ends of lines 3m to 3m+2 and is written twice a timestep.
PLANNED = {
    "u_ring_buffer.ring_ram_0.u_macro":  (24, 2),
    "u_ring_buffer.ring_ram_1.u_macro":  (24, 2),
    "u_ring_buffer.ring_ram_2.u_macro":  (16, 2),
    "u_coef_stage.coef_ram.u_macro":     (232, 0),
    "u_state_store.state_ram_0.u_macro": (120, 120),
    "u_state_store.state_ram_1.u_macro": (120, 120),
    "u_state_store.state_ram_2.u_macro": (120, 120),
    "u_state_store.state_ram_3.u_macro": (120, 120),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------
def read_power(path):
    lines = read_lines(path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields against 6")
        try:
            values = [float(value) * 1000.0 for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        power[fields[0]] = (fields[1], *values)
    if len(power) < 2:
        fail(f"{path} has no instances")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    footer = 0
    for number, line in enumerate(read_lines(path), 1):
        match = pattern.match(line)
        if match:
            if footer:
                fail(f"{path}:{number}: activity after the annotation loop")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number")
            continue
        # The file ends with the loop that applies the table
        if line.startswith("foreach {objects setter}") or footer:
            footer += 1
            continue
        fail(f"{path}:{number}: unparsed line")
    if footer == 0 or not activity:
        fail(f"{path} has no activity table or no annotation loop")
    return activity


def read_workload(run_log):
    for line in read_lines(run_log):
        match = re.match(r"SUMMARY workload: (\d+) cycles, .* (\d+) timesteps, (\d+) lines$", line)
        if match:
            return int(match.group(1)), int(match.group(2)), int(match.group(3))
    fail(f"{run_log} has no workload summary line")


def liberty_files(power_tcl):
    for line in read_lines(power_tcl):
        if line.startswith("set ::so::libs [list "):
            return re.findall(r'"([^"]+)"', line)
    fail(f"{power_tcl} names no Liberty files")


def liberty_cell(paths, cell):
    for path in paths:
        if path.endswith(".gz"):
            continue
        text = "\n".join(read_lines(path))
        match = re.search(r"\bcell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{", text)
        if match:
            return text[match.end():]
    fail(f"no Liberty cell {cell} in the power run's libraries")


def pin_block(text, pin):
    match = re.search(r"\bpin\s*\(\s*" + re.escape(pin) + r"\s*\)\s*\{", text)
    if not match:
        fail(f"Liberty pin {pin} not found")
    depth, index = 1, match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index]


def clock_energy(block, pin):
    """Mean energy of a rise and a fall on a macro clock pin, and any condition on it."""
    rises = re.findall(r'rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', block)
    falls = re.findall(r'fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', block)
    if len(rises) != 1 or len(falls) != 1:
        fail(f"clock pin {pin}: {len(rises)} rise and {len(falls)} fall tables, not one each")
    values = [float(value) for value in (rises[0] + "," + falls[0]).split(",")]
    if max(values) - min(values) > 1e-9:
        fail(f"clock pin {pin}: energy depends on the slew ({values}), which is not modelled here")
    return values[0], re.findall(r'when\s*:\s*"([^"]+)"', block)


# ---------------------------------------------------------------------------
# Map of the routed database (power_audit.tcl)
# ---------------------------------------------------------------------------
def read_map(path):
    flops, loops, cells, gates = {}, {}, {}, {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.replace("\\", "").split("\t")
        kind = fields[0]
        if kind == "flop" and len(fields) == 4:
            flops[fields[1]] = (fields[2], fields[3])
        elif kind == "loop" and len(fields) >= 5:
            loops[fields[1]] = (fields[2], fields[3], fields[4:])
        elif kind == "cell" and len(fields) >= 4:
            inputs = []
            for item in fields[4:]:
                parts = item.split("|")
                if len(parts) != 5 or parts[4] not in ("0", "1"):
                    fail(f"{path}:{number}: input '{item}' is not pin|net|driver|source|inversion")
                inputs.append((parts[0], parts[1], parts[2], parts[3], int(parts[4])))
            cells[fields[1]] = (fields[2], fields[3], inputs)
        elif kind == "icg" and len(fields) == 4:
            gates[fields[1]] = (fields[2], int(fields[3]))
        else:
            fail(f"{path}:{number}: unparsed line")
    if not flops or not gates:
        fail(f"{path} lists no flops or no clock gates")
    return flops, loops, cells, gates


def read_pairs(path, what):
    pairs = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: not 'instance<TAB>{what}'")
        pairs[fields[0].replace("\\", "")] = fields[1]
    if not pairs:
        fail(f"{path} is empty")
    return pairs


# ---------------------------------------------------------------------------
# Logic of the cells in a hold loop
# ---------------------------------------------------------------------------
def base_master(master):
    return re.sub(r"x[0-9p]+(f|_[A-Z]+)?(_ASAP7.*)?$", "", re.sub(r"_ASAP7.*$", "", master))


def cell_value(master, pins):
    family = base_master(master)
    if family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return pins["A"]
    if family == "INV":
        return 1 - pins["A"]
    match = re.match(r"^(AND|OR|NAND|NOR)\d$", family)
    if match:
        values = list(pins.values())
        result = all(values) if match.group(1) in ("AND", "NAND") else any(values)
        return int(result) ^ int(match.group(1) in ("NAND", "NOR"))
    match = re.match(r"^(AO|OA|AOI|OAI)\d+$", family)
    if match:
        groups = defaultdict(list)
        for pin, value in pins.items():
            groups[pin[0]].append(value)
        if match.group(1).startswith("AO"):
            result = any(all(values) for values in groups.values())
        else:
            result = all(any(values) for values in groups.values())
        return int(result) ^ int(match.group(1).endswith("I"))
    return None


def hold_enable(flop, loop, cells, driver_of, cells_by_key):
    """Net, with its activity key, whose value makes the flop load, and that value; None when no net of the
    loop's cone separates loading from holding."""
    qn_net, d_net, path = loop
    qn_source = flop.replace("/", ".") + ".QN"
    cone = set(path)
    for _ in range(5):
        leaves = {}
        for name in cone:
            for pin, net, first, source, inverted in cells[name][2]:
                if net != qn_net and driver_of.get(net) not in cone:
                    leaves[net] = (first, source, inverted)
        inside = {f"{name.replace('/', '.')}.Y": cells[name][1] for name in cone}
        variables = sorted({source for _, source, _ in leaves.values()} - {qn_source} - set(inside))
        if len(variables) > 14:
            return None
        for name in cone:
            if cell_value(cells[name][0], {pin: 0 for pin, *_ in cells[name][2]}) is None:
                return None
        candidates = {net: first for net, (first, _, _) in leaves.items()}
        candidates.update({cells[name][1]: f"{name.replace('/', '.')}.Y" for name in cone})
        candidates.pop(d_net, None)

        # Every assignment of the sources, with the value of each candidate and whether D holds or loads
        outcomes = []
        for bits in itertools.product((0, 1), repeat=len(variables)):
            values = dict(zip(variables, bits))
            nets = {}
            results = []
            for qn in (0, 1):
                memo = {}

                def evaluate(net):
                    if net in memo:
                        return memo[net]
                    name = driver_of.get(net)
                    if net == qn_net:
                        value = qn
                    elif name in cone:
                        master, _, inputs = cells[name]
                        value = cell_value(master, {pin: evaluate(n) for pin, n, *_ in inputs})
                    else:
                        _, source, inverted = leaves[net]
                        if source == qn_source:
                            value = qn ^ inverted
                        elif source in inside:
                            value = evaluate(inside[source]) ^ inverted
                        else:
                            value = values[source] ^ inverted
                    memo[net] = value
                    return value

                results.append(evaluate(d_net))
                if qn == 0:
                    nets = {net: evaluate(net) for net in candidates}
                elif any(evaluate(net) != nets[net] for net in candidates):
                    # A candidate that depends on QN is no enable
                    nets = {net: value if evaluate(net) == value else None for net, value in nets.items()}
            if results[0] == results[1]:
                state = "load"
            elif results == [1, 0]:
                state = "hold"
            else:
                state = "other"
            outcomes.append((nets, state))
        if all(state != "other" for _, state in outcomes) and any(state == "load" for _, state in outcomes) \
                and any(state == "hold" for _, state in outcomes):
            for net in sorted(candidates):
                for load in (1, 0):
                    if all(nets[net] is not None and (nets[net] == load) == (state == "load")
                           for nets, state in outcomes):
                        return candidates[net], load

        grown = set(cone)
        for _, source, _ in leaves.values():
            name = source.rsplit(".", 1)[0]
            if name in cells_by_key and source not in inside:
                grown.add(cells_by_key[name])
        if grown == cone:
            return None
        cone = grown
    return None


def register_name(instance):
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"_n$", "", name)


def gate_name(instance):
    return re.sub(r"\.u_icg(_region(_\d+)?)?$", "", instance)


# ---------------------------------------------------------------------------
# Printing
# ---------------------------------------------------------------------------
def table(title, header, rows, rst):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}")
    if rst:
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
        print(rule)
    else:
        print("  ".join(str(h).rjust(w) if i else str(h).ljust(w) for i, (h, w) in enumerate(zip(header, widths))))
        for row in rows:
            print("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("audit_map")
    parser.add_argument("unit_map")
    parser.add_argument("hold_map")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    power = read_power(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cycles, timesteps, lines = read_workload(f"{args.run}/activity/run.log")
    try:
        with open(f"{args.run}/report.json") as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.run}/report.json: {error}")
    libraries = liberty_files(f"{args.run}/power/power.tcl")
    flops, loops, cells, gates = read_map(args.audit_map)
    units = read_pairs(args.unit_map, "unit")
    hold_classes = read_pairs(args.hold_map, "class")

    def pin_activity(key):
        key = key.replace("/", ".")
        if key.startswith("port:"):
            key = key[5:]
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    def total(name):
        if name not in power:
            fail(f"{name} is not in the power table")
        return power[name][4]

    missing = [name for name in list(flops) + list(gates) if name not in power]
    if missing:
        fail(f"{len(missing)} registers or clock gates of the database are not in the power table, first {missing[0]}")
    print(f"run {args.run}: {cycles} cycles, {timesteps} timesteps, {lines} lines, "
          f"{figures['power_mw']:.2f} mW in report.json, {sum(row[4] for row in power.values()):.2f} mW in instances.tsv")

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------
    macros = sorted(name for name, row in power.items() if row[0] in MACRO_PINS)
    if len(macros) != 8:
        fail(f"{len(macros)} macros in the power table, not 8")
    energy_cache = {}
    macro_rows, macro_total = [], defaultdict(float)
    for name in macros:
        master, internal, switching, leakage, whole = power[name]
        if master not in energy_cache:
            text = liberty_cell(libraries, master)
            energy_cache[master] = {pin: clock_energy(pin_block(text, pin), pin) for pin, _, _ in MACRO_PINS[master]}
        clock_mw, gated_mw, enabled, writes = 0.0, 0.0, [], []
        for pin, enable, write in MACRO_PINS[master]:
            joules, conditions = energy_cache[master][pin]
            if conditions:
                fail(f"{master} pin {pin} has an energy condition ({conditions}), which this count leaves out")
            rate = pin_activity(f"{name}.{pin}")[0]
            part = joules * 1e-12 * rate * 1000.0
            duty = pin_activity(f"{name}.{enable}")[1]
            clock_mw += part
            gated_mw += part * duty
            enabled.append(duty * cycles / timesteps)
            if write:
                writes.append(pin_activity(f"{name}.{write}")[1] * cycles / timesteps)
        if clock_mw > internal * 1.001:
            fail(f"{name}: clock-pin power {clock_mw:.4f} mW above its internal power {internal:.4f} mW")
        chain = sum(row[4] for key, row in power.items() if key.startswith(f"sram_clock_{name}_"))
        reads, planned_writes = PLANNED.get(name, (0, 0))
        shown = " / ".join(f"{value:.1f}" for value in enabled)
        written = " / ".join(f"{value:.1f}" for value in writes) if writes else "-"
        saving = clock_mw - gated_mw
        macro_rows.append([name.replace(".u_macro", ""), master, shown, written, f"{reads} / {planned_writes}",
                           f"{whole:.3f}", f"{clock_mw:.3f}", f"{whole - clock_mw:.3f}",
                           f"{chain:.3f}", f"{saving:.3f}"])
        macro_total["power"] += whole
        macro_total["clock"] += clock_mw
        macro_total["chain"] += chain
        macro_total["saving"] += saving
    macro_rows.append(["total", "", "", "", "", f"{macro_total['power']:.3f}", f"{macro_total['clock']:.3f}",
                       f"{macro_total['power'] - macro_total['clock']:.3f}", f"{macro_total['chain']:.3f}",
                       f"{macro_total['saving']:.3f}"])
    table("Macros: enabled cycles per timestep (read / write pin for the register files), write-enable cycles, "
          "planned reads / writes, power in mW",
          ["macro", "master", "enabled", "we or wen", "planned", "power", "clock pin", "rest", "clock chain",
           "saving"], macro_rows, args.rst)
    for master, pins in sorted(energy_cache.items()):
        described = ", ".join(f"{pin} {joules:.3f} pJ an edge" for pin, (joules, _) in pins.items())
        print(f"{master}: {described}, no condition on any enable; enable pins carry only their own input energy")
    fixed = figures["macro_power_mw"] - macro_total["power"]
    print(f"macro power in report.json {figures['macro_power_mw']:.3f} mW, of which {macro_total['power']:.3f} mW "
          f"from Liberty and {fixed:.3f} mW fixed (power.macro_mw), which no activity changes")

    # -----------------------------------------------------------------------
    # Registers on the ungated clock with a hold multiplexer
    # -----------------------------------------------------------------------
    static = [power[name][1] for name, (root, _) in flops.items() if root == "port"
              and pin_activity(f"{name}.QN")[0] < 1e4 and pin_activity(f"{name}.D")[0] < 1e4]
    if len(static) < 10:
        fail(f"only {len(static)} ungated flops with static data to measure the clock-pin power")
    clock_pin_mw = statistics.median(static)
    icg_mw = statistics.mean(total(name) for name in gates)
    print(f"\nclock-pin power of an ungated flop: {1000 * clock_pin_mw:.3f} uW "
          f"(median internal power of {len(static)} ungated flops whose D and QN do not toggle); "
          f"clock gate {1000 * icg_mw:.3f} uW (mean of {len(gates)})")

    driver_of = {cell[1]: name for name, cell in cells.items()}
    cells_by_key = {name.replace("/", "."): name for name in cells}
    groups = defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "mux_mw": 0.0, "load": [], "enable": Counter(),
                                  "clock_mw": 0.0})
    unresolved = Counter()
    for flop, loop in loops.items():
        found = hold_enable(flop, loop, cells, driver_of, cells_by_key)
        register = register_name(flop)
        if found is None:
            unresolved[register] += 1
            continue
        enable, load = found
        duty = pin_activity(enable)[1]
        share = duty if load else 1.0 - duty
        group = groups[register]
        group["flops"] += 1
        group["flop_mw"] += total(flop)
        group["clock_mw"] += min(clock_pin_mw, power[flop][1]) * (1.0 - share)
        qn_net = loop[0]
        for name in loop[2]:
            master, _, inputs = cells[name]
            # The inverter on QN is the register's own output, so it stays
            if base_master(master) == "INV" and inputs[0][1] == qn_net:
                continue
            group["mux_mw"] += total(name)
        group["load"].append(share)
        group["enable"][(enable, "high" if load else "low")] += 1

    rows = []
    for register, group in groups.items():
        load = statistics.mean(group["load"])
        saving = group["clock_mw"] + group["mux_mw"] - icg_mw
        (enable, polarity), _ = group["enable"].most_common(1)[0]
        rows.append((saving, [register, group["flops"], f"{load:.3f}", f"{group['flop_mw']:.3f}",
                              f"{group['mux_mw']:.3f}", f"{group['flop_mw'] + group['mux_mw']:.3f}",
                              f"{saving:.3f}", f"{enable} {polarity}"]))
    rows.sort(key=lambda item: -float(item[1][5]))
    hold_flops = sum(group["flops"] for group in groups.values())
    table(f"Ungated registers with a hold multiplexer: {hold_flops} flops in {len(rows)} registers, "
          "the ten largest by power (mW)",
          ["register", "flops", "load rate", "flops mW", "mux mW", "total mW", "saving", "load when"],
          [row for _, row in rows[:10]], args.rst)
    all_saving = sum(saving for saving, _ in rows if saving > 0)
    print(f"all {len(rows)} registers: {sum(float(r[5]) for _, r in rows):.3f} mW of flops and multiplexers, "
          f"{all_saving:.3f} mW saved by gating those with a positive saving")
    if unresolved:
        print(f"loops on the ungated clock without a single load enable: {sum(unresolved.values())} flops, "
              + ", ".join(f"{name} {count}" for name, count in unresolved.most_common(6)))
    ungated = sum(1 for root, _ in flops.values() if root == "port")
    others = Counter(root.split(":")[0] for root, _ in flops.values() if root not in ("port",) and not root.startswith("icg:"))
    print(f"flops on the ungated clock: {ungated}, with a hold loop: {len(loops)}, clock roots of other kinds: {dict(others)}")

    # -----------------------------------------------------------------------
    # Gated registers
    # -----------------------------------------------------------------------
    below = defaultdict(list)
    for flop, (root, _) in flops.items():
        if root.startswith("icg:"):
            below[gate_name(root[4:])].append(flop)
    gated = defaultdict(lambda: {"copies": 0, "duty": [], "icg_mw": 0.0})
    for name in gates:
        entry = gated[gate_name(name)]
        entry["copies"] += 1
        entry["duty"].append(pin_activity(f"{name}.ENA")[1])
        entry["icg_mw"] += total(name)
    gate_rows = []
    for name, entry in gated.items():
        members = below.get(name, [])
        flop_mw = sum(total(flop) for flop in members)
        gate_rows.append([name, entry["copies"], len(members), f"{statistics.mean(entry['duty']):.4f}",
                          f"{1 - statistics.mean(entry['duty']):.4f}", f"{flop_mw:.3f}", f"{entry['icg_mw']:.3f}"])
    gate_rows.sort(key=lambda row: -float(row[5]))
    table("Clock gates by RTL gate: copies, flops below, enable duty, idle share, power (mW)",
          ["gate", "copies", "flops", "duty", "idle", "flops mW", "gates mW"], gate_rows, args.rst)

    # -----------------------------------------------------------------------
    # Operands of the gated datapath registers
    # -----------------------------------------------------------------------
    operand_rows = []
    for name in sorted(below):
        if not re.match(r"^(g_lane\[\d\]\.u_lane|u_interp|u_output)\.", name):
            continue
        duty = statistics.mean(gated[name]["duty"])
        members = below[name]
        d_rate = statistics.mean(pin_activity(f"{flop}.D")[0] for flop in members)
        q_rate = statistics.mean(pin_activity(f"{flop}.QN")[0] for flop in members)
        drivers = {source.rsplit(".", 1)[0] for _, source in (flops[flop] for flop in members) if source != "none"}
        driver_mw = sum(power[key][2] for key in power if key.replace("/", ".") in drivers)
        operand_rows.append([name, len(members), f"{duty:.3f}", f"{d_rate / 1e6:.1f}", f"{q_rate / 1e6:.1f}",
                             f"{1 - q_rate / d_rate:.2f}" if d_rate else "-", f"{driver_mw:.3f}"])
    table("Gated datapath registers: enable duty, mean D and QN toggles (million a second), "
          "share of D toggles not taken into QN, switching power of the D drivers (mW)",
          ["gate", "flops", "duty", "D toggles", "QN toggles", "not taken", "D drivers mW"], operand_rows, args.rst)

    # -----------------------------------------------------------------------
    # Hold buffers
    # -----------------------------------------------------------------------
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in power.items():
        if re.match(r"^hold\d+$", name):
            if name not in hold_classes:
                fail(f"hold buffer {name} has no class in {args.hold_map}")
            entry = classes[hold_classes[name]]
            entry[0] += 1
            entry[1] += row[2]
            entry[2] += row[4]
    if len(hold_classes) != sum(entry[0] for entry in classes.values()):
        fail(f"{len(hold_classes)} hold buffers in the database against "
             f"{sum(entry[0] for entry in classes.values())} in the power table")
    rows = [[name, count, f"{switching:.3f}", f"{whole:.3f}"]
            for name, (count, switching, whole) in sorted(classes.items(), key=lambda item: -item[1][2])]
    rows.append(["total", sum(e[0] for e in classes.values()), f"{sum(e[1] for e in classes.values()):.3f}",
                 f"{sum(e[2] for e in classes.values()):.3f}"])
    table("Hold buffers by the endpoint class they delay (mW)", ["class", "buffers", "switching", "total"],
          rows, args.rst)

    # -----------------------------------------------------------------------
    # Groups and units
    # -----------------------------------------------------------------------
    keys = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
            "power_mw"]
    table("Power by group (report.json, mW)", ["group", "mW"],
          [[key.replace("_power_mw", "").replace("power_mw", "total"), f"{figures[key]:.3f}"] for key in keys],
          args.rst)
    sums, counts = defaultdict(float), Counter()
    for name, row in power.items():
        if name not in units:
            fail(f"instance {name} has no unit in {args.unit_map}")
        sums[units[name]] += row[4]
        counts[units[name]] += 1
    modelled = sum(sums.values())
    rows = [[unit, counts[unit], f"{sums[unit]:.3f}", f"{100 * sums[unit] / modelled:.1f}"]
            for unit in sorted(sums, key=lambda key: -sums[key])]
    rows.append(["total", sum(counts.values()), f"{modelled:.3f}", "100.0"])
    table("Power by unit (instances.tsv, mW)", ["unit or kind", "cells", "mW", "share %"], rows, args.rst)


if __name__ == "__main__":
    main()

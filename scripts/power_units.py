# ---------------------------------------------------------------------------
# power_units.py : workload power by unit and cell kind
# ---------------------------------------------------------------------------
"""Sums a sign-off run's power of each instance by the unit or kind that
make count-cells gives it. Every instance of the power table must have a unit,
and every line must be read, or the script stops with an error."""

import csv
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: not 'instance<TAB>unit'")
            units[fields[0].replace("\\", "")] = fields[1]
    if not units:
        fail(f"{path} lists no instance")
    return units


def column(header, names, path):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        for index, text in enumerate(lowered):
            if text == name or text.startswith(name + " ") or text.startswith(name + "_") or text.startswith(name + "("):
                return index
    fail(f"{path} has none of the columns {names} in {header}")


def main():
    if len(sys.argv) != 3:
        fail("usage: power_units.py INSTANCES_TSV UNIT_MAP")
    table, unit_map = sys.argv[1], sys.argv[2]
    units = read_units(unit_map)

    with open(table) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if len(rows) < 2:
        fail(f"{table} has no rows")
    header = rows[0]
    name_col = column(header, ["instance", "name"], table)
    total_col = column(header, ["total", "power"], table)
    scale = 1.0
    unit_text = header[total_col].lower()
    if "(w)" in unit_text or unit_text.endswith("_w"):
        scale = 1000.0
    elif "uw" in unit_text:
        scale = 0.001

    sums = defaultdict(float)
    counts = defaultdict(int)
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{table}:{number}: {len(row)} fields against {len(header)}")
        name = row[name_col].replace("\\", "")
        if name not in units:
            fail(f"{table}:{number}: instance {name} has no unit in {unit_map}")
        try:
            value = float(row[total_col]) * scale
        except ValueError:
            fail(f"{table}:{number}: power '{row[total_col]}' is not a number")
        sums[units[name]] += value
        counts[units[name]] += 1

    total = sum(sums.values())
    print(f"{'unit or kind':36s} {'cells':>8s} {'mW':>9s} {'share':>7s}")
    for unit in sorted(sums, key=lambda key: -sums[key]):
        print(f"{unit:36s} {counts[unit]:8d} {sums[unit]:9.3f} {100 * sums[unit] / total:6.1f}%")
    print(f"{'total':36s} {sum(counts.values()):8d} {total:9.3f}")


if __name__ == "__main__":
    main()

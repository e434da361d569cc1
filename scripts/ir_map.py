#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py : static IR-drop map of both rails as a PNG
# ---------------------------------------------------------------------------
"""Usage: ir_map.py IR_FOLDER VOLTS LIMIT_PCT OUT.png

Reads VDD.voltage.csv and VSS.voltage.csv of a sign-off IR run and draws the
worst drop in each 1 um square, VDD left and VSS right. Colours run from
blue (no drop) through green and yellow to red at the limit; squares over
the limit are magenta, squares without a supply pin are white.
"""
import csv
import os
import struct
import sys
import zlib

SCALE = 2
GAP = 8


def read_drops(path, volts, net):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no voltage file {path}")
    drops = {}
    with open(path, newline="") as file:
        rows = csv.DictReader(file)
        needed = {"X location", "Y location", "Voltage"}
        if rows.fieldnames is None or not needed <= set(rows.fieldnames):
            sys.exit(f"FAIL {path} has no columns {sorted(needed)}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, voltage = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL {path} line {number} is not a point: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            square = (int(x), int(y))
            drops[square] = max(drops.get(square, 0.0), drop)
    if not drops:
        sys.exit(f"FAIL {path} holds no point")
    return drops


def colour(drop, limit):
    if drop > limit:
        return (220, 0, 220)
    share = max(0.0, drop / limit)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, volts, limit_pct, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    limit = volts * limit_pct / 100
    maps = [read_drops(os.path.join(folder, f"{net}.voltage.csv"), volts, net) for net in ("VDD", "VSS")]
    columns = max(x for drops in maps for x, _ in drops) + 1
    rows = max(y for drops in maps for _, y in drops) + 1
    width = (2 * columns) * SCALE + GAP
    height = rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for panel, drops in enumerate(maps):
        left = panel * (columns * SCALE + GAP)
        for (x, y), drop in drops.items():
            for dy in range(SCALE):
                line = pixels[height - 1 - (y * SCALE + dy)]
                for dx in range(SCALE):
                    line[left + x * SCALE + dx] = colour(drop, limit)
    write_png(out, width, height, pixels)
    for net, drops in zip(("VDD", "VSS"), maps):
        worst = max(drops, key=drops.get)
        print(f"{net}: worst {drops[worst] * 1000:.1f} mV ({100 * drops[worst] / volts:.2f}%) at {worst[0]}, {worst[1]} um")


if __name__ == "__main__":
    main()

# ---------------------------------------------------------------------------
# route_markers.py : router markers of a window, by layer, type and master
# ---------------------------------------------------------------------------
"""Summarize the markers that scripts/route_window.tcl wrote.

    route_markers.py DIR "x0 y0 x1 y1" [LAYER]

DIR holds markers.rpt and instances.txt; the box (um) is the inner box in
which markers are counted; LAYER (default M2) is the layer whose markers are
laid on the cells under them. Prints the count per 100 um2, the ten largest
classes, and per cell family the instances, the markers on LAYER inside their
outlines, the markers per instance, and the share of those within 0.06 um of a
side of the cell (between neighbours rather than among one cell's own pins).
Exits 1 on a line of the report it cannot read.
"""
import collections
import re
import sys

HEAD = re.compile(r'^violation type: (.+)$')
SRCS = re.compile(r'^\s+srcs:(.*)$')
BOX = re.compile(r'^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$')


def read_markers(path):
    markers = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip('\n')
            if not line.strip():
                continue
            m = HEAD.match(line)
            if m:
                markers.append({'type': m.group(1).strip()})
                continue
            m = SRCS.match(line)
            if m and markers:
                markers[-1]['srcs'] = m.group(1).split()
                continue
            m = BOX.match(line)
            if m and markers:
                x0, y0, x1, y1 = map(float, m.groups()[:4])
                markers[-1]['x'] = (x0 + x1) / 2
                markers[-1]['y'] = (y0 + y1) / 2
                markers[-1]['layer'] = m.group(5)
                continue
            sys.exit(f'route_markers: {path}:{number}: unread line: {line}')
    for marker in markers:
        if 'layer' not in marker:
            sys.exit(f'route_markers: {path}: a marker of type {marker["type"]} has no box')
    return markers


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    folder, box = sys.argv[1], [float(v) for v in sys.argv[2].split()]
    layer = sys.argv[3] if len(sys.argv) == 4 else 'M2'
    if len(box) != 4:
        sys.exit('route_markers: the box is x0 y0 x1 y1 in um')
    x0, y0, x1, y1 = box
    markers = read_markers(f'{folder}/markers.rpt')
    cells = []
    with open(f'{folder}/instances.txt') as f:
        for line in f:
            name, master, *coords = line.split()
            a, b, c, d = (int(v) / 1000 for v in coords)
            cells.append((a, b, c, d, master.split('_ASAP7')[0]))
    if not cells:
        sys.exit('route_markers: no instances')

    def inner(x, y):
        return x0 <= x <= x1 and y0 <= y <= y1

    inside = [m for m in markers if inner(m['x'], m['y'])]
    area = (x1 - x0) * (y1 - y0)
    print(f'markers: {len(markers)} in the window, {len(inside)} in the box of {area:.0f} um2, '
          f'{100 * len(inside) / area:.1f} per 100 um2')
    for (kind, lay), n in collections.Counter((m['type'], m['layer']) for m in inside).most_common(10):
        print(f'  {n:6d}  {kind} on {lay}')

    rows = collections.defaultdict(list)
    for cell in cells:
        rows[round(cell[1], 3)].append(cell)
    count = collections.Counter(c[4] for c in cells if inner((c[0] + c[2]) / 2, (c[1] + c[3]) / 2))
    hits = collections.Counter()
    edge = collections.Counter()
    for m in inside:
        if m['layer'] != layer:
            continue
        for bottom, row in rows.items():
            if not bottom <= m['y'] <= bottom + 0.27:
                continue
            for a, b, c, d, family in row:
                if a <= m['x'] <= c:
                    hits[family] += 1
                    if m['x'] - a < 0.06 or c - m['x'] < 0.06:
                        edge[family] += 1
    print(f'{layer} markers on cell families in the box ({sum(hits.values())} in all), most per instance first:')
    print(f'  {"family":12s} {"insts":>6s} {"markers":>8s} {"per inst":>9s} {"at sides":>9s}')
    for family in sorted(count, key=lambda k: -hits[k] / count[k]):
        if count[family] >= 10 and hits[family] / count[family] >= 0.1:
            print(f'  {family:12s} {count[family]:6d} {hits[family]:8d} {hits[family] / count[family]:9.2f} '
                  f'{100 * edge[family] / hits[family]:8.0f}%')


if __name__ == '__main__':
    main()

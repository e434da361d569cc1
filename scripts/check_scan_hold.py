# ---------------------------------------------------------------------------
# check_scan_hold.py : hold buffers in front of scan data inputs
# ---------------------------------------------------------------------------
import re
import sys

HEADER = re.compile(r"^class\s+buffers\s+chains\s+a chain$")
ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)$")
TOTAL = re.compile(r"^total\s+(\d+)\s+(\d+)$")
SCAN_CLASS = "scan data inputs"


def fail(message):
    print(f"FAIL {message}")
    print("SCAN HOLD CHECK FAILED")
    sys.exit(1)


def main():
    if len(sys.argv) != 3 or not sys.argv[2].isdigit():
        fail("usage: check_scan_hold.py REPORT LIMIT")
    report, limit = sys.argv[1], int(sys.argv[2])
    try:
        with open(report, encoding="utf-8") as file:
            lines = [line.rstrip() for line in file]
    except OSError as error:
        fail(f"no report {report} ({error.strerror})")

    # Table from its header to its total row
    starts = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        fail(f"{report} holds {len(starts)} hold class tables, not one")
    rows = {}
    total = None
    for line in lines[starts[0] + 1:]:
        match = TOTAL.match(line)
        if match:
            total = int(match.group(1))
            break
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in the hold class table: '{line}'")
        rows[match.group(1)] = int(match.group(2))
    if total is None:
        fail("the hold class table has no total row")
    if sum(rows.values()) != total:
        fail(f"the class rows sum to {sum(rows.values())} hold buffers, the total row says {total}")
    if SCAN_CLASS not in rows:
        fail(f"the hold class table has no row for {SCAN_CLASS}")

    count = rows[SCAN_CLASS]
    if count > limit:
        fail(f"{count} of {total} hold buffers are in front of scan data inputs, the limit is {limit}")
    print(f"SCAN HOLD PASS: {count} of {total} hold buffers in front of scan data inputs, limit {limit}")


if __name__ == "__main__":
    main()

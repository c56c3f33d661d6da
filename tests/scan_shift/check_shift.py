#!/usr/bin/env python3
"""Scan shift judge: check_shift.py LOG EXPECTED REPORT"""

import pathlib
import re
import sys

MIN_OVERLAP = 64


def read_expected(path):
    expected = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        bit, name, length = line.split()
        expected[int(bit)] = (name, int(length))
    return expected


def read_log(path, width):
    rows = []
    finished = None
    pattern = re.compile(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$")
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            cycle, driven, seen = match.groups()
            if int(cycle) != len(rows) or len(driven) != width or len(seen) != width:
                return None, f"malformed shift record at cycle {cycle}"
            rows.append((driven.lower(), seen.lower()))
        elif line.startswith("SHIFT END"):
            finished = int(line.split()[2])
    if finished is None or finished != len(rows) or not rows:
        return None, f"the run did not finish ({len(rows)} cycles recorded)"
    return rows, None


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_delay(driven, seen):
    """Delays at which seen repeats driven, with the polarity of each"""
    cycles = len(driven)
    found = []
    for delay in range(1, cycles - MIN_OVERLAP + 1):
        window = seen[delay:]
        source = driven[:cycles - delay]
        if window == source:
            found.append((delay, "true"))
        elif window == invert(source):
            found.append((delay, "inverted"))
    return found


def agreement(driven, seen, length, polarity):
    """How much of the output agrees with the chain file's length"""
    source = driven[:len(driven) - length]
    if polarity == "inverted":
        source = invert(source)
    window = seen[length:]
    same = sum(1 for a, b in zip(window, source) if a == b)
    unknown = sum(1 for value in window if value not in "01")
    return f"{same} of {len(window)} bits as expected at length {length}, {unknown} unknown"


def main():
    log, expected_path, report_path = sys.argv[1:4]
    expected = read_expected(expected_path)
    width = len(expected)
    lines = []
    failures = 0

    rows, problem = read_log(log, width)
    if rows is None:
        lines.append(f"SCAN SHIFT FAIL {problem}")
        pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    # Every SDFH inverts, so an odd chain returns its sequence inverted
    longest = max(length for _, length in expected.values())
    if len(rows) < longest + MIN_OVERLAP:
        lines.append(f"SCAN SHIFT FAIL {len(rows)} cycles are too few for chains of {longest}")
        pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 1

    lines.append(f"# {len(rows)} shift cycles; scan bit, chain, length in the chain file, "
                 "length found, polarity found, result")
    for bit in range(width):
        name, length = expected[bit]
        # the records print bit 0 last
        driven = "".join(row[0][width - 1 - bit] for row in rows)
        seen = "".join(row[1][width - 1 - bit] for row in rows)
        wanted = "inverted" if length % 2 else "true"
        found = find_delay(driven, seen)
        if len(found) == 1 and found[0] == (length, wanted):
            result = "pass"
        else:
            result = "FAIL"
            failures += 1
        if not found:
            lines.append(f"{bit} {name} {length} none - {result} ({agreement(driven, seen, length, wanted)})")
        else:
            delays = ",".join(str(delay) for delay, _ in found)
            polarities = ",".join(polarity for _, polarity in found)
            lines.append(f"{bit} {name} {length} {delays} {polarities} {result}")

    if failures:
        lines.append(f"SCAN SHIFT FAIL {failures} of {width} chains did not return their sequence "
                     "at the chain file's length")
    else:
        lines.append(f"SCAN SHIFT PASS {width} chains returned their sequence at the chain file's length")
    pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
    shown = [line for line in lines[1:-1] if " FAIL" in line]
    for line in shown[:20]:
        print(line)
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

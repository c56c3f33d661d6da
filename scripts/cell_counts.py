#!/usr/bin/env python3
"""Cell, flop and clock gate counts of synthesized netlists, one table row each.

Arguments are LABEL=NETLIST; the synthesis results file beside each netlist
gives its area.
"""
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s")


def count(netlist):
    cells = flops = gates = slvt = 0
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(1)
        cells += 1
        if name.startswith(("DFF", "SDF")):
            flops += 1
        elif name.startswith("ICG"):
            gates += 1
        if match.group(2) == "SL":
            slvt += 1
    area = ""
    results = netlist.parent / "results.rpt"
    if results.exists():
        for line in results.read_text().splitlines():
            if line.startswith("area "):
                area = line.split()[1]
    if cells == 0:
        sys.exit(f"no cells found in {netlist}")
    return cells, flops, gates, area, 100.0 * slvt / cells


def main():
    rows = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        rows.append((label, *count(pathlib.Path(path))))
    print(f"{'LANES':>5} {'cells':>8} {'flops':>7} {'gates':>6} {'area_um2':>9} {'slvt_%':>7} {'chains_of_400':>13}")
    for label, cells, flops, gates, area, slvt in rows:
        chains = -(-flops // 400)
        print(f"{label:>5} {cells:>8} {flops:>7} {gates:>6} {area:>9} {slvt:>7.1f} {chains:>13}")


if __name__ == "__main__":
    main()

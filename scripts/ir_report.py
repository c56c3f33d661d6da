#!/usr/bin/env python3
"""Static IR drop of each rail at each tile instance, top and tile added."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TILES = [f"u_tile{number}" for number in range(8)]
LIMIT_PCT = 3.0
SCALE = 1.25


class Missing(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_report(folder):
    path = folder / "report.json"
    if not path.exists():
        raise Missing(f"{path} is missing: run sign-off's whole run of this level first")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise Missing(f"{path} has no {name} check (not run)")
        if checks[name]["status"] == "error":
            raise Missing(f"{path}: the {name} check could not run")
    return report


def power_words(report, path):
    """The run's power, and the workload, mode and corner it was found on."""
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            match = re.match(r"([0-9.eE+-]+) mW on the run (.+), mode (\S+), corner (\S+)$", item["text"])
            if match:
                return float(match[1]), match[2], match[3], match[4]
    raise Missing(f"{path}: no readable total in the power check")


def tile_power_at_top(report):
    """The power that the top's run charged to each tile, where it says so."""
    for note in report["checks"]["power"].get("notes", []):
        match = re.search(r"each kb_tile counts with the ([0-9.eE+-]+) mW", note)
        if match:
            return float(match[1])
    return None


def signoff_drop_mv(report, rail, path):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            match = re.search(r"([0-9.eE+-]+) mV at (\S+)", item["text"])
            if match:
                return float(match[1]), clean(match[2])
    raise Missing(f"{path}: no readable drop/{rail} item in the ir check")


def read_survey(folder):
    """Instances whose masters have signal pins, as sign-off counts loads."""
    path = folder / "placement" / "survey.tsv"
    if not path.exists():
        raise Missing(f"{path} is missing")
    signal_masters = set()
    master = None
    masters = {}
    with open(path) as stream:
        for words in csv.reader(stream, delimiter="\t"):
            kind = words[0]
            if kind == "master":
                master = words[1]
            elif kind == "term" and words[2] not in ("POWER", "GROUND"):
                signal_masters.add(master)
            elif kind == "instance":
                masters[clean(words[1])] = words[2]
    if not masters:
        raise Missing(f"{path} lists no instance")
    return {name for name, cell in masters.items() if cell in signal_masters}


def read_voltages(folder, rail, solved=None):
    path = (solved if solved else folder / "ir") / f"{rail}.voltage.csv"
    if not path.exists():
        raise Missing(f"{path} is missing")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise Missing(f"{path} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            rows.append((clean(row["Instance"]), row["Layer"], float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise Missing(f"{path} holds no voltages")
    return path, rows


def ideal_volts(folder, rail, solved=None):
    """The voltage that the solver held at the sources, from its log, or
    from the inputs of the layout tool's solve (make ir-check)."""
    if rail == "VSS":
        return 0.0
    if solved:
        path = solved / "inputs.json"
        if not path.exists():
            raise Missing(f"{path} is missing: run make ir-check first")
        return float(json.loads(path.read_text())["volts"])
    path = folder / "ir" / f"{rail}.log"
    if not path.exists():
        raise Missing(f"{path} is missing")
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", path.read_text(), re.M)
    if not match:
        raise Missing(f"{path} states no supply voltage")
    return float(match[1])


def drops(folder, rail, rows, solved=None):
    """Each row's drop in mV below the ideal supply, or above ground."""
    ideal = ideal_volts(folder, rail, solved)
    return ideal, [(row, abs(row[4] - ideal) * 1e3) for row in rows]


def first(entry):
    """Sort key that keeps the first of equal drops, as sign-off does."""
    return entry[0]


def agree(own, signoff):
    """Sign-off prints the drop to three significant digits."""
    return abs(own - signoff) <= max(0.006 * signoff, 1e-4)


def tile_part(folder, report, loads, rail):
    path, rows = read_voltages(folder, rail)
    ideal, found = drops(folder, rail, rows)
    cells = [(drop, row[0]) for row, drop in found if row[0] in loads]
    if not cells:
        raise Missing(f"{path}: no cell of the tile's survey has a voltage")
    worst, where = max(cells, key=first)
    quoted, quoted_where = signoff_drop_mv(report, rail, folder / "report.json")
    if not agree(worst, quoted):
        raise Missing(f"{path}: worst cell drop {worst:.4f} mV at {where}, "
                      f"but the report gives {quoted} mV at {quoted_where}")
    return ideal, worst, where


def top_parts(folder, report, loads, rail, solved=None):
    """The top's worst cell outside the tiles, and its drop at each tile's
    supply pins, which the solver reports as the tile instance's rows.
    With solved, the voltages come from the layout tool's solve of the top
    (make ir-check) and are held against its own summary."""
    path, rows = read_voltages(folder, rail, solved)
    ideal, found = drops(folder, rail, rows, solved)
    own = [(drop, row[0]) for row, drop in found if row[0] in loads and row[0] not in TILES]
    if not own:
        raise Missing(f"{path}: no top cell has a voltage")
    parts = {}
    for tile in TILES:
        pins = [(drop, f"{row[1]} ({row[2]:g}, {row[3]:g})") for row, drop in found if row[0] == tile]
        if not pins:
            raise Missing(f"{path} has no row for {tile}")
        parts[tile] = max(pins, key=first)

    own_worst = max(own, key=first)
    worst_load = max([own_worst[0]] + [part[0] for part in parts.values()])
    if solved:
        summary_path = solved / "summary.json"
        if not summary_path.exists():
            raise Missing(f"{summary_path} is missing: make ir-check did not judge")
        rail_summary = json.loads(summary_path.read_text())["rails"][rail]
        quoted = max([rail_summary["cell_mv"]] + list(rail_summary["tiles_mv"].values()))
        if not agree(worst_load, quoted):
            raise Missing(f"{path}: worst load drop {worst_load:.4f} mV, but {summary_path} gives {quoted:.4f} mV")
        return ideal, own_worst, parts

    # The report's drop is the worst load, top cell or tile
    quoted, quoted_where = signoff_drop_mv(report, rail, folder / "report.json")
    if not agree(worst_load, quoted):
        raise Missing(f"{path}: worst load drop {worst_load:.4f} mV, but the report gives {quoted} mV at {quoted_where}")
    return ideal, own_worst, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/kb_tile"), help="sign-off folder of the tile's whole run")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/kb_top"), help="sign-off folder of the top's whole run")
    parser.add_argument("--top-solved", type=Path, help="take the top's part from the layout tool's solve in this folder (make ir-check)")
    parser.add_argument("--out", type=Path, help="folder for report.txt and summary.json")
    arguments = parser.parse_args()

    lines = []
    supplies = set()
    rows = []
    try:
        tile_report = read_report(arguments.tile)
        top_report = read_report(arguments.top)
        tile_loads = read_survey(arguments.tile)
        top_loads = read_survey(arguments.top)
        tile_power = power_words(tile_report, arguments.tile / "report.json")
        top_power = power_words(top_report, arguments.top / "report.json")
        lines.append(f"tile part at the tile's own run: {tile_power[0]:.4g} mW, run {tile_power[1]}, "
                     f"mode {tile_power[2]}, corner {tile_power[3]} ({arguments.tile})")
        charged = tile_power_at_top(top_report)
        each_tile = f"each tile at {charged:.4g} mW" if charged is not None else "each tile at its own run's power"
        lines.append(f"top part at the top's run: {top_power[0]:.4g} mW, {each_tile}, "
                     f"run {top_power[1]}, mode {top_power[2]}, corner {top_power[3]} ({arguments.top})")
        # A top run that read another corner's tile run mixes corners
        if charged is not None and abs(charged - tile_power[0]) > 0.01 * tile_power[0]:
            lines.append(f"note: the top's run charged each tile with {charged:.4g} mW, "
                         f"not the {tile_power[0]:.4g} mW of the tile's run given here")
        if arguments.top_solved:
            lines.append(f"top part solved by the layout tool's solver ({arguments.top_solved}), "
                         f"in place of the sign-off's drop check")
        for rail in RAILS:
            tile_ideal, tile_worst, tile_where = tile_part(arguments.tile, tile_report, tile_loads, rail)
            top_ideal, own_worst, parts = top_parts(arguments.top, top_report, top_loads, rail, arguments.top_solved)
            if rail == "VDD":
                supplies |= {tile_ideal, top_ideal}
            lines.append(f"{rail}: solved at {tile_ideal:.3f} V in the tile's run and {top_ideal:.3f} V in the top's, "
                         f"tile's worst cell {tile_where}")
            for tile in TILES:
                top_drop, top_where = parts[tile]
                rows.append({"rail": rail, "instance": tile, "top_mv": top_drop, "tile_mv": tile_worst,
                             "where": f"tile pin {top_where}"})
            rows.append({"rail": rail, "instance": "top cells", "top_mv": own_worst[0], "tile_mv": 0.0,
                         "where": own_worst[1]})
    except (Missing, OSError, ValueError, KeyError) as error:
        text = f"IR FAIL: {error}\nIR REPORT FAIL"
        print(text)
        if arguments.out:
            arguments.out.mkdir(parents=True, exist_ok=True)
            (arguments.out / "report.txt").write_text(text + "\n")
            (arguments.out / "summary.json").write_text(json.dumps({"verdict": "IR REPORT FAIL", "error": str(error)}) + "\n")
        return 1

    # Each drop is a share of the supply at which it was solved (the
    # specification's Power section): the power, and with it the drop,
    # scales with the supply, so the share holds at the slow corner's 0.63 V
    if len(supplies) != 1:
        text = f"IR FAIL: the runs solved VDD at different supplies {sorted(supplies)}\nIR REPORT FAIL"
        print(text)
        return 1
    supply_v = supplies.pop()
    limit_mv = LIMIT_PCT / 100 * supply_v * 1e3
    failures = 0
    table = [f"{'rail':4}  {'instance':9}  {'top mV':>7}  {'tile mV':>7}  {'sum 1x':>7}  {'sum 1.25x':>9}  "
             f"{'% of supply':>11}  {'limit mV':>8}  verdict"]
    for row in rows:
        row["sum_mv"] = row["top_mv"] + row["tile_mv"]
        row["scaled_mv"] = SCALE * row["sum_mv"]
        row["scaled_pct"] = 100 * row["scaled_mv"] / 1e3 / supply_v
        row["pass"] = row["scaled_mv"] <= limit_mv
        failures += not row["pass"]
        table.append(f"{row['rail']:4}  {row['instance']:9}  {row['top_mv']:7.3f}  {row['tile_mv']:7.3f}  "
                     f"{row['sum_mv']:7.3f}  {row['scaled_mv']:9.3f}  {row['scaled_pct']:11.3f}  {limit_mv:8.2f}  "
                     f"{'pass' if row['pass'] else 'FAIL'}  {row['where']}")
    verdict = "IR REPORT FAIL" if failures else "IR REPORT PASS"
    text = "\n".join(lines + [""] + table + ["", f"{failures} of {len(rows)} over {LIMIT_PCT} % of {supply_v:g} V, the supply of both runs, at {SCALE} x power", verdict])
    print(text)
    if arguments.out:
        arguments.out.mkdir(parents=True, exist_ok=True)
        (arguments.out / "report.txt").write_text(text + "\n")
        summary = {"verdict": verdict, "limit_mv": limit_mv, "scale": SCALE, "supply_v": supply_v,
                   "tile_power_mw": tile_power[0], "top_power_mw": top_power[0], "tile_power_at_top_mw": charged,
                   "corners": {"tile": tile_power[3], "top": top_power[3]}, "rows": rows}
        (arguments.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

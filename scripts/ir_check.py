#!/usr/bin/env python3
"""Static IR drop of the routed top by the layout tool's own solver: the
stand-in for the sign-off's drop check of kb_top while that check is pending.

  prepare  writes power.tsv, rc.tcl and NET.vsrc for scripts/ir_check.tcl
  judge    reads NET.voltage.csv of each rail and judges the drop at every
           top cell and at each tile's supply against the top's limit

The sign-off's drop check draws each tile's current from the middle of each
of its supply pins; the layout tool's solver spreads it along the pins, as
the tile draws it. Everything else (power of each instance, feed points,
layer resistances, supply) is taken alike.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from ir_report import Missing, TILES, clean, power_words, read_report, read_survey  # noqa: E402

RAILS = ("VDD", "VSS")


def read_power(top_run, tile_run):
    """Watts of each instance: the top's cells from the sign-off's power
    step, each tile at the total of the tile's own whole run."""
    path = top_run / "power" / "instances.tsv"
    if not path.exists():
        raise Missing(f"{path} is missing: run the sign-off's power check of the top first")
    tile_mw = power_words(read_report(tile_run), tile_run / "report.json")[0]
    watts = {}
    tiles = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            raise Missing(f"{path} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            name = clean(row["instance"])
            if row["cell"] == "kb_tile":
                tiles.append(name)
                watts[name] = tile_mw / 1e3
            elif float(row["total_w"]) > 0:
                watts[name] = float(row["total_w"])
    if sorted(tiles) != sorted(TILES):
        raise Missing(f"{path} lists the tiles {sorted(tiles)}, expected {TILES}")
    return watts, tile_mw


def read_sources(path):
    """Feed points of each rail: [layer, x, y] in microns."""
    config = tomllib.loads(Path(path).read_text())
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise Missing(f"{path} gives no feed point of {rail}")
        layers = {entry[0] for entry in entries}
        if layers != {"M9"}:
            raise Missing(f"{path}: feed points of {rail} on {sorted(layers)}, expected M9 only")
        points[rail] = [(float(entry[1]), float(entry[2])) for entry in entries]
    return points


def read_widths(tech_lef):
    """Width of each routing layer, microns."""
    widths = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" " * 4):
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    if not widths:
        raise Missing(f"{tech_lef}: no routing layer with a width")
    return widths


def read_rc(rc_table, tech_lef):
    """Ohms per square of each metal and ohms per cut of each via. The
    platform's table gives kilohms per micron at the layer's width and
    kilohms per cut; a metal that it leaves out (M8, M9) takes the sheet
    resistance of the highest metal that it gives."""
    widths = read_widths(tech_lef)
    metals = {}
    vias = {}
    for line in Path(rc_table).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if not match:
            continue
        kind, name, kilohms = match[1], match[2], float(match[3])
        if kind == "layer":
            if name not in widths:
                raise Missing(f"{tech_lef} gives no width of {name}")
            metals[name] = kilohms * 1e3 * widths[name]
        else:
            vias[name] = kilohms * 1e3
    if not metals or not vias:
        raise Missing(f"{rc_table}: no layer or via resistance")
    highest = max(metals, key=lambda name: int(name[1:]))
    filled = []
    for name in sorted(widths, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        if name not in metals and name[1:].isdigit() and int(name[1:]) > int(highest[1:]):
            metals[name] = metals[highest]
            filled.append(name)
    return metals, vias, filled


def prepare(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    watts, tile_mw = read_power(arguments.top_run, arguments.tile_run)
    points = read_sources(arguments.bumps)
    metals, vias, filled = read_rc(arguments.rc, arguments.tech_lef)

    with open(out / "power.tsv", "w") as stream:
        for name, value in sorted(watts.items()):
            stream.write(f"{name}\t{value:.6e}\n")
    for rail in RAILS:
        volts = arguments.volts if rail == "VDD" else 0.0
        with open(out / f"{rail}.vsrc", "w") as stream:
            for x, y in points[rail]:
                stream.write(f"{x:.3f}, {y:.3f}, {arguments.feed_um:g}, {volts:g}\n")
    lines = ["# Written by scripts/ir_check.py prepare from the platform's RC table and technology LEF"]
    for name, ohms in sorted(metals.items()) + sorted(vias.items()):
        lines.append(f"[$tech findLayer {name}] setResistance {ohms:.6g}")
    (out / "rc.tcl").write_text("\n".join(lines) + "\n")
    total = sum(watts.values()) * 1e3
    print(f"ir check: {len(watts)} instances, {total:.2f} mW in all, each tile {tile_mw:.2f} mW; "
          f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points of {arguments.feed_um:g} um; "
          f"sheet resistance of {', '.join(filled) or 'no layer'} taken from the highest metal in the RC table")
    (out / "inputs.json").write_text(json.dumps({
        "top_run": str(arguments.top_run), "tile_run": str(arguments.tile_run), "power_mw": total,
        "tile_mw": tile_mw, "volts": arguments.volts, "feed_um": arguments.feed_um,
        "ohms_per_square": metals, "ohms_per_cut": vias, "filled": filled}, indent=1) + "\n")
    return 0


def read_limit(path):
    limits = tomllib.loads(Path(path).read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Missing(f"{path} gives no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def judge(arguments):
    directory = arguments.dir
    limit_pct = read_limit(arguments.limits)
    inputs_path = directory / "inputs.json"
    if not inputs_path.exists():
        raise Missing(f"{inputs_path} is missing: run prepare first")
    inputs = json.loads(inputs_path.read_text())
    volts = float(inputs["volts"])
    loads = read_survey(arguments.loads)
    limit_mv = limit_pct / 100 * volts * 1e3
    summary = {"limit_pct": limit_pct, "volts": volts, "power_mw": inputs["power_mw"], "rails": {}}
    lines = [f"ir check: {inputs['power_mw']:.2f} mW (each tile {inputs['tile_mw']:.2f} mW) at {volts:g} V, "
             f"limit {limit_pct} % ({limit_mv:.2f} mV), feed points of {inputs['feed_um']:g} um"]
    failures = 0
    for rail in RAILS:
        path = directory / f"{rail}.voltage.csv"
        if not path.exists():
            raise Missing(f"{path} is missing: the solver did not run")
        ideal = volts if rail == "VDD" else 0.0
        cells = []
        tiles = {}
        with open(path) as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not needed <= set(reader.fieldnames or []):
                raise Missing(f"{path} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
            for row in reader:
                name = clean(row["Instance"])
                drop = abs(float(row["Voltage"]) - ideal) * 1e3
                if name in TILES:
                    tiles[name] = max(tiles.get(name, 0.0), drop)
                elif name in loads:
                    cells.append((drop, f"{name} ({float(row['X location']):g}, {float(row['Y location']):g})"))
        missing = [tile for tile in TILES if tile not in tiles]
        if missing or not cells:
            raise Missing(f"{path}: no voltage for {missing or 'any top cell'}")
        worst_cell = max(cells, key=lambda entry: entry[0])
        rows = [(tile, tiles[tile]) for tile in TILES] + [("top cells", worst_cell[0])]
        summary["rails"][rail] = {"tiles_mv": tiles, "cell_mv": worst_cell[0], "cell": worst_cell[1]}
        for name, drop in rows:
            share = 100 * drop / 1e3 / volts
            verdict = "pass" if share <= limit_pct else "FAIL"
            failures += verdict == "FAIL"
            where = f"  {worst_cell[1]}" if name == "top cells" else ""
            lines.append(f"{rail:4}  {name:9}  {drop:7.3f} mV  {share:6.3f} %  {verdict}{where}")
    verdict = "IR CHECK FAIL" if failures else "IR CHECK PASS"
    summary["verdict"] = verdict
    lines += [f"{failures} over the limit", verdict]
    text = "\n".join(lines)
    print(text)
    (directory / "report.txt").write_text(text + "\n")
    (directory / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--top-run", type=Path, required=True, help="the top's sign-off run with its power check")
    step.add_argument("--tile-run", type=Path, required=True, help="the tile's whole sign-off run")
    step.add_argument("--bumps", type=Path, required=True, help="the top's feed points")
    step.add_argument("--rc", type=Path, required=True, help="the platform's RC table")
    step.add_argument("--tech-lef", type=Path, required=True)
    step.add_argument("--volts", type=float, required=True, help="supply of the corner of the power")
    step.add_argument("--feed-um", type=float, required=True, help="side of each feed point's square")
    step.add_argument("--out", type=Path, required=True)
    step = steps.add_parser("judge")
    step.add_argument("--dir", type=Path, required=True)
    step.add_argument("--limits", type=Path, required=True, help="the top's limits, for ir_drop_pct")
    step.add_argument("--loads", type=Path, required=True, help="a sign-off run of the top whose placement survey names the loads")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (Missing, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"IR CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

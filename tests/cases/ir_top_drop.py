#!/usr/bin/env python3
"""Writes stand-ins for the tile's and the top's sign-off runs, with a chosen top drop over one tile."""

import argparse
import json
from pathlib import Path

UNITS = 1000
IDEAL = {"VDD": 0.63, "VSS": 0.0}

# Tile array of the plan's floorplan (um)
TILE = (101.6, 126.9)
COLUMNS = (90.1, 90.1 + TILE[0] + 11.99)
ROWS = [31.3 + row * (TILE[1] + 11.34) for row in range(4)]

MASTERS = [
    "master\tkb_tile\tBLOCK\t101628\t126900", "term\thdr_valid\tSIGNAL\tINPUT\t0",
    "term\tVDD\tPOWER\tINOUT\t0", "term\tVSS\tGROUND\tINOUT\t0",
    "master\tDFFHQNx1_ASAP7_75t_R\tCORE\t1080\t270", "term\tD\tSIGNAL\tINPUT\t0",
    "term\tVDD\tPOWER\tINOUT\t0", "term\tVSS\tGROUND\tINOUT\t0",
    "master\tFILLER_ASAP7_75t_R\tCORE_SPACER\t108\t270",
    "term\tVDD\tPOWER\tINOUT\t0", "term\tVSS\tGROUND\tINOUT\t0",
]


def volts(rail, drop_mv):
    sign = -1 if rail == "VDD" else 1
    return IDEAL[rail] + sign * drop_mv / 1e3


def write_run(folder, name, power_mw, limit_pct, places):
    """places: {instance: (master, x, y, {rail: drop in mV})}. A filler counts as no load."""
    survey = list(MASTERS)
    for instance, (master, x, y, _) in places.items():
        survey.append(f"instance\t{instance}\t{master}\t1\t{int(x * UNITS)}\t{int(y * UNITS)}\t"
                      f"{int((x + 1.08) * UNITS)}\t{int((y + 0.27) * UNITS)}\tVDD\tVDD\tVSS\tVSS")
    (folder / "placement").mkdir(parents=True, exist_ok=True)
    (folder / "placement" / "survey.tsv").write_text("\n".join(survey) + "\n")

    (folder / "ir").mkdir(parents=True, exist_ok=True)
    items = []
    for rail in IDEAL:
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        worst = (0.0, "")
        for instance, (master, x, y, drops) in places.items():
            layer = "M6" if master == "kb_tile" else "M1"
            rows.append(f"{instance},{rail},{layer},{x:.4f},{y:.4f},{volts(rail, drops[rail]):.6f}")
            if not master.startswith("FILLER") and drops[rail] > worst[0]:
                worst = (drops[rail], f"{instance} ({x:g}, {y:g})")
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")
        (folder / "ir" / f"{rail}.log").write_text(f"Net              : {rail}\nSupply voltage   : {IDEAL[rail]:.2e} V\n")
        share = 100 * worst[0] / 1e3 / IDEAL["VDD"]
        items.append({"name": f"drop/{rail}", "status": "pass" if share <= limit_pct else "fail",
                      "text": f"{share:.5g} % (at most {limit_pct}), {worst[0]:.3g} mV at {worst[1]}"})

    report = {"name": name, "checks": {
        "power": {"status": "pass", "items": [
            {"name": "total", "status": "pass", "text": f"{power_mw} mW on the run test=workload, mode func, corner TT"}]},
        "ir": {"status": "fail" if any(item["status"] == "fail" for item in items) else "pass", "items": items}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="gets tile/ and top/")
    parser.add_argument("--tile", default="u_tile5")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--drop-mv", type=float, required=True, help="top's drop at that tile's pins")
    parser.add_argument("--base-mv", type=float, default=4.0, help="top's drop at every other tile's pins")
    parser.add_argument("--cells-mv", type=float, default=5.0, help="top's worst drop at its own cells")
    parser.add_argument("--tile-mv", type=float, default=2.0, help="tile's own worst drop")
    arguments = parser.parse_args()

    # Tile: a few cells, the worst at the tile's own drop
    tile = {"container1_0": ("DFFHQNx1_ASAP7_75t_R", 3.6, 64.5, {"VDD": arguments.tile_mv, "VSS": arguments.tile_mv}),
            "key_data_0": ("DFFHQNx1_ASAP7_75t_R", 95.0, 60.0, {"VDD": arguments.tile_mv / 2, "VSS": arguments.tile_mv / 2}),
            "FILLER_0_1": ("FILLER_ASAP7_75t_R", 50.0, 120.0, {"VDD": 3 * arguments.tile_mv, "VSS": 3 * arguments.tile_mv})}
    write_run(arguments.out / "tile", "kb_tile", 12.84, 0.6, tile)

    # Top: each tile instance at the middle of its outline, and the top's own cells
    top = {}
    for number in range(8):
        name = f"u_tile{number}"
        x = COLUMNS[number % 2] + TILE[0] / 2
        y = ROWS[number // 2] + TILE[1] / 2
        top[name] = ("kb_tile", x, y, {rail: arguments.drop_mv if (name, rail) == (arguments.tile, arguments.rail)
                                       else arguments.base_mv for rail in IDEAL})
    top["u_t1_0"] = ("DFFHQNx1_ASAP7_75t_R", 45.0, 300.0, {rail: arguments.cells_mv / 2 for rail in IDEAL})
    top["u_t3_0"] = ("DFFHQNx1_ASAP7_75t_R", 370.0, 300.0, {rail: arguments.cells_mv for rail in IDEAL})
    top["FILLER_0_1"] = ("FILLER_ASAP7_75t_R", 200.0, 580.0, {rail: 2 * arguments.drop_mv for rail in IDEAL})
    write_run(arguments.out / "top", "kb_top", 212.5, 1.8, top)


if __name__ == "__main__":
    main()

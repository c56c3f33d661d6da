#!/usr/bin/env python3
"""Bump map of kb_top: a picture and a reStructuredText table of V and G."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

TILES = [f"u_tile{number}" for number in range(8)]
NETS = {"VDD": "V", "VSS": "G"}
COLOURS = {"die": 0x404040, "tile": 0x2060c0, "VDD": 0xd03030, "VSS": 0x208040, "label": 0x000000}


class BadInput(Exception):
    pass


def read_bumps(path):
    bumps = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"row", "column", "net", "x_um", "y_um"}
        if not needed <= set(reader.fieldnames or []):
            raise BadInput(f"{path} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for line in reader:
            if line["net"] not in NETS:
                raise BadInput(f"{path}: bump at row {line['row']}, column {line['column']} is on {line['net']}")
            bumps.append((int(line["row"]), int(line["column"]), line["net"],
                          float(line["x_um"]), float(line["y_um"])))
    if not bumps:
        raise BadInput(f"{path} lists no bump")
    sites = [(row, column) for row, column, *_ in bumps]
    if len(set(sites)) != len(sites):
        raise BadInput(f"{path} gives a row and column twice")
    return bumps


def pad_size(path):
    """The pad's side, from the header line that the floorplan writes."""
    match = re.search(r"([0-9.]+) um pads", Path(path).read_text())
    if not match:
        raise BadInput(f"{path} states no pad size")
    return float(match[1])


def tile_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", Path(path).read_text(), re.M)
    if not match:
        raise BadInput(f"{path} states no SIZE")
    return float(match[1]), float(match[2])


def read_def(path):
    """Die area and the tile instances' places, in microns."""
    units = None
    die = None
    places = {}
    component = re.compile(r"^\s*-\s+(u_tile\d+)\s+kb_tile\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = component.match(line)
                if match:
                    places[match[1]] = (int(match[2]), int(match[3]), match[4])
    if units is None or die is None:
        raise BadInput(f"{path} has no UNITS or DIEAREA")
    missing = [tile for tile in TILES if tile not in places]
    if missing:
        raise BadInput(f"{path} does not place {', '.join(missing)}")
    die = [value / units for value in die]
    places = {name: (x / units, y / units, orient) for name, (x, y, orient) in places.items()}
    return die, places


def tile_boxes(places, size):
    boxes = {}
    for name in TILES:
        x, y, orient = places[name]
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_inside(die, boxes, bumps, pad):
    for name, box in boxes.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            raise BadInput(f"{name} lies outside the die")
    for row, column, net, x, y in bumps:
        if x - pad / 2 < die[0] or y - pad / 2 < die[1] or x + pad / 2 > die[2] or y + pad / 2 > die[3]:
            raise BadInput(f"the {net} bump at row {row}, column {column} lies outside the die")


def grid_sentence(bumps, pad):
    """Bump centres as a formula, where the bumps stand on a regular grid."""
    origin_x = min(bump[3] for bump in bumps if bump[1] == 0)
    origin_y = min(bump[4] for bump in bumps if bump[0] == 0)
    pitches = {round((x - origin_x) / column, 3) for _, column, _, x, _ in bumps if column}
    pitches |= {round((y - origin_y) / row, 3) for row, _, _, _, y in bumps if row}
    if len(pitches) != 1:
        return f"The bumps' centres are listed in the bump file; each lands on a {pad:g} um pad."
    pitch = pitches.pop()
    return (f"A bump in row r and column c is centred at x = {origin_x:g} + {pitch:g} c um and "
            f"y = {origin_y:g} + {pitch:g} r um, on a {pad:g} um pad. V is VDD and G is VSS.")


def table(bumps, pad, source):
    """North at the top, as in the picture."""
    rows = max(bump[0] for bump in bumps) + 1
    columns = max(bump[1] for bump in bumps) + 1
    grid = [["" for _ in range(columns)] for _ in range(rows)]
    for row, column, net, _, _ in bumps:
        grid[row][column] = NETS[net]
    first = max(len("row"), len(str(rows - 1)))
    widths = [len(str(column)) for column in range(columns)]
    rule = " ".join(["=" * first] + ["=" * width for width in widths])
    header = " ".join(["row".ljust(first)] + [str(column) for column in range(columns)])
    lines = [f".. Written by scripts/bump_map.py from {source}", "", rule, header, rule]
    for row in reversed(range(rows)):
        cells = [(grid[row][column] or "-").ljust(widths[column]) for column in range(columns)]
        lines.append(" ".join([str(row).ljust(first)] + cells).rstrip())
    lines += [rule, "", grid_sentence(bumps, pad)]
    return "\n".join(lines)


def add_comment(png, words):
    """A tEXt chunk after the header, so the picture says what wrote it."""
    data = png.read_bytes()
    body = b"Comment\0" + words.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    png.write_bytes(data[:header_end] + chunk + data[header_end:])


def draw(png, die, boxes, bumps, pad, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("kb_top_bumps")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}

    # Outlines, and names in the gap between bump rows nearest each tile's centre
    rows_y = sorted({bump[4] for bump in bumps})
    gaps = [(low + high) / 2 for low, high in zip(rows_y, rows_y[1:])] or rows_y
    cell.shapes(layers["die"]).insert(db.DBox(*die))
    for name, box in boxes.items():
        cell.shapes(layers["tile"]).insert(db.DBox(*box))
        label_y = min(gaps, key=lambda y: abs(y - (box[1] + box[3]) / 2))
        label = db.DText(name, db.DTrans((box[0] + box[2]) / 2, label_y))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["label"]).insert(label)

    # Pads, filled by net
    for _, _, net, x, y in bumps:
        cell.shapes(layers[net]).insert(db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))

    # Key below the die
    key_y = die[1] - 2 * pad
    for offset, net in zip((0.0, 6 * pad), NETS):
        x = die[0] + pad + offset
        cell.shapes(layers[net]).insert(db.DBox(x, key_y - pad / 2, x + pad, key_y + pad / 2))
        label = db.DText(net, db.DTrans(x + 1.5 * pad, key_y))
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["label"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0 if name in NETS else 1
        properties.width = 2 if name in ("die", "tile") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 8.0
    target = db.DBox(die[0] - margin, die[1] - 3 * pad, die[2] + margin, die[3] + margin)
    height_px = round(width_px * target.height() / target.width())
    view.save_image_with_options(str(png), width_px, height_px, 0, 2, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", type=Path, default=Path("build/kb_top/bumps.csv"), help="bump file of the top's floorplan")
    parser.add_argument("--sources", type=Path, default=Path("signoff/kb_top.bumps.toml"), help="feed points, for the pad size")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/kb_top/final.def"), help="the top's DEF, for the die and the tiles")
    parser.add_argument("--lef", type=Path, default=Path("build/kb_tile/abstract/kb_tile.lef"), help="the tile's LEF, for its size")
    parser.add_argument("--png", type=Path, help="picture to write")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--table", type=Path, help="file for the table; printed when not given")
    arguments = parser.parse_args()

    try:
        bumps = read_bumps(arguments.bumps)
        pad = pad_size(arguments.sources)
        die, places = read_def(arguments.def_file)
        boxes = tile_boxes(places, tile_size(arguments.lef))
        check_inside(die, boxes, bumps, pad)
    except (BadInput, OSError, ValueError) as error:
        print(f"bump map: {error}", file=sys.stderr)
        return 1

    text = table(bumps, pad, arguments.bumps)
    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        arguments.table.write_text(text + "\n")
    else:
        print(text)
    if arguments.png:
        arguments.png.parent.mkdir(parents=True, exist_ok=True)
        draw(arguments.png, die, boxes, bumps, pad, arguments.width)
        add_comment(arguments.png, f"Written by scripts/bump_map.py from {arguments.bumps} and {arguments.def_file}")

    counts = {net: sum(bump[2] == net for bump in bumps) for net in NETS}
    print(f"bump map: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, {pad:g} um pads, "
          f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(boxes)} tiles", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of an ECO's rerouted wires and spares used
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

from check_floorplan import read_def

COLOURS = {"M2": 0x4080ff, "M3": 0x40c040, "M4": 0xc0a020, "M5": 0xff5050, "M6": 0xb060ff, "M7": 0x40d0d0}
OUTLINE, SLICE, SPARE_GATE, SPARE_FLOP = (1000, 0), (1001, 0), (1002, 0), (1003, 0)
WIRE = 0.08


def report_list(report, title):
    lines = Path(report).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith(title + ":"):
            count = int(line.split(":")[1].split()[0])
            return [entry.split() for entry in lines[index + 1:index + 1 + count]]
    sys.exit(f"eco_picture: {report} has no list '{title}'")


def routes(definition, units, names):
    text = Path(definition).read_text()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    for block in nets.split(";\n"):
        found = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not found or found.group(1) not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = part.split()[0]
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                points.append(point)
                last = point
            segments.extend((layer, a, b) for a, b in zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the ECO'd top")
    parser.add_argument("--report", required=True, help="ECO report with the spares and rerouted nets")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice, for its size")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rerouted = {entry[0] for entry in report_list(args.report, "nets rerouted")}
    spares = report_list(args.report, "spare cells used")
    placed = read_def(args.definition)
    die = placed["die"]
    segments = routes(args.definition, placed["units"], rerouted)
    if not segments:
        sys.exit("eco_picture: no wire of a rerouted net found")

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", Path(args.slice_lef).read_text(), re.M)
    if not size:
        sys.exit(f"eco_picture: {args.slice_lef} gives no SIZE")
    slice_width, slice_height = float(size.group(1)), float(size.group(2))

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("eco")
    cell.shapes(layout.layer(*OUTLINE)).insert(kdb.DBox(*die))
    for component in placed["components"].values():
        if component["master"] != "ore_slice" or component["x"] is None:
            continue
        x, y = component["x"], component["y"]
        cell.shapes(layout.layer(*SLICE)).insert(kdb.DBox(x, y, x + slice_width, y + slice_height))
    for layer, (x0, y0), (x1, y1) in segments:
        box = kdb.DBox(min(x0, x1) - WIRE, min(y0, y1) - WIRE, max(x0, x1) + WIRE, max(y0, y1) + WIRE)
        cell.shapes(layout.layer(int(layer[1:]), 0)).insert(box)
    for name, master, x, y in spares:
        marker = SPARE_FLOP if master.startswith("SDFH") else SPARE_GATE
        cell.shapes(layout.layer(*marker)).insert(kdb.DBox(float(x), float(y), float(x) + 0.6, float(y) + 0.27))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for info in sorted((layout.get_info(i) for i in layout.layer_indexes()), key=lambda i: (i.layer, i.datatype)):
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        key = (info.layer, info.datatype)
        if key == OUTLINE:
            node.frame_color, node.fill_color, node.dither_pattern, node.width = 0xffffff, 0, 1, 2
        elif key == SLICE:
            node.frame_color, node.fill_color, node.dither_pattern, node.width = 0x808080, 0, 1, 1
        elif key in (SPARE_GATE, SPARE_FLOP):
            colour = 0xffffff if key == SPARE_GATE else 0xffff00
            node.frame_color, node.fill_color, node.dither_pattern, node.width = colour, colour, 0, 3
        else:
            node.frame_color = node.fill_color = COLOURS.get(f"M{info.layer}", 0xffffff)
            node.dither_pattern, node.width = 0, 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()

    # The window holds every rerouted wire and spare, with a margin
    xs = [x for _, a, b in segments for x in (a[0], b[0])] + [float(entry[2]) for entry in spares]
    ys = [y for _, a, b in segments for y in (a[1], b[1])] + [float(entry[3]) for entry in spares]
    window = kdb.DBox(min(xs) - 10, min(ys) - 10, max(xs) + 10, max(ys) + 10)

    # The channel is narrow, so the window is widened to a quarter of its
    # height, which shows the edges of the slices beside it
    if window.width() < window.height() / 4:
        window = window.enlarged(kdb.DVector((window.height() / 4 - window.width()) / 2, 0))
    view.zoom_box(window)
    height = round(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {args.out} ({args.width} x {height}), {len(segments)} wire segments of "
          f"{len(rerouted)} nets, {len(spares)} spares")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# layout_picture.py    Top layout picture with outlines and spare groups
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

# Metal and via layers of the kit's stream, bottom up
METALS = {"V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
COLOURS = {"V0": 0x9090ff, "M1": 0x4060c0, "M2": 0x4080ff, "M3": 0x40c040, "M4": 0xc0a020, "M5": 0xc05050,
           "M6": 0x9050c0, "M7": 0x40b0b0, "M8": 0x808080, "M9": 0xa0a0a0}
OUTLINE, MACRO, SPARE_CLK, SPARE_PCLK, PIN = (1000, 0), (1001, 0), (1002, 0), (1003, 0), (1004, 0)
# Pin shapes of signals are small. Supply pins span the straps.
PIN_AREA = 1.0


def mark(layout, cell, layer, box):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(*box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--slice-plan", required=True)
    parser.add_argument("--show", nargs="*", default=["V0"], help="layers drawn, pins aside")
    parser.add_argument("--spares", action="store_true", help="mark the spare groups")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.top_plan, args.slice_plan):
        if not Path(path).is_file():
            sys.exit(f"layout_picture: {path} is missing")
    top = json.loads(Path(args.top_plan).read_text())
    part = json.loads(Path(args.slice_plan).read_text())

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    cell = layout.top_cell()

    # Slice and SRAM outlines from the plans, the south row mirrored. The
    # SRAMs stand flush with the slice's north edge, and the first channel
    # starts at the first SRAM's east edge.
    width = part["channels"][0]["x0"] - part["macros"][0]["x"]
    for place in top["macros"]:
        x, y = place["x"], place["y"]
        mark(layout, cell, OUTLINE, (x, y, x + part["width"], y + part["height"]))
        for macro in part["macros"]:
            y0, y1 = macro["y"], part["height"]
            if place["orient"] == "MX":
                y0, y1 = part["height"] - y1, part["height"] - y0
            mark(layout, cell, MACRO, (x + macro["x"], y + y0, x + macro["x"] + width, y + y1))

    pins = kdb.Region()
    for info in [layout.get_info(i) for i in layout.layer_indexes()]:
        if info.datatype == 251:
            shapes = kdb.Region(cell.begin_shapes_rec(layout.layer(info)))
            pins += shapes.with_area(0, round(PIN_AREA / layout.dbu ** 2), False)
    cell.shapes(layout.layer(*PIN)).insert(pins.sized(round(0.5 / layout.dbu)))

    if args.spares:
        groups = [(g["x"], g["y"], g["clock"]) for g in top["spare_groups"]]
        for place in top["macros"]:
            for g in part["spare_groups"]:
                y = part["height"] - g["y"] if place["orient"] == "MX" else g["y"]
                groups.append((place["x"] + g["x"], place["y"] + y, g["clock"]))
        for x, y, clock in groups:
            mark(layout, cell, SPARE_PCLK if clock == "pclk" else SPARE_CLK, (x - 3, y - 3, x + 3, y + 3))

    # The cells' contacts and the signal pins. The rails, the routing and the
    # supply grid would cover the cells.
    shown = {METALS[name] for name in args.show}
    view.clear_layers()
    for info in sorted((layout.get_info(i) for i in layout.layer_indexes()), key=lambda i: (i.layer, i.datatype)):
        name = next((n for n, number in METALS.items() if number == info.layer), None)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        markers = (info.layer, info.datatype) in (OUTLINE, MACRO, SPARE_CLK, SPARE_PCLK, PIN)
        node.visible = markers or (name in COLOURS and info.datatype == 0 and info.layer in shown)
        if (info.layer, info.datatype) == OUTLINE:
            node.frame_color, node.fill_color, node.dither_pattern, node.width = 0xffffff, 0, 1, 2
        elif (info.layer, info.datatype) == MACRO:
            node.frame_color, node.fill_color, node.dither_pattern, node.width = 0xffff00, 0x606000, 2, 1
        elif (info.layer, info.datatype) == PIN:
            node.frame_color, node.fill_color, node.dither_pattern, node.width = 0x00e0ff, 0x00e0ff, 0, 1
        elif (info.layer, info.datatype) in (SPARE_CLK, SPARE_PCLK):
            colour = 0xff2020 if (info.layer, info.datatype) == SPARE_CLK else 0x20ff20
            node.frame_color, node.fill_color, node.dither_pattern, node.width = colour, colour, 0, 2
        elif name in COLOURS:
            node.frame_color = node.fill_color = COLOURS[name]
            node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())

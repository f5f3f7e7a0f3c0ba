#!/usr/bin/env python3
# ============================================================================
# layer_xor.py    Metal and via layers that differ between two streams
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

# Metal and via layers of the kit's stream, bottom up
LAYERS = {"V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def merged(layout, name):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return None
    region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="stream of the start layout")
    parser.add_argument("--after", required=True, help="stream of the changed layout")
    parser.add_argument("--frozen", nargs="+", required=True, choices=list(LAYERS), help="layers that must not change")
    parser.add_argument("--layers", nargs="+", choices=list(LAYERS), help="layers compared, by default all")
    args = parser.parse_args()

    compared = args.layers or list(LAYERS)
    unseen = [name for name in args.frozen if name not in compared]
    if unseen:
        print(f"FAIL layers: frozen layers not compared: {' '.join(unseen)}")
        return 1

    layouts = []
    for path in (args.before, args.after):
        if not Path(path).is_file():
            print(f"FAIL layers: {path} is missing")
            return 1
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)

    changed = []
    absent = []
    for name in compared:
        before, after = merged(layouts[0], name), merged(layouts[1], name)
        if before is None and after is None:
            print(f"  {name:3} in neither stream")
            absent.append(name)
            continue
        difference = (before or kdb.Region()) ^ (after or kdb.Region())
        area = difference.area() * layouts[0].dbu ** 2
        print(f"  {name:3} {difference.count():6} shapes differ, {area:10.4f} um2")
        if not difference.is_empty():
            changed.append(name)

    missing = [name for name in args.frozen if name in absent]
    if missing:
        print(f"FAIL layers: frozen layers in neither stream: {' '.join(missing)}")
        return 1
    broken = [name for name in args.frozen if name in changed]
    if broken:
        print(f"FAIL layers: frozen layers changed: {' '.join(broken)}; changed: {' '.join(changed)}")
        return 1
    print(f"PASS layers: changed {' '.join(changed) or 'none'}; unchanged {' '.join(n for n in compared if n not in changed and n not in absent)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

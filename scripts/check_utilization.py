#!/usr/bin/env python3
# ============================================================================
# check_utilization.py    Slice utilization and top channel widths
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_common import Check, Unmet, design
from check_floorplan import core_of, read_def, union_area

# The slice width steps by 0.432 um, 0.8% of the free core, so the nearest
# step is within 0.4 points of the target. The growth estimate from the
# netlist to routing erred by 0.5 points in R09. One point holds both.
TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0
HALO_LIMIT = 2.0
CHANNEL_LIMIT = 12.0
FILL = re.compile(r"^(FILLER|DECAP)")


def spare_pattern(check, path):
    text = Path(check.need(path, "spare pattern")).read_text()
    match = re.search(r"^set\s+spare_pattern\s+\{(.+)\}\s*$", text, re.M)
    if match is None:
        raise Unmet(f"{path} sets no spare_pattern")
    return re.compile(match.group(1))


def layout(check, path, what):
    try:
        return read_def(check.need(path, what))
    except (ValueError, AttributeError) as error:
        raise Unmet(f"{path}: {error}")


def boxes_of(placed, masters):
    boxes = []
    for name, comp in placed["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            raise Unmet(f"no LEF for {comp['master']} ({name})")
        if master.kind != "BLOCK":
            continue
        if comp["x"] is None:
            raise Unmet(f"macro {name} is not placed")
        turned = comp["orient"] in ("E", "W", "FE", "FW")
        width, height = (master.height, master.width) if turned else (master.width, master.height)
        boxes.append((name, comp["x"], comp["y"], comp["x"] + width, comp["y"] + height))
    return boxes


def slice_utilization(check, path, masters, sites, halo, spare):
    placed = layout(check, path, "slice DEF")
    try:
        core = core_of(placed, sites)
    except ValueError as error:
        raise Unmet(f"{path}: {error}")

    cells = 0.0
    count = 0
    spares = 0.0
    for name, comp in placed["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            raise Unmet(f"no LEF for {comp['master']} ({name})")
        if master.kind == "CORE" and not FILL.match(comp["master"]):
            cells += master.area
            count += 1
            if spare.match(name):
                spares += master.area
    macros = boxes_of(placed, masters)
    kept_out = [(max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
                for _, x0, y0, x1, y1 in macros]
    kept_out = [r for r in kept_out if r[0] < r[2] and r[1] < r[3]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept_out)
    if free <= 0:
        raise Unmet(f"{path}: the macros cover the whole core")
    value = 100.0 * cells / free
    check.figures.update({"slice_utilization_pct": round(value, 2), "slice_cell_area_um2": round(cells, 2),
                          "slice_free_core_um2": round(free, 2), "slice_cells": count, "slice_macros": len(macros),
                          "macro_halo_um": halo, "slice_spare_area_um2": round(spares, 2),
                          "slice_spare_pct": round(100.0 * spares / free, 2)})
    print(f"  slice  {count} cells of {cells:.1f} um2 over {free:.1f} um2 of core free of {len(macros)} macros "
          f"and their {halo} um halos: {value:.2f}%, of which the spares {100.0 * spares / free:.2f} points")
    if abs(value - TARGET_PCT) > TOLERANCE_PCT:
        check.miss(f"slice utilization is {value:.2f}%, outside {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.0f} points")
    return f"slice {value:.1f}% ({Path(path).name})"


def top_channels(check, path, masters):
    placed = layout(check, path, "top DEF")
    slices = boxes_of(placed, masters)
    if len(slices) != 8:
        raise Unmet(f"{path} has {len(slices)} slices placed, not 8")
    x0, y0, x1, y1 = placed["die"]
    rows = {}
    for box in slices:
        rows.setdefault(round(box[2], 3), []).append(box)
    if len(rows) != 2:
        raise Unmet(f"{path}: the slices stand in {len(rows)} rows, not 2")
    south, north = (sorted(rows[key], key=lambda b: b[1]) for key in sorted(rows))
    channels = {"north margin": y1 - max(b[4] for b in north), "south margin": min(b[2] for b in south) - y0}
    for label, row in (("north", north), ("south", south)):
        channels[f"{label} west margin"] = row[0][1] - x0
        channels[f"{label} east margin"] = x1 - row[-1][3]
        for left, right in zip(row, row[1:]):
            channels[f"between {left[0]} and {right[0]}"] = right[1] - left[3]
    spine = min(b[2] for b in north) - max(b[4] for b in south)
    check.figures["top_spine_um"] = round(spine, 3)
    widest = max(channels.values())
    check.figures["top_widest_channel_um"] = round(widest, 3)
    for name, width in channels.items():
        key = re.sub(r"\W+", "_", name)
        check.figures[f"top_channel_{key}_um"] = round(width, 3)
        if width < -1e-6:
            check.miss(f"top: {name} is negative ({width:.3f} um), the slices overlap")
        elif width > CHANNEL_LIMIT + 1e-6:
            check.miss(f"top: {name} is {width:.3f} um wide, over {CHANNEL_LIMIT:.0f} um")
    print("  top    " + ", ".join(f"{name} {width:.3f}" for name, width in channels.items() if width > 1e-6)
          + f" um; spine {spine:.3f} um")
    return f"top widest channel {widest:.2f} um ({Path(path).name})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--area-tcl", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    def body(check):
        for path in args.lef:
            check.need(path, f"LEF {Path(path).name}")
        masters, sites = design.read_lef(args.lef)
        halo = design.read_settings(check.need(args.slice_settings, "slice settings")).get("macro_halo")
        if halo is None:
            raise Unmet("the slice settings give no macro_halo")
        if halo > HALO_LIMIT:
            check.miss(f"the slice's macro halo is {halo} um, over {HALO_LIMIT} um")
        parts = [slice_utilization(check, args.slice_def, masters, sites, halo,
                                   spare_pattern(check, args.area_tcl)),
                 top_channels(check, args.top_def, masters)]
        check.summary = ", ".join(parts) + f" (slice {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.0f}, channels at most " \
                                           f"{CHANNEL_LIMIT:.0f} um)"
        for path in (args.slice_def, args.top_def):
            if Path(path).name != "final.def":
                check.note(f"{path} is judged, not a final DEF")

    return Check("utilization", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# count_cells.py    Cell counts of a netlist, and their comparison
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import design  # noqa: E402


def count(netlist_path, top, lefs):
    masters, _ = design.read_lef(lefs)
    netlist = design.read_netlist(netlist_path, top)
    figures = {"netlist": str(netlist_path), "cells": 0, "registers": 0, "clock_gates": 0,
               "macros": 0, "cell_area_um2": 0.0, "slvt": 0}
    for inst in netlist.instances:
        master = masters.get(inst.master)
        if master is None:
            sys.exit(f"count_cells: {inst.master} of {inst.name} has no LEF")
        if master.kind == "BLOCK":
            figures["macros"] += 1
            continue
        if master.kind != "CORE":
            continue
        figures["cells"] += 1
        figures["cell_area_um2"] += master.area
        if re.match(r"(DFF|SDF)", inst.master):
            figures["registers"] += 1
        if inst.master.startswith("ICG"):
            figures["clock_gates"] += 1
        if inst.master.endswith("_SL"):
            figures["slvt"] += 1
    figures["cell_area_um2"] = round(figures["cell_area_um2"], 1)
    figures["slvt_share"] = round(figures["slvt"] / max(figures["cells"], 1), 4)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--json")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--target", type=int)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if not args.compare:
        figures = count(args.netlist, args.top, args.lef)
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
        print(f"{args.top}: {figures['cells']} cells, {figures['registers']} registers, "
              f"{figures['clock_gates']} clock gates, {figures['macros']} macros, "
              f"{figures['cell_area_um2']} um2, SLVT {100 * figures['slvt_share']:.1f}%")
        return

    rows = []
    for name in args.files:
        figures = json.loads(Path(name).read_text())
        depth = re.search(r"depth_(\d+)", name).group(1)
        rows.append((int(depth), figures))
    nearest = min(rows, key=lambda row: abs(row[1]["cells"] - args.target))[0]
    print(f"{'STAGE_DEPTH':>11}  {'cells':>7}  {'registers':>9}  {'area um2':>9}  {'to target':>9}")
    for depth, figures in rows:
        mark = "  nearest" if depth == nearest else ""
        print(f"{depth:>11}  {figures['cells']:>7}  {figures['registers']:>9}  {figures['cell_area_um2']:>9}"
              f"  {figures['cells'] - args.target:>+9}{mark}")


if __name__ == "__main__":
    main()

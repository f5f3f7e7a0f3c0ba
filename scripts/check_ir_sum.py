#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py    Slice plus top IR drop against the block limit
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_common import Check, Unmet

LIMIT_PCT = 3.0
SCALE = 1.25
HOT_SPOTS = 10
ITEM = re.compile(r"^\s*([-+\d.eE]+)\s*%")
WHERE = re.compile(r"([-+\d.eE]+)\s*mV")


def level_drops(check, path, level):
    report = json.loads(check.need(path, f"{level} sign-off report").read_text())
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Unmet(f"{path} has no ir check; the run left it out")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[5:]
        text = item.get("text", "")
        share, volts = ITEM.match(text), WHERE.search(text)
        if share is None:
            raise Unmet(f"{level} {name}: no drop in '{text}'")
        drops[net] = {"pct": float(share.group(1)), "mv": float(volts.group(1)) if volts else None,
                      "status": item.get("status")}
    if not drops:
        raise Unmet(f"{path}: the ir check gave no drop per rail ({ir.get('status')})")
    return drops


def hot_spots(check, folder, net, supply):
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = Path(folder) / "ir" / f"{stem}.voltage.csv"
    check.need(path, f"voltages of {net} in {Path(folder).name}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Unmet(f"{path} is empty")
    try:
        volts = [float(row["Voltage"]) for row in rows]
    except (KeyError, ValueError):
        raise Unmet(f"{path}: no Voltage column")
    # A supply rail sags below the supply, a ground rail rises above 0.
    ideal = supply if max(volts) > supply / 2 else 0.0
    ranked = sorted(rows, key=lambda row: -abs(float(row["Voltage"]) - ideal))[:HOT_SPOTS]
    spots = []
    for row in ranked:
        spots.append({"drop_mv": 1e3 * abs(float(row["Voltage"]) - ideal), "x": row.get("X location", "?"),
                      "y": row.get("Y location", "?"), "layer": row.get("Layer", "?"),
                      "instance": row.get("Instance", "?").replace("\\", "")})
    return spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--hot-spots", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner in volts")
    parser.add_argument("--grade", required=True, help="speed grade of both sign-off runs")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    def body(check):
        levels = {"slice": args.slice_report, "top": args.top_report}
        drops = {level: level_drops(check, path, level) for level, path in levels.items()}
        rails = sorted(set(drops["slice"]) | set(drops["top"]))
        lines = []
        parts = []
        for rail in rails:
            missing = [level for level in levels if rail not in drops[level]]
            if missing:
                raise Unmet(f"rail {rail} has no drop at the {' and '.join(missing)} level")
            total = SCALE * (drops["slice"][rail]["pct"] + drops["top"][rail]["pct"])
            check.figures[f"{rail}_slice_pct"] = drops["slice"][rail]["pct"]
            check.figures[f"{rail}_top_pct"] = drops["top"][rail]["pct"]
            check.figures[f"{rail}_sum_scaled_pct"] = round(total, 4)
            parts.append(f"{rail} {total:.2f}%")
            print(f"  {rail:4} slice {drops['slice'][rail]['pct']:.3f}% + top {drops['top'][rail]['pct']:.3f}% "
                  f"at virus power, {total:.3f}% at {SCALE} times")
            if total > LIMIT_PCT:
                check.miss(f"{rail}: {SCALE} x ({drops['slice'][rail]['pct']:.3f}% + {drops['top'][rail]['pct']:.3f}%)"
                           f" = {total:.3f}%, over {LIMIT_PCT}%")
            for level, path in levels.items():
                spots = hot_spots(check, Path(path).parent, rail, args.supply)
                lines.append(f"{level} {rail}, drop {drops[level][rail]['pct']:.3f}% at virus power")
                lines.append(f"  {'rank':>4}  {'mV':>8}  {'x um':>10}  {'y um':>10}  {'layer':6}  instance")
                for rank, spot in enumerate(spots, 1):
                    lines.append(f"  {rank:>4}  {spot['drop_mv']:8.3f}  {spot['x']:>10}  {spot['y']:>10}  "
                                 f"{spot['layer']:6}  {spot['instance']}")
                if any(spot["layer"] == "?" for spot in spots):
                    check.note(f"{level} {rail}: the voltage file gives no layer")
                lines.append("")
        Path(args.hot_spots).parent.mkdir(parents=True, exist_ok=True)
        Path(args.hot_spots).write_text("\n".join(lines) + "\n")
        check.summary = f"{', '.join(parts)} at {SCALE} times {args.grade} virus power, slice plus top " \
                        f"(at most {LIMIT_PCT}%); hot spots in {args.hot_spots}"

    return Check(f"ir-sum-{args.grade}", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

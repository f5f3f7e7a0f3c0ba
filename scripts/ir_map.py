#!/usr/bin/env python3
# ============================================================================
# ir_map.py    IR drop map picture from a sign-off voltage table
# ============================================================================

import argparse
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net, 0 for ground")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale-mv", type=float, help="drop shown as full red; default the worst")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin")
    parser.add_argument("--blocks", help="instances drawn as squares of five bins, such as hardened blocks")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = [[0.0] * columns for _ in range(rows)]
    count = 0
    peak = (0.0, 0.0, 0.0)
    with open(args.voltages, newline="") as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            drop = abs(args.supply - float(record["Voltage"])) * 1000.0
            column = min(max(int(x / args.bin), 0), columns - 1)
            row = min(max(int(y / args.bin), 0), rows - 1)
            reach = 2 if args.blocks and re.match(args.blocks, record["Instance"]) else 0
            for r in range(max(row - reach, 0), min(row + reach, rows - 1) + 1):
                for c in range(max(column - reach, 0), min(column + reach, columns - 1) + 1):
                    worst[r][c] = max(worst[r][c], drop)
            if drop > peak[0]:
                peak = (drop, x, y)
            count += 1
    if not count:
        sys.exit(f"ir_map: no voltages in {args.voltages}")

    scale = args.scale_mv or peak[0] or 1.0
    lines = []
    for row in reversed(range(rows)):
        pixels = []
        for column in range(columns):
            pixels.extend(colour(min(worst[row][column] / scale, 1.0)))
        line = bytes(value for value in pixels)
        lines.append(line)
    header = f"P6 {columns} {rows} 255\n".encode()
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        raw.write_bytes(header + b"".join(lines))
        percent = 100 * args.pixels
        subprocess.run(["convert", str(raw), "-scale", f"{percent}%", args.out], check=True)
    print(f"ir_map: {count} points, worst {peak[0]:.2f} mV at ({peak[1]:.1f}, {peak[2]:.1f}), "
          f"full red at {scale:.2f} mV, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

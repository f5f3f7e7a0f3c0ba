#!/usr/bin/env python3
# ============================================================================
# bumps.py    Supply bump pattern and its feed points
# ============================================================================

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import design  # noqa: E402

NETS = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

def pattern(width, height, settings):
    """Bumps on a square lattice of the bump pitch, centred on the die.

    Every pad lies wholly inside the die, and the nets alternate along rows
    and columns, so each bump's four neighbours are of the other net.
    """
    step = settings["bump_pitch"]
    reach = settings["bump_pad"] / 2 + settings["bump_edge"]

    def axis(length):
        count = math.floor((length - 2 * reach) / step + 1e-9) + 1
        start = (length - (count - 1) * step) / 2
        return [round(start + index * step, 3) for index in range(count)]

    columns = axis(width)
    rows = axis(height)
    bumps = []
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            bumps.append({"net": NETS[(i + j) % 2], "x": x, "y": y})
    return bumps, (columns[0], rows[0])


def strap_phase(origin, settings):
    """Centre of the first VDD strap on M8 or M9 along one axis.

    Straps of each net repeat at strap_top_pitch, the two nets half a pitch
    apart. The VDD straps stand a quarter pitch below a bump's centre, so
    that two straps of each net lie wholly under every pad, whichever net
    the pad carries. The bump pitch must be a whole number of strap
    pitches.
    """
    pitch = settings["strap_top_pitch"]
    if abs(settings["bump_pitch"] / pitch - round(settings["bump_pitch"] / pitch)) > 1e-9:
        sys.exit(f"bumps: bump pitch {settings['bump_pitch']} is not a multiple of the strap pitch {pitch}")
    phase = (origin - pitch / 4) % pitch
    while phase < settings["strap_top_width"] / 2:
        phase += pitch
    return round(phase, 4)


def feed_points(bumps, phases, settings):
    """Points on each M9 strap of the bump's net that lies under its pad."""
    half = settings["bump_pad"] / 2
    pitch = settings["strap_top_pitch"]
    strap = settings["strap_top_width"]
    step = settings["bump_feed_step"]
    count = int(round(2 * half / step))
    offsets = [-half + step * (k + 0.5) for k in range(count)]
    sources = {net: [] for net in NETS}
    for bump in bumps:
        first = phases[0] + (pitch / 2 if bump["net"] == "VSS" else 0.0)
        low = math.ceil((bump["x"] - half + strap / 2 - first) / pitch - 1e-9)
        high = math.floor((bump["x"] + half - strap / 2 - first) / pitch + 1e-9)
        if high < low:
            sys.exit(f"bumps: no {bump['net']} strap lies under the pad at ({bump['x']}, {bump['y']})")
        for index in range(low, high + 1):
            x = round(first + index * pitch, 3)
            for offset in offsets:
                sources[bump["net"]].append([settings["bump_layer"], x, round(bump["y"] + offset, 3)])
    return sources


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_tcl(path, bumps, phases, sources):
    lines = ["# Written by bumps.py from the floorplan and the settings",
             f"set strap_phase_x {phases[0]}", f"set strap_phase_y {phases[1]}", "set bump_list {"]
    lines += [f"    {{{bump['net']} {bump['x']} {bump['y']}}}" for bump in bumps]
    lines += ["}", "set feed_points {"]
    lines += [f"    {{{net} {x} {y}}}" for net in NETS for _, x, y in sources[net]]
    lines += ["}"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_sources(path, sources):
    lines = ["[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in sources[net]]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_vsrc(stem, bumps, settings, volts):
    for net in NETS:
        lines = [f"{bump['x']}, {bump['y']}, {settings['bump_pad']}, {volts if net == 'VDD' else 0.0}"
                 for bump in bumps if bump["net"] == net]
        Path(f"{stem}_{net}.vsrc").write_text("\n".join(lines) + "\n")


def check(toml_path, sources):
    """The sign-off configuration must carry exactly these feed points."""
    with open(toml_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    given = power.get("sources", {})
    stale = []
    for net in NETS:
        expected = [[layer, round(x, 3), round(y, 3)] for layer, x, y in sources[net]]
        found = [[layer, round(x, 3), round(y, 3)] for layer, x, y in given.get(net, [])]
        if expected != found:
            stale.append(f"{net} ({len(found)} points, expected {len(expected)})")
    return stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="floorplan JSON with the die size")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--sources", required=True, help="[power] table for sign-off")
    parser.add_argument("--vsrc", required=True, help="stem of the source files for the flow's own analysis")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--check", help="sign-off configuration whose [power] sources must match")
    args = parser.parse_args()

    settings = design.read_settings(args.settings)
    plan = json.loads(Path(args.plan).read_text())
    bumps, origin = pattern(plan["width"], plan["height"], settings)
    phases = (strap_phase(origin[0], settings), strap_phase(origin[1], settings))
    sources = feed_points(bumps, phases, settings)

    Path(args.json).write_text(json.dumps({"pitch": settings["bump_pitch"], "pad": settings["bump_pad"],
                                           "bumps": bumps}, indent=1) + "\n")
    write_tcl(args.tcl, bumps, phases, sources)
    write_sources(args.sources, sources)
    write_vsrc(args.vsrc, bumps, settings, args.volts)
    counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in NETS}
    print(f"bumps: {counts['VDD']} VDD, {counts['VSS']} VSS at {settings['bump_pitch']} um, "
          f"{sum(len(points) for points in sources.values())} feed points")

    if args.check:
        stale = check(args.check, sources)
        if stale:
            print(f"bumps: the [power] sources of {args.check} differ for {', '.join(stale)}; "
                  f"replace them with {args.sources}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

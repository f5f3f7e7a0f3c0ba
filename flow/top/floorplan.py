#!/usr/bin/env python3
# ============================================================================
# floorplan.py    Top outline, slice rows, spine and pins
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import design  # noqa: E402

HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_DEPTH = 0.288


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def scan_target(name, slices, placements, lefs, settings, die_width):
    """Where along the south edge a scan pin would be nearest its chain.

    A slice's chains sit at its own scan pins. The top's clk chains take the
    spine in thirds from west to east, and the pclk chain and the enable sit
    at the channel mouth with the APB logic.
    """
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    per_slice = settings["scan_block_chains"]
    if match and int(match.group(2)) < per_slice * len(slices):
        index = int(match.group(2))
        inst = slices[index // per_slice]
        place = next(m for m in placements if m["name"] == inst.name)
        return place["x"] + lef_pin_x(lefs, inst.master, f"scan_{match.group(1)}[{index % per_slice}]")
    chains = settings["scan_chains_clk"]
    chains = [int(c) for c in (chains.split() if isinstance(chains, str) else chains)]
    if match and int(match.group(2)) in chains:
        third = chains.index(int(match.group(2)))
        return die_width * (2 * third + 1) / (2 * len(chains))
    return die_width / 2


LEF_TEXT = {}


def lef_pin_x(lefs, master, pin):
    """Centre in x of a block pin's first shape, from its LEF."""
    for path in lefs:
        text = LEF_TEXT.setdefault(path, Path(path).read_text())
        body = re.search(rf"^MACRO\s+{re.escape(master)}\b(.*?)^END\s+{re.escape(master)}", text, re.S | re.M)
        if not body:
            continue
        shape = re.search(rf"PIN\s+{re.escape(pin)}\s.*?RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", body.group(1), re.S)
        if shape:
            return (float(shape.group(1)) + float(shape.group(2))) / 2
    sys.exit(f"floorplan: no shape for {master}/{pin} in the LEF files")


def place_near(names, targets, start, end, holes, pitch, layer, edge):
    """Pins in the order of their targets, each as near its own as the pitch
    allows, within [start, end] and outside the holes."""
    segments = []
    left = start
    for low, high in sorted(holes):
        if high <= left or low >= end:
            continue
        if low > left:
            segments.append((left, low))
        left = max(left, high)
    if left < end:
        segments.append((left, end))

    def squeeze(x):
        return sum(min(max(x - a, 0.0), b - a) for a, b in segments)

    def expand(u):
        for a, b in segments:
            if u <= b - a:
                return a + u
            u -= b - a
        return segments[-1][1]

    length = sum(b - a for a, b in segments)
    order = sorted(names, key=lambda name: targets[name])
    if (len(order) - 1) * pitch > length:
        sys.exit(f"floorplan: {len(order)} pins do not fit at {pitch} um on the {edge} edge")
    places = [squeeze(targets[name]) for name in order]
    for k in range(1, len(places)):
        places[k] = max(places[k], places[k - 1] + pitch)
    places[-1] = min(places[-1], length)
    for k in range(len(places) - 2, -1, -1):
        places[k] = min(places[k], places[k + 1] - pitch)
    return [{"name": name, "edge": edge, "layer": layer, "along": on_track(expand(u), layer)}
            for name, u in zip(order, places)]


def spread(names, start, end, layers, edge):
    """Pins evenly over [start, end], alternating over the layers given."""
    if not names:
        return []
    pitch = (end - start) / max(len(names) - 1, 1)
    smallest = min(TRACKS[layer][1] for layer in layers) * 2 / len(layers)
    if pitch < smallest:
        sys.exit(f"floorplan: {len(names)} pins do not fit in {end - start:.1f} um on the {edge} edge")
    pins = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        pins.append({"name": name, "edge": edge, "layer": layer, "along": on_track(start + index * pitch, layer)})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = design.read_settings(args.settings)
    settings.update(design.read_settings(args.spares))
    masters, _ = design.read_lef(args.lef)
    netlist = design.read_netlist(args.netlist, args.top)

    # ------------------------------------------------------------------------
    # Slices by index
    # ------------------------------------------------------------------------

    slices = {}
    for inst in netlist.by_master(masters, "BLOCK"):
        match = re.fullmatch(settings["slice_pattern"], inst.name)
        if match:
            slices[int(match.group(1))] = inst
    if sorted(slices) != list(range(8)):
        sys.exit(f"floorplan: expected slices 0 to 7, found {sorted(slices)}")
    block = masters[slices[0].master]
    width, height = block.width, block.height

    # ------------------------------------------------------------------------
    # Outline: west margin, four columns with one channel, two rows and spine
    # ------------------------------------------------------------------------

    spine = up(settings["spine_signals"] / settings["spine_tracks_um"], HEIGHT_STEP)
    margin = down(settings["west_margin"], WIDTH_STEP)
    channel = down(settings["column_channel"], WIDTH_STEP)
    columns = []
    x = margin
    for column in range(4):
        columns.append(x)
        x += width + (channel if column == settings["channel_column"] else 0.0)
    die_width = up(x, WIDTH_STEP)
    die_height = round(2 * height + spine, 4)
    spine_bottom = height
    spine_top = round(height + spine, 4)

    # North row: slices 0 to 3 as drawn, pins on their south edge. South row:
    # slices 4 to 7 mirrored about the x axis, pins on their north edge.
    placements = []
    for index, inst in sorted(slices.items()):
        north = index < 4
        placements.append({"name": inst.name, "master": inst.master, "orient": "R0" if north else "MX",
                           "x": round(columns[index % 4], 4), "y": spine_top if north else 0.0})

    mouth = (round(columns[settings["channel_column"]] + width, 4), columns[settings["channel_column"] + 1])

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def bits(patterns):
        names = []
        for pattern in patterns:
            found = [port for port in netlist.ports if re.fullmatch(pattern, port)]
            if not found:
                sys.exit(f"floorplan: no port matches {pattern}")
            for port in found:
                names.extend(netlist.ports[port][1])
        return names

    fields = ["valid", "ready", "first", "last", "queue", "seq", "dest", "event"]
    completion = bits([rf"cmp{n}_{field}" for n in range(4) for field in fields])
    release = bits([rf"rel{n}_{field}" for n in range(4) for field in ["valid", "ready", "dest", "event"]])
    south = bits([r"seq_req_valid", r"seq_req_ready", r"seq_req_queue", r"seq_gnt_valid", r"seq_gnt_ready",
                  r"seq_gnt_num", r"pclk", r"presetn", r"apb_psel", r"apb_penable", r"apb_pwrite",
                  r"apb_paddr", r"apb_pwdata", r"apb_prdata", r"apb_pready", r"apb_pslverr"])
    corner = bits([r"clk", r"rst_n"])
    scan = bits([r"scan_en", r"scan_in", r"scan_out"])

    edge_margin = settings["pin_margin"]
    layers = settings["side_layers"]
    pins = []
    pins += spread(completion, spine_bottom + edge_margin, spine_top - edge_margin, layers, "west")
    pins += spread(release, spine_bottom + edge_margin, spine_top - edge_margin, layers, "east")
    pins += spread(south, mouth[0] + edge_margin, mouth[1] - edge_margin, [settings["south_layer"]], "south")
    pins += spread(corner, edge_margin, margin - edge_margin, [settings["south_layer"]], "south")

    # Scan pins run under slices 5 and 6, clear of the channel mouth, each as
    # near its chain as the pitch allows. Their routes climb over the south
    # slices on M7, and the budget of a functional-mode scan path is short.
    # A pin under an M7 strap could only leave on M6, which the slice
    # blocks, so the straps, every half strap pitch, are kept clear.
    targets = {name: scan_target(name, slices, placements, args.lef, settings, die_width) for name in scan}
    step = settings["strap_m7_pitch"] / 2
    clear = settings["strap_m7_width"] / 2 + settings["scan_strap_gap"]
    holes = [(mouth[0] - edge_margin, mouth[1] + edge_margin)]
    holes += [(k * step - clear, k * step + clear) for k in range(int(die_width / step) + 2)]
    pins += place_near(scan, targets, columns[1] + edge_margin, columns[2] + width - edge_margin, holes,
                       settings["scan_pin_pitch"], settings["scan_layer"], "south")

    placed = {pin["name"] for pin in pins}
    missing = [bit for _, names in netlist.ports.values() for bit in names if bit not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing[:8]}")
    # Pin shapes are centred on their location, so each stands half its depth
    # inside the die edge.
    inset = PIN_DEPTH / 2
    for pin in pins:
        pin["x"] = {"west": inset, "east": round(die_width - inset, 4)}.get(pin["edge"], pin["along"])
        pin["y"] = pin["along"] if pin["edge"] in ("west", "east") else inset

    # ------------------------------------------------------------------------
    # Spare groups
    # ------------------------------------------------------------------------

    # A lattice over the spine, and in the channel below it a stack of groups
    # for the two register blocks, whose cells mix there, with clk and pclk
    # groups in turn. The channel's south end, with the APB pins and the
    # reset synchronizers, gets a lattice on pclk.
    reach = settings["spare_reach"]
    spine_box = (0.0, spine_bottom, die_width, spine_top)
    groups = [(x, y, "clk") for x, y in design.spare_lattice(spine_box, reach)]
    centre = round((mouth[0] + mouth[1]) / 2, 3)
    clocks = settings["spare_blocks"]
    y = spine_bottom
    for index in range(settings["spare_block_groups"] * len(clocks)):
        y -= settings["spare_block_pitch"]
        groups.append((centre, round(y + settings["spare_block_pitch"] / 2, 3), clocks[index % len(clocks)]))
    channel_box = (mouth[0], 0.0, mouth[1], y)
    groups += [(x, y, clocks[-1]) for x, y in design.spare_lattice(channel_box, reach)]
    spares = [{"name": f"spare_{index:02d}", "x": x, "y": y, "clock": clock}
              for index, (x, y, clock) in enumerate(groups)]

    plan = {"design": args.top, "width": die_width, "height": die_height, "halo": settings["macro_halo"],
            "spine_bottom": spine_bottom, "spine_top": spine_top, "spine_height": spine,
            "west_margin": margin, "column_channel": channel, "channel_mouth": list(mouth),
            "core_south": settings["core_south"], "core_north": settings["core_north"],
            "macros": placements, "pins": pins, "spare_groups": spares}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    lines = [
        "# Written by floorplan.py from the netlist and the settings",
        f"set die_width  {die_width}",
        f"set die_height {die_height}",
        f"set core_south {settings['core_south']}",
        f"set core_north {settings['core_north']}",
        f"set macro_halo {settings['macro_halo']}",
        f"set spine_box  {{0 {spine_bottom} {die_width} {spine_top}}}",
        "set macro_places {",
    ]
    lines += [f"    {{{{{m['name']}}} {m['x']} {m['y']} {m['orient']}}}" for m in placements]
    lines += ["}", "set spare_groups {"]
    lines += [f"    {{{g['name']} {g['x']} {g['y']} {g['clock']}}}" for g in spares]
    lines += ["}", "set pin_places {"]
    lines += [f"    {{{{{p['name']}}} {p['layer']} {p['edge']} {p['x']} {p['y']}}}" for p in pins]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"floorplan: {die_width} x {die_height} um (aspect {die_width / die_height:.2f}), spine {spine} um, "
          f"west margin {margin} um, channel {channel} um, {len(pins)} pins, {len(spares)} spare groups")


if __name__ == "__main__":
    main()

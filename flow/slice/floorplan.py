#!/usr/bin/env python3
# ============================================================================
# floorplan.py    Slice outline, macro row and pin order
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import design  # noqa: E402

# Rows are 0.27 um and the macros' M4 pins sit on a 0.048 um track grid, so
# heights step by 2.16 um. Widths step by 0.432 um, a whole number of sites
# and of M5 tracks.
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432
SITE_WIDTH = 0.054
# Pin shapes are centred on their place, so each stands half its depth
# inside the die edge.
PIN_DEPTH = 0.288


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap(value, step):
    return round(round(value / step) * step, 4)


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
    # Macros by role
    # ------------------------------------------------------------------------

    macros = netlist.by_master(masters, "BLOCK")
    banks = {}
    pools = []
    for inst in macros:
        bank = re.search(settings["bank_pattern"], inst.name)
        if bank:
            banks[int(bank.group(1))] = inst
        elif re.search(settings["pool_pattern"], inst.name):
            pools.append(inst)
    if sorted(banks) != [0, 1, 2, 3] or len(pools) != 1 or len(macros) != 5:
        sys.exit(f"floorplan: expected banks 0 to 3 and one pool, found {[m.name for m in macros]}")
    pool = pools[0]
    macro_width = masters[pool.master].width
    macro_height = masters[pool.master].height

    # ------------------------------------------------------------------------
    # Standard-cell area after scan and repair
    # ------------------------------------------------------------------------

    cells = [inst for inst in netlist.instances if masters[inst.master].kind == "CORE"]
    area = sum(masters[inst.master].area for inst in cells)
    scan_growth = 0.0
    for inst in cells:
        flop = re.fullmatch(r"DFFHQNx(\d)_(ASAP7_75t_\w+)", inst.master)
        if flop:
            twin = f"SDFHx{flop.group(1)}_{flop.group(2)}"
            scan_growth += masters[twin].area - masters[inst.master].area
    placed_area = (area + scan_growth) * settings["buffer_growth"]

    # ------------------------------------------------------------------------
    # Channels sized by the cells on each macro's pins
    # ------------------------------------------------------------------------

    halo = settings["macro_halo"]
    density = settings["channel_density"]

    def channel(*insts):
        load = sum(masters[c.master].area for inst in insts for c in design.attached(netlist, masters, inst))
        width = max(load / (density * macro_height), settings["channel_min_width"])
        return up(width + 2 * halo, SITE_WIDTH)

    channel_low = channel(banks[0], banks[1])
    channel_high = channel(banks[2], banks[3])
    channel_pool = channel(pool)

    # West to east: bank 0 and bank 1 face each other, bank 2 and bank 3 face
    # each other, and the pool faces the east edge.
    row = [
        (banks[0], "MY", 0.0),
        (banks[1], "R0", channel_low),
        (banks[2], "MY", 0.0),
        (banks[3], "R0", channel_high),
        (pool, "MY", 0.0),
    ]

    # ------------------------------------------------------------------------
    # Outline and the utilization it gives
    # ------------------------------------------------------------------------

    # The outline is fixed by the top's aspect and die area. Macros stand
    # flush with the die's north edge, so the rows under them are blocked
    # from the macros' south halo up, over the union of the macros and their
    # side halos.
    width = settings["slice_width"]
    height = settings["slice_height"]
    for value, step, name in ((width, WIDTH_STEP, "width"), (height, HEIGHT_STEP, "height")):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan: slice {name} {value} um is not a multiple of {step} um")
    least_width = up(5 * macro_width + channel_low + channel_high + channel_pool, WIDTH_STEP)
    if width < least_width:
        sys.exit(f"floorplan: {width} um is narrower than the macro row and its channels ({least_width} um)")

    # Width beyond the least goes to the two bank channels, where the bank
    # buses meet the straps over the banks.
    extra = snap((width - least_width) / 2, SITE_WIDTH)
    channel_low = round(channel_low + extra, 4)
    channel_high = round(channel_high + extra, 4)
    row[1] = (banks[1], "R0", channel_low)
    row[3] = (banks[3], "R0", channel_high)
    channel_pool = round(width - 5 * macro_width - channel_low - channel_high, 4)

    placements = []
    x = 0.0
    for inst, orient, gap in row:
        x = snap(x + gap, SITE_WIDTH)
        placements.append({"name": inst.name, "master": inst.master, "orient": orient,
                           "x": x, "y": round(height - macro_height, 4),
                           "pin_edge": "east" if orient == "MY" else "west"})
        x += macro_width
    spans = [(max(place["x"] - halo, 0.0), min(place["x"] + macro_width + halo, width)) for place in placements]
    covered = 0.0
    reach = 0.0
    for low, high in sorted(spans):
        low = max(low, reach)
        if high > low:
            covered += high - low
            reach = high
    core_south = settings["core_south"]
    core_north = settings["core_north"]
    blocked = covered * (macro_height - core_north + halo)
    free = width * (height - core_south - core_north) - blocked

    channels = [
        {"name": "bank01", "x0": placements[0]["x"] + macro_width, "x1": placements[1]["x"]},
        {"name": "bank23", "x0": placements[2]["x"] + macro_width, "x1": placements[3]["x"]},
        {"name": "pool", "x0": placements[4]["x"] + macro_width, "x1": width},
    ]
    for entry in channels:
        entry.update(y0=round(height - macro_height - halo, 4), y1=round(height - core_north, 4))

    # Spare groups on a lattice over the logic band and one over each channel
    reach = settings["spare_reach"]
    band = (0.0, core_south, width, round(height - macro_height - halo, 4))
    places = [(x, y, "", "spare_mix") for x, y in design.spare_lattice(band, reach)]
    for entry in channels:
        box = (entry["x0"], entry["y0"], entry["x1"], entry["y1"])
        places += [(x, y, entry["name"], "spare_channel_mix") for x, y in design.spare_lattice(box, reach)]
    spares = [{"name": f"spare_{index:02d}", "x": x, "y": y, "clock": settings["spare_clock"],
               "region": region, "mix": mix} for index, (x, y, region, mix) in enumerate(places)]
    spare_area = sum(design.spare_area(settings, masters, group["mix"]) for group in spares)
    routed_area = placed_area * settings["route_growth"] + spare_area
    expected = routed_area / free

    # ------------------------------------------------------------------------
    # Pins on the south edge in data-flow order
    # ------------------------------------------------------------------------

    def group(patterns):
        names = []
        for pattern in patterns:
            found = [port for port in netlist.ports if re.fullmatch(pattern, port)]
            if not found:
                sys.exit(f"floorplan: no port matches {pattern}")
            for port in found:
                names.extend(netlist.ports[port][1])
        return names

    groups = [
        ("completion", group([r"beat_valid", r"beat_ready", r"beat_first", r"beat_last", r"beat_port",
                              r"beat_queue", r"beat_seq", r"beat_dest", r"beat_event"])),
        ("release", group([r"rel_valid", r"rel_ready", r"rel_more", r"rel_dest", r"rel_event"])),
        ("clock", group([r"clk", r"core_reset"])),
        ("sequence", group([r"req_valid", r"req_ready", r"req_queue", r"gnt_valid", r"gnt_ready", r"gnt_num"])),
        ("status", group([r"frag_reserve", r"stat_.*"])),
        ("scan", group([r"scan_en", r"scan_in", r"scan_out"])),
    ]
    placed_ports = {name for _, names in groups for name in names}
    missing = [bit for _, bits in netlist.ports.values() for bit in bits if bit not in placed_ports]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing}")

    count = sum(len(names) for _, names in groups)
    margin = settings["pin_margin"]
    gap = settings["pin_group_gap"]
    pitch = (width - 2 * margin - gap * (len(groups) - 1)) / (count - 1)
    pitch = math.floor(pitch / 0.048) * 0.048
    if pitch < 0.096:
        sys.exit(f"floorplan: {count} pins do not fit on a {width} um edge")
    pins = []
    x = margin
    for name, names in groups:
        for port in names:
            pins.append({"name": port, "group": name, "edge": "south", "x": round(snap(x - 0.012, 0.048) + 0.012, 4),
                         "y": PIN_DEPTH / 2, "layer": settings["pin_layer"]})
            x += pitch
        x += gap

    plan = {"design": args.top, "width": width, "height": height, "halo": halo,
            "std_cell_area": round(area, 1), "scan_growth": round(scan_growth, 1),
            "expected_placed_area": round(placed_area, 1), "expected_routed_area": round(routed_area, 1),
            "free_core_area": round(free, 1), "expected_utilization": round(expected, 4),
            "spare_area": round(spare_area, 1), "spare_groups": spares,
            "core_south": core_south, "core_north": core_north, "macros": placements,
            "channels": channels, "pins": pins}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(Path(args.tcl), plan)
    print(f"floorplan: {width} x {height} um, channels {channel_low} {channel_high} {channel_pool} um, "
          f"{len(cells)} cells of {area:.0f} um2, {100 * expected:.1f}% expected after routing, "
          f"{count} pins at {pitch:.3f} um, {len(spares)} spare groups of {spare_area:.1f} um2")


def write_tcl(path, plan):
    lines = [
        "# Written by floorplan.py from the netlist and the settings",
        f"set die_width  {plan['width']}",
        f"set die_height {plan['height']}",
        f"set core_south {plan['core_south']}",
        f"set core_north {plan['core_north']}",
        f"set macro_halo {plan['halo']}",
        "set macro_places {",
    ]
    for macro in plan["macros"]:
        lines.append(f"    {{{{{macro['name']}}} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines += ["}", "set channel_boxes {"]
    for entry in plan["channels"]:
        lines.append(f"    {{{entry['name']} {entry['x0']} {entry['y0']} {entry['x1']} {entry['y1']}}}")
    lines += ["}", "set spare_groups {"]
    for group in plan["spare_groups"]:
        lines.append(f"    {{{group['name']} {group['x']} {group['y']} {group['clock']} {{{group['region']}}} {group['mix']}}}")
    lines += ["}", "set pin_places {"]
    for pin in plan["pins"]:
        lines.append(f"    {{{{{pin['name']}}} {pin['layer']} {pin['edge']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
import design  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Abutting macros share an edge; coordinates are read as floats, so edges
# within a nanometre count as touching, not overlapping.
EDGE = 0.001
LOCKUP = re.compile(r"^DLL")
TARGETS = {
    "slice": {"top_layer": "M6", "utilization": 0.54, "tolerance": 0.03, "halo": 2.0},
    "top": {"top_layer": "M7", "channel": 12.0, "halo": 2.0},
}
# Where a macro's pins lie for each orientation, for pins on the west edge
# of the unturned macro (fakeram) or on its south edge (a hardened slice).
PIN_SIDE = {
    "west": {"N": "west", "FN": "east", "S": "east", "FS": "west"},
    "south": {"N": "south", "FN": "south", "S": "north", "FS": "north"},
}


class Failures(list):
    def check(self, condition, text):
        if not condition:
            self.append(text)
        return condition


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        return match.group(1)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master, "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    pin_shapes = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
        name, _, rest = match.groups()
        for port in re.split(r"\+ PORT", rest):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            for shape in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = turn([int(v) for v in shape.groups()[1:]], place.group(3))
                pin_shapes.append((name, shape.group(1), [(v + origin[i % 2]) / units for i, v in enumerate(box)]))
        if "USE SIGNAL" not in rest and "USE CLOCK" not in rest and "USE" in rest:
            continue
        layer = re.search(r"\+ LAYER (\w+)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None}
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section("NETS"), re.M):
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    rows = [(int(x) / units, int(y) / units, int(n) * int(sx) / units)
            for x, y, n, sx in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    row_site = re.search(r"^ROW \S+ (\S+) ", text, re.M)
    routed = re.search(r"^\s*\+ ROUTED ", section("NETS"), re.M) is not None
    # Special wires: a path of two points with flush ends, or a via at one
    special = []
    if re.search(r"^SPECIALNETS ", text, re.M):
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ \w+ \w+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                                 r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)| (\S+))", section("SPECIALNETS")):
            layer, width, x0, y0, x1, y1, via = match.groups()
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            if via:
                special.append((layer, [x0 / units, y0 / units, x0 / units, y0 / units], via))
                continue
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 == y1:
                box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
            else:
                box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
            special.append((layer, [v / units for v in box], None))
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets, "rows": rows,
            "row_site": row_site.group(1) if row_site else None, "routed": routed,
            "pin_shapes": pin_shapes, "special": special}


def turn(box, orient):
    """A pin shape's box turned about its placed point."""
    x0, y0, x1, y1 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
               "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [corners(x0, y0), corners(x1, y1)]
    return [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]


def edge_of(pin, die, slack=0.5):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y0) <= slack:
        return "south"
    if abs(pin["y"] - y1) <= slack:
        return "north"
    if abs(pin["x"] - x0) <= slack:
        return "west"
    if abs(pin["x"] - x1) <= slack:
        return "east"
    return "inside"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_settings(failures, settings, target):
    halo = settings.get("macro_halo")
    failures.check(halo is not None and halo <= target["halo"],
                   f"settings: macro halo {halo} um is over {target['halo']} um")
    top = settings.get("max_routing_layer")
    failures.check(top == target["top_layer"], f"settings: top routing layer {top}, expected {target['top_layer']}")
    if "utilization" in target:
        failures.check(abs(settings.get("utilization", 0) - target["utilization"]) < 1e-6,
                       f"settings: utilization {settings.get('utilization')}, expected {target['utilization']}")


def check_pins(failures, layout, masters, target, expected):
    top_index = LAYERS.index(target["top_layer"])
    for name, pin in layout["pins"].items():
        if pin["layer"] is None or pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        failures.check(pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) <= top_index,
                       f"pin {name} on {pin['layer']}, above {target['top_layer']}")
        side = edge_of(pin, layout["die"])
        for pattern, rule in expected:
            if re.fullmatch(pattern, name):
                failures.check(rule(pin, side), f"pin {name} at ({pin['x']}, {pin['y']}) on the {side} edge "
                                                f"breaks its rule ({pattern})")
                break
        else:
            failures.append(f"pin {name} has no rule")


def macro_boxes(layout, masters):
    boxes = []
    for name, comp in layout["components"].items():
        master = masters.get(comp["master"])
        if master is None or master.kind != "BLOCK":
            continue
        turned = comp["orient"] in ("E", "W", "FE", "FW")
        width, height = (master.height, master.width) if turned else (master.width, master.height)
        boxes.append({"name": name, "master": comp["master"], "orient": comp["orient"], "status": comp["status"],
                      "x0": comp["x"], "y0": comp["y"], "x1": comp["x"] + width, "y1": comp["y"] + height})
    return boxes


def check_macros(failures, layout, masters, pin_edge, channel_limit):
    boxes = macro_boxes(layout, masters)
    x0, y0, x1, y1 = layout["die"]
    for box in boxes:
        failures.check(box["status"] in ("FIXED", "FIRM", "COVER"), f"macro {box['name']} is not fixed")
        failures.check(x0 <= box["x0"] and box["x1"] <= x1 + 1e-6 and y0 <= box["y0"] and box["y1"] <= y1 + 1e-6,
                       f"macro {box['name']} lies outside the die")
        side = PIN_SIDE[pin_edge].get(box["orient"])
        if not failures.check(side is not None, f"macro {box['name']} has orientation {box['orient']}"):
            continue
        box["pin_side"] = side
    for a in boxes:
        for b in boxes:
            if a is not b and a["x0"] < b["x1"] - EDGE and b["x0"] < a["x1"] - EDGE \
                    and a["y0"] < b["y1"] - EDGE and b["y0"] < a["y1"] - EDGE:
                failures.append(f"macros {a['name']} and {b['name']} overlap")
    # A pin edge must face another pin edge across a narrow channel, or the
    # die edge, or (for slices) the spine.
    for box in boxes:
        side = box.get("pin_side")
        if side is None:
            continue
        facing = None
        for other in boxes:
            if other is box or other.get("pin_side") is None:
                continue
            if side == "east" and other["pin_side"] == "west" and other["x0"] >= box["x1"] - 1e-6 \
                    and other["y0"] < box["y1"] and box["y0"] < other["y1"]:
                gap = other["x0"] - box["x1"]
                facing = gap if facing is None else min(facing, gap)
            if side == "west" and other["pin_side"] == "east" and other["x1"] <= box["x0"] + 1e-6 \
                    and other["y0"] < box["y1"] and box["y0"] < other["y1"]:
                gap = box["x0"] - other["x1"]
                facing = gap if facing is None else min(facing, gap)
            if side == "south" and other["pin_side"] == "north" and other["y1"] <= box["y0"] + 1e-6 \
                    and other["x0"] < box["x1"] and box["x0"] < other["x1"]:
                gap = box["y0"] - other["y1"]
                facing = gap if facing is None else min(facing, gap)
            if side == "north" and other["pin_side"] == "south" and other["y0"] >= box["y1"] - 1e-6 \
                    and other["x0"] < box["x1"] and box["x0"] < other["x1"]:
                gap = other["y0"] - box["y1"]
                facing = gap if facing is None else min(facing, gap)
        to_edge = {"west": box["x0"] - x0, "east": x1 - box["x1"],
                   "south": box["y0"] - y0, "north": y1 - box["y1"]}[side]
        blocked = any(other is not box and _between(box, other, side) for other in boxes)
        failures.check((facing is not None and facing <= channel_limit) or (not blocked and to_edge <= channel_limit),
                       f"macro {box['name']} ({box['orient']}) has its pins on the {side} and faces no pin edge "
                       f"within {channel_limit} um")
    return boxes


def _between(box, other, side):
    if side == "east":
        return other["x0"] >= box["x1"] - 1e-6 and other["y0"] < box["y1"] and box["y0"] < other["y1"]
    if side == "west":
        return other["x1"] <= box["x0"] + 1e-6 and other["y0"] < box["y1"] and box["y0"] < other["y1"]
    if side == "north":
        return other["y0"] >= box["y1"] - 1e-6 and other["x0"] < box["x1"] and box["x0"] < other["x1"]
    return other["y1"] <= box["y0"] + 1e-6 and other["x0"] < box["x1"] and box["x0"] < other["x1"]


def check_halos(failures, layout, boxes, limit):
    # A row that ends beside a macro must end within the halo limit of it.
    for box in boxes:
        nearest = None
        for x, y, width in layout["rows"]:
            if y < box["y0"] or y >= box["y1"]:
                continue
            for gap in (box["x0"] - (x + width), x - box["x1"]):
                if gap >= -1e-6:
                    nearest = gap if nearest is None else min(nearest, gap)
        if nearest is not None:
            failures.check(nearest <= limit + 0.06, f"macro {box['name']}: nearest row is {nearest:.2f} um away, "
                                                    f"a keep-out over {limit} um")


def inside(box, die):
    return die[0] - EDGE <= box[0] and die[1] - EDGE <= box[1] and box[2] <= die[2] + EDGE and box[3] <= die[3] + EDGE


def check_outline(failures, layout, sites):
    """Every pin shape and special wire lies inside the die, and the rows stand
    a row inside its south and north edges, so no cell layer reaches past."""
    die = layout["die"]
    outside = [f"pin {name} on {layer} at {[round(v, 3) for v in box]}"
               for name, layer, box in layout["pin_shapes"] if not inside(box, die)]
    outside += [f"{layer} {'via ' + via if via else 'wire'} at {[round(v, 3) for v in box]}"
                for layer, box, via in layout["special"] if not inside(box, die)]
    for text in outside[:8]:
        failures.append(f"outline: {text} reaches past the die")
    if len(outside) > 8:
        failures.append(f"outline: {len(outside)} shapes reach past the die in all")
    row_height = sites[layout["row_site"]][1]
    _, bottom, _, top = core_of(layout, sites)
    failures.check(bottom >= die[1] + row_height - EDGE and top <= die[3] - row_height + EDGE,
                   f"outline: rows from {bottom} to {top} um stand less than a row inside the die's south "
                   f"and north edges")


def check_gds(failures, path, die):
    """Every shape of the stream, on every layer, lies inside the die."""
    import klayout.db as kdb
    stream = kdb.Layout()
    stream.read(path)
    cell = stream.top_cell()
    box = kdb.Box(*[round(v / stream.dbu) for v in die])
    count = 0
    for index in stream.layer_indexes():
        # The layer's box over the hierarchy is quick; shapes are flattened
        # only for a layer that reaches past the die.
        extent = cell.bbox_per_layer(index)
        if extent.empty() or (extent.left >= box.left and extent.bottom >= box.bottom
                              and extent.right <= box.right and extent.top <= box.top):
            continue
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths
        region = kdb.Region(shapes) - kdb.Region(box)
        if region.is_empty():
            continue
        count += 1
        extent = region.bbox()
        failures.append(f"outline: GDS layer {stream.get_info(index)} has {region.count()} shapes past the die, "
                        f"within {[round(v * stream.dbu, 3) for v in (extent.left, extent.bottom, extent.right, extent.top)]}")
    print(f"  GDS {Path(path).name}: {len(stream.layer_indexes())} layers, {count} reach past the die")


def check_abstract(failures, path):
    """Every pin and obstruction rectangle of the LEF abstract lies inside its size."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    outline = [0.0, 0.0, float(size.group(1)), float(size.group(2))]
    rects = [[float(v) for v in match.groups()]
             for match in re.finditer(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", text, re.M)]
    if not rects:
        raise ValueError(f"{path}: no RECT")
    outside = [rect for rect in rects if not inside(rect, outline)]
    failures.check(not outside, f"outline: {len(outside)} of {len(rects)} LEF rectangles reach past "
                                f"{outline[2]} x {outline[3]} um, such as {outside[:2]}")
    print(f"  LEF {Path(path).name}: {len(rects)} rectangles, {len(outside)} past the outline")


def union_area(rects):
    """Area covered by a set of rectangles, measured on a grid of their own edges."""
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(r[0] < cx < r[2] and r[1] < cy < r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def core_of(layout, sites):
    """The core as the rows' extent, which may lie inside the die."""
    rows = layout["rows"]
    if not rows:
        raise ValueError("the layout has no rows")
    if layout["row_site"] not in sites:
        raise ValueError(f"the rows' site {layout['row_site']} is not in the LEF files")
    row_height = sites[layout["row_site"]][1]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + row_height)


def utilization(layout, masters, sites, boxes, halo):
    x0, y0, x1, y1 = core_of(layout, sites)
    area = 0.0
    for comp in layout["components"].values():
        master = masters.get(comp["master"])
        if master is None:
            raise ValueError(f"no LEF for {comp['master']}")
        if master.kind == "CORE" and not comp["master"].startswith(("FILLER", "DECAP")):
            area += master.area
    rects = [(max(b["x0"] - halo, x0), max(b["y0"] - halo, y0), min(b["x1"] + halo, x1), min(b["y1"] + halo, y1))
             for b in boxes]
    return area / ((x1 - x0) * (y1 - y0) - union_area(rects))


def check_chains(failures, layout, chain_ports, allowed_plain):
    components = layout["components"]
    nets = layout["nets"]
    scan = {name for name, comp in components.items() if comp["master"].startswith("SDFH")}
    plain = [name for name, comp in components.items()
             if re.match(r"DFF", comp["master"]) and not re.match(allowed_plain, comp["master"])]
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    failures.check(bool(scan), "no scan flops")

    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    loads = defaultdict(list)
    for net, connections in nets.items():
        loads[net] = connections

    def clock_source(inst):
        seen = 0
        net = pin_net.get((inst, "CLK"))
        while net is not None and seen < 32:
            if any(i == "PIN" for i, _ in loads[net]):
                return [p for i, p in loads[net] if i == "PIN"][0]
            drivers = [(i, p) for i, p in loads[net] if p in ("GCLK", "Y")]
            if not drivers:
                return None
            source = drivers[0][0]
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
            seen += 1
        return None

    # The chains share the flops out evenly, so none is longer than the share.
    share = -(-len(scan) // max(len(chain_ports), 1))
    latches = {name for name, comp in components.items() if LOCKUP.match(comp["master"])}
    visited = set()
    for index in chain_ports:
        start = f"scan_in[{index}]"
        net = start if start in nets else None
        if not failures.check(net is not None, f"chain {index}: no net on {start}"):
            continue
        clocks = set()
        length = 0
        clock = None
        after_latch = False
        while True:
            following = [inst for inst, pin in loads[net] if pin == "SI" and inst in scan]
            lockups = [inst for inst, pin in loads[net] if pin == "D" and inst in latches]
            if not following and len(lockups) == 1:
                net = pin_net.get((lockups[0], "Q"))
                after_latch = True
                if net is None:
                    break
                continue
            if not following:
                break
            if not failures.check(len(following) == 1, f"chain {index}: net {net} drives {len(following)} SI pins"):
                break
            inst = following[0]
            if not failures.check(inst not in visited, f"chain {index}: {inst} is in two chains or a loop"):
                break
            visited.add(inst)
            source = clock_source(inst)
            failures.check(clock is None or source == clock or after_latch,
                           f"chain {index}: passes from {clock} to {source} at {inst} without a lockup latch")
            clock = source
            after_latch = False
            clocks.add(source)
            length += 1
            net = pin_net.get((inst, "QN"))
            if net is None:
                break
        ends = [inst for inst, pin in loads.get(net, []) if pin == "A"] if net else []
        reaches = any(f"scan_out[{index}]" in [p for i, p in loads.get(pin_net.get((buf, "Y")), []) if i == "PIN"]
                      for buf in ends)
        failures.check(reaches, f"chain {index}: does not end at scan_out[{index}]")
        failures.check(bool(clocks) and None not in clocks, f"chain {index}: clocks {sorted(map(str, clocks))}")
        failures.check(length <= share, f"chain {index}: {length} flops, over the even share of {share}")
        print(f"  chain {index}: {length} flops on {', '.join(sorted(map(str, clocks)))}")
    missing = scan - visited
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def chain_indices(settings):
    indices = []
    for key, value in settings.items():
        if key.startswith("scan_chains_"):
            indices += [int(i) for i in (value.split() if isinstance(value, str) else
                                         [value] if isinstance(value, int) else value)]
    return indices


def check_block_chains(failures, layout, boxes, settings):
    # Top chain s * n + k runs through scan_out[k] of slice s and a buffer.
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    count = settings["scan_block_chains"]
    for box in boxes:
        match = re.fullmatch(settings["slice_pattern"], box["name"])
        if not failures.check(match is not None, f"block {box['name']} has no slice index"):
            continue
        for chain in range(count):
            index = int(match.group(1)) * count + chain
            net = pin_net.get((box["name"], f"scan_out[{chain}]"))
            buffers = [inst for inst, pin in layout["nets"].get(net, []) if pin == "A"] if net else []
            reaches = any(("PIN", f"scan_out[{index}]") in layout["nets"].get(pin_net.get((buf, "Y")), [])
                          for buf in buffers)
            failures.check(reaches, f"{box['name']} scan_out[{chain}] does not reach scan_out[{index}]")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def slice_rules(failures, layout, masters, sites, settings, target, plan):
    check_settings(failures, settings, target)
    check_pins(failures, layout, masters, target, [(r".*", lambda pin, side: side == "south")])
    boxes = check_macros(failures, layout, masters, "west", channel_limit=12.0)
    failures.check(len(boxes) == 5, f"{len(boxes)} macros, expected 5")
    for box in boxes:
        failures.check(box["y1"] >= layout["die"][3] - 2.0, f"macro {box['name']} is not on the north edge")
    check_halos(failures, layout, boxes, target["halo"])
    # The target holds after routing. Before it, the clock tree and the
    # repairs are still to come, which the settings put at route_growth.
    value = utilization(layout, masters, sites, boxes, settings["macro_halo"])
    expected = target["utilization"]
    if not layout["routed"]:
        expected /= settings.get("route_growth", 1.0)
    print(f"  utilization {100 * value:.1f}%, expected {100 * expected:.1f}% "
          f"({'routed' if layout['routed'] else 'before routing'})")
    failures.check(abs(value - expected) <= target["tolerance"],
                   f"utilization {100 * value:.1f}% is not within {100 * target['tolerance']:.0f} points "
                   f"of {100 * expected:.1f}%")
    check_chains(failures, layout, chain_indices(settings), r"DFFASRHQN")
    check_outline(failures, layout, sites)


def top_rules(failures, layout, masters, sites, settings, target, plan):
    check_settings(failures, settings, target)
    x0, y0, x1, y1 = layout["die"]
    spine = (plan["spine_bottom"], plan["spine_top"])
    corner = settings["corner_reach"]
    failures.check(settings["west_margin"] <= target["channel"] and settings["column_channel"] <= target["channel"],
                   "settings: west margin or channel over 12 um")

    def in_spine(pin, side):
        return spine[0] <= pin["y"] <= spine[1]

    rules = [
        (r"cmp\d_.*", lambda pin, side: side == "west" and in_spine(pin, side)),
        (r"rel\d_.*", lambda pin, side: side == "east" and in_spine(pin, side)),
        (r"(clk|rst_n)", lambda pin, side: side in ("south", "west") and pin["x"] - x0 <= corner
         and pin["y"] - y0 <= corner),
        (r"(seq_.*|apb_.*|pclk|presetn)", lambda pin, side: side == "south"),
        (r"(scan_.*)", lambda pin, side: side == "south" and pin["layer"] == "M7"),
    ]
    check_pins(failures, layout, masters, target, rules)
    boxes = check_macros(failures, layout, masters, "south", channel_limit=plan["spine_height"] + 0.01)
    failures.check(len(boxes) == 8, f"{len(boxes)} slices, expected 8")
    for box in boxes:
        north = box["y0"] >= spine[1] - 1e-6
        failures.check(box["orient"] == ("N" if north else "FS"),
                       f"slice {box['name']} in the {'north' if north else 'south'} row has orientation {box['orient']}")
    failures.check(min(b["x0"] for b in boxes) - x0 <= target["channel"], "west margin over 12 um")
    for row in ("north", "south"):
        members = sorted((b for b in boxes if (b["y0"] >= spine[1] - 1e-6) == (row == "north")), key=lambda b: b["x0"])
        for left, right in zip(members, members[1:]):
            failures.check(right["x0"] - left["x1"] <= target["channel"] + 1e-6,
                           f"channel between {left['name']} and {right['name']} is "
                           f"{right['x0'] - left['x1']:.2f} um")
    check_chains(failures, layout, chain_indices(settings), r"DFFASRHQN")
    check_block_chains(failures, layout, boxes, settings)
    check_outline(failures, layout, sites)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="the floorplan's derived sizes, needed for the top")
    parser.add_argument("--gds", help="the level's stream, whose shapes must lie inside the die")
    parser.add_argument("--abstract", help="the level's LEF abstract, whose shapes must lie inside its size")
    parser.add_argument("--outline-only", action="store_true", help="judge only the shapes against the outline")
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = design.read_settings(args.settings)
        masters, sites = design.read_lef(args.lef)
        layout = read_def(args.layout)
        rules = slice_rules if args.level == "slice" else top_rules
        plan = json.loads(Path(args.plan).read_text()) if args.plan else None
        if args.level == "top" and plan is None and not args.outline_only:
            raise ValueError("the top needs --plan")
        if args.outline_only:
            check_outline(failures, layout, sites)
        else:
            rules(failures, layout, masters, sites, settings, TARGETS[args.level], plan)
        if args.gds:
            check_gds(failures, args.gds, layout["die"])
        if args.abstract:
            check_abstract(failures, args.abstract)
    except (ValueError, KeyError, OSError, AttributeError, TypeError, ImportError) as error:
        failures.append(f"cannot check: {error!r}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures in {args.layout}")
        return 1
    print(f"check_floorplan: {args.layout} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

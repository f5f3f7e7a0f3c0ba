# ============================================================================
# design.py    Readers for settings, LEF and gate netlists
# ============================================================================

import math
import re
from dataclasses import dataclass, field
from pathlib import Path


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Flat `set name value` lines of a settings file, numbers converted."""
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain setting: {line}")
        name, value = match.groups()
        if value.startswith("{"):
            items = value[1:-1].split()
            settings[name] = items[0] if len(items) == 1 else items
            continue
        try:
            settings[name] = float(value) if re.search(r"[.eE]", value) else int(value)
        except ValueError:
            settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Masters of the LEF files with class, size and pin directions."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"CLASS\s+(\w+)", body).group(1)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            master = Master(match.group(1), kind, float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                             use.group(1) if use else "SIGNAL")
            masters[master.name] = master
    return masters, sites


# ----------------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------------

@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Netlist:
    top: str
    ports: dict
    instances: list

    def by_master(self, masters, kind):
        return [inst for inst in self.instances if inst.master in masters and masters[inst.master].kind == kind]


def _plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Ports and instances of one module of a flat structural netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: module {top} not found")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = _plain(name.strip())
            if msb:
                step = 1 if int(msb) >= int(lsb) else -1
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + step, step)]
            else:
                bits = [name]
            ports[name] = (direction, bits)
    instances = []
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        connections = {pin: _nets(net) for pin, net in connection.findall(pins)}
        instances.append(Instance(_plain(name), master, connections))
    return Netlist(top, ports, instances)


def _nets(text):
    """The nets of one connection, a concatenation split into bits."""
    text = text.strip()
    if text.startswith("{"):
        return [_plain(net.strip()) for net in text.strip("{} ").split(",") if net.strip()]
    return [_plain(text)] if text else []


def attached(netlist, masters, inst):
    """Standard cells that share a signal net with the instance."""
    nets = {net for pin, bits in inst.pins.items()
            if masters[inst.master].pins.get(pin, ("", "SIGNAL"))[1] == "SIGNAL" and pin != "clk"
            for net in bits}
    found = []
    for other in netlist.instances:
        if other is inst or masters.get(other.master) is None or masters[other.master].kind != "CORE":
            continue
        if any(net in nets for bits in other.pins.values() for net in bits):
            found.append(other)
    return found


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

def spare_cells(settings, mix="spare_mix"):
    """Masters and counts of one spare group, its tie cell included."""
    items = settings[mix]
    cells = [(items[index], int(items[index + 1])) for index in range(0, len(items), 2)]
    return cells + [(settings["spare_tie"], settings["spare_ties"])]


def spare_area(settings, masters, mix="spare_mix"):
    return sum(masters[name].area * count for name, count in spare_cells(settings, mix))


def spare_lattice(box, reach):
    """Centres of the fewest equal cells of the box whose corners lie within
    reach of their centre."""
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    best = None
    for rows in range(1, 64):
        half = height / (2 * rows)
        if half >= reach:
            continue
        columns = math.ceil(width / (2 * math.sqrt(reach * reach - half * half)))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    return [(round(x0 + width * (2 * i + 1) / (2 * columns), 3), round(y0 + height * (2 * j + 1) / (2 * rows), 3))
            for j in range(rows) for i in range(columns)]

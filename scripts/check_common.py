# ============================================================================
# check_common.py    Result, command and netlist procedures of the checks
# ============================================================================

import json
import re
import shlex
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
import design  # noqa: E402

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


class Unmet(Exception):
    """An input is missing or a tool gave nothing to judge."""


class Check:
    """One result line and one JSON file per check run.

    A check fails with kind "miss" when it measured its figure and the figure
    is out of bounds, and with "input" or "error" when it could not measure.
    """

    def __init__(self, name, json_path):
        self.name = name
        self.json_path = Path(json_path)
        self.figures = {}
        self.failures = []
        self.notes = []
        self.inputs = {}
        self.summary = ""
        self.kind = None
        self.stamps = {}

    def need(self, path, what):
        path = Path(path)
        if not path.is_file():
            raise Unmet(f"{what} is missing ({path})")
        self.inputs[what] = str(path)
        self.stamps[str(path)] = self.stamp(path)
        return path

    @staticmethod
    def stamp(path):
        state = Path(path).stat()
        return state.st_mtime_ns, state.st_size

    def changed(self):
        """Inputs that were rewritten while the check ran, as by a flow running beside it."""
        return [path for path, stamp in self.stamps.items() if not Path(path).is_file() or self.stamp(path) != stamp]

    def miss(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def run(self, body):
        start = time.time()
        try:
            body(self)
            if self.kind is None:
                self.kind = "miss" if self.failures else "pass"
        except Unmet as error:
            self.kind = "input"
            self.failures.insert(0, str(error))
            self.summary = ""
        except Exception as error:
            self.kind = "error"
            self.failures.insert(0, f"crashed: {error!r}")
            self.summary = ""
            traceback.print_exc()
        # A flow running beside the check can rewrite its inputs, and then no
        # result of the run is sound.
        moved = self.changed()
        if moved:
            self.kind = "input"
            self.failures.insert(0, f"{', '.join(moved)} changed during the check; run it again")
            self.summary = ""
        passed = self.kind == "pass"
        result = "PASS" if passed else "FAIL"
        if not passed and not self.summary:
            self.summary = self.failures[0]
            if len(self.failures) > 1:
                self.summary += f" (and {len(self.failures) - 1} more, such as: {self.failures[1]})"
        record = {"check": self.name, "result": result, "kind": self.kind, "summary": self.summary,
                  "figures": self.figures, "failures": self.failures, "notes": self.notes,
                  "inputs": self.inputs, "seconds": round(time.time() - start, 1)}
        self.json_path.parent.mkdir(parents=True, exist_ok=True)
        self.json_path.write_text(json.dumps(record, indent=2) + "\n")
        for failure in self.failures[:30]:
            print(f"  fail: {failure}")
        if len(self.failures) > 30:
            print(f"  ... and {len(self.failures) - 30} more in {self.json_path}")
        for note in self.notes:
            print(f"  note: {note}")
        print(f"check-{self.name}  {result}  {self.summary}")
        return 0 if passed else 1


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def run_tool(template, log, timeout, cwd=None, env=None, **fields):
    """Fill a command template of the make include, run it, keep its log."""
    if not template or not template.strip():
        raise Unmet("no command was given for the tool")
    words = []
    for word in shlex.split(template):
        field = re.fullmatch(r"\{(\w+)\}", word)
        if field and isinstance(fields.get(field.group(1)), list):
            words += [str(item) for item in fields[field.group(1)]]
        else:
            words.append(word.format(**fields))
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    (log.parent / (log.name + ".cmd")).write_text(shlex.join(words) + "\n")
    try:
        with open(log, "w") as stream:
            process = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                     cwd=cwd, env=env)
    except FileNotFoundError:
        raise Unmet(f"tool {words[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Unmet(f"{words[0]} ran past its time-out of {timeout} s, see {log}")
    return process.returncode, log.read_text(errors="replace")


def tail(text, count=6):
    return " | ".join(line.strip() for line in text.strip().splitlines()[-count:])


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    try:
        return design.read_netlist(path, top)
    except (ValueError, OSError) as error:
        raise Unmet(str(error))


def cell_pins(lef_paths):
    """Pin directions of every LEF master, by master name."""
    masters, _ = design.read_lef(lef_paths)
    return {name: {pin: direction for pin, (direction, _) in master.pins.items()}
            for name, master in masters.items()}


class Connectivity:
    """Driver and loads of each net of one flat netlist module."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for inst in netlist.instances:
            pins = directions.get(inst.master)
            if pins is None:
                raise Unmet(f"no pin directions for {inst.master} (instance {inst.name})")
            self.pins[inst.name] = inst
            for pin, bits in inst.pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        continue
                    if pins.get(pin) == "OUTPUT":
                        self.driver[net] = (inst.name, name)
                    else:
                        self.loads[net].append((inst.name, name))

    def net_of(self, inst, pin):
        bits = self.pins[inst].pins.get(pin)
        if bits is None:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match and match.group(1) in self.pins[inst].pins:
                bits = self.pins[inst].pins[match.group(1)]
                return bits[len(bits) - 1 - int(match.group(2))]
            return None
        return bits[0] if len(bits) == 1 else None


def module_directions(netlist):
    """Pin directions of a netlist module, for its instances at a higher level."""
    pins = {}
    for name, (direction, bits) in netlist.ports.items():
        pins[name] = direction.upper()
    return pins


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return VT_SUFFIX[match.group(1)] if match else None


def existing(*paths):
    """The first path that exists, else the last one named."""
    for path in paths:
        if path and Path(path).exists():
            return Path(path)
    return Path(paths[-1])


def find_spef(places, corner):
    """The first place's SPEF: the file itself, one named for the corner, or final.spef.

    ASAP7 has one set of extraction rules, so the flow's final.spef serves
    every corner.
    """
    role = CORNER_ROLES.get(corner, corner)
    for place in map(Path, places):
        if place.is_file():
            return place
        for pattern in (f"*{corner}*.spef", f"*_{role}.spef", "final.spef"):
            found = sorted(place.glob(pattern)) if place.is_dir() else []
            if found:
                return found[0]
    return None


def write_file_list(path, files):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    for name in files:
        if not Path(name).is_file():
            raise Unmet(f"source {name} is missing")
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path

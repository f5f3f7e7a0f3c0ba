#!/usr/bin/env python3
# ============================================================================
# check_scan.py    Scan chains traced and shifted at both levels
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_common import Check, Connectivity, Unmet, cell_pins, module_directions, read_netlist, run_tool, \
    tail, write_file_list

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DLL")
SLICE_CHAINS = 4
TOP_CHAINS = 36
# Cycles shifted beyond the longest chain, so that every chain shows a run of
# known bits after it has filled.
MARGIN = 64


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, name, netlist, directions, block_chains=None):
        self.name = name
        self.netlist = netlist
        self.net = Connectivity(netlist, directions)
        self.masters = {inst.name: inst.master for inst in netlist.instances}
        self.block_chains = block_chains or {}

    def master(self, inst):
        return self.masters.get(inst, "")

    def forward(self, start):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        todo = [(start, 0)]
        seen = set()
        while todo:
            net, parity = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.net.loads.get(net, []):
                master = self.master(inst)
                if inst == "PORT":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", inst, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    following = self.net.net_of(inst, "Y")
                    if following is not None:
                        todo.append((following, parity ^ (1 if INVERTER.match(master) else 0)))
                elif pin == "D" and LOCKUP.match(master):
                    following = self.net.net_of(inst, "Q")
                    if following is not None:
                        todo.append((following, parity))
                elif master in self.block_chains and pin.startswith("scan_in["):
                    found.append(("block", (inst, int(pin[8:-1])), parity))
        return found

    def backward(self, net):
        """The port that drives a net through buffers and inverters, and the inversions."""
        parity = 0
        for _ in range(64):
            inst, pin = self.net.driver.get(net, (None, None))
            if inst is None:
                return None, parity
            if inst == "PORT":
                return pin, parity
            master = self.master(inst)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return f"{inst}/{pin} ({master})", parity
            parity ^= 1 if INVERTER.match(master) else 0
            net = self.net.net_of(inst, "A")
        return None, parity

    def trace(self, index, check):
        """Length and inversions of chain index, from scan_in to scan_out."""
        net = f"scan_in[{index}]"
        if net not in self.net.driver:
            check.miss(f"{self.name} chain {index}: no port scan_in[{index}]")
            return None
        length, parity, flops = 0, 0, []
        for _ in range(100000):
            found = self.forward(net)
            if len(found) != 1:
                what = "nothing of the chain" if not found else ", ".join(str(item[1]) for item in found[:4])
                check.miss(f"{self.name} chain {index}: net {net} after {length} flops reaches {what}")
                return None
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == "port":
                if item != f"scan_out[{index}]":
                    check.miss(f"{self.name} chain {index}: ends at {item}")
                    return None
                return {"length": length, "inverted": parity, "flops": flops}
            if kind == "flop":
                if item in flops:
                    check.miss(f"{self.name} chain {index}: loops at {item}")
                    return None
                flops.append(item)
                length += 1
                parity ^= 1
                net = self.net.net_of(item, "QN")
            else:
                inst, chain = item
                inner = self.block_chains[self.master(inst)].get(chain)
                if inner is None:
                    check.miss(f"{self.name} chain {index}: block chain {inst} {chain} is broken")
                    return None
                length += inner["length"]
                parity ^= inner["inverted"]
                flops.append(f"{inst}:{chain}")
                net = self.net.net_of(inst, f"scan_out[{chain}]")
            if net is None:
                check.miss(f"{self.name} chain {index}: output of {flops[-1]} is unconnected")
                return None
        check.miss(f"{self.name} chain {index}: no end found")
        return None

    def check_enables(self, check):
        """Scan enables and clock gate test enables on scan_en, without inversion."""
        pins = []
        for inst in self.netlist.instances:
            if SCAN_FLOP.match(inst.master):
                pins.append((inst.name, "SE"))
            elif CLOCK_GATE.match(inst.master):
                pins.append((inst.name, "SE"))
            elif inst.master in self.block_chains:
                pins.append((inst.name, "scan_en"))
        wrong = []
        for inst, pin in pins:
            net = self.net.net_of(inst, pin)
            source, parity = self.backward(net) if net else (None, 0)
            if source != "scan_en" or parity:
                wrong.append(f"{inst}/{pin} ({self.master(inst)}) is driven by "
                             f"{source or 'nothing'}{' inverted' if parity else ''}")
        gates = [inst.name for inst in self.netlist.instances if CLOCK_GATE.match(inst.master)]
        held = sum(1 for text in wrong if text.split("/")[0] in gates)
        for text in wrong[:10]:
            check.miss(f"{self.name}: {text}, not scan_en")
        if len(wrong) > 10:
            check.miss(f"{self.name}: {len(wrong) - 10} more scan or clock gate enables are not on scan_en")
        return len(gates), len(gates) - held

    def chains(self, count, check):
        result = {}
        for index in range(count):
            chain = self.trace(index, check)
            if chain is not None:
                result[index] = chain
        used = {flop for chain in result.values() for flop in chain["flops"]}
        loose = [inst.name for inst in self.netlist.instances if SCAN_FLOP.match(inst.master) and inst.name not in used]
        if loose:
            check.miss(f"{self.name}: {len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
        return result


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

LINE = re.compile(r"^SCAN (slice|top) chain (\d+) (?:length (\d+) inverted ([01])(?: breaks at cycle (\d+))?|"
                  r"(unfilled) after (\d+) cycles)\s*$")


def judge(check, log, expected):
    seen = {}
    for line in log.splitlines():
        line = line.strip()
        match = LINE.match(line)
        if match:
            level, index = match.group(1), int(match.group(2))
            seen[(level, index)] = match.groups()
        elif line.startswith("SCAN ") and line != "SCAN DONE":
            raise Unmet(f"unparsed line of the scan bench: {line}")
    if "SCAN DONE" not in log:
        raise Unmet(f"the scan bench did not finish: {tail(log)}")
    for (level, index), chain in sorted(expected.items()):
        found = seen.get((level, index))
        if found is None:
            check.miss(f"{level} chain {index}: the bench printed no result")
            continue
        if found[5]:
            check.miss(f"{level} chain {index}: scan_out stayed unknown for {found[6]} cycles, "
                       f"the netlist gives {chain['length']} flops")
            continue
        length, inverted, broken = int(found[2]), int(found[3]), found[4]
        if broken:
            check.miss(f"{level} chain {index}: the shifted pattern breaks at cycle {broken}")
        if length != chain["length"]:
            check.miss(f"{level} chain {index}: scan_out follows scan_in after {length} cycles, "
                       f"the netlist gives {chain['length']} flops")
        if inverted != chain["inverted"]:
            check.miss(f"{level} chain {index}: {'inverted' if inverted else 'true'} at scan_out, "
                       f"the netlist gives {chain['inverted']} net inversions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top}, {arguments}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    def body(check):
        work = Path(args.work)
        slice_path = check.need(args.slice_netlist, "slice netlist")
        top_path = check.need(args.top_netlist, "top netlist")
        directions = cell_pins(args.lef)

        slice_netlist = read_netlist(slice_path, "ore_slice")
        slice_level = Level("slice", slice_netlist, directions)
        slice_gates, slice_open = slice_level.check_enables(check)
        slice_chains = slice_level.chains(SLICE_CHAINS, check)

        top_directions = dict(directions, ore_slice=module_directions(slice_netlist))
        top_level = Level("top", read_netlist(top_path, "ore_top"), top_directions,
                          {"ore_slice": slice_chains})
        top_gates, top_open = top_level.check_enables(check)
        top_chains = top_level.chains(TOP_CHAINS, check)

        expected = {("slice", i): chain for i, chain in slice_chains.items()}
        expected.update({("top", i): chain for i, chain in top_chains.items()})
        for (level, index), chain in sorted(expected.items()):
            print(f"  {level:5} chain {index:2}: {chain['length']:5} flops, "
                  f"{'inverted' if chain['inverted'] else 'true'} at scan_out")
        check.figures = {f"{level}_chain_{index}_flops": chain["length"] for (level, index), chain in expected.items()}
        check.figures["slice_clock_gates"] = slice_gates
        check.figures["top_clock_gates"] = top_gates
        if not expected:
            raise Unmet("no chain could be traced")

        # The slices set the shift time, so no top chain may be longer than
        # the longest slice chain.
        bound = max((chain["length"] for (level, _), chain in expected.items() if level == "slice"), default=0)
        check.figures["chain_bound_flops"] = bound
        for (level, index), chain in sorted(expected.items()):
            if level == "top" and chain["length"] > bound:
                check.miss(f"top chain {index}: {chain['length']} flops, longer than the longest slice chain ({bound})")

        longest = max(chain["length"] for chain in expected.values())
        files = write_file_list(work / "files.f", list(args.models) + [slice_path, top_path, args.bench])
        code, log = run_tool(args.simulator, work / "sim.log", args.timeout, files=files, top="ore_scan_tb",
                             arguments=[f"+cycles={longest + MARGIN}"])
        if code != 0:
            raise Unmet(f"the simulator ended with code {code}: {tail(log)}")
        judge(check, log, expected)

        lengths = {level: [c["length"] for (lv, _), c in expected.items() if lv == level] for level in ("slice", "top")}
        check.summary = "; ".join(
            f"{level} {len(values)} chains of {min(values)} to {max(values)} flops"
            for level, values in lengths.items() if values)
        check.summary += f"; {slice_open + top_open} of {slice_gates + top_gates} clock gates open on scan_en"
        check.summary += f"; top chains at most {bound} flops"
        if check.failures:
            check.summary = f"{len(check.failures)} chain faults; {check.summary}"
        check.note(f"netlists {slice_path} and {top_path}")

    return Check("scan", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

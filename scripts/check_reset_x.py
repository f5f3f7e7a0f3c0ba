#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py    No unknown control output after reset
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from check_common import Check, Unmet, run_tool, tail, write_file_list

SLICE_RTL = "rtl/ore_slice.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the top")
    parser.add_argument("--slice-netlist", help="synthesized slice, simulated inside the top RTL")
    parser.add_argument("--rtl", nargs="+", help="sources that stand in for the design's own RTL")
    parser.add_argument("--label", default="rtl", help="name of the run of those sources")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top}, {arguments}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def body(check):
        design_path = check.need(args.design, "design description")
        root = design_path.parent
        rtl = args.rtl or [str(root / name) for name in json.loads(design_path.read_text())["files"]]
        variants = {args.label: rtl}
        if args.slice_netlist:
            netlist = check.need(args.slice_netlist, "slice netlist")
            variants["slice netlist"] = [name for name in rtl if not name.endswith(SLICE_RTL)] + [str(netlist)]
            if len(variants["slice netlist"]) != len(rtl):
                raise Unmet(f"{SLICE_RTL} is not among the design's files")

        for variant, sources in variants.items():
            folder = Path(args.work) / variant.replace(" ", "_")
            files = write_file_list(folder / "files.f", list(args.models) + sources + [args.bench])
            code, log = run_tool(args.simulator, folder / "sim.log", args.timeout, files=files,
                                 top="ore_reset_x_tb", arguments=[])
            if code != 0 or "RESETX DONE" not in log:
                raise Unmet(f"{variant}: the bench did not finish (code {code}): {tail(log)}")
            before = re.search(r"^RESETX (\d+) unknown before reset", log, re.M)
            if not before or int(before.group(1)) == 0:
                raise Unmet(f"{variant}: the control outputs were known before reset, so the run did not "
                            f"start from an unknown state")
            samples = re.search(r"^RESETX (\d+) samples", log, re.M)
            if not samples or int(samples.group(1)) < 64:
                raise Unmet(f"{variant}: the bench watched too few cycles")
            known = re.compile(r"^RESETX (unknown \S+ at [\d.]+ ns|\d+ samples from .*|\d+ unknown before reset|DONE)$")
            for line in log.splitlines():
                if line.startswith("RESETX ") and not known.match(line.strip()):
                    raise Unmet(f"{variant}: unparsed line of the bench: {line.strip()}")
            unknown = re.findall(r"^RESETX unknown (\S+) at ([\d.]+) ns", log, re.M)
            for signal, time in unknown:
                check.miss(f"{variant}: {signal} is unknown at {time} ns")
            check.figures[f"{variant.replace(' ', '_')}_unknown_outputs"] = len(unknown)
            check.figures[f"{variant.replace(' ', '_')}_samples"] = int(samples.group(1))
            check.figures[f"{variant.replace(' ', '_')}_unknown_before_reset"] = int(before.group(1))

        names = " and ".join(variants)
        if check.failures:
            check.summary = f"{len(check.failures)} control outputs unknown after reset ({names})"
        else:
            check.summary = f"12 control outputs unknown before reset and known from its last 8 cycles on, {names}"
            if args.slice_netlist:
                check.summary += f" ({Path(args.slice_netlist).name})"

    return Check("reset-x", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_apb_reset.py    The APB slave takes its reset at pclk edges only
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from check_common import Check, Unmet, run_tool, tail, write_file_list

# Least counts that make a run worth judging
LEAST_FALLS = 16
LEAST_EDGE_CHANGES = 64
LEAST_ACCESSES = 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the top")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "BY"),
                        help="run with BY in place of the design's FILE (a bad input)")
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
        names = json.loads(design_path.read_text())["files"]
        sources = {name: str(root / name) for name in names}
        for name, by in args.replace:
            if name not in sources:
                raise Unmet(f"{name} is not among the design's files")
            sources[name] = str(check.need(by, f"stand-in for {name}"))
        check.need(args.bench, "bench")

        folder = Path(args.work)
        files = write_file_list(folder / "files.f", list(args.models) + list(sources.values()) + [args.bench])
        code, log = run_tool(args.simulator, folder / "sim.log", args.timeout, files=files,
                             top="ore_apb_reset_tb", arguments=[])
        if code != 0 or "APBRESET DONE" not in log:
            raise Unmet(f"the bench did not finish (code {code}): {tail(log)}")

        known = re.compile(r"^APBRESET (between edges: (rise|fall) at [\d.]+ ns, [\d.]+ ns after the edge at [\d.]+ ns"
                           r"|\d+ falls of presetn: .*|\d+ rises of .*|\d+ accesses .*|DONE)$")
        for line in log.splitlines():
            if line.startswith("APBRESET ") and not known.match(line.strip()):
                raise Unmet(f"unparsed line of the bench: {line.strip()}")

        falls = re.search(r"^APBRESET (\d+) falls of presetn: (\d+) before a setup edge, (\d+) in mid-cycle, "
                          r"(\d+) after a release", log, re.M)
        changes = re.search(r"^APBRESET (\d+) rises of the slave's reset, (\d+) changes at pclk edges, "
                            r"(\d+) between edges", log, re.M)
        accesses = re.search(r"^APBRESET (\d+) accesses completed, (\d+) abandoned", log, re.M)
        if not (falls and changes and accesses):
            raise Unmet("the bench's counts are missing from its log")
        total, before_setup, mid_cycle, after_release = map(int, falls.groups())
        rises, at_edges, between = map(int, changes.groups())
        completed, abandoned = map(int, accesses.groups())
        listed = re.findall(r"^APBRESET between edges: (\w+) at ([\d.]+) ns", log, re.M)
        if len(listed) != between:
            raise Unmet(f"the bench counted {between} changes between edges but listed {len(listed)}")

        # A run that did not reach every kind of fall, or saw no reset, judges nothing.
        if min(before_setup, mid_cycle, after_release) < LEAST_FALLS:
            raise Unmet(f"too few falls of presetn of some kind ({before_setup}, {mid_cycle}, {after_release})")
        if rises < total or at_edges + between < LEAST_EDGE_CHANGES:
            raise Unmet(f"the slave's reset rose {rises} times for {total} falls of presetn")
        if completed < LEAST_ACCESSES:
            raise Unmet(f"only {completed} accesses completed")

        for edge, time in listed:
            check.miss(f"the reset at the APB slave's registers had a {edge} at {time} ns, between pclk edges")

        check.figures.update({"presetn_falls": total, "falls_before_setup_edge": before_setup,
                              "falls_mid_cycle": mid_cycle, "falls_after_release": after_release,
                              "reset_rises": rises, "changes_at_edges": at_edges, "changes_between_edges": between,
                              "accesses_completed": completed, "accesses_abandoned": abandoned})
        if check.failures:
            check.summary = f"{between} of {at_edges + between} changes of the APB slave's reset between pclk edges"
        else:
            check.summary = (f"{at_edges} changes of the APB slave's reset, all at pclk edges, over {total} falls "
                             f"of presetn ({before_setup} before a setup edge, {after_release} after a release) "
                             f"and {completed + abandoned} accesses")

    return Check("apb-reset", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

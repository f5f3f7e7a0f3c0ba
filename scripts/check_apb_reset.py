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

LEAST_FALLS    = 16
LEAST_ACCESSES = 32

COUNTS = {
    "falls": r"(\d+) falls of presetn: (\d+) before a setup edge, (\d+) in mid-cycle, (\d+) after a release",
    "changes": r"(\d+) rises and (\d+) falls of the slave's reset, (\d+) changes at pclk edges, (\d+) between edges",
    "accesses": r"(\d+) accesses completed, (\d+) abandoned",
}
MISSES = [
    r"between edges: (rise|fall) at [\d.]+ ns, [\d.]+ ns after the edge at [\d.]+ ns",
    r"(rise|fall) \d+ edges after the (fall|rise) of presetn, at [\d.]+ ns",
    r"unknown reset at [\d.]+ ns",
    r"stuck: .* at [\d.]+ ns",
]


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
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    def body(check):
        design_path = check.need(args.design, "design description")
        root = design_path.parent
        sources = {name: str(root / name) for name in json.loads(design_path.read_text())["files"]}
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

        # Every line of the bench is a count, a miss or the end
        lines = [line.strip()[len("APBRESET "):] for line in log.splitlines() if line.startswith("APBRESET ")]
        counts = {name: [] for name in COUNTS}
        misses = []
        for line in lines:
            if line == "DONE":
                continue
            if any(re.fullmatch(pattern, line) for pattern in MISSES):
                misses.append(line)
                continue
            for name, pattern in COUNTS.items():
                found = re.fullmatch(pattern, line)
                if found:
                    counts[name].append(tuple(map(int, found.groups())))
                    break
            else:
                raise Unmet(f"unparsed line of the bench: APBRESET {line}")
        for name, found in counts.items():
            if len(found) != 1:
                raise Unmet(f"the bench printed {len(found)} lines of its {name} count, not one")

        total, before_setup, mid_cycle, after_release = counts["falls"][0]
        rises, releases, at_edges, between = counts["changes"][0]
        completed, abandoned = counts["accesses"][0]
        check.figures.update({"presetn_falls": total, "falls_before_setup_edge": before_setup,
                              "falls_mid_cycle": mid_cycle, "falls_after_release": after_release,
                              "reset_rises": rises, "reset_falls": releases, "changes_at_edges": at_edges,
                              "changes_between_edges": between, "accesses_completed": completed,
                              "accesses_abandoned": abandoned, "misses": len(misses)})

        for line in misses:
            check.miss(f"APB slave's reset: {line}")

        # A run that stopped early is judged by its misses. A whole run must
        # reach every kind of fall, with one rise and one release for each.
        if not any(line.startswith("stuck:") for line in misses):
            if before_setup + mid_cycle + after_release != total:
                raise Unmet(f"the kinds of fall add up to {before_setup + mid_cycle + after_release}, not {total}")
            if min(before_setup, mid_cycle, after_release) < LEAST_FALLS:
                raise Unmet(f"too few falls of presetn of some kind ({before_setup}, {mid_cycle}, {after_release})")
            if completed < LEAST_ACCESSES:
                raise Unmet(f"only {completed} accesses completed")
            if at_edges + between != rises + releases:
                raise Unmet(f"{at_edges + between} changes counted for {rises} rises and {releases} falls")
            if rises != total or releases != total:
                check.miss(f"the slave's reset rose {rises} and fell {releases} times for {total} falls of presetn")

        if check.failures:
            check.summary = f"{len(check.failures)} misses of the APB slave's reset over {total} falls of presetn"
        else:
            check.summary = (f"{at_edges} changes of the APB slave's reset, all at pclk edges, each rise at the first "
                             f"edge after presetn falls and each fall at the second after it rises, over {total} "
                             f"falls ({before_setup} before a setup edge, {after_release} after a release) and "
                             f"{completed + abandoned} accesses")

    return Check("apb-reset", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

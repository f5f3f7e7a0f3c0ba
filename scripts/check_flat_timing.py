#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py    Setup and hold of top and slices timed flat
# ============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

from check_common import Check, Unmet, find_spef, run_tool, tail

MODES = ("func", "shift")
# Drivers left without parasitics, as a share of all nets, above which the
# run is not taken as extracted.
UNANNOTATED_PCT = 1.0
FIGURE = re.compile(r"^FLAT (\w+) (\S+)\s*$", re.M)


def spef_of(check, places, corner, what):
    found = find_spef(places, corner)
    if found is None:
        raise Unmet(f"no {what} parasitics at {corner} in {' or '.join(map(str, places))}; "
                    f"the routed layout is not extracted yet")
    return check.need(found, f"{what} parasitics at {corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", nargs="+", required=True, help="candidates, the first found is used")
    parser.add_argument("--top-netlist", nargs="+", required=True, help="candidates, the first found is used")
    parser.add_argument("--slice-spef", nargs="+", required=True, help="folders of the slice's SPEF files, or a file")
    parser.add_argument("--top-spef", nargs="+", required=True, help="folders of the top's SPEF files, or a file")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIB",
                        help="corner name, then its Liberty files")
    parser.add_argument("--sdc", required=True, help="constraints with MODE in place of the mode's name")
    parser.add_argument("--grade", required=True, help="speed grade that the constraints read from ORE_GRADE")
    parser.add_argument("--script", required=True)
    parser.add_argument("--pnr", required=True, help="command template with {script}")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def netlist(check, candidates, what):
        for path in candidates:
            if Path(path).is_file():
                return check.need(path, what)
        raise Unmet(f"no routed {what} ({' or '.join(candidates)}); the layout is not routed yet")

    def body(check):
        slice_netlist = netlist(check, args.slice_netlist, "slice netlist")
        top_netlist = netlist(check, args.top_netlist, "top netlist")
        corners = {entry[0]: entry[1:] for entry in args.corner}
        spefs = {corner: (spef_of(check, args.slice_spef, corner, "slice"),
                          spef_of(check, args.top_spef, corner, "top")) for corner in corners}
        rows = []
        for corner, libs in corners.items():
            for mode in MODES:
                sdc = check.need(args.sdc.replace("MODE", mode), f"{mode} constraints")
                folder = Path(args.work) / f"{corner}_{mode}"
                folder.mkdir(parents=True, exist_ok=True)
                env = dict(os.environ, ORE_GRADE=args.grade, CHECK_THREADS=args.threads, CHECK_LIBS=" ".join(libs),
                           SLICE_NETLIST=str(slice_netlist), TOP_NETLIST=str(top_netlist),
                           SLICE_SPEF=str(spefs[corner][0]), TOP_SPEF=str(spefs[corner][1]), SDC=str(sdc),
                           REPORT=str(folder / "paths"))
                code, log = run_tool(args.pnr, folder / "timing.log", args.timeout, env=env, script=args.script)
                if code != 0 or "FLAT DONE" not in log:
                    raise Unmet(f"{corner} {mode}: the timing session ended with code {code}: {tail(log)}")
                found = dict(FIGURE.findall(log))
                try:
                    figures = {key: float(found[key]) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
                    nets = int(found["nets"])
                    period = float(found["clk_period"])
                except (KeyError, ValueError) as error:
                    raise Unmet(f"{corner} {mode}: no figure {error} in {folder / 'timing.log'}")
                if not all(math.isfinite(value) for value in figures.values()):
                    raise Unmet(f"{corner} {mode}: no constrained path was timed")
                lost = re.search(r"^FLAT annotation Found (\d+) unannotated", log, re.M)
                if lost is None:
                    raise Unmet(f"{corner} {mode}: no parasitic annotation count in the log")
                share = 100.0 * int(lost.group(1)) / max(nets, 1)
                if share > UNANNOTATED_PCT:
                    raise Unmet(f"{corner} {mode}: {lost.group(1)} of {nets} drivers have no parasitics; "
                                f"the SPEF files do not fit the netlists")
                for key, value in figures.items():
                    check.figures[f"{key}_{mode}_{corner}_ps"] = round(value, 1)
                check.figures[f"clk_period_{mode}_ps"] = round(period, 1)
                rows.append((corner, mode, figures))
                print(f"  {corner:3} {mode:5}  setup WNS {figures['setup_wns']:9.1f} ps  "
                      f"TNS {figures['setup_tns']:11.1f} ps  hold WNS {figures['hold_wns']:8.1f} ps  "
                      f"TNS {figures['hold_tns']:10.1f} ps")
                if figures["setup_wns"] < 0:
                    check.miss(f"{corner} {mode}: setup slack {figures['setup_wns']:.1f} ps, TNS "
                               f"{figures['setup_tns']:.1f} ps, see {folder / 'paths.setup'}")
                if figures["hold_wns"] < 0:
                    check.miss(f"{corner} {mode}: hold slack {figures['hold_wns']:.1f} ps, TNS "
                               f"{figures['hold_tns']:.1f} ps, see {folder / 'paths.hold'}")
        setup = min(rows, key=lambda row: row[2]["setup_wns"])
        hold = min(rows, key=lambda row: row[2]["hold_wns"])
        check.summary = (f"worst setup {setup[2]['setup_wns']:.1f} ps ({setup[0]} {setup[1]}), worst hold "
                         f"{hold[2]['hold_wns']:.1f} ps ({hold[0]} {hold[1]}), flat over 8 slices, "
                         f"clk {check.figures['clk_period_func_ps']:g} ps in func")
        check.note(f"netlists {slice_netlist} and {top_netlist}")

    return Check(f"flat-timing-{args.grade}", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

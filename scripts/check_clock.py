#!/usr/bin/env python3
# ============================================================================
# check_clock.py    Clock insertion delay and skew, per level and flat
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from check_common import Check, Unmet, find_spef, run_tool, tail

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
# More registers than this on the clk port's own net means no tree was built.
ROOT_SINKS_LIMIT = 16
FIGURE = re.compile(r"^CLOCK (\w+) (\S+)\s*$", re.M)


def first(paths):
    for path in paths:
        if Path(path).is_file():
            return Path(path)
    return None


def read_arrivals(path):
    sinks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            sinks.append((fields[0], float(fields[1]), float(fields[2]), fields[3] if len(fields) > 3 else "register"))
        except (IndexError, ValueError):
            raise Unmet(f"{path}:{number}: unparsed line: {line.strip()}")
    if not sinks:
        raise Unmet(f"{path} lists no register")
    return sinks


def judge(check, level, sinks, source):
    late = sorted(sinks, key=lambda sink: sink[1])
    insertion, latest = late[-1][1], late[-1][0]
    skew = late[-1][1] - late[0][1]
    check.figures[f"{level}_insertion_ps"] = round(insertion, 1)
    check.figures[f"{level}_skew_ps"] = round(skew, 1)
    check.figures[f"{level}_sinks"] = len(sinks)
    registers = [sink[1] for sink in sinks if sink[3] == "register"]
    if registers and len(registers) < len(sinks):
        check.figures[f"{level}_register_skew_ps"] = round(max(registers) - min(registers), 1)
        check.note(f"{level}: the {len(sinks) - len(registers)} SRAM clock pins are counted in the skew, which is "
                   f"{max(registers) - min(registers):.1f} ps over the registers alone")
    print(f"  {level:5} {len(sinks):6} sinks  insertion {insertion:6.1f} ps ({latest})  skew {skew:6.1f} ps "
          f"(earliest {late[0][0]})  from {source}")
    if insertion > INSERTION_LIMIT_PS:
        check.miss(f"{level}: insertion delay {insertion:.1f} ps at {latest}, over {INSERTION_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        check.miss(f"{level}: skew {skew:.1f} ps between {late[0][0]} and {latest}, over {SKEW_LIMIT_PS:.0f} ps")
    return f"{level} {insertion:.0f}/{skew:.0f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs=2, action="append", metavar=("LEVEL", "TSV"),
                        help="judge these arrival tables only, without a timing run")
    parser.add_argument("--slice-db", nargs="*", default=[])
    parser.add_argument("--top-db", nargs="*", default=[])
    parser.add_argument("--slice-netlist", nargs="*", default=[])
    parser.add_argument("--top-netlist", nargs="*", default=[])
    parser.add_argument("--slice-spef", nargs="*", default=[], help="folders holding the slice's SPEF files")
    parser.add_argument("--top-spef", nargs="*", default=[], help="folders holding the top's SPEF files")
    parser.add_argument("--libs", nargs="*", default=[], help="slow-corner Liberty files")
    parser.add_argument("--slice-lib", help="the slice's slow timing view, for the top alone")
    parser.add_argument("--slice-sdc")
    parser.add_argument("--top-sdc")
    parser.add_argument("--grade", help="speed grade that the constraints read from ORE_GRADE")
    parser.add_argument("--script")
    parser.add_argument("--pnr", help="command template with {script}")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def measure(check, level, env, source):
        folder = Path(args.work)
        folder.mkdir(parents=True, exist_ok=True)
        out = folder / f"{level}.tsv"
        out.unlink(missing_ok=True)
        env = dict(os.environ, ORE_GRADE=args.grade, LEVEL=level, CHECK_THREADS=args.threads, OUT=str(out), **env)
        code, log = run_tool(args.pnr, folder / f"{level}.log", args.timeout, env=env, script=args.script)
        if code != 0 or "CLOCK DONE" not in log:
            raise Unmet(f"{level}: the timing session ended with code {code}: {tail(log)}")
        found = dict(FIGURE.findall(log))
        root = int(found.get("root_sinks", "-1"))
        if root < 0:
            raise Unmet(f"{level}: no root count in {folder / (level + '.log')}")
        if root > ROOT_SINKS_LIMIT:
            raise Unmet(f"{level}: {root} registers hang on the clk port's own net, so {source} has no clock tree")
        return judge(check, level, read_arrivals(out), source)

    def body(check):
        parts = []
        if args.arrivals:
            for level, path in args.arrivals:
                parts.append(judge(check, level, read_arrivals(check.need(path, f"{level} arrivals")), path))
            check.summary = "insertion/skew " + ", ".join(parts)
            return
        if not args.grade:
            raise Unmet("no grade was given for the constraints")
        libs = [str(check.need(lib, f"Liberty {Path(lib).name}")) for lib in args.libs]

        # Each level from its database after the tree, with the routed parasitics once they exist
        for level, databases, spef_dirs, sdc, extra in (
                ("slice", args.slice_db, args.slice_spef, args.slice_sdc, []),
                ("top", args.top_db, args.top_spef, args.top_sdc, [args.slice_lib])):
            database = first(databases)
            if database is None:
                raise Unmet(f"{level}: no database after the clock tree ({' or '.join(databases)})")
            spef = find_spef(spef_dirs, "SS") if database.name.startswith("final") else None
            if database.name.startswith("final") and spef is None:
                raise Unmet(f"{level}: {database} is routed, but no SPEF at SS is found")
            for path in extra:
                check.need(path, f"{level} extra Liberty")
            constraints = check.need(sdc, f"{level} constraints")
            env = {"CHECK_LIBS": " ".join(libs + extra), "DB": str(database), "SDC": str(constraints),
                   "SPEF": str(spef or "")}
            source = f"{database.name} with {'extracted' if spef else 'estimated'} parasitics"
            parts.append(measure(check, level, env, source))

        # Both levels flat, from the routed netlists
        slice_netlist, top_netlist = first(args.slice_netlist), first(args.top_netlist)
        if slice_netlist is None or top_netlist is None:
            raise Unmet("flat: the routed netlists are not built yet")
        slice_spef, top_spef = find_spef(args.slice_spef, "SS"), find_spef(args.top_spef, "SS")
        if slice_spef is None or top_spef is None:
            raise Unmet("flat: no SPEF at SS for both levels")
        env = {"CHECK_LIBS": " ".join(libs), "SLICE_NETLIST": str(slice_netlist), "TOP_NETLIST": str(top_netlist),
               "SLICE_SPEF": str(slice_spef), "TOP_SPEF": str(top_spef),
               "SDC": str(check.need(args.top_sdc, "top constraints"))}
        parts.append(measure(check, "flat", env, "routed netlists"))
        check.summary = "insertion/skew at SS " + ", ".join(parts) + \
                        f" (at most {INSERTION_LIMIT_PS:.0f}/{SKEW_LIMIT_PS:.0f} ps)"
        check.note(f"arrivals are late, with the 5% derate and the port driver of the {args.grade} constraints")

    return Check("clock", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

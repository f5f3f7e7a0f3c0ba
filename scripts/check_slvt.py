#!/usr/bin/env python3
# ============================================================================
# check_slvt.py    SLVT share of the cells at each level
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

from check_common import PHYSICAL, Check, read_netlist, vt_of

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "TOP", "NETLIST"))
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    def body(check):
        parts = []
        for name, top, path in args.level:
            netlist = read_netlist(check.need(path, f"{name} netlist"), top)
            counts = Counter()
            for inst in netlist.instances:
                if PHYSICAL.match(inst.master):
                    continue
                vt = vt_of(inst.master)
                if vt is not None:
                    counts[vt] += 1
            total = sum(counts.values())
            if total == 0:
                check.miss(f"{name}: no standard cell found in {path}")
                continue
            share = 100.0 * counts["SLVT"] / total
            check.figures[f"{name}_slvt_pct"] = round(share, 2)
            check.figures[f"{name}_cells"] = total
            for vt in ("LVT", "RVT", "SLVT"):
                check.figures[f"{name}_{vt.lower()}_cells"] = counts[vt]
            stage = Path(path).name
            parts.append(f"{name} {share:.1f}% of {total} cells ({stage})")
            print(f"  {name:5} {stage:12} LVT {counts['LVT']:6}  RVT {counts['RVT']:6}  SLVT {counts['SLVT']:6}  "
                  f"SLVT share {share:5.1f}%")
            if share > LIMIT_PCT:
                check.miss(f"{name}: SLVT is {share:.1f}% of {total} cells, over {LIMIT_PCT:.0f}%")
            if stage != "final.v":
                check.note(f"{name}: {stage} is judged, not a final netlist")
        check.summary = "SLVT " + ", ".join(parts) + f" (at most {LIMIT_PCT:.0f}%)"
        check.note("taps, fill and decap cells are not counted, nor macros and slices")

    return Check("slvt", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

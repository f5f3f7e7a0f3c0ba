#!/usr/bin/env python3
# ============================================================================
# design_json.py    Design description pointing into the patched copy
# ============================================================================

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/") + "/"

    # Sign-off reads every path from the project's root, so each one is
    # moved into the copy.
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = prefix + design[key]
    design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
    design["flow"]["config"] = prefix + design["flow"]["config"]

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

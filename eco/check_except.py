#!/usr/bin/env python3
# ============================================================================
# check_except.py    Frozen exceptions against the cells the ECO rewired
# ============================================================================

import argparse
import sys
import tomllib
from pathlib import Path


def reconnected(report):
    lines = Path(report).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("cells reconnected:"):
            count = int(line.split(":")[1])
            cells = [name.strip() for name in lines[index + 1:index + 1 + count]]
            if len(cells) != count or any(not name or " " in name for name in cells):
                sys.exit(f"check_except: the list of {count} cells in {report} is cut short")
            return set(cells)
    sys.exit(f"check_except: {report} has no list of reconnected cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--report", required=True, help="ECO report")
    args = parser.parse_args()

    excepted = set(tomllib.loads(Path(args.config).read_text())["frozen"]["except"])
    cells = reconnected(args.report)
    missing = sorted(cells - excepted)
    extra = sorted(excepted - cells)
    if missing or extra:
        print(f"FAIL except: not listed {missing or 'none'}; listed but not rewired {extra or 'none'}")
        sys.exit(1)
    print(f"PASS except: the {len(cells)} cells that the ECO rewired are those listed")


if __name__ == "__main__":
    main()

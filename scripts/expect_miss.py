#!/usr/bin/env python3
# ============================================================================
# expect_miss.py    Passes when a check failed on its measured figure
# ============================================================================

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: expect_miss.py RESULT.json")
    path = Path(sys.argv[1])
    name = path.stem
    try:
        record = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"check-{name}-bad  FAIL  no result of the check on the bad input ({error})")
        return 1
    name = record.get("check", name)
    # A failure for a missing input or a crash shows nothing about the check.
    if record.get("result") == "FAIL" and record.get("kind") == "miss":
        print(f"check-{name}-bad  PASS  the check refused the bad input: {record['failures'][0]}")
        return 0
    if record.get("result") == "PASS":
        print(f"check-{name}-bad  FAIL  the check passed the bad input: {record.get('summary')}")
    else:
        print(f"check-{name}-bad  FAIL  the check could not judge the bad input ({record.get('kind')}): "
              f"{record.get('summary')}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

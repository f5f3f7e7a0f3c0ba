#!/usr/bin/env python3
# ============================================================================
# check_summary.py    One line per check result, failing on any miss
# ============================================================================

import json
import sys
from pathlib import Path


def main():
    failed = 0
    for name in sys.argv[1:]:
        path = Path(name)
        try:
            record = json.loads(path.read_text())
            result, text = record["result"], record["summary"]
            label = f"check-{record['check']}"
        except (OSError, ValueError, KeyError) as error:
            result, text, label = "FAIL", f"no result ({error})", path.stem
        failed += result != "PASS"
        print(f"{label:24} {result}  {text}")
    print(f"checks: {len(sys.argv) - 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# strip_ports.py    Copy of a netlist without some output ports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"strip_ports: module {args.top} not found in {args.netlist}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]

    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        # The net stays, now as a wire, so its driver still has a load.
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")

    Path(args.copy).write_text(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# rename_registers.py    Netlist copy with spare flops under RTL names
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_map(report):
    pairs = {}
    lines = Path(report).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["register", "spare"]:
        sys.exit(f"rename_registers: {report} does not begin with the register table")
    for line in lines[1:]:
        if not line.strip():
            break
        register, spare = line.split()[:2]
        pairs[spare] = register
    return pairs


def read_instances(registers):
    names = {}
    for line in Path(registers).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[0]] = fields[2]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="ECO report that begins with the register table")
    parser.add_argument("--registers", required=True, help="register record of the synthesis")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    pairs = read_map(args.report)
    instances = read_instances(args.registers)
    text = Path(args.netlist).read_text()

    # Only the instance names change, so the copy has the same function.
    for spare, register in pairs.items():
        if register not in instances:
            sys.exit(f"rename_registers: synthesis keeps no register {register}")
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}\\{instances[register]} {m.group(2)}", text)
        if count != 1:
            sys.exit(f"rename_registers: {spare} found {count} times in {args.netlist}")

    Path(args.copy).write_text(text)
    print(f"rename_registers: {len(pairs)} spare flops renamed")


if __name__ == "__main__":
    main()

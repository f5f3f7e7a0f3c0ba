#!/usr/bin/env python3
# ============================================================================
# stamp.py    Runs a stage when the content of its inputs changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, words):
    total = hashlib.sha256()
    for word in words:
        total.update(word.encode() + b"\0")
    for name in inputs:
        path = Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        if not path.exists():
            sys.exit(f"stamp: input {name} is missing")
        for file in files:
            total.update(str(file).encode() + b"\0")
            total.update(hashlib.sha256(file.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="path of the stage, without suffix")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--var", dest="words", nargs="*", action="extend", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: no command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stamp: no command")

    stage = Path(args.stage)
    stamp = stage.with_suffix(".stamp")
    log = stage.with_suffix(".log")
    stage.parent.mkdir(parents=True, exist_ok=True)
    key = digest(args.inputs, args.words + command)
    if stamp.exists() and stamp.read_text().split()[0] == key and all(Path(p).exists() for p in args.outputs):
        print(f"{stage.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"{stage.name}: running, log in {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=os.environ)
    seconds = time.monotonic() - start
    missing = [p for p in args.outputs if not Path(p).exists()]
    if result.returncode or missing:
        tail = log.read_text(errors="replace").splitlines()[-25:]
        print("\n".join(tail))
        print(f"{stage.name}: failed after {seconds:.0f} s"
              + (f", missing {' '.join(missing)}" if missing else f", exit {result.returncode}"))
        return result.returncode or 1
    stamp.write_text(f"{key} {seconds:.1f}\n")
    with open(stage.parent / "times.tsv", "a") as times:
        times.write(f"{stage.name}\t{seconds:.1f}\n")
    print(f"{stage.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

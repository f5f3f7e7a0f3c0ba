#!/usr/bin/env python3
# ============================================================================
# check_virus_power.py    Virus against sustained standard-cell power
# ============================================================================

import argparse
import json
import os
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

from check_common import PHYSICAL, Check, Unmet, find_spef, read_netlist, run_tool, tail, write_file_list

SLICES = 8
# Share of the cell pins that must have activity and be found in the database
MATCHED_PCT = 95.0
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
FILL = re.compile(r"^Fill: \d+ grants from cycle (\d+) to (\d+)", re.M)
NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
COUNTS = re.compile(r"\(T1 (\d+)\)")


# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Net activity by hierarchy path below the file's root, and the duration."""
    nets = defaultdict(dict)
    stack = []
    duration = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    raise Unmet(f"{path}: unbalanced parentheses")
                stack.pop()
                continue
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line[10:].strip()))
                continue
            if line == "(NET" or line == "(SAIFILE":
                stack.append(None)
                continue
            if line.startswith("(DURATION "):
                duration = int(line[10:-1])
                continue
            match = NET.match(line)
            if match and stack and stack[-1] is None:
                scope = "/".join(part for part in stack if part)
                nets[scope][unescape(match.group(1))] = match.group(2)
                continue
            if line.startswith("(") and line.endswith(")"):
                continue
            raise Unmet(f"{path}: unparsed line: {line[:80]}")
    if duration is None or duration <= 0:
        raise Unmet(f"{path}: no duration")
    return nets, duration


def write_pin_saif(path, netlist, nets, duration, scope):
    """Activity of every cell pin from the activity of its net."""
    written = 0
    missing = 0
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', '(TIMESCALE 1 ps)',
             f'(DURATION {duration})']
    parts = scope.split("/")
    for part in parts:
        lines.append(f"(INSTANCE {escape(part)}")
    for inst in netlist.instances:
        if PHYSICAL.match(inst.master) or not re.search(r"_ASAP7_75t_(R|L|SL)$", inst.master):
            continue
        entries = []
        for pin, bits in inst.pins.items():
            if len(bits) != 1:
                continue
            activity = nets.get(bits[0])
            if activity is None:
                missing += 1
                continue
            entries.append(f"({escape(pin)} {activity})")
        if entries:
            lines.append(f"(INSTANCE {escape(inst.name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
            written += len(entries)
    lines.extend(")" for _ in parts)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")
    return written, missing


def sram_rates(nets, duration, period):
    """Access rate of each SRAM: cycles with ce_in high over the cycles of the window."""
    rates = {}
    for scope, values in nets.items():
        if scope.endswith("u_ram") and "ce_in" in values:
            high = int(COUNTS.search(values["ce_in"]).group(1))
            rates[scope] = min(1.0, round(high / period) / (duration / period))
    return rates


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------

def standard_power(check, log, run, scope, pins):
    match = re.search(rf"^POWER {re.escape(run)} {re.escape(scope)} annotated (\d+) (.*)$", log, re.M)
    if match is None:
        raise Unmet(f"no power report for {run} at {scope}")
    annotated = int(match.group(1))
    if annotated < pins * MATCHED_PCT / 100.0:
        raise Unmet(f"{run} {scope}: {annotated} of {pins} pin activities matched the database")
    try:
        groups = json.loads(match.group(2))
        return {group: 1e3 * groups[group]["total"] for group in STANDARD_GROUPS}
    except (ValueError, KeyError) as error:
        raise Unmet(f"{run} {scope}: unparsed power report ({error!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description, for the RTL, the bench and clk")
    parser.add_argument("--root", help="folder that the description's files are named from (default: its own)")
    parser.add_argument("--grade", required=True, help="speed grade that the constraints read from ORE_GRADE")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-spef", nargs="*", default=[], help="folders holding the slice's SPEF files")
    parser.add_argument("--top-spef", nargs="*", default=[], help="folders holding the top's SPEF files")
    parser.add_argument("--libs", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--slice-lib", required=True, help="the slice's typical timing view")
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--simulator-activity", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--virus", required=True, help="plusargs of the virus run, or @FILE")
    parser.add_argument("--workload", required=True, help="plusargs of the sustained run")
    parser.add_argument("--sram-mw", nargs=2, type=float, default=[3.0, 0.2], metavar=("ACCESSED", "IDLE"))
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def plusargs(check, text):
        if text.startswith("@"):
            path = check.need(text[1:], "plusargs file")
            text = " ".join(line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#"))
        return shlex.split(text)

    def body(check):
        work = Path(args.work)
        design = json.loads(check.need(args.design, "design description").read_text())
        root = Path(args.root or Path(args.design).parent)
        rtl = [str(root / name) for name in design["files"]]
        bench = [str(root / name) for name in design["bench"]["files"]]
        slice_netlist = check.need(args.slice_netlist, "slice netlist")
        top_netlist = check.need(args.top_netlist, "top netlist")
        slice_db = check.need(args.slice_db, "slice database")
        top_db = check.need(args.top_db, "top database")

        # Both runs at the design's clk period, as sign-off runs the bench
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if not clocks or "period_ns" not in clocks[0]:
            raise Unmet(f"{args.design} gives no clk period")
        period_ns = float(clocks[0]["period_ns"])
        period_ps = 1e3 * period_ns
        check.figures["clk_period_ns"] = period_ns
        runs = {"virus": plusargs(check, args.virus), "workload": plusargs(check, args.workload)}
        for words in runs.values():
            words.append(f"+period_ns={period_ns:g}")

        # The virus is averaged from the end of reset and set-up, the sustained
        # run from the last grant of its fill, when its completions start. Both
        # cycles come from a run of the sustained test on the RTL.
        files = write_file_list(work / "rtl.f", list(args.models) + rtl + bench)
        code, log = run_tool(args.simulator, work / "rtl_workload.log", args.timeout, files=files,
                             top=design["bench"]["top"], arguments=runs["workload"])
        fill = FILL.search(log)
        if code != 0 or "BENCH PASS" not in log or fill is None:
            raise Unmet(f"the sustained run on the RTL gave no window fill (code {code}): {tail(log)}")
        start = {"virus": int(fill.group(1)), "workload": int(fill.group(2))}

        files = write_file_list(work / "netlist.f", list(args.models) + [slice_netlist, top_netlist] + bench)
        activity = {}
        for run, words in runs.items():
            saif = work / f"{run}.saif"
            saif.unlink(missing_ok=True)
            code, log = run_tool(args.simulator_activity, work / f"{run}.log", args.timeout, files=files,
                                 top=design["bench"]["top"], arguments=words, activity=saif,
                                 scope=f"{design['bench']['top']}.dut", start=int(start[run] * period_ps))
            if code != 0 or "BENCH PASS" not in log or "BENCH FAIL" in log:
                raise Unmet(f"the {run} run failed on the netlists (code {code}): {tail(log)}")
            if run == "workload" and FILL.search(log) and FILL.search(log).groups() != fill.groups():
                raise Unmet("the sustained run fills its windows in other cycles on the netlists than on the RTL")
            if not saif.is_file():
                raise Unmet(f"the {run} run wrote no activity")
            activity[run] = read_saif(saif)
            cycles = re.search(r", cycles (\d+)\s*$", log, re.M)
            check.figures[f"{run}_window_cycles"] = round(activity[run][1] / period_ps)
            print(f"  {run:8} {' '.join(words)}: window from cycle {start[run]} for "
                  f"{activity[run][1] / period_ps:.0f} cycles{' of ' + cycles.group(1) if cycles else ''}")

        # Pin activities of each level, in files of their own
        top_scope = f"{design['bench']['top']}/dut"
        slices = read_netlist(slice_netlist, "ore_slice")
        top = read_netlist(top_netlist, "ore_top")
        entries = {"slice": [], "top": []}
        pins = {}
        lost = defaultdict(int)
        for run, (nets, duration) in activity.items():
            for index in range(SLICES):
                scope = f"{top_scope}/u_slice{index}"
                if scope not in nets:
                    raise Unmet(f"the {run} activity has no scope {scope}")
                path = work / f"{run}_slice{index}.saif"
                pins[(run, index)], missing = write_pin_saif(path, slices, nets[scope], duration, scope)
                lost[run] += missing
                entries["slice"] += [f"{run}_{index}", f"{top_scope}/u_slice{index}", str(path)]
            path = work / f"{run}_top.saif"
            if top_scope not in nets:
                raise Unmet(f"the {run} activity has no scope {top_scope}")
            pins[(run, "top")], missing = write_pin_saif(path, top, nets[top_scope], duration, top_scope)
            lost[run] += missing
            written = sum(value for key, value in pins.items() if key[0] == run)
            check.figures[f"{run}_pins_with_activity"] = written
            check.figures[f"{run}_pins_without_activity"] = lost[run]
            if lost[run] > (written + lost[run]) * (100.0 - MATCHED_PCT) / 100.0:
                raise Unmet(f"{lost[run]} cell pins of the netlists have no activity in the {run} run")
            entries["top"] += [f"{run}_top", top_scope, str(path)]

        # Standard-cell power at TT
        power = {run: 0.0 for run in runs}
        groups = {run: defaultdict(float) for run in runs}
        parasitics = set()
        for level, database, spef_dirs, sdc, extra in (
                ("slice", slice_db, args.slice_spef, args.slice_sdc, []),
                ("top", top_db, args.top_spef, args.top_sdc, [args.slice_lib])):
            spef = None
            if database.name.startswith("final"):
                spef = find_spef(spef_dirs, "TT")
            for path in extra:
                check.need(path, "slice typical view")
            env = dict(os.environ, ORE_GRADE=args.grade, CHECK_THREADS=args.threads,
                       CHECK_LIBS=" ".join(list(args.libs) + extra),
                       DB=str(database), SDC=str(check.need(sdc, f"{level} constraints")), SPEF=str(spef or ""),
                       ACTIVITY=" ".join(entries[level]))
            code, log = run_tool(args.pnr, work / f"power_{level}.log", args.timeout, env=env, script=args.script)
            if code != 0 or "POWER DONE" not in log:
                raise Unmet(f"the {level} power session ended with code {code}: {tail(log)}")
            constrained = re.search(r"^POWER clk_period (\S+)$", log, re.M)
            constrained = float(constrained.group(1)) if constrained else None
            if constrained is None or abs(constrained - period_ps) > 0.5:
                raise Unmet(f"the {level} constraints at {args.grade} give clk a period of {constrained} ps, "
                            f"the bench ran at {period_ps:g} ps")
            parasitics.add(f"{level} {database.name} with {'extracted' if spef else 'estimated'} parasitics")
            if not database.name.startswith("final"):
                check.note(f"{level}: {database.name} has no clock tree, so its clock buffers are not counted")
            for run in runs:
                keys = [(f"{run}_{index}", f"{top_scope}/u_slice{index}", (run, index)) for index in range(SLICES)] \
                    if level == "slice" else [(f"{run}_top", top_scope, (run, "top"))]
                for name, scope, key in keys:
                    found = standard_power(check, log, name, scope, pins[key])
                    for group, value in found.items():
                        groups[run][f"{level}_{group.lower()}"] += value
                    power[run] += sum(found.values())

        # SRAMs booked by access rate
        accessed, idle = args.sram_mw
        sram = {}
        for run, (nets, duration) in activity.items():
            rates = sram_rates(nets, duration, period_ps)
            if len(rates) != 5 * SLICES:
                raise Unmet(f"the {run} activity holds {len(rates)} SRAM enables, not {5 * SLICES}")
            sram[run] = sum(accessed * rate + idle * (1.0 - rate) for rate in rates.values())
            check.figures[f"{run}_sram_accesses_per_cycle"] = round(sum(rates.values()), 3)

        for run in runs:
            check.figures[f"{run}_standard_cell_mw"] = round(power[run], 3)
            check.figures[f"{run}_sram_mw"] = round(sram[run], 3)
            check.figures[f"{run}_total_mw"] = round(power[run] + sram[run], 3)
            for name, value in sorted(groups[run].items()):
                check.figures[f"{run}_{name}_mw"] = round(value, 3)
            slices = sum(value for name, value in groups[run].items() if name.startswith("slice"))
            rate = check.figures[f"{run}_sram_accesses_per_cycle"]
            print(f"  {run:8} standard cells {power[run]:8.2f} mW (slices {slices:7.2f}, "
                  f"top {power[run] - slices:7.2f}), SRAM {sram[run]:7.2f} mW at {rate:.2f} accesses a cycle, "
                  f"total {power[run] + sram[run]:8.2f} mW")
        ratio = power["virus"] / power["workload"] if power["workload"] > 0 else float("inf")
        check.figures["standard_cell_ratio"] = round(ratio, 3)
        if power["virus"] <= power["workload"]:
            check.miss(f"the virus draws {power['virus']:.2f} mW of standard-cell power, no more than the sustained "
                       f"run's {power['workload']:.2f} mW")
        check.summary = (f"standard cells: virus {power['virus']:.1f} mW, sustained {power['workload']:.1f} mW "
                         f"({ratio:.2f} times); with SRAMs {power['virus'] + sram['virus']:.1f} against "
                         f"{power['workload'] + sram['workload']:.1f} mW, estimate at TT, clk {period_ns:g} ns")
        check.note("estimate at TT from gate-level activity of the whole top on " + ", ".join(sorted(parasitics)))
        check.note(f"windows: the virus from cycle {start['virus']} and the sustained run from cycle "
                   f"{start['workload']} (its window fill ends), both to the end of the run")
        check.note(f"SRAMs booked at {accessed} mW accessed every cycle and {idle} mW idle, by the cycles with "
                   f"ce_in high; glitches are not counted")

    return Check(f"virus-power-{args.grade}", args.json).run(body)


if __name__ == "__main__":
    sys.exit(main())

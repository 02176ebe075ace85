#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from four_state import ROOT, CheckError, compile_bench, design_files, elaborate, simulate

BENCH = ROOT / "tests" / "error_bound" / "error_bound_tb.sv"
UNITS = ["u_path_hh", "u_path_hv", "u_path_vh", "u_path_vv", "u_xpic"]
PHASES = range(1, 9)
DELAYS = [0, 7, 15]

UPDATE = re.compile(r"^UPDATE err_delay=(?P<delay>\d+) phase=(?P<phase>\d+) "
                    + " ".join(f"{unit}=(?P<{unit}>\\d+)" for unit in UNITS) + "$")
SUMMARY = re.compile(r"^SUMMARY measured=(?P<measured>\d+) changes=(?P<changes>\d+) strays=(?P<strays>\d+)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


def judge(lines):
    failures = []
    clocks = {}
    summary = None
    finished = False
    for line in lines:
        if match := UPDATE.match(line):
            key = (int(match["delay"]), int(match["phase"]))
            for unit in UNITS:
                clocks.setdefault((unit,) + key, []).append(int(match[unit]))
        elif match := SUMMARY.match(line):
            summary = {key: int(value) for key, value in match.groupdict().items()}
        elif line == "END":
            finished = True
        elif FINISH.match(line):
            pass
        else:
            failures.append(f"bench: {line}")
    if summary is None or not finished:
        raise CheckError("the bench did not reach its end\n" + "\n".join(failures))
    if summary["strays"]:
        failures.append(f"{summary['strays']} coefficient changes outside every error's window")

    # A unit's figure is the latest first-write clock over every phase and
    # delay. An error that changed nothing (dropped after a change of E) is
    # left out, but each setting must show at least one update.
    figures = {}
    for unit in UNITS:
        worst = 0
        best = None
        for delay in DELAYS:
            for phase in PHASES:
                seen = [clock for clock in clocks.get((unit, delay, phase), []) if clock > 0]
                if not seen:
                    failures.append(f"{unit}: no update measured at ERR_DELAY {delay}, phase {phase}")
                    continue
                worst = max(worst, max(seen))
                best = min(seen) if best is None else min(best, min(seen))
        figures[unit] = (best, worst)
    return summary, figures, failures


def main():
    parser = argparse.ArgumentParser(description="Clocks from an error at the pins to the first updated coefficient.")
    parser.add_argument("--design", default="designs/sic_top.json", help="file list in the designs/ format")
    parser.add_argument("--work", default="build/ownsims/error_bound", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    parser.add_argument("--limit", type=int, default=8, help="required bound in clocks")
    parser.add_argument("--partition", type=int, default=7, help="specified clocks in every partition")
    parser.add_argument("--xpic", type=int, default=6, help="specified clocks in the XPIC")
    args = parser.parse_args()

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    specified = {unit: args.partition for unit in UNITS[:4]}
    specified["u_xpic"] = args.xpic

    try:
        files = design_files(args.design)
        netlist = elaborate(files, work, args.timeout)
        executable, notices = compile_bench(BENCH, netlist, work, args.timeout)
        print(f"error-bound: {len(files)} sources from {args.design}, {notices} kit timing notices ignored")
        summary, figures, failures = judge(simulate(executable, work, args.timeout))
    except CheckError as error:
        print(f"ERROR-BOUND FAIL: {error}")
        return 1

    print(f"error-bound: {summary['measured']} errors measured, {summary['changes']} coefficient changes, "
          f"ERR_DELAY {', '.join(str(delay) for delay in DELAYS)} at phases 1 to 8")
    for unit in UNITS:
        best, worst = figures[unit]
        if best is None:
            continue
        print(f"FIGURE error_to_coefficient_clocks {worst} {unit}")
        print(f"  {unit}: {best} to {worst} clocks over the phases, specified {specified[unit]}, limit {args.limit}")
        if worst > args.limit:
            failures.append(f"{unit}: {worst} clocks exceeds the limit of {args.limit}")
        if best != specified[unit] or worst != specified[unit]:
            failures.append(f"{unit}: {best} to {worst} clocks differs from the specified {specified[unit]}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("ERROR-BOUND FAIL")
        return 1
    print("ERROR-BOUND PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

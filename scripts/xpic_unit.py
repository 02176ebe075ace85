#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

from four_state import CELL_MODELS, ROOT, CheckError, run

BENCH = ROOT / "tests" / "xpic_unit" / "xpic_unit_tb.sv"
GATE = ROOT / "rtl" / "sic_clock_gate.sv"
ARITH = ROOT / "rtl" / "sic_arith.sv"
BOUND = 8

# RUNS
# Two seeds with errors at least BOUND clocks apart, as the error pipe
# delivers them, and two with any spacing down to one clock.
RUNS = [("spacing 8", 8, 1), ("spacing 8", 8, 2), ("any spacing", 1, 3), ("any spacing", 1, 4)]

FIELDS = ("seed", "spacing", "clocks", "errors", "close_errors", "closest", "writes", "product_writes", "clears",
          "clear_landing", "clear_before_1", "clear_before_2", "resets", "resets_in_update", "lane_fetches",
          "forward_delta", "forward_staged", "failures")
SUMMARY = re.compile(r"^SUMMARY " + " ".join(f"{key}=(?P<{key}>\\d+)" for key in FIELDS) + "$")
FAILURE = re.compile(r"^FAIL edge=\d+ .*$")
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")

# Each of these must be reached in every run, or the run shows nothing.
EXERCISED = {
    "writes": "writes",
    "clear_landing": "clears at the landing clock",
    "clear_before_1": "clears one clock before the landing",
    "clear_before_2": "clears two clocks before the landing",
    "resets_in_update": "resets in mid-update",
    "lane_fetches": "lane fetches of a tap being written",
}


def build(rtl, work, jobs, timeout):
    for source in CELL_MODELS + [BENCH, GATE, ARITH, rtl]:
        if not source.is_file():
            raise CheckError(f"missing source: {source}")
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # The kit's cell models go in whole for the clock gate's latch. Verilator
    # drops their specify blocks, which hold only timing.
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
         "--top-module", "xpic_unit_tb", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--Mdir", str(objects),
         "-o", "xpic_unit"] + [str(model) for model in CELL_MODELS] + [str(GATE), str(ARITH), str(rtl), str(BENCH)],
        work / "verilator.log", timeout)
    executable = objects / "xpic_unit"
    if not executable.is_file():
        raise CheckError(f"verilator wrote no executable: {executable}")
    return executable


def simulate(executable, work, seed, spacing, clocks, timeout):
    log = work / f"seed{seed}.log"
    result = run([str(executable), f"+seed={seed}", f"+spacing={spacing}", f"+clocks={clocks}",
                  "+verilator+quiet"], log, timeout, cwd=work)
    failures = []
    summary = None
    finished = False
    for line in result.stdout.splitlines():
        if match := SUMMARY.match(line):
            summary = {key: int(value) for key, value in match.groupdict().items()}
        elif FAILURE.match(line):
            failures.append(line)
        elif line == "END":
            finished = True
        elif FINISH.match(line):
            pass
        else:
            failures.append(f"unparsed line: {line}")
    if result.stderr.strip():
        failures.append(f"stderr: {result.stderr.strip().splitlines()[0]}")
    if summary is None or not finished:
        raise CheckError(f"seed {seed} did not reach its end, see {log}\n" + "\n".join(failures[:10]))
    return summary, failures


def judge(mode, summary, failures):
    seed = summary["seed"]
    problems = [f"seed {seed}: {line}" for line in failures[:10]]
    if summary["failures"]:
        problems.append(f"seed {seed}: {summary['failures']} failed checks")
    if summary["forward_delta"] or summary["forward_staged"]:
        problems.append(f"seed {seed}: an update fetched a tap with its own write in flight "
                        f"({summary['forward_delta']} in the rounding shift, {summary['forward_staged']} staged)")
    for key, name in EXERCISED.items():
        if summary[key] == 0:
            problems.append(f"seed {seed}: no {name}")
    if summary["spacing"] >= BOUND and summary["close_errors"]:
        problems.append(f"seed {seed}: {summary['close_errors']} errors closer than {BOUND} clocks in {mode}")
    if summary["spacing"] < BOUND and summary["close_errors"] == 0:
        problems.append(f"seed {seed}: no errors closer than {BOUND} clocks were driven in {mode}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Unit bench of sic_xpic under Verilator: taps, operand lanes, "
                                                 "read-back and the old value against the model's write rules.")
    parser.add_argument("--rtl", default="rtl/sic_xpic.sv", help="the XPIC source to test")
    parser.add_argument("--work", default="build/ownsims/xpic_unit", help="scratch folder")
    parser.add_argument("--clocks", type=int, default=400000, help="clocks out of reset in each run")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    if not rtl.is_absolute():
        rtl = ROOT / rtl
    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    totals = {}
    try:
        executable = build(rtl, work, args.jobs, args.timeout)
        shown = rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl
        print(f"xpic-unit: {shown} with {GATE.relative_to(ROOT)} and {ARITH.relative_to(ROOT)} on the kit's cell models, "
              f"{len(RUNS)} runs of {args.clocks:,} clocks")
        for mode, spacing, seed in RUNS:
            summary, failures = simulate(executable, work, seed, spacing, args.clocks, args.timeout)
            problems += judge(mode, summary, failures)
            total = totals.setdefault(mode, {"seeds": [], "closest": summary["closest"]})
            total["seeds"].append(seed)
            total["closest"] = min(total["closest"], summary["closest"])
            for key in FIELDS[2:]:
                if key != "closest":
                    total[key] = total.get(key, 0) + summary[key]
    except CheckError as error:
        print(f"XPIC-UNIT FAIL: {error}")
        return 1

    for mode, total in totals.items():
        seeds = " and ".join(str(seed) for seed in total["seeds"])
        print(f"xpic-unit: {mode}, seeds {seeds}: {total['clocks']:,} clocks, {total['errors']:,} errors, "
              f"{total['writes']:,} writes, {total['resets_in_update']} of {total['resets']} resets in mid-update")
        if total["close_errors"]:
            print(f"  {total['close_errors']:,} errors closer than {BOUND} clocks to the one before, "
                  f"closest {total['closest']}")
        else:
            print(f"  no errors closer than {BOUND} clocks, closest {total['closest']}")
        print(f"  clears against a write: {total['clear_landing']:,} at the landing clock, "
              f"{total['clear_before_1']:,} one clock before, {total['clear_before_2']:,} two clocks before")
        print(f"  {total['lane_fetches']:,} lane fetches of a tap being written, "
              f"forward hits {total['forward_delta'] + total['forward_staged']} in {total['product_writes']:,} "
              f"update fetches ({total['forward_delta']} rounding shift, {total['forward_staged']} staged), "
              f"{total['failures']} failed checks")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("XPIC-UNIT FAIL")
        return 1
    print("XPIC-UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

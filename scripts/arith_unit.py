#!/usr/bin/env python3
"""Unit bench of the XPIC's arithmetic (rtl/sic_arith.sv) under Verilator:
the three multipliers on every operand pair and the two prefix adders on
corners, random and carry-chain operands, against the simulator's own
product and sum."""
import argparse
import re
import shutil
import sys
from pathlib import Path

from four_state import ROOT, CheckError, run

BENCH = ROOT / "tests" / "arith_unit" / "arith_unit_tb.sv"
# Every pair of a 10-bit and a 12-bit operand
PRODUCTS = 1 << 22
# 16 corners and the random pairs, of which every fourth is a carry chain
SUMS = 16 + 2000000
SUMMARY = re.compile(r"^SUMMARY products=(\d+) sums=(\d+) chains=(\d+) failures=(\d+)$")
FAILURE = re.compile(r"^FAIL \S+ .*$")
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/sic_arith.sv", help="the arithmetic source to test")
    parser.add_argument("--work", default="build/ownsims/arith_unit", help="scratch folder")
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

    try:
        for source in (BENCH, rtl):
            if not source.is_file():
                raise CheckError(f"missing source: {source}")
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "arith_unit_tb",
             "-Wno-lint", "-Wno-style", "--Mdir", str(objects), "-o", "arith_unit", str(rtl), str(BENCH)],
            work / "verilator.log", args.timeout)
        executable = objects / "arith_unit"
        if not executable.is_file():
            raise CheckError(f"verilator wrote no executable: {executable}")
        result = run([str(executable), "+verilator+quiet"], work / "arith_unit.log", args.timeout, cwd=work)
    except CheckError as error:
        print(f"ARITH-UNIT FAIL: {error}")
        return 1

    problems = []
    summary = None
    finished = False
    for line in result.stdout.splitlines():
        if match := SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        elif FAILURE.match(line):
            problems.append(line)
        elif line == "END":
            finished = True
        elif not FINISH.match(line):
            problems.append(f"unparsed line: {line}")
    if result.stderr.strip():
        problems.append(f"stderr: {result.stderr.strip().splitlines()[0]}")
    if summary is None or not finished:
        problems.append("the bench did not reach its end")
    else:
        products, sums, chains, failures = summary
        if failures:
            problems.append(f"{failures} failed checks")
        if products != PRODUCTS:
            problems.append(f"{products} operand pairs checked, not {PRODUCTS}")
        if sums != SUMS:
            problems.append(f"{sums} adder pairs checked, not {SUMS}")
        if chains == 0:
            problems.append("no carry-chain operands with a carry in were driven")
        print(f"arith-unit: {rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl}: {products:,} operand "
              f"pairs of the 10x12 multiplier and {products >> 2:,} of each 8x12 one, {sums:,} adder pairs "
              f"({chains:,} carry chains with a carry in), {failures} failed checks")
    for problem in problems[:20]:
        print(f"arith-unit: {problem}")
    if problems:
        print("ARITH-UNIT FAIL")
        return 1
    print("ARITH-UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

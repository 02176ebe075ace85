#!/usr/bin/env python3
"""Static IR drop added across the levels, against 3% of the supply per rail.

The sign-off runs of sic_top and sic_path each report the worst static drop
of each supply net (the check 'ir', items drop/NET, in report.json): the
top's from its own supply sources to its cells and to the partitions' pins,
the partition's from its TopMetal1 pins to its cells. A cell inside a
partition sees both, so their sum is held to the requirement's 3% per rail.

Anything missing or unparsed fails. Exit status 0 only on PASS.
"""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise ValueError(f"{path} has no ir check")
    found = {}
    for item in checks["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unparsed ir item {item}")
        found[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in found:
            raise ValueError(f"{path} gives no drop for {rail}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="build/signoff/sic_top/report.json")
    parser.add_argument("--path", default="build/signoff/sic_path/report.json")
    args = parser.parse_args()
    try:
        top = drops(args.top)
        part = drops(args.path)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        print("IR TOTAL FAIL")
        return 1
    failed = False
    for rail in RAILS:
        total = top[rail] + part[rail]
        ok = total <= LIMIT_PCT
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {rail}: top {top[rail]:.3f}% + partition {part[rail]:.3f}% "
              f"= {total:.3f}% (at most {LIMIT_PCT}%)")
    print(f"IR TOTAL {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

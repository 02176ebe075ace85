#!/usr/bin/env python3
"""Flat timing of sic_top with its four sic_path partitions, and the
partitions' port budgets compared with it.

Runs scripts/flat_timing.tcl in sta once for each mode (func, shift) and
corner (slow with maximum RC, fast with minimum RC), from the final netlists
and extracted parasitics that the sign-off runs of both levels leave in
their output folders (layout/final.v, parasitics/CORNER.spef), then judges:

- setup and hold slack, flat, in every mode at both corners, not negative;
- every loaded net annotated with parasitics;
- each partition port's budget against the flat arrival: for an input, the
  latest (and earliest) arrival at the first pin inside the partition, from
  the mean clock arrival at that partition's registers, is within the
  budget's maximum (and not under its minimum); for an output, the time that
  the top's side of the worst path takes, from the latest arrival at the
  partition's driver that still meets flat setup to the capturing edge
  (period, mean partition clock arrival, setup uncertainty), is within the
  budget's maximum. Output minimums are judged only by flat hold slack;
- a budgeted partition pin without a timed path is connected to nothing in
  the partition's netlist (cfg_wdata[15:8], which no register reads), or
  is the earliest arrival at a pin that shift feeds straight from a top
  port whose hold the top's constraints declare false (rst_n, whose
  synchronizer test_mode bypasses, held inactive while the chains shift).

Anything that can't be run or read fails. Exit status 0 only on PASS.
"""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

INSTANCES = ["u_path_hh", "u_path_hv", "u_path_vh", "u_path_vv"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
SETUP_UNCERTAINTY_NS = 0.22
TIMEOUT_S = 3600
# Partition pins that shift drives from a top port of the same name
SHIFT_FROM_PORT = ["rst_n"]


def budgets(config):
    """Port budgets of the partition: its configuration and the files it includes."""
    entries = []
    pending = [config]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        entries += data.get("timing", {}).get("port", [])
        if "include" in data:
            pending.append(data["include"])
        periods = data.get("timing", {}).get("clock", [])
        for clock in periods:
            for mode in clock.get("modes", MODES):
                budgets.periods[mode] = clock["period_ns"]
    return entries


budgets.periods = {}


def budget_for(entries, port, mode):
    found = None
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", MODES):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            if "input_ns" in entry or "output_ns" in entry:
                if found is not None:
                    raise ValueError(f"two budgets match {port} in {mode}")
                found = entry
    return found


def run_session(args, mode, corner):
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "SIC_MODE": mode, "SIC_CORNER": corner, "SIC_OUT": out,
        "SIC_TOP_NETLIST": os.path.join(args.top_out, "layout", "final.v"),
        "SIC_TOP_SPEF": os.path.join(args.top_out, "parasitics", CORNERS[corner] + ".spef"),
        "SIC_PATH_NETLIST": os.path.join(args.path_out, "layout", "final.v"),
        "SIC_PATH_SPEF": os.path.join(args.path_out, "parasitics", CORNERS[corner] + ".spef"),
        "SIC_INSTANCES": " ".join(INSTANCES),
        "SIC_PORTS": " ".join(args.ports),
    })
    for key in ("SIC_TOP_NETLIST", "SIC_TOP_SPEF", "SIC_PATH_NETLIST", "SIC_PATH_SPEF"):
        if not os.path.isfile(env[key]):
            return mode, corner, f"missing input {env[key]}"
    log = os.path.join(out, "sta.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", args.tcl], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return mode, corner, f"sta timed out after {TIMEOUT_S} s"
    text = open(log).read()
    if result.returncode != 0 or "FLAT TIMING SESSION DONE" not in text:
        return mode, corner, f"sta failed (exit {result.returncode}), see {log}"
    errors = [line for line in text.splitlines() if line.startswith("Error") or " Error:" in line]
    if errors:
        return mode, corner, f"sta reported: {errors[0]}"
    return mode, corner, None


def read_summary(path):
    summary = {"latency": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "latency" and len(words) == 5:
                summary["latency"][(words[1], words[2])] = float(words[3])
            elif len(words) == 2:
                summary[words[0]] = float(words[1])
            else:
                raise ValueError(f"unparsed summary line in {path}: {line!r}")
    for key in ("unannotated_loaded", "partially_annotated", "setup_wns", "setup_tns",
                "setup_violations", "hold_wns", "hold_tns", "hold_violations", "port_reports"):
        if key not in summary:
            raise ValueError(f"{path} has no {key}")
    return summary


def read_ports(path):
    blocks = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("@@ "):
                if current:
                    blocks[current] = "".join(lines)
                _, pin, side = line.split()
                current = (pin, side)
                lines = []
            else:
                lines.append(line)
    if current:
        blocks[current] = "".join(lines)
    parsed = {}
    for key, text in blocks.items():
        text = text.strip()
        if not text:
            parsed[key] = []
            continue
        parsed[key] = json.loads(text)["checks"]
    return parsed


def judge_ports(ports, summary, entries, mode):
    period = budgets.periods[mode]
    results = []
    no_path = []
    for (pin, side), checks in sorted(ports.items()):
        inst, port = pin.split("/", 1)
        entry = budget_for(entries, port, mode)
        if entry is None:
            continue
        if not checks:
            no_path.append(f"{pin} ({side})")
            continue
        check = checks[0]
        points = check["source_path"]
        inside = [p for p in points if p["pin"].startswith(inst + "/")]
        key = ("clk", inst)
        if key not in summary["latency"]:
            raise ValueError(f"no clock arrival for the registers of {inst}")
        latency = summary["latency"][key]
        if not inside:
            raise ValueError(f"the path through {pin} has no point inside {inst}")
        if "input_ns" in entry:
            low, high = entry["input_ns"]
            arrival = inside[0]["arrival"] * 1e9 - latency
            if side == "max":
                results.append((pin, "input max", arrival, high, arrival <= high))
            else:
                results.append((pin, "input min", arrival, low, arrival >= low))
        elif side == "max":
            low, high = entry["output_ns"]
            allowed = (inside[-1]["arrival"] + check["slack"]) * 1e9
            used = period + latency - SETUP_UNCERTAINTY_NS - allowed
            results.append((pin, "output max", used, high, used <= high))
    return results, no_path


def hold_false_ports(sdc):
    """Top ports whose paths have no hold check, from set_false_path -hold
    -from [get_ports {...}] lines of the top's constraints."""
    ports = set()
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^}\]]+)\}?\]\s*$", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def unread_ports(netlist, pins):
    """The budgeted partition pins without a timed path that the partition's
    netlist never connects. Any other pin without a path is a fault, since an
    untimed input with a load can hide a real path."""
    with open(netlist) as handle:
        text = handle.read()
    unread = set()
    for pin in pins:
        port = pin.split("/", 1)[1].split(" ", 1)[0]
        if not re.search(r"(?<![\w\\])" + re.escape(port) + r"(?![\w\[])", text):
            unread.add(pin)
    return unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--path-out", default="build/signoff/sic_path",
                        help="output folder of the partition's sign-off run")
    parser.add_argument("--top-out", default="build/signoff/sic_top",
                        help="output folder of the top's sign-off run")
    parser.add_argument("--config", default="signoff/sic_path.toml",
                        help="the partition's sign-off configuration, which holds its port budgets")
    parser.add_argument("--top-sdc", default="constraints/sic_top_ports.sdc",
                        help="the top's port constraints, read for the ports without hold check")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--tcl", default="scripts/flat_timing.tcl")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    entries = budgets(args.config)
    patterns = set()
    for entry in entries:
        if "input_ns" in entry or "output_ns" in entry:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            patterns.update(names)
    if not patterns:
        print(f"FAIL budgets: no port budget in {args.config}")
        print("FLAT TIMING FAIL")
        return 1
    args.ports = sorted(patterns)

    failures = []
    report = {"sessions": {}}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_session, args, mode, corner) for mode in MODES for corner in CORNERS]
        outcomes = [job.result() for job in jobs]
    for mode, corner, error in outcomes:
        name = f"{mode}/{corner}"
        if error:
            failures.append(f"{name}: {error}")
            print(f"FAIL {name}: {error}")
            continue
        folder = os.path.join(args.out, f"{mode}_{corner}")
        try:
            summary = read_summary(os.path.join(folder, "summary.txt"))
            ports = read_ports(os.path.join(folder, "ports.json.txt"))
            results, no_path = judge_ports(ports, summary, entries, mode)
        except (ValueError, KeyError, json.JSONDecodeError, OSError) as error:
            failures.append(f"{name}: {error}")
            print(f"FAIL {name}: {error}")
            continue
        items = [
            ("setup", summary["setup_wns"] >= 0,
             f"WNS {summary['setup_wns']:.3f} ns, TNS {summary['setup_tns']:.3f} ns, "
             f"{summary['setup_violations']:.0f} endpoints violate"),
            ("hold", summary["hold_wns"] >= 0,
             f"WNS {summary['hold_wns']:.3f} ns, TNS {summary['hold_tns']:.3f} ns, "
             f"{summary['hold_violations']:.0f} endpoints violate"),
            ("parasitics", summary["unannotated_loaded"] == 0 and summary["partially_annotated"] == 0,
             f"{summary['unannotated_loaded']:.0f} loaded drivers without parasitics, "
             f"{summary['partially_annotated']:.0f} partially annotated"),
            ("ports", summary["port_reports"] > 0 and bool(results),
             f"{len(results)} budget comparisons from {summary['port_reports']:.0f} port reports"),
        ]
        breaches = [r for r in results if not r[4]]
        items.append(("budgets", not breaches, f"{len(breaches)} of {len(results)} port budgets exceeded"))
        for label, ok, text in items:
            print(f"{'PASS' if ok else 'FAIL'} {name} {label}: {text}")
            if not ok:
                failures.append(f"{name} {label}: {text}")
        for pin, kind, value, limit, ok in sorted(breaches, key=lambda r: -abs(r[2] - r[3]))[:10]:
            print(f"     exceeded {pin} {kind}: {value:.3f} ns against {limit:.3f} ns")
        # Closest margins of each kind, for the record.
        for kind in ("input max", "input min", "output max"):
            subset = [r for r in results if r[1] == kind]
            if not subset:
                continue
            margin = (lambda r: r[3] - r[2]) if kind != "input min" else (lambda r: r[2] - r[3])
            worst = min(subset, key=margin)
            print(f"     closest {kind}: {worst[0]} {worst[2]:.3f} ns against {worst[3]:.3f} ns")
        if no_path:
            unread = unread_ports(os.path.join(args.path_out, "layout", "final.v"), no_path)
            loaded = [pin for pin in no_path if pin not in unread]
            if mode == "shift":
                false_hold = hold_false_ports(args.top_sdc)
                excepted = [pin for pin in loaded if pin.endswith(" (min)")
                            and pin.split("/", 1)[1].split(" ", 1)[0] in SHIFT_FROM_PORT
                            and pin.split("/", 1)[1].split(" ", 1)[0] in false_hold]
                if excepted:
                    print(f"     {len(excepted)} port pins have no earliest arrival in shift, fed from a top "
                          f"port without hold check in {args.top_sdc}: {', '.join(excepted[:8])}")
                loaded = [pin for pin in loaded if pin not in excepted]
            print(f"     {len(unread)} budgeted port pins have no timed path and no connection "
                  f"in the partition: {', '.join(sorted(unread)[:8])}" + (" ..." if len(unread) > 8 else ""))
            if loaded:
                text = f"{len(loaded)} connected port pins have no timed path: {', '.join(loaded[:8])}"
                print(f"FAIL {name} untimed: {text}")
                failures.append(f"{name} untimed: {text}")
        latencies = {f"{clock} {group}": value for (clock, group), value in summary["latency"].items()}
        report["sessions"][name] = {
            "summary": {k: v for k, v in summary.items() if k != "latency"},
            "latency_ns": latencies,
            "budget_comparisons": len(results),
            "budget_breaches": [{"pin": r[0], "kind": r[1], "ns": r[2], "budget_ns": r[3]} for r in breaches],
            "untimed_port_pins": no_path,
        }
    report["verdict"] = "FAIL" if failures else "PASS"
    report["failures"] = failures
    with open(os.path.join(args.out, "flat_timing.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"FLAT TIMING {report['verdict']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests", "scan_shift")
LIBERTY = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
OWN_MODELS = {"sg13g2_slgcp_1": os.path.join(TESTS, "sg13g2_slgcp_1.v")}
PATTERN_MARGIN = 128        # pattern bits beyond the longest chain
STUB_LENGTH = 1             # flops in each chain of the partition stub

LEVELS = {
    "sic_path": {"own": {0: "clk", 1: "clk", 2: "clk", 3: "clk"}, "partitions": {}},
    "sic_top": {"own": {16: "clk", 17: "clk", 18: "clk", 19: "pclk"},
                "partitions": {"u_path_hh": 0, "u_path_hv": 4, "u_path_vh": 8, "u_path_vv": 12}},
}
CONTROLS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return time.time() - start


# CELL MODELS
def cell_models(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    liberty = os.path.join(pdk, "ihp-sg13g2", LIBERTY)
    models = os.path.join(out, "cells.v")
    log = os.path.join(out, "cells.log")
    run(["yosys", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"], log, 300)

    # A cell dropped for a missing function must have a model of our own.
    with open(log) as handle:
        ignored = re.findall(r"Ignoring cell (\S+) with missing function", handle.read())
    with open(models) as handle:
        defined = set(re.findall(r"^module (\S+?)\(", handle.read(), re.M))
    if not defined:
        raise CheckError(f"no cell models in {models}")
    return models, defined, set(ignored)


# DUT INSTANCE
def port_groups(ports):
    groups = {}
    for name, direction in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        groups.setdefault(base, [direction, 0])[1] += 1
    return groups


def write_instance(path, design, ports, chains):
    groups = port_groups(ports)
    missing = sorted({"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"} - set(groups))
    if missing:
        raise CheckError(f"{design} has no port {', '.join(missing)}")
    if groups["scan_in"][1] != chains or groups["scan_out"][1] != chains:
        raise CheckError(f"{design} has {groups['scan_in'][1]} scan inputs and {groups['scan_out'][1]} "
                         f"scan outputs, expected {chains}")
    connections = []
    for name, (direction, _) in sorted(groups.items()):
        if name in CONTROLS:
            connections.append(f".{name}({name})")
        elif direction == "INPUT":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    with open(path, "w") as handle:
        handle.write(f"  {design} u_dut (\n    " + ",\n    ".join(connections) + "\n  );\n")


# SAMPLES
def read_samples(path, cycles, chains):
    samples = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end", str(cycles)]:
                finished = True
                continue
            if finished or len(fields) != 2 or not fields[0].isdigit() or \
                    not re.fullmatch(r"[0-9a-fA-F]+", fields[1]):
                raise CheckError(f"unparsed line in {path}: {line.strip()!r}")
            samples[int(fields[0])] = int(fields[1], 16)
    if not finished or sorted(samples) != list(range(cycles)):
        raise CheckError(f"{path} holds {len(samples)} of {cycles} cycles")
    return [[(samples[cycle] >> bit) & 1 for cycle in range(cycles)] for bit in range(chains)]


def delays(received, sent, length):
    return [delay for delay in range(len(received) - length + 1) if received[delay:delay + length] == sent[:length]]


# LEVEL
def check_level(level, odb, out, netlist, jobs, models, defined, ignored):
    work = os.path.join(out, level)
    os.makedirs(work, exist_ok=True)
    setting = LEVELS[level]
    if not os.path.isfile(odb):
        raise CheckError(f"database {odb} is missing")

    # DATABASE WALK
    own_netlist = os.path.join(work, f"{level}.v")
    report = os.path.join(work, "chains.json")
    stubs = os.path.join(work, "stubs.v")
    for stale in (report, stubs):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["openroad", "-python", "-exit", os.path.join(TESTS, "chains.py"), odb, "--stubs", stubs,
               "--chains", report, "--own", ",".join(f"{bit}:{root}" for bit, root in setting["own"].items()),
               "--partitions", ",".join(f"{name}:{base}" for name, base in setting["partitions"].items())]
    if netlist is None:
        command += ["--netlist", own_netlist]
        netlist = own_netlist
    run(command, os.path.join(work, "chains.log"), 600)
    with open(report) as handle:
        database = json.load(handle)
    if database["design"] != level:
        raise CheckError(f"{odb} holds {database['design']}, not {level}")
    if not os.path.isfile(netlist):
        raise CheckError(f"netlist {netlist} is missing")

    # MODELS
    chains = len(setting["own"]) + 4 * len(setting["partitions"])
    with open(stubs) as handle:
        stubbed = set(re.findall(r"^module (\S+) \(", handle.read(), re.M))
    sources = [models]
    for cell in sorted(set(database["masters"]) - defined - stubbed):
        if cell in OWN_MODELS and cell in ignored:
            sources.append(OWN_MODELS[cell])
        else:
            raise CheckError(f"no simulation model for {cell}")

    # PATTERN
    longest = max(chain["length"] for chain in database["chains"]) + STUB_LENGTH
    length = longest + PATTERN_MARGIN
    cycles = length + longest + PATTERN_MARGIN
    generator = random.Random(f"{level} scan shift")
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    digits = (chains + 3) // 4
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.writelines(f"{word:0{digits}x}\n" for word in pattern)
    write_instance(os.path.join(work, "scan_shift_dut.svh"), level, database["ports"], chains)

    # SIMULATION
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    binary = os.path.join(objects, "Vscan_shift_tb")
    build_time = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
                      "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-GCYCLES={cycles}",
                      "-Wno-lint", "-Wno-style", "-Mdir", objects, "-I" + work,
                      os.path.join(TESTS, "scan_shift_tb.sv"), *sources, stubs, netlist],
                     os.path.join(work, "verilator.log"), 1800)
    samples = os.path.join(work, "samples.txt")
    if os.path.exists(samples):
        os.remove(samples)
    sim_time = run([binary], os.path.join(work, "sim.log"), 600, cwd=work)
    received = read_samples(samples, cycles, chains)

    # CHAINS
    failures = 0
    for chain in sorted(database["chains"], key=lambda entry: entry["bit"]):
        bit = chain["bit"]
        expected = chain["length"] + (STUB_LENGTH if chain["kind"] == "partition" else 0)
        sent = [(word >> bit) & 1 for word in pattern]
        found = delays(received[bit], sent, length)
        problems = list(chain["errors"])
        if found != [expected]:
            shown = ", ".join(map(str, found[:4])) if found else "none"
            problems.append(f"pattern seen at delay {shown}, expected {expected}")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        if chain["kind"] == "own":
            what = f"{chain['length']} flops on {chain['clock']}"
        else:
            what = f"through {chain['instance']} scan_in[{chain['pin']}], {chain['length']} top flops, " \
                   f"stub delay {STUB_LENGTH}"
        measured = ",".join(map(str, found[:4])) if found else "none"
        print(f"{level} chain {bit}: {what}, shift delay {measured}: {verdict}" +
              (f" ({'; '.join(problems)})" if problems else ""))
    unchained = database["unchained_count"]
    print(f"{level} scan flops: {database['scan_flops']}, off every chain {unchained}: "
          f"{'FAIL' if unchained else 'PASS'}" + (f" (first {database['unchained'][0]})" if unchained else ""))
    print(f"{level} run: build {build_time:.0f} s, shift {sim_time:.1f} s for {cycles} cycles")
    return failures + bool(unchained)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or final netlists, chain by chain")
    parser.add_argument("--level", choices=["sic_path", "sic_top", "all"], default="all")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"), help="flow results, one folder a level")
    parser.add_argument("--stage", default="3_place", help="flow database of each level: 3_place or 6_final")
    parser.add_argument("--odb", help="database to check in place of the level's flow database")
    parser.add_argument("--netlist", help="netlist to simulate in place of the one written from the database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scanshift"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    levels = list(LEVELS) if args.level == "all" else [args.level]
    if (args.odb or args.netlist) and len(levels) != 1:
        parser.error("--odb and --netlist need a single --level")

    start = time.time()
    failures = 0
    os.makedirs(args.out, exist_ok=True)
    try:
        models, defined, ignored = cell_models(args.out)
        for level in levels:
            odb = args.odb or os.path.join(args.flow, level, "results", args.stage + ".odb")
            netlist = os.path.abspath(args.netlist) if args.netlist else None
            failures += check_level(level, os.path.abspath(odb), os.path.abspath(args.out), netlist,
                                    args.jobs, models, defined, ignored)
    except CheckError as error:
        print(f"scan shift: FAIL ({error})")
        return 1
    print(f"scan shift: {'FAIL' if failures else 'PASS'}, {failures} failures in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

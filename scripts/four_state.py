#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state" / "four_state_tb.sv"

# KIT MODELS
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# Icarus reports every edge-sensitive ifnone path of the cell models and
# ignores it, which is harmless without timing. Nothing else may be printed.
KIT_NOTICE = re.compile(r"^(?P<file>\S+):\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")

# PROBES
# Names are those of the elaborated netlist, in which the hierarchy is
# flattened into escaped identifiers.
CORE_PORTS = ["rx_out_valid", "rx_out_data", "scan_out[18:0]"]
APB_PORTS = ["pready", "pslverr", "prdata", "scan_out[19]"]

CORE_SIGNALS = [
    "core_rst_n",
    "u_frame.running",
    "u_frame.phase",
    "u_frame.phase_east",
    "u_frame.ref_valid",
    "u_frame.rx_stream_error",
    "u_frame.tx_stream_error",
    "u_frame.err_stream_error",
    "u_frame.est_slot_error",
    "u_err_pipe.pin_seen",
    "u_err_pipe.pin_valid",
    "u_err_pipe.station_valid",
    "u_cfg_bridge.state",
    "u_cfg_bridge.request_sync",
    "u_cfg_bridge.cfg_wr",
    "u_cfg_bridge.cfg_rd",
    "u_cfg_bridge.xpic_adapt",
    "u_cfg_bridge.xpic_clear",
    "u_cfg_bridge.capture_arm",
    "u_cfg_bridge.capture_read",
    "u_cfg_bridge.u_align_h_gate.gated_clk",
    "u_cfg_bridge.u_align_v_gate.gated_clk",
    "u_cfg_bridge.u_err_delay_gate.gated_clk",
    "u_cfg_bridge.u_xpic_step_gate.gated_clk",
    "u_capture.busy",
    "u_capture.done",
    "u_capture.read_ready",
    "u_xpic.formed",
    "u_xpic.update_busy",
    "u_xpic.product_write",
    "u_xpic.delta_write",
] + [f"u_xpic.g_tap[{tap}].gated_clk" for tap in range(16)]

PATH_SIGNALS = [
    "est_valid",
    "est_data",
    "cfg_wr",
    "cfg_rd",
    "cfg_rdata",
    "adapt",
    "clear",
    "u_seq.frame_cycle",
    "u_seq.sram_enable",
    "u_seq.sram_write",
    "u_seq.sram_read",
    "u_seq.read_valid",
    "u_seq.window_shift",
    "u_seq.regressor_load",
    "u_seq.bank_record",
    "u_seq.bank_ready",
    "u_seq.frame_start",
    "u_seq.estimate_load",
    "u_seq.ref_stream_error",
    "u_lms.error_valid",
    "u_lms.update_active",
    "u_lms.product_valid",
    "u_lms.sum_valid",
    "u_lms.write_valid",
    "u_lms.phase_error",
    "u_cfg.u_gate.gated_clk",
    "u_window.u_gate.gated_clk",
] + [f"u_coef.g_group[{group}].u_gate.gated_clk" for group in range(4)]

PATHS = ["u_path_hh", "u_path_hv", "u_path_vh", "u_path_vv"]

APB_SIGNALS = [
    "apb_rst_n",
    "core_ready",
    "u_apb_regs.active",
    "u_apb_regs.pending",
    "u_apb_regs.waiting",
    "u_apb_regs.start",
    "u_cfg_bridge.request",
    "u_cfg_bridge.link_idle",
    "u_cfg_bridge.link_done",
]

# RESULT LINES
SUMMARY = re.compile(r"^SUMMARY " + " ".join(f"{key}=(?P<{key}>\\d+)" for key in (
    "core_samples", "apb_samples", "probes", "unknown", "unknown_signals",
    "out_pulses", "out_nonzero", "apb_reads", "apb_errors")) + "$")
UNKNOWN = re.compile(r"^UNKNOWN time_ns=\S+ signal=\S+ value=\S+$")
ACCESS = re.compile(r"^(?P<kind>READ|WRITE) address=0x(?P<address>[0-9a-f]{3}) data=(?P<data>\S+) pslverr=(?P<error>\S)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")

MIN_OUTPUTS = 100
IDENTIFICATION = "53494301"


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return result


def design_files(design):
    path = Path(design)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        raise CheckError(f"missing design file list: {path}")
    files = []
    for name in json.loads(path.read_text())["files"]:
        source = Path(name)
        if not source.is_absolute():
            source = ROOT / source
        if not source.is_file():
            raise CheckError(f"missing source: {source}")
        files.append(source)
    return files


def elaborate(files, work, timeout):
    # Icarus cannot elaborate the variable selects into packed arrays that the
    # RTL uses, so read_slang elaborates the sources and the netlist is taken
    # right after proc, before any optimisation, with every register still
    # without an initial value.
    for model in SRAM_MODELS[:1] + [CELL_LIBERTY]:
        if not model.is_file():
            raise CheckError(f"missing kit file: {model}")
    netlist = work / "sic_top_elaborated.v"
    netlist.unlink(missing_ok=True)
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib -DFUNCTIONAL {SRAM_MODELS[0]}",
        f"read_liberty -lib {CELL_LIBERTY}",
        "read_slang " + " ".join(str(file) for file in files) + " --top sic_top",
        "hierarchy -check -top sic_top",
        "proc",
        "bwmuxmap",
        f"write_verilog -noattr {netlist}",
        "",
    ]))
    log = work / "elaborate.log"
    run(["yosys", "-q", "-l", str(log), str(script)], work / "elaborate.out", timeout)
    warnings = [line for line in log.read_text().splitlines() if line.startswith("Warning:")]
    if warnings:
        raise CheckError(f"yosys warned: {warnings[0]}")
    if not netlist.is_file():
        raise CheckError(f"yosys wrote no netlist: {netlist}")
    return netlist


def probe_line(name, signal):
    return f'probe("{name}", $isunknown({signal}), $sformatf("%b", {signal}));'


def escaped(name):
    if re.fullmatch(r"\w+", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def write_probes(work):
    core = [probe_line(port, port) for port in CORE_PORTS]
    core += [probe_line(name, escaped(name)) for name in CORE_SIGNALS]
    for path in PATHS:
        core += [probe_line(f"{path}.{name}", escaped(f"{path}.{name}")) for name in PATH_SIGNALS]
    apb = [probe_line(port, port) for port in APB_PORTS]
    apb += [probe_line(name, escaped(name)) for name in APB_SIGNALS]
    (work / "core_probes.svh").write_text("\n".join(core) + "\n")
    (work / "apb_probes.svh").write_text("\n".join(apb) + "\n")
    return len(core), len(apb)


def compile_bench(bench, netlist, work, timeout):
    for model in SRAM_MODELS + CELL_MODELS + [bench]:
        if not model.is_file():
            raise CheckError(f"missing file: {model}")
    executable = work / "bench.vvp"
    executable.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(work), "-o", str(executable),
               str(bench), str(netlist)] + [str(model) for model in SRAM_MODELS + CELL_MODELS]
    result = run(command, work / "compile.log", timeout)
    notices = 0
    for line in (result.stdout + result.stderr).splitlines():
        match = KIT_NOTICE.match(line)
        if match and Path(match["file"]) in CELL_MODELS:
            notices += 1
            continue
        raise CheckError(f"unexpected compiler message: {line}")
    if not executable.is_file():
        raise CheckError(f"iverilog wrote no executable: {executable}")
    return executable, notices


def simulate(executable, work, timeout):
    result = run(["vvp", "-n", str(executable)], work / "simulate.log", timeout, cwd=work)
    if result.stderr.strip():
        raise CheckError(f"vvp wrote to stderr: {result.stderr.strip().splitlines()[0]}")
    return result.stdout.splitlines()


def judge(lines):
    failures = []
    summary = None
    accesses = []
    finished = False
    for line in lines:
        if UNKNOWN.match(line):
            failures.append(line)
        elif match := ACCESS.match(line):
            accesses.append(match)
        elif match := SUMMARY.match(line):
            if summary is not None:
                failures.append("second SUMMARY line")
            summary = {key: int(value) for key, value in match.groupdict().items()}
        elif line == "END":
            finished = True
        elif FINISH.match(line):
            pass
        else:
            failures.append(f"unparsed line: {line}")
    if summary is None or not finished:
        raise CheckError("the bench did not reach its end\n" + "\n".join(failures))

    if summary["unknown"]:
        failures.append(f"{summary['unknown']} unknown samples on {summary['unknown_signals']} signals")
    if summary["core_samples"] == 0 or summary["apb_samples"] == 0:
        failures.append("a check window never opened")
    if summary["out_pulses"] < MIN_OUTPUTS:
        failures.append(f"only {summary['out_pulses']} rx_out_valid pulses, at least {MIN_OUTPUTS} expected")
    if summary["out_nonzero"] == 0:
        failures.append("rx_out_data never carried a nonzero sample")
    reads = [access for access in accesses if access["kind"] == "READ"]
    if len(reads) != summary["apb_reads"]:
        failures.append("read count differs from the summary")
    if not any(access["address"] == "000" and access["data"] == IDENTIFICATION for access in reads):
        failures.append("no ID read returned 0x" + IDENTIFICATION)
    if summary["apb_errors"] == 0:
        failures.append("no access saw pslverr while the core was in reset")
    for access in accesses:
        if not re.fullmatch(r"[0-9a-f]{8}", access["data"]) or access["error"] not in "01":
            failures.append(f"unknown value in {access.group(0)}")
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset and traffic check of sic_top under Icarus.")
    parser.add_argument("--design", default="designs/sic_top.json", help="file list in the designs/ format")
    parser.add_argument("--work", default="build/ownsims/four_state", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)

    try:
        files = design_files(args.design)
        netlist = elaborate(files, work, args.timeout)
        core_probes, apb_probes = write_probes(work)
        executable, notices = compile_bench(BENCH, netlist, work, args.timeout)
        print(f"four-state: {len(files)} sources from {args.design}, {core_probes} clk and {apb_probes} pclk probes, "
              f"{notices} kit timing notices ignored")
        summary, failures = judge(simulate(executable, work, args.timeout))
    except CheckError as error:
        print(f"FOUR-STATE FAIL: {error}")
        return 1

    print(f"four-state: {summary['core_samples']} clk and {summary['apb_samples']} pclk samples, "
          f"{summary['probes']} probe values, {summary['unknown']} unknown, "
          f"{summary['out_pulses']} outputs ({summary['out_nonzero']} nonzero), "
          f"{summary['apb_reads']} reads ({summary['apb_errors']} with pslverr)")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("FOUR-STATE FAIL")
        return 1
    print("FOUR-STATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

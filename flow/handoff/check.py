#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

CORNERS = {"slow": (1.08, "1.12"), "typ": (1.2, "1"), "fast": (1.32, "0.88")}
MODES = ["func", "shift"]
SUPPLIES = {"VDD", "VSS"}


class Fault(Exception):
    pass


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# NETLIST
def netlist_ports(path, level):
    text = path.read_text()
    header = re.search(rf"^module {level} \((.*?)\);\n(.*?)\n\n", text, re.S | re.M)
    if not header:
        raise Fault(f"{path.name}: no module {level}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", header.group(2), re.M):
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for bit in bits(match.group(4), width):
            ports[bit] = match.group(1)
    declared = {name.strip() for name in header.group(1).split(",")}
    if declared != {re.sub(r"\[.*", "", bit) for bit in ports}:
        raise Fault(f"{path.name}: port list and declarations of {level} differ")
    return ports


# LEF
def lef_pins(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}", text, re.S | re.M)
    if not macro:
        raise Fault(f"{path.name}: no MACRO {level}")
    if not re.search(r"^\s*CLASS BLOCK ;", macro.group(1), re.M):
        raise Fault(f"{path.name}: {level} is not CLASS BLOCK")
    signals, supplies = set(), set()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(match.group(1))
        else:
            signals.add(match.group(1))
    return signals, supplies


# LIBERTY
def liberty(path, level, corner):
    text = path.read_text()
    name = re.search(r"^library \((\S+)\)", text, re.M)
    if not name or name.group(1) != f"{level}_{corner}":
        raise Fault(f"{path.name}: library {name.group(1) if name else 'none'}, expected {level}_{corner}")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNERS[corner][0]) > 1e-6:
        raise Fault(f"{path.name}: nom_voltage {voltage.group(1) if voltage else 'none'}, "
                    f"expected {CORNERS[corner][0]}")
    if not re.search(rf'^\s*cell\s*\(\s*"?{level}"?\s*\)', text, re.M):
        raise Fault(f"{path.name}: no cell {level}")
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))

    # Clock-to-output at the smallest load, and the clock tree's insertion
    clock_to_output = [float(value) for value in
                       re.findall(r'timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*'
                                  r'values\("([\d.]+)', text)]
    insertion = [float(value) for value in
                 re.findall(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"',
                            text)]
    if not clock_to_output or not insertion:
        raise Fault(f"{path.name}: no clock-to-output or no clock-tree-path arc")
    return pins, max(clock_to_output), max(insertion)


# SPEF
def spef_header(path):
    fields = {}
    with path.open() as handle:
        for line in itertools.islice(handle, 40):
            match = re.match(r"^\*(DESIGN|C_UNIT)\s+(.*)$", line.strip())
            if match:
                fields[match.group(1)] = match.group(2)
    return fields


def spef_same_extraction(paths):
    handles = [path.open() for path in paths]
    try:
        for number, lines in enumerate(itertools.zip_longest(*handles), 1):
            if None in lines:
                raise Fault(f"{paths[lines.index(None)].name} ends at line {number}, the others go on")
            if len(set(lines)) > 1 and not lines[0].startswith(("*C_UNIT", "*DATE")):
                raise Fault(f"SPEF corners differ at line {number}, not only in *C_UNIT")
    finally:
        for handle in handles:
            handle.close()


# GDS
def gds_top(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return sorted(cell.name for cell in layout.top_cells())


def check(level, folder, report):
    folder = Path(folder)
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    expected += [f"{level}_{mode}.sdc" for mode in MODES] + [f"{level}_clock.rpt"]
    missing = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise Fault(f"missing or empty: {', '.join(missing)}")

    ports = netlist_ports(folder / f"{level}.v", level)
    report(f"netlist: {len(ports)} port bits")

    signals, supplies = lef_pins(folder / f"{level}.lef", level)
    if signals != set(ports):
        raise Fault(f"LEF pins and netlist ports differ: {sorted(signals ^ set(ports))[:8]}")
    if supplies != SUPPLIES:
        raise Fault(f"LEF supply pins {sorted(supplies)}, expected {sorted(SUPPLIES)}")
    report(f"LEF: {len(signals)} signal pins, supply pins {', '.join(sorted(supplies))}")

    timing = {}
    for corner in CORNERS:
        pins, clock_to_output, insertion = liberty(folder / f"{level}_{corner}.lib", level, corner)
        if pins - SUPPLIES != set(ports):
            raise Fault(f"{level}_{corner}.lib pins and netlist ports differ: {sorted((pins - SUPPLIES) ^ set(ports))[:8]}")
        timing[corner] = (clock_to_output, insertion)
        report(f"Liberty {corner}: slowest clock to output {clock_to_output:.3f} ns at the least load, "
               f"insertion up to {insertion:.3f} ns")
    # With two corners in one session, a view takes the other's clock-to-output.
    for first, second in (("slow", "typ"), ("typ", "fast")):
        for index, what in enumerate(("clock to output", "insertion")):
            if not timing[first][index] > timing[second][index]:
                raise Fault(f"{what}: {first} {timing[first][index]:.3f} ns is not above {second} "
                            f"{timing[second][index]:.3f} ns")

    spefs = [folder / f"{level}_{corner}.spef" for corner in CORNERS]
    for corner, path in zip(CORNERS, spefs):
        header = spef_header(path)
        if header.get("DESIGN") != f'"{level}"':
            raise Fault(f"{path.name}: *DESIGN {header.get('DESIGN')}")
        if header.get("C_UNIT") != f"{CORNERS[corner][1]} PF":
            raise Fault(f"{path.name}: *C_UNIT {header.get('C_UNIT')}, expected {CORNERS[corner][1]} PF")
    spef_same_extraction(spefs)
    report("SPEF: one extraction, capacitance at 1.12, 1 and 0.88")

    for mode in MODES:
        text = (folder / f"{level}_{mode}.sdc").read_text()
        if "create_clock" not in text or re.search(r"^\s*source\s+constraints/", text, re.M):
            raise Fault(f"{level}_{mode}.sdc: no clock, or a project file still sourced")
    report("SDC: func and shift, self-contained")

    clock = (folder / f"{level}_clock.rpt").read_text()
    for corner in CORNERS:
        if not re.search(rf"^{corner}\s+clk\s+sinks\s+[1-9]", clock, re.M):
            raise Fault(f"{level}_clock.rpt: no clock arrival of clk at {corner}")
    report("clock report: clk at every corner")

    tops = gds_top(folder / f"{level}.gds")
    if tops != [level]:
        raise Fault(f"{level}.gds: top cells {tops}, expected {level}")
    report(f"GDS: top cell {level}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        check(args.level, args.folder, lambda line: print(f"  {line}"))
    except Exception as error:
        print(f"  {type(error).__name__ if not isinstance(error, Fault) else 'fault'}: {error}")
        print(f"handoff check {args.level}: FAIL")
        return 1
    print(f"handoff check {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

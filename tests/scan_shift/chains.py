import argparse
import json
import re
import sys

from openroad import Design, Tech

# Buffers, inverters and the delay cells that hold repair puts on scan paths
# after the tree are followed through, and nothing else.
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)_\d+$")


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def is_block(inst):
    return inst.getMaster().isBlock()


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# FORWARD WALK
# Scan data pins, partition scan inputs and scan output ports that a net
# reaches, with the inversions on the way.
def scan_sinks(net):
    sinks = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            match = re.fullmatch(r"scan_out\[(\d+)\]", bterm.getName())
            if match and bterm.getIoType() == "OUTPUT":
                sinks.append(("port", int(match.group(1)), inversions))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if is_block(inst):
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    sinks.append(("block", (inst.getName(), int(match.group(1))), inversions))
            elif is_scan_flop(inst) and pin == "SCD":
                sinks.append(("flop", inst, inversions))
            elif PASS_CELLS.match(master):
                output = output_iterm(inst)
                step = 1 if master.startswith("sg13g2_inv") else 0
                if output is not None:
                    pending.append((output.getNet(), inversions + step))
    return sinks


def walk_segment(net, chained):
    flops = []
    inversions = 0
    errors = []
    while True:
        if net is None:
            errors.append("open scan connection after " + (flops[-1].getName() if flops else "the start"))
            return flops, None, inversions, errors
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            names = [sink[1].getName() if sink[0] == "flop" else str(sink[1]) for sink in sinks[:4]]
            errors.append(f"net {net.getName()} reaches {len(sinks)} scan sinks {names}")
            return flops, None, inversions, errors
        kind, target, parity = sinks[0]
        inversions += parity
        if kind != "flop":
            return flops, (kind, target), inversions, errors
        if target.getName() in chained:
            errors.append(f"flop {target.getName()} is reached twice")
            return flops, None, inversions, errors
        chained.add(target.getName())
        flops.append(target)
        net = target.findITerm("Q").getNet()


# CLOCK ROOTS
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        if bterms:
            return bterms[0]
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if PASS_CELLS.match(master):
            net = inst.findITerm("A").getNet()
        elif CLOCK_GATES.match(master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


# CHAINS
def trace(block, own, partitions):
    chained = set()
    chains = []
    for bit, root in own.items():
        entry = {"bit": bit, "kind": "own", "clock": root, "errors": []}
        port = block.findBTerm(f"scan_in[{bit}]")
        if port is None:
            entry["errors"].append(f"port scan_in[{bit}] is missing")
            entry["length"] = 0
            chains.append(entry)
            continue
        flops, end, inversions, errors = walk_segment(port.getNet(), chained)
        entry["errors"] += errors
        entry["length"] = len(flops)
        entry["first"] = flops[0].getName() if flops else None
        entry["last"] = flops[-1].getName() if flops else None
        if end is not None and end != ("port", bit):
            entry["errors"].append(f"chain ends at {end[0]} {end[1]}")
        if inversions % 2:
            entry["errors"].append(f"{inversions} inversions on the chain")
        roots = sorted({str(clock_root(flop.findITerm("CLK"))) for flop in flops})
        entry["roots"] = roots
        if roots != [root]:
            entry["errors"].append(f"flops clocked from {roots}, expected {root}")
        chains.append(entry)

    for name, base in partitions.items():
        inst = block.findInst(name)
        for index in range(4):
            bit = base + index
            entry = {"bit": bit, "kind": "partition", "instance": name, "pin": index, "errors": [], "length": 0}
            chains.append(entry)
            if inst is None:
                entry["errors"].append(f"partition {name} is missing")
                continue

            # INTO THE PARTITION
            port = block.findBTerm(f"scan_in[{bit}]")
            flops, end, inversions, errors = walk_segment(port.getNet() if port else None, chained)
            entry["errors"] += errors
            if end is not None and end != ("block", (name, index)):
                entry["errors"].append(f"scan_in[{bit}] reaches {end[0]} {end[1]}, expected {name} scan_in[{index}]")

            # OUT OF THE PARTITION
            iterm = inst.findITerm(f"scan_out[{index}]")
            back, end_out, inversions_out, errors = walk_segment(iterm.getNet() if iterm else None, chained)
            entry["errors"] += errors
            if end_out is not None and end_out != ("port", bit):
                entry["errors"].append(f"{name} scan_out[{index}] reaches {end_out[0]} {end_out[1]}, "
                                       f"expected scan_out[{bit}]")
            entry["length"] = len(flops) + len(back)
            if entry["length"]:
                entry["errors"].append(f"{entry['length']} top flops on the way through {name}")
            if (inversions + inversions_out) % 2:
                entry["errors"].append("odd number of inversions around the partition")

    scan = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
    unchained = [name for name in scan if name not in chained]
    return chains, len(scan), unchained


# STUBS
def port_declarations(master):
    buses = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", mterm.getName())
        name, index = (match.group(1), int(match.group(2))) if match else (mterm.getName(), None)
        direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
        bus = buses.setdefault(name, [direction, []])
        if index is not None:
            bus[1].append(index)
    lines = []
    for name, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append((direction, f"{width}{name}", name))
    return lines


def write_stub(handle, master):
    ports = port_declarations(master)
    handle.write(f"module {master.getName()} (\n")
    handle.write(",\n".join(f"  {direction} wire {declaration}" for direction, declaration, _ in ports))
    handle.write("\n);\n")
    names = {name for _, _, name in ports}
    if master.getName() == "sic_path" and {"clk", "scan_en", "test_mode", "scan_in", "scan_out"} <= names:
        # One flop for each chain, which shifts only with scan_en and test_mode.
        handle.write("  reg [3:0] chain;\n")
        handle.write("  always @(posedge clk) chain <= (scan_en & test_mode) ? scan_in : 4'b0;\n")
        handle.write("  assign scan_out = chain;\n")
        ports = [port for port in ports if port[2] != "scan_out"]
    for direction, _, name in ports:
        if direction == "output":
            handle.write(f"  assign {name} = '0;\n")
    handle.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a placed database, counted by their connections")
    parser.add_argument("odb")
    parser.add_argument("--netlist", help="Verilog netlist to write")
    parser.add_argument("--stubs", help="black-box models of the macros and partitions to write")
    parser.add_argument("--chains", required=True, help="JSON result")
    parser.add_argument("--own", required=True, help="bit:root entries, comma-separated")
    parser.add_argument("--partitions", default="", help="instance:first_bit entries, comma-separated")
    args = parser.parse_args(sys.argv[1:])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if args.netlist:
        design.evalTclString(f"write_verilog {args.netlist}")

    if args.stubs:
        masters = {}
        for inst in block.getInsts():
            if is_block(inst):
                masters[inst.getMaster().getName()] = inst.getMaster()
        with open(args.stubs, "w") as handle:
            for name in sorted(masters):
                write_stub(handle, masters[name])

    own = {int(bit): root for bit, root in (entry.split(":") for entry in args.own.split(",") if entry)}
    partitions = {name: int(base) for name, base in (entry.split(":") for entry in args.partitions.split(",") if entry)}
    chains, scan_count, unchained = trace(block, own, partitions)
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()})
    result = {"design": block.getName(), "odb": args.odb, "chains": chains, "scan_flops": scan_count,
              "unchained": unchained[:20], "unchained_count": len(unchained), "masters": masters,
              "ports": [(bterm.getName(), bterm.getIoType()) for bterm in block.getBTerms()
                        if bterm.getSigType() not in ("POWER", "GROUND")]}
    with open(args.chains, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"chains traced: {len(chains)}")


main()

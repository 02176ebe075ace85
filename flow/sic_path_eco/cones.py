#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter, defaultdict

# Signatures are random simulations of this many patterns. A net whose ones
# or zeros fall under RARE of them is never taken as equal to another net,
# since a decode of many bits and a constant can share a signature by chance.
PATTERNS = 4096
RARE = 48
MASK = (1 << PATTERNS) - 1

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfbb|dlh|dll|sdl|s?lgcp)")
GATES = re.compile(r"^sg13g2_s?lgcp")
TIES = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", MASK)}
SCAN_PINS = {"SCD", "SCE"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        bus = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}, "buses": {}})
                    bus = pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    bus, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    ranged = re.match(r"(\w+)\[(\d+):(\d+)\]", pin)
                    if ranged and bus == ranged.group(1):
                        cell["buses"][bus] = (int(ranged.group(2)), int(ranged.group(3)))
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and (pin or bus):
                    name = bus if bus and (pin is None or pin.startswith(bus + "[")) else pin
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(name, None)
                    elif name not in cell["inputs"]:
                        cell["inputs"].append(name)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    return cells


def compile_function(text):
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval("lambda v: (" + python + ") & MASK")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


# An escaped identifier keeps its brackets escaped, as the database names it.
def plain(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, liberty):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.liberty = liberty
        self.renamed = {}
        self.parse(path)

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def bits(self, tokens):
        if tokens[0] == "{":
            result = []
            depth, part = 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return result + (self.bits(part) if part else [])
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [str((number >> i) & 1) for i in reversed(range(int(size)))]
        name = plain(tokens[0])
        if len(tokens) > 1 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", handle.read(), flags=re.S)
        statements = text.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("module", "endmodule"):
                if len(tokens) > 1 and tokens[0] == "endmodule":
                    tokens = tokens[1:]
                    keyword = tokens[0]
                else:
                    continue
            if keyword in ("input", "output", "wire", "inout"):
                if tokens[1] == "[":
                    high, low, names = int(tokens[2]), int(tokens[4]), tokens[6:]
                else:
                    high = low = None
                    names = tokens[1:]
                for name in [plain(n) for n in names if n != ","]:
                    if high is not None:
                        self.widths[name] = (high, low)
                    if keyword != "wire":
                        for bit in self.bits([name]):
                            self.ports[bit] = keyword
            elif keyword == "assign":
                split = tokens.index("=")
                for left, right in zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])):
                    self.alias[self.find(left)] = self.find(right) if right not in "01" else right
            elif tokens[1] != "(" and "(" in tokens:
                self.instance(tokens)

    def instance(self, tokens):
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                inner = tokens[index + 3:end - 1]
                if inner:
                    bits = self.bits(inner)
                    bus = self.liberty.get(cell, {}).get("buses", {}).get(pin)
                    if bus:
                        high, low = bus
                        step = -1 if high >= low else 1
                        for offset, bit in zip(range(high, low + step, step), bits):
                            pins[f"{pin}[{offset}]"] = bit
                    else:
                        pins[pin] = bits[0]
                index = end
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def register(self, instance):
        base = register_base(instance)
        return self.renamed.get(base, base)

    def settle(self):
        for name, (cell, pins) in self.instances.items():
            for pin, bit in pins.items():
                pins[pin] = bit if bit in ("0", "1") else self.find(bit)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.liberty.get(cell, {}).get("outputs", {})
            for pin, bit in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.driver[net] = (None, bit)
            else:
                self.loads[net].append((None, bit))


def register_base(name):
    return name.split("$")[0]


def leaf_key(netlist, net):
    if net in ("0", "1"):
        return net
    source = netlist.driver.get(net)
    if source is None:
        return "U:" + net
    instance, pin = source
    if instance is None:
        return "P:" + pin
    cell = netlist.instances[instance][0]
    if cell in TIES:
        return "0" if TIES[cell][1] == 0 else "1"
    if GATES.match(cell):
        return "G:" + instance
    if SEQUENTIAL.match(cell):
        return "R:" + netlist.register(instance)
    if not netlist.liberty.get(cell, {}).get("outputs", {}).get(pin.split("[")[0]):
        return "M:" + instance + "/" + pin
    return None


def signatures(netlist, functions, leaves):
    values = {}

    def leaf_value(key):
        if key == "0":
            return 0
        if key == "1":
            return MASK
        if key not in leaves:
            leaves[key] = random.getrandbits(PATTERNS)
        return leaves[key]

    for start in list(netlist.driver) + [n for n in netlist.loads]:
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                values[net] = leaf_value(key)
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            inputs = [pins.get(p, "0") for p in netlist.liberty[cell]["inputs"]]
            waiting = [n for n in inputs if n not in values and n not in ("0", "1")]
            if waiting:
                stack.extend(waiting)
                continue
            argument = {}
            for p, n in zip(netlist.liberty[cell]["inputs"], inputs):
                argument[p] = 0 if n == "0" else MASK if n == "1" else values[n]
            values[net] = functions[(cell, pin)](argument)
            stack.pop()
    return values


# SINKS
# Every register input but the scan pins, every clock gate's enable, every
# macro input and every output port, keyed by name in both netlists.
def sinks(netlist):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        info = netlist.liberty.get(cell)
        if info is None or cell in TIES:
            continue
        outputs = info["outputs"]
        sequential = SEQUENTIAL.match(cell)
        macro = any(v is None for v in outputs.values())
        if not (sequential or macro):
            continue
        prefix = "G:" + name if GATES.match(cell) else "R:" + netlist.register(name) if sequential else "M:" + name
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs or pin in SCAN_PINS:
                continue
            result[prefix + "/" + pin] = net
    for bit, direction in netlist.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            result["P:" + bit] = netlist.find(bit)
    return result


def skewed(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > PATTERNS - RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    liberty = read_liberty(args.liberty)
    functions = {}
    for cell, info in liberty.items():
        for pin, text in info["outputs"].items():
            if text and not text.startswith("I"):
                functions[(cell, pin)] = compile_function(text)

    routed = Netlist(args.routed, liberty)
    routed.settle()
    patched = Netlist(args.patched, liberty)
    patched.settle()

    leaves = {}
    routed_values = signatures(routed, functions, leaves)
    routed_registers = {register_base(n): n for n, (c, _) in routed.instances.items()
                        if SEQUENTIAL.match(c) and not GATES.match(c)}
    patched_names = {register_base(n): n for n, (c, _) in patched.instances.items()
                     if SEQUENTIAL.match(c) and not GATES.match(c)}

    # RENAMED REGISTERS
    # A register that the patch only renames (the pre-read select became
    # product_*_stored) is matched to its routed twin by the signatures of
    # its inputs, and keeps its routed cell.
    while True:
        patched_values = signatures(patched, functions, leaves)
        new = [r for r in patched_names if r not in routed_registers and r not in patched.renamed]
        gone = [r for r in routed_registers if r not in patched_names and r not in patched.renamed.values()]
        found = 0
        for register in new:
            pins = patched.instances[patched_names[register]][1]
            for twin in gone:
                twin_pins = routed.instances[routed_registers[twin]][1]
                if all(patched_values[pins[p]] == routed_values[twin_pins[p]] for p in ("D", "CLK", "RESET_B")):
                    patched.renamed[register] = twin
                    gone.remove(twin)
                    found += 1
                    break
        if not found:
            break

    routed_sinks = sinks(routed)
    patched_sinks = sinks(patched)
    changed = sorted(key for key, net in patched_sinks.items()
                     if key not in routed_sinks or patched_values[net] != routed_values[routed_sinks[key]])
    removed = sorted({key.split("/")[0] for key in routed_sinks if key not in patched_sinks}
                     - {key.split("/")[0] for key in patched_sinks})
    added = sorted(r for r in patched_names if r not in routed_registers and r not in patched.renamed)
    new_gates = [n for n, (c, _) in patched.instances.items() if GATES.match(c) and n not in routed.instances]
    if new_gates:
        sys.exit(f"clock gates that the routed database lacks: {new_gates}")
    undriven = sorted({leaf_key(patched, n) for n in patched.loads if (leaf_key(patched, n) or "").startswith("U:")})
    if undriven:
        sys.exit(f"undriven nets in the patched netlist: {undriven[:10]}")

    # ROUTED NETS BY SIGNATURE
    # A net of the patched cones is taken from the routed database where a
    # net there has the same signature. Of several, the one nearest its
    # source is taken, so that no repair or hold buffer is put in a new
    # path. An input port's own net goes only to its port buffer.
    def depth(net):
        steps = 0
        while True:
            source = routed.driver.get(net)
            if source is None or source[0] is None:
                return steps
            cell, pins = routed.instances[source[0]]
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                return steps
            net = pins["A"]
            steps += 1

    port_nets = {routed.find(b) for b, d in routed.ports.items()}
    clock_nets = set()
    for name, (cell, pins) in routed.instances.items():
        for pin in ("CLK",):
            if pin in pins:
                clock_nets.add(pins[pin])
    by_value = {}
    for net, value in routed_values.items():
        if net in port_nets or net in clock_nets or net in ("0", "1"):
            continue
        if skewed(value) and not (leaf_key(routed, net) or "").startswith(("R:", "M:")):
            continue
        best = by_value.get(value)
        if best is None or depth(net) < depth(best):
            by_value[value] = net
    for bit, direction in routed.ports.items():
        net = routed.find(bit)
        if direction != "input":
            continue
        buffers = [l for l in routed.loads[net] if l[0] and re.match(r"sg13g2_buf", routed.instances[l[0]][0])]
        if len(buffers) == 1:
            by_value[routed_values[net]] = routed.instances[buffers[0][0]][1]["X"]

    # CONE COPY
    cells = []
    connections = []
    mapped = {}
    reused = Counter()
    ties = {}

    def tie(value):
        if value not in ties:
            name = f"eco_tie_{value}"
            cells.append((name, "sg13g2_tiehi" if value else "sg13g2_tielo"))
            ties[value] = f"eco_net_tie_{value}"
            connections.append((name, "L_HI" if value else "L_LO", ties[value]))
        return ties[value]

    def leaf(net, key):
        if key in ("0", "1"):
            return tie(int(key))
        if key.startswith("R:"):
            if key[2:] in routed_registers:
                return routed.instances[routed_registers[key[2:]]][1]["Q"]
            return "eco_q_" + key[2:]
        value = patched_values[net]
        if value in by_value:
            return by_value[value]
        if key.startswith("P:"):
            return routed.find(key[2:])
        sys.exit(f"no routed net for the leaf {key}")

    def copy(net):
        if net in ("0", "1"):
            return tie(int(net))
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            key = leaf_key(patched, current)
            if key is not None:
                mapped[current] = leaf(current, key)
                stack.pop()
                continue
            if patched_values[current] in by_value:
                mapped[current] = by_value[patched_values[current]]
                reused["net"] += 1
                stack.pop()
                continue
            instance, pin = patched.driver[current]
            cell, pins = patched.instances[instance]
            # Synthesis buffers are dropped, as the flow's floorplan drops them.
            if cell.startswith("sg13g2_buf_"):
                if pins["A"] in ("0", "1"):
                    mapped[current] = tie(int(pins["A"]))
                elif pins["A"] in mapped:
                    mapped[current] = mapped[pins["A"]]
                else:
                    stack.append(pins["A"])
                    continue
                stack.pop()
                continue
            inputs = [pins.get(p, "0") for p in liberty[cell]["inputs"]]
            waiting = [n for n in inputs if n not in mapped and n not in ("0", "1")]
            if waiting:
                stack.extend(waiting)
                continue
            name = f"eco_{len(cells)}"
            cells.append((name, cell))
            for p, n in zip(liberty[cell]["inputs"], inputs):
                connections.append((name, p, mapped[n] if n not in ("0", "1") else tie(int(n))))
            mapped[current] = f"eco_net_{len(cells)}"
            connections.append((name, pin, mapped[current]))
            stack.pop()
        return mapped[net]

    # NEW REGISTERS
    # They keep their synthesized names and cells. Clock and reset come from
    # the nearest routed register of the same clock and reset, chosen once
    # the register is placed.
    source = {value: key for key, value in leaves.items()}
    groups = defaultdict(list)
    for name, (cell, pins) in routed.instances.items():
        if SEQUENTIAL.match(cell) and not GATES.match(cell):
            group = (source.get(routed_values[pins["CLK"]]), source.get(routed_values[pins["RESET_B"]]))
            groups[group].append(name)
    new_registers = []
    for register in added:
        instance = patched_names[register]
        cell, pins = patched.instances[instance]
        group = (source.get(patched_values[pins["CLK"]]), source.get(patched_values[pins["RESET_B"]]))
        if group not in groups:
            sys.exit(f"no routed register is clocked and reset as {instance}")
        new_registers.append((instance, cell, "/".join(group)))

    rewired = []
    for key in changed:
        owner, pin = key.rsplit("/", 1) if not key.startswith("P:") else (key, None)
        if owner[2:] in added and pin in ("CLK", "RESET_B"):
            continue
        target = copy(patched_sinks[key])
        if key.startswith("P:"):
            rewired.append(("port", key[2:], target))
        elif owner.startswith("R:") and owner[2:] in routed_registers:
            rewired.append((routed_registers[owner[2:]], pin, target))
        elif owner.startswith("R:"):
            rewired.append((patched_names[owner[2:]], pin, target))
        elif owner[2:] in routed.instances:
            rewired.append((owner[2:], pin, target))
        else:
            sys.exit(f"no routed instance for the sink {key}")

    with open(args.out, "w") as handle:
        handle.write("# Written by flow/sic_path_eco/cones.py\n")
        handle.write("set eco_cells {\n")
        for name, cell in cells:
            handle.write(f"  {{{{{name}}} {cell}}}\n")
        handle.write("}\n\nset eco_connections {\n")
        for name, pin, net in connections:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n\nset eco_rewired {\n")
        for name, pin, net in rewired:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n\nset eco_registers {\n")
        for instance, cell, group in new_registers:
            handle.write(f"  {{{{{instance}}} {cell} {{{group}}} {{eco_q_{register_base(instance)}}}}}\n")
        handle.write("}\n\nset eco_register_groups {\n")
        for group in sorted({g for _, _, g in new_registers}):
            members = groups[tuple(group.split("/"))]
            handle.write(f"  {{{group}}} {{" + " ".join("{" + m + "}" for m in members) + "}\n")
        handle.write("}\n\nset eco_renamed {\n")
        for register, twin in sorted(patched.renamed.items()):
            handle.write(f"  {{{{{routed_registers[twin]}}} {{{patched_names[register]}}}}}\n")
        handle.write("}\n\nset eco_removed_registers {\n")
        for name in removed:
            if name.startswith("R:"):
                handle.write(f"  {{{routed_registers[name[2:]]}}}\n")
        handle.write("}\n")

    kinds = Counter(cell for _, cell in cells)
    print(f"cones: {len(changed)} changed sinks, {len(added)} new registers, "
          f"{len([r for r in removed if r.startswith('R:')])} registers removed")
    print(f"cones: {len(patched.renamed)} registers renamed")
    print(f"cones: {len(cells)} cells copied, {reused['net']} nets taken from the routed database")
    for key in changed:
        print(f"changed {key}")
    for name in removed:
        print(f"removed {name}")
    for cell, count in kinds.most_common():
        print(f"cell {cell} {count}")


if __name__ == "__main__":
    main()

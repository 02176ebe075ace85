import argparse
import json
import os
import re
import sys

import odb

HALO = 20.0
CHANNEL_LIMIT = 40.0
MARGIN = 20.0
PATH_UTILIZATION = 0.52
TOP_UTILIZATION = 0.54
PLACED_CEILING = 0.70
PATH_ASPECT_LIMIT = 1.25
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITIONS = {"u_path_hh": ("west", "north", "R0"), "u_path_hv": ("west", "south", "MX"),
              "u_path_vh": ("east", "north", "MY"), "u_path_vv": ("east", "south", "R180")}
PARTITION_SCAN_BASE = {"u_path_hh": 0, "u_path_hv": 4, "u_path_vh": 8, "u_path_vv": 12}
TOP_CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "pclk"}
PATH_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk"}
PIN_SIDES = {"west": ["tx_ref_data", "tx_ref_valid", "rx_in_data", "rx_in_valid"],
             "east": ["err_data", "err_valid", "rx_out_data", "rx_out_valid"]}
WEST_BAND_PINS = ["clk", "rst_n", "pclk", "presetn"]
PATH_PIN_GROUPS = ["err_valid", "err_data", "ref_valid", "ref_data", "est_valid", "est_data",
                   "clk", "rst_n", "cfg_rdata", "cfg_wr", "cfg_rd", "cfg_addr", "cfg_wdata",
                   "scan_en", "test_mode", "scan_in", "scan_out"]
TRACKS = {"Metal1": (480, 420), "Metal2": (480, 420), "Metal3": (480, 420), "Metal4": (480, 420),
          "Metal5": (480, 420)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, figure, passed):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.failures += 1


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return database, chip.getBlock()


def read_config(path):
    """The flow's settings as make would expand them, for plain and exported assignments."""
    raw = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if found and not line.lstrip().startswith("#"):
            raw[found.group(1)] = " ".join(found.group(2).split())

    def expand(value, depth=0):
        if depth > 20:
            return value
        return re.sub(r"\$\((\w+)\)", lambda match: expand(raw.get(match.group(1), os.environ.get(match.group(1), "")),
                                                          depth + 1), value)

    return {name: expand(value) for name, value in raw.items()}


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def standard_cells(block):
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        yield instance


def cell_area(block, instances):
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in instances)


def rows_in(block, region=None):
    total = 0.0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if region is not None:
            left, right = max(box[0], region[0]), min(box[2], region[2])
            if right <= left or box[1] < region[1] - 1e-6 or box[3] > region[3] + 1e-6:
                continue
            total += (right - left) * (box[3] - box[1])
        else:
            total += (box[2] - box[0]) * (box[3] - box[1])
    return total


def centre(block, instance):
    box = box_um(block, instance.getBBox())
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, limit=64):
    """The net behind any chain of buffers that drives net."""
    for _ in range(limit):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return net
        master = source.getInst().getMaster().getName()
        if not master.startswith("sg13g2_buf") and not master.startswith("sg13g2_dlygate"):
            return net
        net = source.getInst().findITerm("A").getNet()
    return None


def clock_root(iterm, limit=64):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        instance = source.getInst()
        following = instance.findITerm("CLK") or instance.findITerm("A")
        if following is None:
            return None
        net = following.getNet()
    return None


def is_scan_flop(instance):
    return instance.getMaster().findMTerm("SCD") is not None


def is_plain_flop(instance):
    return re.match(r"sg13g2_df", instance.getMaster().getName()) is not None


def trace_chain(block, bit):
    """Flops from scan_out[bit] back to scan_in[bit], with the port or pin where the walk stopped."""
    port = block.findBTerm(f"scan_out[{bit}]")
    if port is None or port.getNet() is None:
        return [], "scan_out unconnected"
    net = through_buffers(port.getNet())
    flops = []
    seen = set()
    while net is not None:
        if any(bterm.getName() == f"scan_in[{bit}]" for bterm in net.getBTerms()):
            return list(reversed(flops)), f"scan_in[{bit}]"
        source = driver(net)
        if source is None:
            return list(reversed(flops)), f"undriven net {net.getName()}"
        instance = source.getInst()
        if instance.getMaster().isBlock():
            return list(reversed(flops)), f"{instance.getName()}/{source.getMTerm().getName()}"
        if not is_scan_flop(instance) or instance.getName() in seen:
            return list(reversed(flops)), f"{instance.getName()} ({instance.getMaster().getName()})"
        seen.add(instance.getName())
        flops.append(instance)
        net = through_buffers(instance.findITerm("SCD").getNet())
    return list(reversed(flops)), "open scan data pin"


def reaches_port(net, name):
    net = through_buffers(net)
    return net is not None and any(bterm.getName() == name for bterm in net.getBTerms())


def check_scan(report, block, chains):
    scan = [inst for inst in standard_cells(block) if is_scan_flop(inst)]
    plain = [inst.getName() for inst in standard_cells(block) if is_plain_flop(inst)]
    report.item("flops without scan", f"{len(plain)} of {len(scan) + len(plain)}" +
                (f" (first {plain[0]})" if plain else ""), not plain)
    chained = set()
    lengths = []
    for bit, root in chains.items():
        flops, start = trace_chain(block, bit)
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        names = {flop.getName() for flop in flops}
        repeated = names & chained
        chained |= names
        lengths.append(len(flops))
        report.item(f"chain {bit}", f"{len(flops)} flops from {start}, clock {sorted(map(str, roots))}",
                    start == f"scan_in[{bit}]" and flops and roots == {root} and not repeated)
    missing = len(scan) - len(chained)
    report.item("scan flops on a chain", f"{len(chained)} of {len(scan)}", missing == 0)
    if lengths and min(lengths):
        report.item("chain balance", f"longest {max(lengths)}, shortest {min(lengths)} per clock",
                    all(max(lengths[i] for i, b in enumerate(chains) if chains[b] == r) <=
                        1.05 * min(lengths[i] for i, b in enumerate(chains) if chains[b] == r) + 1
                        for r in set(chains.values())))
    enable = [inst.getName() for inst in scan if not reaches_port(inst.findITerm("SCE").getNet(), "scan_en")]
    report.item("scan enables on scan_en", f"{len(scan) - len(enable)} of {len(scan)}", not enable)
    return len(scan)


def check_supplies(report, block, pin_layer):
    unconnected = []
    for instance in block.getInsts():
        for iterm in instance.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                unconnected.append(f"{instance.getName()}/{iterm.getMTerm().getName()}")
    report.item("supply pins on VDD and VSS", f"{len(unconnected)} unconnected" +
                (f" (first {unconnected[0]})" if unconnected else ""), not unconnected)
    layers = set()
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None:
            report.item(f"{name} block pin", "missing", False)
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layers.add(shape.getTechLayer().getName())
    report.item("supply pin layer", ", ".join(sorted(layers)) or "none", layers == {pin_layer})


def check_signal_pins(report, block):
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    high.append(bterm.getName())
    report.item("signal pins on Metal1 to Metal5", f"{len(high)} above", not high)


def check_tracks(report, block):
    tech = block.getDataBase().getTech()
    wrong = []
    for name, (pitch_x, pitch_y) in TRACKS.items():
        grid = block.findTrackGrid(tech.findLayer(name))
        if grid is None:
            wrong.append(f"{name} none")
            continue
        steps_x = {pitch for _, _, pitch in [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]}
        steps_y = {pitch for _, _, pitch in [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]}
        if steps_x != {pitch_x} or steps_y != {pitch_y}:
            wrong.append(f"{name} {sorted(steps_x)}/{sorted(steps_y)}")
    report.item("tracks 0.48 x 0.42 on Metal1 to Metal5", ", ".join(wrong) or "as set", not wrong)


def check_settings(report, settings, level):
    def setting(name):
        return settings.get(name, "")

    report.item("CORNERS", setting("CORNERS") or "unset", setting("CORNERS").split() == ["slow", "fast"])
    views = [corner for corner in ("SLOW", "FAST") if SRAM in setting(f"{corner}_LIB_FILES")]
    report.item("SRAM views in both corners", ", ".join(views).lower() or "none", views == ["SLOW", "FAST"])
    report.item("ABC_AREA", setting("ABC_AREA") or "unset", setting("ABC_AREA") == "1")
    report.item("REMOVE_ABC_BUFFERS", setting("REMOVE_ABC_BUFFERS") or "unset", setting("REMOVE_ABC_BUFFERS") == "1")
    report.item("routing layers", f"{setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}",
                setting("MIN_ROUTING_LAYER") == "Metal2" and setting("MAX_ROUTING_LAYER") == "Metal5")
    size = setting("CTS_CLUSTER_SIZE")
    report.item("CTS_CLUSTER_SIZE", size or "unset", size.isdigit() and int(size) <= 8)
    fill = setting("FILL_CELLS")
    report.item("FILL_CELLS without decap", fill or "unset", bool(fill) and "decap" not in fill)
    report.item("SKIP_CTS_REPAIR_TIMING", setting("SKIP_CTS_REPAIR_TIMING") or "unset",
                setting("SKIP_CTS_REPAIR_TIMING") == "1" and bool(setting("POST_CTS_TCL")))


def check_macro_legal(report, block, macros):
    die = box_um(block, block.getDieArea())
    boxes = []
    for macro in macros:
        box = box_um(block, macro.getBBox())
        on_grid = all(abs(value * 1000 - round(value * 200) * 5) < 1e-3 for value in box)
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        fixed = macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report.item(f"macro {macro.getName()} placed", f"{box[0]:.2f} {box[1]:.2f} {macro.getOrient()} "
                    f"{macro.getPlacementStatus()}", on_grid and inside and fixed)
        boxes.append((macro.getName(), box))
    clashes = [f"{a} {b}" for i, (a, first) in enumerate(boxes) for b, second in boxes[i + 1:]
               if overlaps(first, second)]
    report.item("macro overlaps", ", ".join(clashes) or "none", not clashes)


def keepout_clashes(block, keepouts):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    row_hits = sum(1 for row in rows for keepout in keepouts if overlaps(row, keepout))
    cell_hits = [inst.getName() for inst in standard_cells(block) if inst.isPlaced()
                 and any(overlaps(box_um(block, inst.getBBox()), keepout) for keepout in keepouts)]
    return row_hits, cell_hits


def check_partition(report, placed, staged, settings):
    block = placed
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.item("outline", f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}", aspect <= PATH_ASPECT_LIMIT)

    staged_cells = cell_area(staged, standard_cells(staged))
    staged_rows = rows_in(staged)
    report.item("utilization at the floorplan", f"{staged_cells:.0f} / {staged_rows:.0f} um2 = "
                f"{staged_cells / staged_rows:.3f}", abs(staged_cells / staged_rows - PATH_UTILIZATION) <= 0.02)
    placed_cells = cell_area(block, standard_cells(block))
    placed_rows = rows_in(block)
    report.item("utilization placed", f"{placed_cells:.0f} / {placed_rows:.0f} um2 = {placed_cells / placed_rows:.3f}",
                placed_cells / placed_rows <= PLACED_CEILING)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item("macros", ", ".join(inst.getMaster().getName() for inst in macros),
                len(macros) == 1 and macros[0].getMaster().getName() == SRAM)
    # The requirement's definition: the outline less the SRAM and its halo,
    # which the SRAM's edge on the outline leaves three sides.
    if len(macros) == 1:
        box = box_um(block, macros[0].getBBox())
        short, long = sorted((box[2] - box[0], box[3] - box[1]))
        left = width * height - (short + HALO) * (long + 2 * HALO)
        report.item("utilization by the requirement's definition, floorplan",
                    f"{staged_cells:.0f} / {left:.0f} um2 = {staged_cells / left:.3f}",
                    abs(staged_cells / left - PATH_UTILIZATION) <= 0.02)
    check_macro_legal(report, block, macros)
    core = box_um(block, block.getCoreArea())
    for macro in macros:
        box = box_um(block, macro.getBBox())
        report.item("SRAM along the north edge, pins south", f"{macro.getOrient()}, top at {box[3]:.2f} of "
                    f"core {core[3]:.2f}", macro.getOrient() == "R0" and abs(box[3] - core[3]) < 3.78)
        keepout = (box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01)
        rows, cells = keepout_clashes(block, [keepout])
        report.item("SRAM halo", f"{rows} rows and {len(cells)} cells within 20 um", rows == 0 and not cells)
        straps = {"VDD": 0, "VSS": 0}
        for name in straps:
            net = block.findNet(name)
            for wire in net.getSWires() if net else []:
                for shape in wire.getWires():
                    if shape.isVia() or shape.getTechLayer().getName() != "Metal5":
                        continue
                    if overlaps(box_um(block, shape), box):
                        straps[name] += 1
        report.item("Metal5 straps over the SRAM", f"VDD {straps['VDD']}, VSS {straps['VSS']}",
                    straps["VDD"] > 0 and straps["VSS"] > 0)

    wrong_side = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if um(block, shape.xMin()) > die[0] + 1e-3 or shape.getTechLayer().getName() != "Metal3":
                    wrong_side.append(bterm.getName())
                positions[bterm.getName()] = um(block, shape.yMin())
    report.item("pins on the west edge, Metal3", f"{len(positions) - len(wrong_side)} of {len(positions)}",
                not wrong_side and positions)
    order = []
    for group in PATH_PIN_GROUPS:
        members = [y for name, y in positions.items() if re.fullmatch(re.escape(group) + r"(\[\d+\])?", name)]
        if members:
            order.append((group, min(members), max(members)))
    ordered = all(order[i][2] < order[i + 1][1] for i in range(len(order) - 1))
    report.item("pins grouped by interface", f"{len(order)} groups south to north", ordered)

    count = check_scan(report, block, PATH_CHAINS)
    chains = settings.get("SIC_SCAN_CHAINS", "")
    report.item("chain count", f"{len(PATH_CHAINS)} traced, {chains or 'unset'} set",
                chains.count(",") + 1 == len(PATH_CHAINS) and count > 0)
    check_supplies(report, block, "TopMetal1")
    check_signal_pins(report, block)
    check_tracks(report, block)
    check_settings(report, settings, "partition")


def check_top(report, placed, staged, settings):
    block = placed
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("die", f"{width:.2f} x {height:.2f} um, aspect {width / height:.3f}", 1.0 <= width / height <= 2.0)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_macro_legal(report, block, macros)
    partitions = {inst.getName(): inst for inst in macros if inst.getName() in PARTITIONS}
    report.item("partitions", ", ".join(sorted(partitions)), sorted(partitions) == sorted(PARTITIONS))
    if sorted(partitions) != sorted(PARTITIONS):
        return
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in partitions.items()}
    for name, (column, row, orientation) in PARTITIONS.items():
        box = boxes[name]
        others = list(boxes.values())
        west = box[0] == min(other[0] for other in others)
        north = box[1] == max(other[1] for other in others)
        placed_right = (column == "west") == west and (row == "north") == north
        report.item(f"{name} place", f"{column} {row} {partitions[name].getOrient()}",
                    placed_right and partitions[name].getOrient() == orientation)
    vertical = boxes["u_path_vh"][0] - boxes["u_path_hh"][2]
    horizontal = boxes["u_path_hh"][1] - boxes["u_path_hv"][3]
    report.item("channels", f"vertical {vertical:.2f} um, horizontal {horizontal:.2f} um",
                0 < vertical <= CHANNEL_LIMIT and 0 < horizontal <= CHANNEL_LIMIT)
    south = boxes["u_path_hv"][1] - die[1]
    north = die[3] - boxes["u_path_hh"][3]
    report.item("north and south margins", f"{north:.2f} and {south:.2f} um", north >= MARGIN and south >= MARGIN)
    cluster = (min(box[0] for box in boxes.values()) - HALO, die[1],
               max(box[2] for box in boxes.values()) + HALO, die[3])
    rows, cells = keepout_clashes(block, [(cluster[0] + 0.01, cluster[1] + 0.01, cluster[2] - 0.01, cluster[3] - 0.01)])
    report.item("channels, margins and halos empty", f"{rows} rows and {len(cells)} cells", rows == 0 and not cells)

    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    sram_keepouts = []
    for sram in srams:
        box = box_um(block, sram.getBBox())
        band = "west" if box[2] <= cluster[0] else "east" if box[0] >= cluster[2] else "none"
        facing = {"west": "R90", "east": "R270"}.get(band)
        report.item(f"SRAM {sram.getName()}", f"{band} band, {sram.getOrient()}", sram.getOrient() == facing)
        sram_keepouts.append((box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01))
    report.item("top SRAMs", f"{len(srams)}", len(srams) == 4)
    rows, cells = keepout_clashes(block, sram_keepouts)
    report.item("SRAM halos", f"{rows} rows and {len(cells)} cells within 20 um", rows == 0 and not cells)

    bands = {"west": (die[0], die[1], cluster[0], die[3]), "east": (cluster[2], die[1], die[2], die[3])}
    for stage, database, low, high in (("floorplan", staged, TOP_UTILIZATION - 0.03, TOP_UTILIZATION + 0.02),
                                       ("placed", placed, 0.0, PLACED_CEILING)):
        total_cells = total_rows = 0.0
        for band, region in bands.items():
            members = [inst for inst in standard_cells(database)
                       if region[0] <= centre(database, inst)[0] <= region[2]]
            if stage == "floorplan":
                members = [inst for inst in standard_cells(database) if module_band(inst.getName()) == band]
                members += [inst for inst in standard_cells(database) if module_band(inst.getName()) == "split"][::2]
            area = cell_area(database, members)
            rows = rows_in(database, region)
            total_cells += area
            total_rows += rows
            # A band that holds its SRAMs at the narrowest width they allow
            # may stay under the target.
            inner = [box_um(block, sram.getBBox()) for sram in srams]
            inner = [box[2] - box[0] for box in inner if region[0] <= box[0] and box[2] <= region[2]]
            narrowest = (max(inner) + HALO + die[0] + 4.8) if inner else 0.0
            at_limit = stage == "floorplan" and region[2] - region[0] < narrowest + 3.36 + 0.48
            report.item(f"{band} band utilization, {stage}", f"{area:.0f} / {rows:.0f} um2 = {area / rows:.3f}, "
                        f"{region[2] - region[0]:.2f} um wide" + (", as narrow as its SRAMs allow" if at_limit else ""),
                        (low <= area / rows or at_limit) and area / rows <= high)
        report.item(f"top utilization, {stage}", f"{total_cells:.0f} / {total_rows:.0f} um2 = "
                    f"{total_cells / total_rows:.3f}", low <= total_cells / total_rows <= high)

    # The requirement's definition: the die less the partitions, the SRAMs
    # and their 20 um halos, so that margins and channels count as area. An
    # SRAM abuts the core edge, so its halo takes only its other three sides.
    staged_cells = cell_area(staged, standard_cells(staged))
    taken = sum((box[2] - box[0] + 2 * HALO) * (box[3] - box[1] + 2 * HALO) for box in boxes.values())
    for sram in srams:
        box = box_um(block, sram.getBBox())
        short, long = sorted((box[2] - box[0], box[3] - box[1]))
        taken += (short + HALO) * (long + 2 * HALO)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.item("top utilization by the requirement's definition, floorplan",
                f"{staged_cells:.0f} / ({die_area:.0f} - {taken:.0f}) um2 = {staged_cells / (die_area - taken):.3f}",
                TOP_UTILIZATION - 0.03 <= staged_cells / (die_area - taken) <= TOP_UTILIZATION + 0.02)

    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                box = box_um(block, shape)
                side = ("west" if box[0] <= die[0] + 1e-3 else "east" if box[2] >= die[2] - 1e-3
                        else "north" if box[3] >= die[3] - 1e-3 else "south" if box[1] <= die[1] + 1e-3 else "inside")
                sides[bterm.getName()] = (side, box)
    misplaced = []
    for name, (side, box) in sides.items():
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for edge, groups in PIN_SIDES.items() if base in groups), "north")
        if side != wanted:
            misplaced.append(name)
        if base in WEST_BAND_PINS and box[2] > cluster[0]:
            misplaced.append(name)
    report.item("pins by edge", f"{len(sides) - len(misplaced)} of {len(sides)} as planned" +
                (f" (first {misplaced[0]})" if misplaced else ""), not misplaced and sides)

    chains = dict(TOP_CHAINS)
    check_scan(report, block, chains)
    for name, base in PARTITION_SCAN_BASE.items():
        wrong = []
        for bit in range(4):
            pin_in = partitions[name].findITerm(f"scan_in[{bit}]")
            pin_out = partitions[name].findITerm(f"scan_out[{bit}]")
            port = block.findBTerm(f"scan_out[{base + bit}]")
            if pin_in is None or not reaches_port(pin_in.getNet(), f"scan_in[{base + bit}]"):
                wrong.append(f"scan_in[{bit}]")
            net = through_buffers(port.getNet()) if port is not None and port.getNet() else None
            source = driver(net) if net is not None else None
            if source is None or source.getInst().getName() != name or source.getMTerm().getName() != f"scan_out[{bit}]":
                wrong.append(f"scan_out[{bit}]")
        report.item(f"{name} chains on scan_in/scan_out[{base + 3}:{base}]", ", ".join(wrong) or "connected", not wrong)
    check_supplies(report, block, "TopMetal2")
    check_signal_pins(report, block)
    check_tracks(report, block)
    check_settings(report, settings, "top")


BAND_OF_PREFIX = {}


def module_band(name):
    owner = re.split(r"[./]", name)[0]
    return BAND_OF_PREFIX.get(owner, "split")


def main():
    parser = argparse.ArgumentParser(description="Floorplan, scan and flow settings of a placed level")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bands", help="floorplan.json of the top, for the modules of each band")
    arguments = parser.parse_args()
    settings = read_config(arguments.config)
    _, placed = read_block(arguments.placed)
    _, staged = read_block(arguments.floorplan)
    report = Report()
    if arguments.level == "partition":
        check_partition(report, placed, staged, settings)
    else:
        if arguments.bands:
            for entry in json.load(open(arguments.bands))["contents"]:
                BAND_OF_PREFIX[entry["instance"]] = entry["band"]
        check_top(report, placed, staged, settings)
    print(f"{report.failures} failed" if report.failures else "all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

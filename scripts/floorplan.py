import argparse
import json
import math
import os
import re
import sys

import odb

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
TRACK_X = 0.48
TRACK_Y = 0.42
HALO = 20.0
CORE_INSET_X = 4.8
CORE_INSET_Y = 3.78
PATH_UTILIZATION = 0.52
TOP_UTILIZATION = 0.54
PATH_ASPECT_LIMIT = 1.25
# The margins and the channel are the only horizontal way between the bands:
# at 20.16 um, with about 260 nets between the bands, global routing sent
# some 100 nets straight over the partitions. 120 Metal3 tracks each.
MARGIN_Y = 50.4
CHANNEL_Y = 39.9            # 95 Metal3 tracks, within the 40 um channel
CHANNEL_X = 39.84           # 83 Metal2 tracks
PIN_LENGTH = 0.8
# The nets that leave the west band run north and south beside its upper
# SRAM, whose free width was 68 um at 192 um; global routing overflowed
# there and at the band's north end. 500 Metal2 tracks.
WEST_ROUTING_WIDTH = 240.0
PIN_WIDTH = 0.2

# Order of the partition's pins along its west edge, from south to north.
PATH_PIN_GROUPS = ["err_valid", "err_data", "ref_valid", "ref_data", "est_valid", "est_data",
                   "clk", "rst_n", "cfg_rdata", "cfg_wr", "cfg_rd", "cfg_addr", "cfg_wdata",
                   "scan_en", "test_mode", "scan_in", "scan_out"]

WEST_MODULES = ["sic_apb_regs", "sic_cfg_bridge", "sic_frame", "sic_rx_align"]
EAST_MODULES = ["sic_xpic", "sic_capture", "sic_err_pipe", "sic_east_station"]
APB_MODULES = ["sic_apb_regs", "sic_cfg_bridge"]
PARTITION_INSTANCES = {"u_path_hh": ("west", "north", "R0"), "u_path_hv": ("west", "south", "MX"),
                       "u_path_vh": ("east", "north", "MY"), "u_path_vv": ("east", "south", "R180")}


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def scan_twin(database, master):
    """The scan flop that scan_replace puts in place of a plain flop, or None."""
    name = master.getName()
    match = re.match(r"sg13g2_(df\w+)$", name)
    if not match:
        return None
    return database.findMaster("sg13g2_s" + match.group(1))


def synthesis_buffer(master):
    return master.getName().startswith("sg13g2_buf_")


def cell_area(database, block, instances):
    """Standard-cell area of the instances, with every flop counted as its scan twin.

    The synthesis buffers are left out, because the floorplan removes them.
    """
    plain = 0.0
    scan = 0.0
    flops = 0
    for instance in instances:
        master = instance.getMaster()
        if master.isBlock() or synthesis_buffer(master):
            continue
        area = master_area(block, master)
        plain += area
        twin = scan_twin(database, master)
        if twin is not None:
            flops += 1
            scan += master_area(block, twin) - area
    return plain, plain + scan, flops


def macros(block):
    return sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                  key=lambda instance: instance.getName())


def ports_by_group(block, groups):
    """Port names in the order of groups, bits in ascending order, and the ports left over."""
    names = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    ordered = []
    for group in groups:
        members = [name for name in names if re.fullmatch(re.escape(group) + r"(\[\d+\])?", name)]
        members.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else -1)
        ordered.extend(members)
    left = [name for name in names if name not in ordered]
    return ordered, left


def spread(names, start, end, step):
    """Positions on a track grid for names spread evenly between start and end."""
    if not names:
        return []
    pitch = max(step, snap_down((end - start) / len(names), step))
    first = snap_up(start + (end - start - pitch * (len(names) - 1)) / 2, step)
    return [(name, round(first + index * pitch, 3)) for index, name in enumerate(names)]


# place_macro checks a rotated macro against the core with its unrotated
# size, so the blocks are placed through the database.
PLACE_PROC = """proc place_block {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 910 "no instance $name" }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
"""


def tcl_name(name):
    return "{" + name + "}"


def write_pins(path, placements):
    with open(path, "w") as handle:
        for name, layer, x, y in placements:
            size = f"{PIN_LENGTH} {PIN_WIDTH}" if layer in ("Metal3", "Metal5") else f"{PIN_WIDTH} {PIN_LENGTH}"
            handle.write(f"place_pin -pin_name {tcl_name(name)} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size}}} -force_to_die_boundary\n")


def write_make(path, die, core):
    with open(path, "w") as handle:
        handle.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")
        handle.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")


def row_area(core, keepouts):
    """Row area left in core after cutting every row that a keep-out touches."""
    x0, y0, x1, y1 = core
    rows = int(round((y1 - y0) / ROW_HEIGHT))
    total = 0.0
    for row in range(rows):
        bottom = y0 + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        cuts = []
        for kx0, ky0, kx1, ky1 in keepouts:
            if ky0 < top and ky1 > bottom:
                cuts.append((max(x0, snap_down(kx0 - x0, SITE_WIDTH) + x0), min(x1, snap_up(kx1 - x0, SITE_WIDTH) + x0)))
        cuts.sort()
        covered = 0.0
        reach = x0
        for left, right in cuts:
            left = max(left, reach)
            if right > left:
                covered += right - left
                reach = right
        total += (x1 - x0) - covered
    return total * ROW_HEIGHT


# PARTITION

def path_layout(width, height, sram_width, sram_height):
    core = (CORE_INSET_X, CORE_INSET_Y, width - CORE_INSET_X, height - CORE_INSET_Y)
    sram_x = snap_down(core[2] - sram_width, TRACK_X)
    sram_y = core[3] - sram_height
    keepout = (sram_x - HALO, sram_y - HALO, core[2], core[3])
    return core, (sram_x, sram_y), keepout


def plan_partition(database, block, outdir):
    plain, with_scan, flops = cell_area(database, block, block.getInsts())
    srams = macros(block)
    if len(srams) != 1:
        sys.exit(f"floorplan: the partition holds {len(srams)} macros, expected one SRAM")
    sram = srams[0]
    sram_width = microns(block, sram.getMaster().getWidth())
    sram_height = microns(block, sram.getMaster().getHeight())

    # Smallest outline within the aspect limit whose rows hold the cells at the target.
    needed = with_scan / PATH_UTILIZATION + (sram_width + HALO) * (sram_height + HALO)
    side = math.sqrt(needed)
    best = None
    height = snap_down(side / math.sqrt(PATH_ASPECT_LIMIT), ROW_HEIGHT)
    while height <= side * math.sqrt(PATH_ASPECT_LIMIT) + ROW_HEIGHT:
        width = snap_up(max(needed / height, sram_width + HALO + 2 * CORE_INSET_X), 3.36)
        while True:
            core, _, keepout = path_layout(width, height, sram_width, sram_height)
            if with_scan / row_area(core, [keepout]) <= PATH_UTILIZATION:
                break
            width += 3.36
        ratio = max(width, height) / min(width, height)
        if ratio <= PATH_ASPECT_LIMIT and (best is None or width * height < best[0] * best[1]
                                           or (width * height == best[0] * best[1] and ratio < best[2])):
            best = (width, height, ratio)
        height += ROW_HEIGHT
    if best is None:
        sys.exit("floorplan: no partition outline meets the aspect limit")
    width, height, _ = best
    core, (sram_x, sram_y), keepout = path_layout(width, height, sram_width, sram_height)
    rows = row_area(core, [keepout])

    # Pins on the west edge, spread over its length in interface order.
    ordered, left = ports_by_group(block, PATH_PIN_GROUPS)
    if left:
        sys.exit(f"floorplan: partition ports without a place on the west edge: {left}")
    pins = [(name, "Metal3", 0.0, y) for name, y in spread(ordered, CORE_INSET_Y + 10, height - CORE_INSET_Y - 10, TRACK_Y)]

    os.makedirs(outdir, exist_ok=True)
    write_make(os.path.join(outdir, "floorplan.mk"), (0, 0, width, height), core)
    write_pins(os.path.join(outdir, "pins.tcl"), pins)
    with open(os.path.join(outdir, "macros.tcl"), "w") as handle:
        handle.write(PLACE_PROC)
        handle.write(f"place_block {tcl_name(sram.getName())} {sram_x:.3f} {sram_y:.3f} R0\n")
    summary = {
        "level": "sic_path", "cells": len(block.getInsts()) - 1,
        "cells_without_buffers": sum(1 for instance in block.getInsts() if not instance.getMaster().isBlock()
                                     and not synthesis_buffer(instance.getMaster())),
        "flops": flops,
        "cell_area_um2": round(plain, 1), "cell_area_scan_um2": round(with_scan, 1),
        "die_um": [round(width, 3), round(height, 3)], "core_um": [round(value, 3) for value in core],
        "aspect": round(max(width, height) / min(width, height), 3),
        "sram": {"name": sram.getName(), "location": [round(sram_x, 3), round(sram_y, 3)], "orientation": "R0"},
        "row_area_um2": round(rows, 1), "utilization_scan": round(with_scan / rows, 4),
        "pins": len(pins),
    }
    with open(os.path.join(outdir, "floorplan.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps(summary, indent=2))


# TOP

def netlist_modules(path):
    """Cells and submodule instances of each module of a hierarchical netlist."""
    modules = {}
    current = None
    statement = ""
    identifier = r"(\\\S+|[^\s(]+)"
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"\(\*.*?\*\)", "", line).strip()
            if not line:
                continue
            header = re.match(r"module\s+" + identifier, line)
            if header:
                current = header.group(1).lstrip("\\")
                modules[current] = []
                statement = ""
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*" + identifier + r"\s+" + identifier + r"\s*\(", statement)
            if found and found.group(1) not in ("wire", "input", "output", "inout", "assign", "reg"):
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
            statement = ""
    return modules


def module_kind(name, kinds):
    for kind in kinds:
        if kind in name:
            return kind
    return None


def module_area(database, block, modules, name, memo):
    """Area, area with scan flops, and flop count of a module with everything below it."""
    if name in memo:
        return memo[name]
    plain = scan = 0.0
    flops = 0
    for cell, _ in modules.get(name, []):
        if cell in modules:
            sub = module_area(database, block, modules, cell, memo)
            plain += sub[0]
            scan += sub[1]
            flops += sub[2]
            continue
        master = database.findMaster(cell)
        if master is None or master.isBlock() or synthesis_buffer(master):
            continue
        area = master_area(block, master)
        plain += area
        scan += area
        twin = scan_twin(database, master)
        if twin is not None:
            flops += 1
            scan += master_area(block, twin) - area
    memo[name] = (plain, scan, flops)
    return memo[name]


def plan_top(database, block, netlist, outdir):
    modules = netlist_modules(netlist)
    top = block.getName()
    if top not in modules:
        sys.exit(f"floorplan: module {top} is not in {netlist}")

    # CONTENTS OF THE BANDS
    memo = {}
    bands = {"west": 0.0, "east": 0.0}
    apb = 0.0
    contents = []
    glue = 0.0
    for cell, instance in modules[top]:
        if cell in modules:
            _, scan, flops = module_area(database, block, modules, cell, memo)
            if module_kind(cell, WEST_MODULES):
                band = "west"
            elif module_kind(cell, EAST_MODULES):
                band = "east"
            else:
                band = "split"
            if module_kind(cell, APB_MODULES):
                apb += scan
            contents.append({"instance": instance, "module": cell, "band": band,
                             "cell_area_scan_um2": round(scan, 1), "flops": flops})
            if band == "split":
                bands["west"] += scan / 2
                bands["east"] += scan / 2
            else:
                bands[band] += scan
            continue
        master = database.findMaster(cell)
        if master is not None and not master.isBlock() and not synthesis_buffer(master):
            area = master_area(block, master)
            twin = scan_twin(database, master)
            glue += area + (master_area(block, twin) - area if twin is not None else 0.0)
    # The combiners' two stages and the top's own glue go half to each band.
    bands["west"] += glue / 2
    bands["east"] += glue / 2

    # PARTITIONS AND SRAMS
    blocks = {}
    srams = {"west": [], "east": []}
    instance_kind = {instance: cell for cell, instance in modules[top]}
    for macro in macros(block):
        name = macro.getName()
        if name in PARTITION_INSTANCES:
            blocks[name] = macro
            continue
        owner = re.split(r"[./]", name)[0]
        kind = instance_kind.get(owner, "")
        band = "west" if module_kind(kind, WEST_MODULES) else "east" if module_kind(kind, EAST_MODULES) else None
        if band is None:
            sys.exit(f"floorplan: macro {name} belongs to no band ({owner}, {kind})")
        srams[band].append(macro)
    if sorted(blocks) != sorted(PARTITION_INSTANCES):
        sys.exit(f"floorplan: partitions found {sorted(blocks)}")
    for band in srams:
        if len(srams[band]) != 2:
            sys.exit(f"floorplan: {len(srams[band])} SRAMs in the {band} band, expected 2")
    path_master = blocks["u_path_hh"].getMaster()
    path_width = microns(block, path_master.getWidth())
    path_height = microns(block, path_master.getHeight())
    sram_master = srams["west"][0].getMaster()
    upright_width = microns(block, sram_master.getHeight())
    upright_height = microns(block, sram_master.getWidth())

    # DIE
    height = 2 * MARGIN_Y + 2 * path_height + CHANNEL_Y
    core_height = height - 2 * CORE_INSET_Y
    sram_keepout = (upright_width + HALO) * (upright_height + 2 * HALO)
    # The SRAMs abut the core edge, so only their inner side needs a halo.
    narrowest = snap_up(upright_width + HALO + CORE_INSET_X, 3.36)
    widths = {}
    for band in bands:
        needed = bands[band] / TOP_UTILIZATION + 2 * sram_keepout
        widths[band] = max(snap_up(needed / core_height + CORE_INSET_X, 3.36), narrowest)

    def columns(west):
        west_x = snap_up(west + HALO, TRACK_X)
        return west_x, snap_up(west_x + path_width + CHANNEL_X, TRACK_X)

    def layout(west, east):
        west_x, east_x = columns(west)
        cluster = (west, 0.0, east_x + path_width + HALO, height)
        die_width = snap_up(cluster[2] + east, TRACK_X)
        core = (CORE_INSET_X, CORE_INSET_Y, die_width - CORE_INSET_X, height - CORE_INSET_Y)
        apb_height = snap_up(apb / TOP_UTILIZATION / max(west - CORE_INSET_X, 1.0), ROW_HEIGHT)
        sram_places = {
            "west": [(snap_up(core[0], TRACK_X), core[3] - apb_height - HALO - upright_height, "R90"),
                     (snap_up(core[0], TRACK_X), core[1], "R90")],
            "east": [(snap_down(core[2] - upright_width, TRACK_X), core[3] - upright_height, "R270"),
                     (snap_down(core[2] - upright_width, TRACK_X), core[1], "R270")],
        }
        keepouts = {"west": [], "east": []}
        for band, places in sram_places.items():
            for x, y, _ in places:
                keepouts[band].append((x - HALO, y - HALO, x + upright_width + HALO, y + upright_height + HALO))
        band_cores = {"west": (core[0], core[1], cluster[0], core[3]),
                      "east": (cluster[2], core[1], core[2], core[3])}
        rows = {band: row_area(band_cores[band], keepouts[band]) for band in band_cores}
        return die_width, core, cluster, sram_places, rows

    # Trim each band while it stays at or under the target on its real rows,
    # then widen it until it does.
    for band in ("west", "east"):
        while widths[band] - 3.36 >= narrowest:
            trial = dict(widths)
            trial[band] -= 3.36
            rows = layout(trial["west"], trial["east"])[4]
            if bands[band] / rows[band] > TOP_UTILIZATION:
                break
            widths = trial
        while bands[band] / layout(widths["west"], widths["east"])[4][band] > TOP_UTILIZATION:
            widths[band] += 3.36
    # Every net between the bands leaves the west band through the channel's
    # west mouth or a margin: on the first routed top about 350 nets crossed
    # the band's horizontal cut at the mouth, which overflowed its vertical
    # tracks at 144 um. The band is widened for them.
    widths["west"] = max(widths["west"], WEST_ROUTING_WIDTH)
    width, core, cluster, sram_places, rows = layout(widths["west"], widths["east"])
    widths["east"] = width - cluster[2]

    # PLACEMENT
    column_x = dict(zip(("west", "east"), columns(cluster[0])))
    row_y = {"south": MARGIN_Y, "north": MARGIN_Y + path_height + CHANNEL_Y}
    lines = [PLACE_PROC.rstrip()]
    placed = {}
    for name, (column, row, orientation) in PARTITION_INSTANCES.items():
        x, y = column_x[column], row_y[row]
        lines.append(f"place_block {tcl_name(name)} {x:.3f} {y:.3f} {orientation}")
        placed[name] = {"location": [round(x, 3), round(y, 3)], "orientation": orientation}
    for band in ("west", "east"):
        for macro, (x, y, orientation) in zip(sorted(srams[band], key=lambda item: item.getName()), sram_places[band]):
            lines.append(f"place_block {tcl_name(macro.getName())} {x:.3f} {y:.3f} {orientation}")
            placed[macro.getName()] = {"location": [round(x, 3), round(y, 3)], "orientation": orientation, "band": band}

    # Channels, margins and the partitions' outer halos take no cells.
    west_edge, east_edge = cluster[0], cluster[2]
    inner_west = column_x["west"] + path_width
    inner_east = column_x["east"]
    blockages = {
        "west halo": (west_edge, 0, west_edge + HALO, height),
        "east halo": (east_edge - HALO, 0, east_edge, height),
        "south margin": (west_edge, 0, east_edge, MARGIN_Y),
        "north margin": (west_edge, height - MARGIN_Y, east_edge, height),
        "horizontal channel": (west_edge, MARGIN_Y + path_height, east_edge, MARGIN_Y + path_height + CHANNEL_Y),
        "vertical channel": (inner_west, 0, inner_east, height),
    }
    for name, box in blockages.items():
        lines.append("create_blockage -region {" + " ".join(f"{value:.3f}" for value in box) + "}")

    # PINS
    pins = []
    west_low = sram_places["west"][1][1] + upright_height + HALO
    west_high = sram_places["west"][0][1] - HALO
    names, _ = ports_by_group(block, ["tx_ref_valid", "tx_ref_data", "rx_in_valid", "rx_in_data"])
    pins += [(name, "Metal3", 0.0, y) for name, y in spread(names, west_low, west_high, TRACK_Y)]
    east_low = sram_places["east"][1][1] + upright_height + HALO
    east_high = sram_places["east"][0][1] - HALO
    names, _ = ports_by_group(block, ["err_valid", "err_data", "rx_out_valid", "rx_out_data"])
    pins += [(name, "Metal3", width, y) for name, y in spread(names, east_low, east_high, TRACK_Y)]
    # The north margin and the channels are the only way between the bands,
    # so no pin stands over the partition cluster: clocks, resets, APB and
    # the scan ports of the west chains stand over the west band, and the
    # scan ports of the east chains over the east band.
    west_scan = [f"{kind}[{bit}]" for bit in list(range(0, 8)) + [19] for kind in ("scan_in", "scan_out")]
    east_scan = [f"{kind}[{bit}]" for bit in list(range(8, 19)) for kind in ("scan_in", "scan_out")]
    names, _ = ports_by_group(block, ["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr",
                                      "pwdata", "prdata", "pready", "pslverr", "scan_en", "test_mode"])
    names += west_scan
    pins += [(name, "Metal2", x, height) for name, x in spread(names, core[0] + 4.8, west_edge - 20, TRACK_X)]
    east_end = sram_places["east"][0][0] - HALO
    pins += [(name, "Metal2", x, height) for name, x in spread(east_scan, east_edge + 20, east_end, TRACK_X)]
    _, left = ports_by_group(block, [name for name, _, _, _ in pins])
    if left:
        sys.exit(f"floorplan: top ports without a place: {left}")

    os.makedirs(outdir, exist_ok=True)
    write_make(os.path.join(outdir, "floorplan.mk"), (0, 0, width, height), core)
    write_pins(os.path.join(outdir, "pins.tcl"), pins)
    with open(os.path.join(outdir, "macros.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    plain_total, scan_total, flops_total = cell_area(database, block, block.getInsts())
    summary = {
        "level": "sic_top", "cells": sum(1 for instance in block.getInsts() if not instance.getMaster().isBlock()),
        "flops": flops_total, "cell_area_um2": round(plain_total, 1), "cell_area_scan_um2": round(scan_total, 1),
        "die_um": [round(width, 3), round(height, 3)], "core_um": [round(value, 3) for value in core],
        "aspect": round(width / height, 3), "cluster_um": [round(value, 3) for value in cluster],
        "partition_um": [round(path_width, 3), round(path_height, 3)],
        "band_width_um": {band: round(value, 3) for band, value in widths.items()},
        "band_cell_area_scan_um2": {band: round(value, 1) for band, value in bands.items()},
        "band_row_area_um2": {band: round(value, 1) for band, value in rows.items()},
        "band_utilization_scan": {band: round(bands[band] / rows[band], 4) for band in bands},
        "utilization_scan": round(sum(bands.values()) / sum(rows.values()), 4),
        "contents": contents, "glue_area_scan_um2": round(glue, 1), "macros": placed,
        "blockages": {name: [round(value, 3) for value in box] for name, box in blockages.items()},
    }
    with open(os.path.join(outdir, "floorplan.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps({key: value for key, value in summary.items() if key not in ("contents", "macros")}, indent=2))


def main():
    parser = argparse.ArgumentParser(description="Floorplan of sic_path or sic_top from its synthesized database")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("database", help="synthesized .odb")
    parser.add_argument("outdir")
    parser.add_argument("--netlist", help="hierarchical netlist of the top")
    arguments = parser.parse_args()
    database, block = read_block(arguments.database)
    if arguments.level == "partition":
        plan_partition(database, block, arguments.outdir)
    else:
        if not arguments.netlist:
            sys.exit("floorplan: the top needs --netlist")
        plan_top(database, block, arguments.netlist, arguments.outdir)


if __name__ == "__main__":
    main()

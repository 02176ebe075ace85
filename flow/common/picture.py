import argparse
import struct
import zlib

import odb

COLORS = {
    "die": (250, 250, 250),
    "row": (222, 228, 236),
    "blockage": (250, 228, 200),
    "cell": (70, 110, 170),
    "flop": (200, 70, 60),
    "buffer": (60, 160, 90),
    "sram": (120, 120, 120),
    "partition": (175, 160, 210),
    "pin": (0, 0, 0),
    "highlight": (240, 160, 20),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Small PNG of a placed database")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--highlight", action="append", default=[], help="instance name prefix drawn in orange")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="area in um")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    if arguments.window:
        units = block.getDefUnits()
        die = odb.Rect(*[int(value * units) for value in arguments.window])
    scale = arguments.width / die.dx()
    width = arguments.width
    height = max(1, int(round(die.dy() * scale)))
    pixels = bytearray(COLORS["die"] * (width * height))

    def fill(x0, y0, x1, y1, color):
        if x1 <= die.xMin() or x0 >= die.xMax() or y1 <= die.yMin() or y0 >= die.yMax():
            return
        left = max(0, int((x0 - die.xMin()) * scale))
        right = min(width, max(left + 1, int((x1 - die.xMin()) * scale)))
        top = max(0, int((die.yMax() - y1) * scale))
        bottom = min(height, max(top + 1, int((die.yMax() - y0) * scale)))
        span = bytes(color) * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(span)] = span

    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["row"])
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["blockage"])
    for instance in block.getInsts():
        if not instance.isPlaced():
            continue
        master = instance.getMaster()
        box = instance.getBBox()
        if master.isBlock():
            kind = "sram" if master.getName().startswith("RM_") else "partition"
        elif master.isFiller():
            continue
        elif master.findMTerm("SCD") is not None:
            kind = "flop"
        elif master.getName().startswith("sg13g2_buf"):
            kind = "buffer"
        else:
            kind = "cell"
        if any(instance.getName().startswith(prefix) for prefix in arguments.highlight):
            kind = "highlight"
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[kind])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                middle_x = (shape.xMin() + shape.xMax()) // 2
                middle_y = (shape.yMin() + shape.yMax()) // 2
                reach = int(1.5 / scale)
                fill(middle_x - reach, middle_y - reach, middle_x + reach, middle_y + reach, COLORS["pin"])
    write_png(arguments.picture, width, height, pixels)


if __name__ == "__main__":
    main()

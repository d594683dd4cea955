"""Placement picture of a block"""

import argparse
import struct
import sys
import zlib

import odb

BACKGROUND = (16, 16, 24)
CORE = (40, 40, 56)
HALO = (70, 70, 70)
MACRO = (140, 140, 150)
CELL = (60, 130, 230)
FLOP = (240, 150, 40)
PIN = (255, 60, 60)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"layout_png: cannot read {args.odb}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # Paint a box in database units, y up
    def paint(x1, y1, x2, y2, colour):
        left = max(0, int((x1 - die.xMin()) * scale))
        right = min(width, max(left + 1, int((x2 - die.xMin()) * scale)))
        top = max(0, int((die.yMax() - y2) * scale))
        bottom = min(height, max(top + 1, int((die.yMax() - y1) * scale)))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    core = block.getCoreArea()
    paint(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)

    # Macros with their halos, then cells
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            if halo is not None:
                paint(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax(), HALO)
            paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        colour = FLOP if master.isSequential() else CELL
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

    # Pins, enlarged so that they show
    mark = 2 / scale
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            box = pin.getBBox()
            paint(box.xMin() - mark, box.yMin(), box.xMax() + mark, box.yMax(), PIN)

    write_png(args.png, width, height, pixels)
    print(f"layout_png: {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()

"""Spare cluster picture"""

import argparse
import math
import struct
import sys
import zlib

import odb

WHITE = (255, 255, 255)
SRAM = (110, 110, 120)
CAPTURE = (170, 200, 235)
REACH = (250, 215, 215)
SPARE = (210, 20, 20)


def say(text):
    print(f"spare_picture: {text}", flush=True)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the spare clusters over the cell density of a database.")
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um (default 0.5)")
    parser.add_argument("--reach", type=float, default=100.0, help="radius drawn around each cluster, um")
    args = parser.parse_args()

    # read the database
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(math.ceil(die.dx() / dbu * args.scale))
    height = int(math.ceil(die.dy() / dbu * args.scale))
    say(f"{args.odb}: {width} x {height} pixels at {args.scale} per um")

    # Accumulate the cell area in tiles of five rows by 40 sites, so that
    # the logic shows as a density in grey without stripes.
    tile_x = 19.2
    tile_y = 18.9
    columns = int(math.ceil(die.dx() / dbu / tile_x))
    tile_rows = int(math.ceil(die.dy() / dbu / tile_y))
    area = [0.0] * (columns * tile_rows)
    srams = []
    clusters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            srams.append(box)
            continue
        if inst.getName().startswith("spare_"):
            clusters.setdefault(inst.getName().split("_")[1], []).append(box)
            continue
        if master.getType() != "CORE":
            continue
        x = min(columns - 1, int((box.xMin() + box.xMax()) / 2 / dbu / tile_x))
        y = min(tile_rows - 1, int((box.yMin() + box.yMax()) / 2 / dbu / tile_y))
        area[y * columns + x] += box.getDX() * box.getDY() / dbu / dbu
    say(f"{len(srams)} SRAMs, {len(clusters)} spare clusters")
    if not clusters:
        say("FAIL no spare cluster in the database")
        return 1

    pixels = bytearray(width * height * 3)
    for y in range(height):
        for x in range(width):
            value = area[min(tile_rows - 1, int(y / args.scale / tile_y)) * columns
                         + min(columns - 1, int(x / args.scale / tile_x))]
            shade = int(255 - 170 * min(1.0, value / (tile_x * tile_y)))
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes((shade, shade, shade))

    def fill(x1, y1, x2, y2, colour, blend=False):
        for y in range(max(0, y1), min(height, y2)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2)):
                offset = (row + x) * 3
                if blend:
                    old = pixels[offset:offset + 3]
                    pixels[offset:offset + 3] = bytes(min(o, c) for o, c in zip(old, colour))
                else:
                    pixels[offset:offset + 3] = bytes(colour)

    def pixel_box(box):
        return (int(box.xMin() / dbu * args.scale), int(box.yMin() / dbu * args.scale),
                int(math.ceil(box.xMax() / dbu * args.scale)), int(math.ceil(box.yMax() / dbu * args.scale)))

    # capture strips
    for region in block.getRegions():
        for box in region.getBoundaries():
            fill(*pixel_box(box), CAPTURE, blend=True)

    # reach of each cluster
    centres = []
    for boxes in clusters.values():
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2 / dbu * args.scale
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2 / dbu * args.scale
        centres.append((x, y))
    radius = args.reach * args.scale
    for x0, y0 in centres:
        for y in range(int(y0 - radius), int(y0 + radius) + 1):
            for x in range(int(x0 - radius), int(x0 + radius) + 1):
                distance = math.hypot(x - x0, y - y0)
                if radius - 1.0 <= distance <= radius and 0 <= x < width and 0 <= y < height:
                    fill(x, y, x + 1, y + 1, REACH, blend=True)

    # SRAMs and clusters on top
    for box in srams:
        fill(*pixel_box(box), SRAM)
    for x0, y0 in centres:
        fill(int(x0) - 3, int(y0) - 3, int(x0) + 4, int(y0) + 4, SPARE)

    write_png(args.out, width, height, pixels)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

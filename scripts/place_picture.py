#!/usr/bin/env python3
"""Placement picture"""

import argparse
import os
import re
import struct
import sys
import zlib

MACRO_COLOUR = (90, 90, 140)


def cell_density(block, scale):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu / scale) + 1
    height = int(die.yMax() / dbu / scale) + 1
    area = [[0.0] * width for _ in range(height)]
    macro = [[False] * width for _ in range(height)]
    for inst in block.getInsts():
        box = inst.getBBox()
        x0, y0, x1, y1 = (value / dbu / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if inst.getMaster().isBlock():
            for y in range(int(y0), int(y1)):
                for x in range(int(x0), int(x1)):
                    macro[y][x] = True
            continue
        area[int((y0 + y1) / 2)][int((x0 + x1) / 2)] += (x1 - x0) * (y1 - y0)
    return area, macro


def marker_count(path, area, scale):
    count = [[0] * len(area[0]) for _ in area]
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = 0
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                count[int((y0 + y1) / 2 / scale)][int((x0 + x1) / 2 / scale)] += 1
                markers += 1
    print(f"Read {markers} markers from {path}", flush=True)
    if markers == 0:
        raise ValueError(f"no markers in {path}")
    return count


def write_png(path, area, macro, markers=None):
    height, width = len(area), len(area[0])
    rows = []
    for y in range(height - 1, -1, -1):
        row = bytearray([0])
        for x in range(width):
            if markers and markers[y][x]:
                shade = int(160 - 160 * min(1.0, markers[y][x] / 10))
                row += bytes([230, shade, 0])
            elif macro[y][x]:
                row += bytes(MACRO_COLOUR)
            else:
                level = int(255 - 235 * min(1.0, area[y][x]))
                row += bytes([level, level, level])
        rows.append(bytes(row))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
    print(f"Wrote {path}, {width} x {height} pixels", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/zce/5_place.odb")
    parser.add_argument("--out", default="runs/place.png")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--drc", help="router DRC report whose markers are drawn from orange to red by count")
    options = parser.parse_args()
    database = odb.dbDatabase.create()
    if odb.read_db(database, options.odb) is None or database.getChip() is None:
        print(f"FAIL  {options.odb} holds no design", flush=True)
        return 1
    area, macro = cell_density(database.getChip().getBlock(), options.scale)
    markers = marker_count(options.drc, area, options.scale) if options.drc else None
    write_png(options.out, area, macro, markers)
    return 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, which carries the odb module
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())

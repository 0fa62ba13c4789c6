#!/usr/bin/env python3
"""Writes a placement density map of a DEF as a PNG and prints its worst bins.

usage: density_map.py PLACED.def OUT.png BIN_UM LEF...
"""
import re
import struct
import sys
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, macros = [], []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        master, x, y, orient = match.group(2), int(match.group(4)) / units, int(match.group(5)) / units, match.group(6)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        (macros if width > 5 and height > 5 else cells).append(box)
    return die, cells, macros


def overlap(box, x0, y0, x1, y1):
    return max(0.0, min(box[2], x1) - max(box[0], x0)) * max(0.0, min(box[3], y1) - max(box[1], y0))


def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    height, width = len(rows), len(rows[0]) // 3

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, png_path, bin_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    die, cells, macros = read_def(def_path, lef_sizes(sys.argv[4:]))
    columns = int((die[2] - die[0]) / bin_um + 0.999)
    rows = int((die[3] - die[1]) / bin_um + 0.999)
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    for target, boxes in ((used, cells), (blocked, macros)):
        for box in boxes:
            for row in range(max(0, int((box[1] - die[1]) / bin_um)), min(rows, int((box[3] - die[1]) / bin_um) + 1)):
                for column in range(max(0, int((box[0] - die[0]) / bin_um)), min(columns, int((box[2] - die[0]) / bin_um) + 1)):
                    x0, y0 = die[0] + column * bin_um, die[1] + row * bin_um
                    target[row][column] += overlap(box, x0, y0, x0 + bin_um, y0 + bin_um)
    density = [[None] * columns for _ in range(rows)]
    values = []
    for row in range(rows):
        for column in range(columns):
            free = bin_um * bin_um - blocked[row][column]
            if free > 0.25 * bin_um * bin_um:
                density[row][column] = used[row][column] / free
                values.append(density[row][column])
    scale = 8
    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = density[row][column]
            if value is None:
                pixel = (60, 60, 60)
            else:
                level = min(1.0, value)
                pixel = (int(255 * level), int(255 * (1 - abs(level - 0.5) * 2) * 0.8), int(255 * (1 - level)))
                if value > 0.9:
                    pixel = (255, 255, 255)
            line.extend(pixel * scale)
        image.extend([line] * scale)
    write_png(png_path, image)
    values.sort()
    print(f"bins {len(values)} of {bin_um} um, cells {len(cells)}, macros {len(macros)}")
    print(f"density mean {sum(values) / len(values):.3f}, 90th {values[int(0.9 * len(values))]:.3f}, max {values[-1]:.3f}")
    print(f"bins over 0.80: {sum(v > 0.8 for v in values)}, over 0.90: {sum(v > 0.9 for v in values)}")


if __name__ == "__main__":
    main()

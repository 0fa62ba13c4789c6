#!/usr/bin/env python3
"""Draws a level's layout from its DEF with the spare cells marked: macros dark, standard cells grey,
unused spares green, and spares and the wires of the nets named in NETS (one a line) red. With SPARES
(one a line), the spares drawn red are exactly those, as an ECO lists them, and not every spare on a tie
net that the ECO touched.

usage: spare_map.py LAYOUT.def OUT.png UM_PER_PIXEL [--nets NETS] [--spares SPARES] LEF...
"""
import argparse
import re
import struct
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


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("scale", type=float, help="um per pixel")
    parser.add_argument("--nets", help="file of net names whose wires and cells are drawn red")
    parser.add_argument("--spares", help="file of the spare cells in use, drawn red in place of those on NETS")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) / args.scale) - grow)
        x1 = min(width - 1, int((box[2] - die[0]) / args.scale) + grow)
        y0 = max(0, int((box[1] - die[1]) / args.scale) - grow)
        y1 = min(height - 1, int((box[3] - die[1]) / args.scale) + grow)
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    touched = set()
    if args.nets:
        touched = {line.strip() for line in open(args.nets) if line.strip()}
    used = set()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.S | re.M):
        if match.group(1).replace("\\", "") not in touched:
            continue
        body = match.group(2)
        used.update(inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\S+(.*?)(?=NEW|$)", body, re.S):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(1)):
                px = points[-1][0] if x == "*" and points else int(x) / units
                py = points[-1][1] if y == "*" and points else int(y) / units
                points.append((px, py))
            wires += list(zip(points, points[1:]))

    spares = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y, orient = int(match.group(4)) / units, int(match.group(5)) / units, match.group(6)
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if name.startswith("spare_"):
            spares.append((name, box))
        elif cell_width > 5 and cell_height > 5:
            fill(box, (70, 70, 80))
        else:
            fill(box, (200, 200, 200))
    if args.spares:
        used = {line.strip() for line in open(args.spares) if line.strip()}
        strangers = sorted(used - {n for n, _ in spares})
        if strangers:
            raise SystemExit(f"spare map: {args.spares} names cells that are no spares: {', '.join(strangers[:3])}")
    for (x0, y0), (x1, y1) in wires:
        fill((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), (220, 30, 30))
    for name, box in spares:
        fill(box, (220, 30, 30) if name in used else (20, 160, 60), grow=1)
    write_png(args.png, pixels, width, height)
    print(f"spare map: {len(spares)} spare cells, {len(used & {n for n, _ in spares})} in use, "
          f"{len(touched)} nets drawn, {len(wires)} wire segments")


if __name__ == "__main__":
    main()

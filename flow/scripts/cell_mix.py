#!/usr/bin/env python3
"""Counts the standard cells of a flat netlist by threshold voltage and kind."""
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|R|L))\s+\S+\s*\(", re.M)


def main():
    text = open(sys.argv[1]).read()
    flavours = Counter()
    flops = Counter()
    gates = Counter()
    for match in CELL.finditer(text):
        name, tag = match.group(1), match.group(2)
        flavours[FLAVOURS[tag]] += 1
        if name.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            flops[FLAVOURS[tag]] += 1
        if name.startswith("ICG"):
            gates[FLAVOURS[tag]] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit("no standard cells found in " + sys.argv[1])
    print(f"cells {total}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * flavours[flavour] / total
        print(f"{flavour:5s} {flavours[flavour]:7d} {share:5.1f}%  flops {flops[flavour]}  clock gates {gates[flavour]}")


if __name__ == "__main__":
    main()

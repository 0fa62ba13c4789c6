#!/usr/bin/env python3
# usage: scripts/top_arrivals.py BUILD [--label TEXT] [--work DIR] [--out PREFIX] [--bin PS] [--threads N] [--timeout S]
#
# Arrivals are the late (max) rising arrivals at the clock pins, with the derates, as the clock report
# takes them, from the final netlist and its extraction with the tiles flat.
import argparse
import math
import os
import re
import sys

import census

COLUMNS = ("register", "clock", "late_ps", "early_ps", "gate", "gate_arrival_ps", "leaf", "tree")
CORNERS = ("ss", "ff")
DEPTHS = (4, 5, 6, 7)


def sessions(build, work, args):
    settings = census.flow_settings()
    tables = {}
    for corner in CORNERS:
        environment = dict(settings, CENSUS_BUILD=build, CENSUS_CORNER=corner, CENSUS_OUT=work,
                           CENSUS_SDC=os.path.join(census.ROOT, "constraints", "drnea.func.sdc"),
                           CENSUS_THREADS=str(args.threads))
        for line in census.run_timer("top_arrivals.tcl", environment, os.path.join(work, f"top_arrivals_{corner}.log"),
                                     args.timeout):
            print(f"top arrivals: {line[len('CENSUS '):]}")
        rows = census.read_table(os.path.join(work, f"top_arrivals_{corner}.tsv"), COLUMNS, ("late_ps", "early_ps"))
        tables[corner] = {row["register"]: row for row in rows}
    if set(tables["ss"]) != set(tables["ff"]):
        raise census.CheckError("the corners list different registers")
    return settings, tables


def stats(values):
    count, low, p10, median, p90, high, mean = census.summary(values)
    return count, low, p10, median, p90, high, mean, high - low


def summary_rows(tables):
    rows = []
    for corner in CORNERS:
        for clock in sorted({row["clock"] for row in tables[corner].values()}):
            members = [row for row in tables[corner].values() if row["clock"] == clock]
            groups = [("all", members), ("gated", [row for row in members if row["gate"] != "-"]),
                      ("ungated", [row for row in members if row["gate"] == "-"])]
            for group, chosen in groups:
                if chosen:
                    rows.append((corner, clock, group) + stats([row["late_ps"] for row in chosen]))
    return rows


def histogram_rows(tables, width):
    rows = []
    for corner in CORNERS:
        values = [row["late_ps"] for row in tables[corner].values() if row["clock"] == "clk"]
        start = math.floor(min(values) / width) * width
        bins = int(math.floor((max(values) - start) / width)) + 1
        counts = [0] * bins
        for value in values:
            counts[int((value - start) // width)] += 1
        for index, count in enumerate(counts):
            rows.append((corner, "clk", start + index * width, start + (index + 1) * width, count))
    return rows


def grouped(tables, key):
    groups = {}
    for name, row in tables["ss"].items():
        if row["clock"] == "clk":
            for label in key(row):
                groups.setdefault(label, []).append(name)
    rows = []
    for label, names in groups.items():
        fields = [label, len(names)]
        for corner in CORNERS:
            values = [tables[corner][name]["late_ps"] for name in names]
            fields += [min(values), sum(values) / len(values), max(values)]
        rows.append(fields)
    rows.sort(key=lambda fields: fields[3])
    return rows


def gate_rows(tables):
    rows = grouped(tables, lambda row: [row["gate"] if row["gate"] != "-" else "ungated"])
    arrivals = {row["gate"]: row["gate_arrival_ps"] for row in tables["ss"].values() if row["gate"] != "-"}
    for fields in rows:
        arrival = arrivals.get(fields[0])
        fields[2:2] = [arrival or "-", fields[3] - float(arrival) if arrival else "-"]
    return rows


def subtree_rows(tables):
    rows = []
    for depth in DEPTHS:
        for fields in grouped(tables, lambda row: [" ".join(row["tree"].split()[depth - 1:depth])]
                              if len(row["tree"].split()) > depth else []):
            rows.append([depth] + fields)
    return rows


def leaf_rows(tables):
    gate_of = {row["leaf"]: row["gate"] for row in tables["ss"].values()}
    rows = grouped(tables, lambda row: [row["leaf"]])
    for fields in rows:
        fields.insert(1, gate_of[fields[0]])
    return rows


def clock_report(build, rows):
    log = os.path.join(build, "drnea", "clock_report.log")
    if not os.path.isfile(log):
        return "no clock report in the build, so the spread is not compared"
    figures = dict(re.findall(r"^FIGURE (top_registers_\w+) (\S+)$", open(log).read(), re.M))
    if "top_registers_skew_ps" not in figures:
        raise census.CheckError(f"{log} has no top_registers_skew_ps")
    ours = next(row for row in rows if row[:3] == ("ss", "clk", "all"))
    spread, count = ours[-1], ours[3]
    theirs = float(figures["top_registers_skew_ps"])
    verdict = "agrees" if abs(spread - theirs) <= 0.05 and count == int(figures["top_registers_count"]) else "differs"
    return (f"SS spread {spread:.1f} ps over {count} registers; the clock report's top_registers_skew_ps "
            f"{theirs:.1f} ps over {figures['top_registers_count']}: {verdict}")


def histogram_picture(path, histogram, tables):
    width, panel, left, top = 960, 300, 70, 40
    picture = census.Picture(width, 2 * (panel + top + 50))
    for number, corner in enumerate(CORNERS):
        rows = [row for row in histogram if row[0] == corner]
        values = [row["late_ps"] for row in tables[corner].values() if row["clock"] == "clk"]
        origin = number * (panel + top + 50) + top
        low, high = rows[0][2], rows[-1][3]
        peak = max(row[4] for row in rows)
        plot = width - left - 30
        picture.write(left, origin - 30, f"{corner} clock arrival of the top registers on clk (ps), "
                      f"{len(values)} registers: "
                      f"min {min(values):.1f} mean {sum(values) / len(values):.1f} max {max(values):.1f} "
                      f"spread {max(values) - min(values):.1f}, {rows[0][3] - rows[0][2]:.0f} ps bins", scale=1)
        picture.frame(left, origin, left + plot, origin + panel, (0, 0, 0))
        for row in rows:
            x0 = left + (row[2] - low) / (high - low) * plot
            x1 = left + (row[3] - low) / (high - low) * plot
            y0 = origin + panel - row[4] / peak * (panel - 10)
            picture.box(x0 + 1, y0, x1, origin + panel, (70, 110, 190))
        step = 10 if high - low <= 100 else 20
        tick = math.ceil(low / step) * step
        while tick <= high:
            x = left + (tick - low) / (high - low) * plot
            picture.box(x, origin + panel, x + 1, origin + panel + 5, (0, 0, 0))
            label = f"{tick:.0f}"
            picture.write(x - census.text_width(label, 1) / 2, origin + panel + 8, label, scale=1)
            tick += step
        picture.write(8, origin, f"{peak}", scale=1)
        picture.write(8, origin + panel - 8, "0", scale=1)
    picture.save(path)


def placement(build, settings, tables):
    names = {name for name, row in tables["ss"].items() if row["clock"] == "clk"}
    lefs = [lef for lef in settings["ADDITIONAL_LEFS"].split() if not lef.startswith("build/")]
    lefs.append(os.path.join(build, "drnea_tile", "views", "drnea_tile.lef"))
    sizes = census.lef_sizes(lefs)
    die, places = census.def_components(os.path.join(build, "drnea", "final.def"), names | set(sizes))
    missing = names - set(places)
    if missing:
        raise census.CheckError(f"{len(missing)} registers are not placed in final.def, {sorted(missing)[0]} first")
    return names, sizes, die, places


def die_picture(path, tables, names, sizes, die, places):
    scale = 3.0
    margin, bar = 20, 60
    width = int((die[2] - die[0]) * scale) + 2 * margin
    height = int((die[3] - die[1]) * scale) + 2 * margin + bar
    picture = census.Picture(width, height)

    def spot(x, y):
        return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale

    picture.frame(*spot(die[0], die[3]), *spot(die[2], die[1]), (0, 0, 0))
    for name, (master, x, y, orient) in places.items():
        if master in sizes:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            x0, y0 = spot(x, y + size_y)
            x1, y1 = spot(x + size_x, y)
            picture.box(x0, y0, x1, y1, (215, 215, 215))
            picture.frame(x0, y0, x1, y1, (120, 120, 120))
    values = [tables["ss"][name]["late_ps"] for name in names]
    low, high = min(values), max(values)
    for name in sorted(names, key=lambda name: tables["ss"][name]["late_ps"]):
        _, x, y, _ = places[name]
        x0, y0 = spot(x, y)
        picture.box(x0, y0 - 3, x0 + 3, y0, census.colour_of((tables["ss"][name]["late_ps"] - low) / (high - low)))
    base = height - bar + 10
    span = width - 2 * margin - 200
    for step in range(span):
        picture.box(margin + step, base, margin + step + 1, base + 14, census.colour_of(step / (span - 1)))
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        label = f"{low + share * (high - low):.0f}"
        x = margin + share * (span - 1)
        picture.write(x - census.text_width(label, 1) / 2, base + 20, label, scale=1)
    picture.write(margin + span + 12, base + 3, "ss arrival (ps)", scale=1)
    picture.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--label", help="the build as the tables name it")
    parser.add_argument("--work", default="build/census")
    parser.add_argument("--out", default="runs/r15", help="prefix of the tables and pictures")
    parser.add_argument("--bin", type=float, default=5.0, help="histogram bin in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    label = args.label or f"build in {args.build}"
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    census.require([os.path.join(build, level, name) for level in ("drnea", "drnea_tile")
                    for name in ("final.v", "final.spef")] + [os.path.join(build, "drnea", "final.def")])

    settings, tables = sessions(build, work, args)
    placed = placement(build, settings, tables)
    stat = ("registers", "min", "p10", "median", "p90", "max", "mean", "spread")
    by_corner = [f"{corner}_{name}" for corner in CORNERS for name in ("min", "mean", "max")]
    summary = summary_rows(tables)
    histogram = histogram_rows(tables, args.bin)
    outputs = (("top_arrivals", ("corner", "clock", "group") + stat, summary),
               ("top_arrival_histogram", ("corner", "clock", "from_ps", "to_ps", "registers"), histogram),
               ("top_arrival_gates", ["gate", "registers", "gate_clk_ss_ps", "behind_gate_ss_ps"] + by_corner,
                gate_rows(tables)),
               ("top_arrival_subtrees", ["depth", "buffer", "registers"] + by_corner, subtree_rows(tables)),
               ("top_arrival_leaves", ["leaf", "gate", "registers"] + by_corner, leaf_rows(tables)))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    for name, columns, rows in outputs:
        if not rows:
            raise census.CheckError(f"empty table {name}")
        census.write_table(f"{args.out}_{name}.tsv", "scripts/top_arrivals.py", label, columns, rows)
        print(f"top arrivals: wrote {args.out}_{name}.tsv")
    histogram_picture(f"{args.out}_top_arrivals.png", histogram, tables)
    die_picture(f"{args.out}_top_arrivals_die.png", tables, *placed)
    print(f"top arrivals: wrote {args.out}_top_arrivals.png and {args.out}_top_arrivals_die.png")
    for row in summary:
        print("top arrivals: " + "\t".join(census.text(value) for value in row))
    print(f"top arrivals: {clock_report(build, summary)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except census.CheckError as error:
        print(f"TOP ARRIVALS FAIL: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# usage: scripts/lane_report.py [LEVEL] [--period PS] [--threads N] [--out DIR] [--clones TABLE]
#
# A stage's share is the clock period minus the worst setup slack into its registers, over the period,
# so it counts launch and capture latency, setup, uncertainty and derate, and 100% is zero slack.
# The data column is the path alone, from the launching clock pin to the data pin.
#
# Registers copied in the RTL are listed from the clone table, each group with the placed slack that
# justified it (from the run without the copy) and its placed slack now. Every register of the netlist
# that has an equal twin, or that the layout added, must fall under a row of the table.
import argparse
import os
import re
import subprocess
import sys

import cell_shares

LOW = 70.0
HIGH = 100.0

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lane_report.tcl")
CLONE_TABLE = "runs/r04_clones.tsv"
TABLE_COLUMNS = ("level", "kind", "group", "copies", "pattern", "run", "original", "original_bits", "slack_out_ps",
                 "slack_in_ps")
FLOW_SETTINGS = ("TECH_LEF", "SC_LEF_FILES", "ADDITIONAL_LEFS", "LIB_FILES", "ADDITIONAL_LIBS",
                 "SYNTH_SDC_FILE", "SET_RC_TCL")


class CheckError(Exception):
    pass


def flow_settings(level):
    # the flow's own file and library lists, unless the caller has set them already
    missing = [name for name in FLOW_SETTINGS if name not in os.environ]
    if not missing:
        return dict(os.environ)
    config = f"flow/{level}/config.mk"
    if not os.path.isfile(config):
        raise CheckError(f"no flow settings {config}")
    rule = "print-%: ; @echo '$*=$($*)'"
    command = ["make", "-s", "--no-print-directory", "-f", "tools/flow.mk", f"DESIGN_CONFIG={config}",
               "--eval", rule] + [f"print-{name}" for name in missing]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"flow settings not read: {result.stderr.strip()}")
    settings = dict(os.environ)
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = " ".join(value.split())
    for name in missing:
        if name not in settings:
            raise CheckError(f"flow setting {name} not found")

    # the top reads the tile's views from the tile's build folder
    tile = cell_shares.level_folder("drnea_tile", None)
    for name in ("ADDITIONAL_LEFS", "ADDITIONAL_LIBS"):
        if name in missing:
            settings[name] = " ".join(os.path.join(tile, word[len("build/drnea_tile/"):])
                                      if word.startswith("build/drnea_tile/") else word
                                      for word in settings[name].split())
    return settings


def lanes_in_rtl():
    text = open("rtl/drnea_pkg.sv").read()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise CheckError("LANES not found in rtl/drnea_pkg.sv")
    return int(match.group(1))


def copies(level, folder):
    # registers of the routed netlist against those that synthesis wrote
    netlist = f"{folder}/final.v"
    table = f"{folder}/synth_registers.tsv"
    for path in (netlist, table):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    try:
        _, instances, _ = cell_shares.read_netlist(netlist)
    except cell_shares.CheckError as error:
        raise CheckError(str(error))
    synthesized = set()
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 3:
            continue
        synthesized.add(fields[2])

    drivers = {}
    flops = []
    for master, instance, connections in instances:
        base, _ = cell_shares.flavour(master)
        if base is None:
            continue
        for pin, net in connections.items():
            if pin in cell_shares.OUTPUTS and net:
                drivers[net] = (base, connections)
        if base.startswith(cell_shares.FLOP):
            flops.append((instance.lstrip("\\"), connections))
    if not flops or not synthesized:
        raise CheckError(f"no registers read from {netlist} or {table}")
    unknown = sum(1 for name, _ in flops if name not in synthesized)
    if unknown > len(flops) // 100:
        raise CheckError(f"{unknown} of {len(flops)} registers of {netlist} are not in {table}")

    def source(net):
        # behind buffers, and a clock gate stands for its own inputs
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            base, connections = drivers[net]
            if base.startswith("ICG"):
                return ("gate", source(connections.get("CLK", "")), source(connections.get("ENA", "")),
                        source(connections.get("SE", "")))
            if not base.startswith(("BUF", "HB")):
                break
            net = connections.get("A", "")
        return net

    # a register that takes the same data on the same clock as another is a copy of it
    twins = {}
    for name, connections in flops:
        key = (source(connections.get("D", "")), source(connections.get("CLK", "")))
        twins.setdefault(key, []).append(name)
    found = {}
    for group in twins.values():
        if len(group) > 1:
            for name in group:
                found[name] = "twin"
    # spare flops come from the layout with D tied low, and belong to no lane
    spares = []
    for name, connections in flops:
        if name.startswith("spare_"):
            driver = drivers.get(connections.get("D", ""))
            if driver is None or not driver[0].startswith("TIE"):
                raise CheckError(f"spare flop {name} has no tie cell on D")
            spares.append(name)
        elif name not in synthesized:
            found[name] = "layout"
    print(f"lane report: {len(spares)} spare flops with D tied, outside the clone table")
    return found, [name for name, _ in flops if name not in spares]


def read_clone_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing clone table {path}")
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != TABLE_COLUMNS:
        raise CheckError(f"{path} does not begin with the columns {' '.join(TABLE_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS) or fields[1] not in ("copy", "equal"):
            raise CheckError(f"{path}: unparsed row {number}: {line}")
        row = dict(zip(TABLE_COLUMNS, fields))
        try:
            row["regex"] = re.compile(row["pattern"])
        except re.error as error:
            raise CheckError(f"{path}: bad pattern in row {number}: {error}")
        rows.append(row)
    return TABLE_COLUMNS, rows


def run_session(level, database, settings, args, clones=None, folder=None):
    folder = folder or cell_shares.level_folder(level, None)
    out = args.out or f"{folder}/lane_report"
    os.makedirs(out, exist_ok=True)
    environment = dict(settings, LANE_LEVEL=level, LANE_BUILD=folder, LANE_DB=database, LANE_OUT=out,
                       LANE_THREADS=str(args.threads), LANE_PERIOD=args.period or "", LANE_CLONES="")
    if clones:
        environment["LANE_CLONES"] = f"{out}/clones.txt"
        with open(environment["LANE_CLONES"], "w") as handle:
            handle.write("\n".join(clones) + "\n")
    log = f"{out}/{database}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", TCL],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timing session on {database}.def ran past {args.timeout} s")
    text = open(log).read().splitlines()
    lines = [line for line in text if line.startswith("LANE ")]
    if result.returncode != 0 or not lines or lines[-1].strip() != "LANE done":
        tail = "\n".join(text[-15:])
        raise CheckError(f"timing session on {database}.def failed, see {log}\n{tail}")

    # parasitics that name cells or pins the layout lacks come from another run
    mismatches = [line for line in text if line.startswith("[WARNING") and ".spef line" in line]
    if mismatches:
        raise CheckError(f"{len(mismatches)} parasitics warnings in {log}, the SPEF does not match the DEF:"
                         f"\n{mismatches[0]}")
    return lines


def parse_paths(lines, strict=True):
    # a stage without a path cannot be judged; a copy without one, or not placed, is shown as such
    paths = {}
    period = None
    for line in lines:
        words = line.split()
        if words[1] == "period":
            period = float(words[2])
        elif words[1] == "path":
            match = re.match(r"LANE path (.*) slack (\S+) data (\S+) start (\S+) end (\S+)$", line.strip())
            if not match:
                raise CheckError(f"unparsed line: {line.strip()}")
            label, slack, data, start, end = match.groups()
            paths[label] = (float(slack), float(data), start, end)
        elif words[1] == "copy":
            match = re.match(r"LANE copy (\S+) in (\S+) out (\S+)$", line.strip())
            if not match:
                raise CheckError(f"unparsed line: {line.strip()}")
            name, into, out = match.groups()
            paths[name] = tuple(None if value == "none" else float(value) for value in (into, out))
        elif words[1] in ("none", "missing"):
            if strict:
                raise CheckError(f"no timing path for {' '.join(words[2:])}")
            paths[" ".join(words[2:])] = (None, None)
        elif words[1] not in ("stage", "done"):
            raise CheckError(f"unparsed line: {line.strip()}")
    if period is None:
        raise CheckError("the session gave no clock period")
    return period, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", default="drnea_tile")
    parser.add_argument("--period", help="clock period in ps, in place of the constraints' own")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", help="folder for the sessions' logs, lane_report in the level's build folder by default")
    parser.add_argument("--clones", default=CLONE_TABLE, help="clone table, runs/r04_clones.tsv by default")
    args = parser.parse_args()
    level = args.level
    folder = cell_shares.level_folder(level, None)
    settings = flow_settings(level)
    views = [word for name in ("ADDITIONAL_LEFS", "ADDITIONAL_LIBS") for word in settings[name].split()
             if os.path.basename(word).startswith("drnea_tile")]
    inputs = [f"{folder}/{name}" for name in ("final.v", "final.def", "final.spef", "synth_registers.tsv", "placed.def")]
    print(f"lane report: {level} reads {', '.join(inputs + views)}")
    for path in [f"{folder}/final.def", f"{folder}/final.spef"] + views:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # the clone table against the netlist, before the timing sessions
    found, registers = copies(level, folder)
    _, table = read_clone_table(args.clones)
    rows = [row for row in table if row["level"] == level]
    members = {}
    for row in rows:
        members[row["group"]] = [name for name in registers if row["regex"].search(name)]
        if not members[row["group"]]:
            raise CheckError(f"clone table row '{row['group']}' matches no register of {folder}/final.v")
    covered = set(name for names in members.values() for name in names)
    outside = sorted(name for name in found if name not in covered)
    copied = [row for row in rows if row["kind"] == "copy"]

    # stages on the routed layout
    period, paths = parse_paths(run_session(level, "final", settings, args))
    stages = sorted(label for label in paths if label.endswith((" product", " acc")))
    lanes = lanes_in_rtl()
    if len(stages) != 2 * lanes:
        raise CheckError(f"found {len(stages)} lane stages, expected {2 * lanes} for {lanes} lanes")
    failures = []
    worst_share = 0.0
    least_share = 200.0
    print(f"{level}: lane stages at {period:.0f} ps, share = (period - slack) / period")
    print(f"{'lane':34s} {'stage':8s} {'slack':>8s} {'data':>8s} {'share':>7s}  endpoint")
    for label in stages:
        lane, stage = label.rsplit(" ", 1)
        slack, data, start, end = paths[label]
        share = 100.0 * (period - slack) / period
        worst_share = max(worst_share, share)
        least_share = min(least_share, share)
        mark = ""
        if not LOW <= share <= HIGH:
            mark = "  out of range"
            failures.append(f"stage {lane} {stage} at {share:.1f}%, outside {LOW:.0f}% to {HIGH:.0f}%")
        print(f"{lane:34s} {stage:8s} {slack:8.1f} {data:8.1f} {share:6.1f}%  {end}{mark}")
    print(f"FIGURE lane_stage_share_max {worst_share:.1f}")
    print(f"FIGURE lane_stage_share_min {least_share:.1f}")

    # copies from the table, and every twin or layout register under a row of it
    clones = sorted(set(name for row in copied for name in members[row["group"]]))
    print(f"FIGURE lane_clones {len(clones)}")
    print(f"FIGURE lane_clone_groups {len(copied)}")
    listed = sorted(set(clones) | set(outside))
    placed = {}
    if listed:
        placed_def = f"{folder}/placed.def"
        if not os.path.isfile(placed_def):
            raise CheckError(f"missing {placed_def} for the clones' placed slack")
        if os.path.getmtime(placed_def) > os.path.getmtime(f"{folder}/final.def"):
            print(f"note: {placed_def} is newer than final.def and may come from a later placement")
        _, placed = parse_paths(run_session(level, "placed", settings, args, listed), strict=False)
        for name in listed:
            if name not in placed:
                raise CheckError(f"no placed slack reported for {name}")

    def worst(names):
        into = [placed[name][0] for name in names if placed[name][0] is not None]
        out = [placed[name][1] for name in names if placed[name][1] is not None]
        return (min(into) if into else None), (min(out) if out else None)

    def text(value):
        return "none" if value in (None, "none", "-") else "%.1f" % float(value)

    if copied:
        print("cloned registers: worst setup slack (ps) into and out of each group's registers, placed now and at")
        print("placement of the RTL without the copies (the run), where the copies replace the registers named")
        print(f"  {'group':38s} {'copies':>6s} {'bits':>5s} {'now in':>8s} {'now out':>8s}  {'then out':>8s} "
              f"{'then in':>8s} {'bits':>5s}  registers replaced, run")
        unneeded = 0
        for row in copied:
            into, out = worst(members[row["group"]])
            print(f"  {row['group']:38s} {row['copies']:>6s} {len(members[row['group']]):5d} {text(into):>8s} {text(out):>8s}  "
                  f"{text(row['slack_out_ps']):>8s} {text(row['slack_in_ps']):>8s} {row['original_bits']:>5s}  "
                  f"{row['original']}, {row['run']}")
            if row["slack_out_ps"] in ("", "-", "none"):
                failures.append(f"clone group '{row['group']}' has no placed slack from a run without the copy")
            elif float(row["slack_out_ps"]) >= 0.0:
                unneeded += 1
                print(f"    the registers replaced met timing at placement, so no slack called for this copy")
        print(f"FIGURE lane_clone_groups_without_need {unneeded}")
    else:
        print("cloned registers: none")
    for row in rows:
        if row["kind"] == "equal":
            print(f"equal registers without an RTL copy: {row['group']}, {len(members[row['group']])} bits")
    for name in outside:
        into, out = placed[name]
        how = "has an equal twin" if found[name] == "twin" else "was added by the layout"
        print(f"register outside the clone table: {name} {how}, placed slack in {text(into)} out {text(out)}")
        failures.append(f"register {name} {how} but falls under no row of {args.clones}")

    for failure in failures:
        print(f"lane report: FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lane report: cannot check, {error}", file=sys.stderr)
        sys.exit(2)

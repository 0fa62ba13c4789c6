#!/usr/bin/env python3
# usage: scripts/cell_shares.py LEVEL [--build DIR] [--netlist FILE] [--def FILE]
#
# The routed netlist is read, not the DEF, because the gated-flop trace needs the connections and the
# netlist holds exactly the logic cells. The DEF is read only to see that it agrees with the netlist, so a
# placed netlist goes with --def of the placed DEF.
#
# SLVT share: *_SL cells among the level's standard logic cells. Buffers, inverters, clock buffers,
# flops and clock gates count. Tie cells, taps, fillers and decaps do not, nor do macros.
# Gated share: flops whose clock pin reaches an ICG output through buffers and inverters alone, among
# all flops. At the top the whole macro is also counted, with the tile's netlist for every tile.
import argparse
import os
import re
import sys

SLVT_LIMIT = 28.0
GATED_LIMIT = 90.0

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TIE = ("TIEHI", "TIELO")
FLOP = ("DFF", "SDF", "DHL", "DLL")
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# levels, and the variables that name their build folders
LEVELS = {"drnea": "TOP_BUILD", "drnea_tile": "TILE_BUILD"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)


class CheckError(Exception):
    pass


def read_netlist(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty netlist {path}")
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    name, body = modules[0]
    if re.search(r"^\s*assign\b", body, re.M):
        raise CheckError(f"{path}: assign statements are not handled")

    # every statement must be a port, wire or instance, so that nothing is skipped unseen
    statements = [s.strip() for s in re.split(r";", body.split(");", 1)[1])]
    instances = []
    for match in INSTANCE.finditer(body):
        master, instance, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, instance.strip(), connections))
    declared = sum(1 for s in statements if re.match(r"(input|output|inout|wire)\b", s))
    if declared + len(instances) != sum(1 for s in statements if s):
        raise CheckError(f"{path}: {sum(1 for s in statements if s) - declared - len(instances)} statements not parsed")
    ports = {}
    for direction, names in PORT.findall(body):
        for port in names.split(","):
            ports[port.strip()] = direction
    return name, instances, ports


def flavour(master):
    match = CELL.match(master)
    return (match.group(1), match.group(2)) if match else (None, None)


def count_def(path):
    # logic components of the DEF, to compare with the netlist
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if not master.startswith(PHYSICAL):
                    count += 1
    raise CheckError(f"{path}: no COMPONENTS section")


def shares(instances):
    logic = slvt = 0
    flops = []
    drivers = {}
    for master, instance, connections in instances:
        base, vt = flavour(master)
        if base is None:
            continue
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = (base, instance, connections)
        if base.startswith(PHYSICAL) or base.startswith(TIE):
            continue
        logic += 1
        slvt += vt == "SL"
        if base.startswith(FLOP):
            flops.append((instance, connections.get("CLK", "")))

    gated = 0
    ungated = []
    for instance, net in flops:
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            base, _, connections = drivers[net]
            if base.startswith("ICG"):
                gated += 1
                break
            if not base.startswith(CLOCK_PASS):
                ungated.append(instance)
                break
            net = connections.get("A", "")
        else:
            ungated.append(instance)
    return logic, slvt, len(flops), gated, ungated


def level_folder(level, build):
    # BUILD/LEVEL with --build, else the level's folder from TOP_BUILD or TILE_BUILD
    if build is not None or level not in LEVELS:
        return os.path.join(build or "build", level)
    return os.environ.get(LEVELS[level], f"build/{level}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", help="folder of the levels' build folders, in place of TOP_BUILD and TILE_BUILD")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file", help="the DEF of the netlist, final.def by default")
    args = parser.parse_args()

    folder = level_folder(args.level, args.build)
    netlist = args.netlist or os.path.join(folder, "final.v")
    def_file = args.def_file or os.path.join(folder, "final.def")
    print(f"cell shares: {args.level} reads {netlist}, {def_file}")
    name, instances, _ = read_netlist(netlist)
    if name != args.level:
        raise CheckError(f"{netlist} holds module {name}, not {args.level}")
    logic, slvt, flops, gated, ungated = shares(instances)
    if logic == 0 or flops == 0:
        raise CheckError(f"{netlist}: {logic} logic cells and {flops} flops")

    components = count_def(def_file)
    tied = sum(1 for master, _, _ in instances if master.startswith(TIE))
    macros = sum(1 for master, _, _ in instances if flavour(master)[0] is None)
    if components != logic + tied + macros:
        raise CheckError(f"{def_file} has {components} logic components, the netlist {logic + tied + macros}")

    slvt_share = 100.0 * slvt / logic
    gated_share = 100.0 * gated / flops
    print(f"{args.level}: {logic} logic cells, {slvt} SLVT; {flops} flops, {gated} behind a clock gate")
    for instance in ungated[:20]:
        print(f"  ungated flop {instance}")
    if len(ungated) > 20:
        print(f"  and {len(ungated) - 20} more ungated flops")
    print(f"FIGURE slvt_share {slvt_share:.2f}")
    print(f"FIGURE gated_flop_share {gated_share:.2f}")
    failures = []
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT share {slvt_share:.2f}% above {SLVT_LIMIT}%")
    if gated_share < GATED_LIMIT:
        failures.append(f"gated-flop share {gated_share:.2f}% below {GATED_LIMIT}%")

    # whole macro: each block instance counted with its own routed netlist. The limits are the macro's,
    # so a level with blocks is judged as a whole and its own shares are only printed.
    blocks = {}
    for master, _, _ in instances:
        if flavour(master)[0] is None and master in LEVELS:
            blocks[master] = blocks.get(master, 0) + 1
    if blocks:
        failures = []
        for block, copies in sorted(blocks.items()):
            block_netlist = os.path.join(level_folder(block, args.build), "final.v")
            print(f"cell shares: {block} reads {block_netlist}")
            _, block_instances, _ = read_netlist(block_netlist)
            block_logic, block_slvt, block_flops, block_gated, _ = shares(block_instances)
            print(f"{block}: {copies} instances of {block_logic} logic cells and {block_flops} flops")
            logic += copies * block_logic
            slvt += copies * block_slvt
            flops += copies * block_flops
            gated += copies * block_gated
        slvt_share = 100.0 * slvt / logic
        gated_share = 100.0 * gated / flops
        print(f"FIGURE macro_slvt_share {slvt_share:.2f}")
        print(f"FIGURE macro_gated_flop_share {gated_share:.2f}")
        if slvt_share > SLVT_LIMIT:
            failures.append(f"whole-macro SLVT share {slvt_share:.2f}% above {SLVT_LIMIT}%")
        if gated_share < GATED_LIMIT:
            failures.append(f"whole-macro gated-flop share {gated_share:.2f}% below {GATED_LIMIT}%")

    for failure in failures:
        print(f"cell shares: FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"cell shares: cannot check, {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
# usage: scripts/power_census.py flops BUILD --label TEXT --prefix PATH
#        scripts/power_census.py power BUILD IDLE_POWER WORK --label TEXT --prefix PATH [--reuse]
#
# flops writes PATH_flops.tsv: the top's own flops by RTL group, clock and gating state.
# power runs the timer on the idle-power run's dumps (scripts/power_census.tcl, into WORK) and writes
# PATH_power.tsv, PATH_idle_groups.tsv and PATH_idle_toggles.tsv. --reuse takes the timer's reports
# already in WORK.
import argparse
import hashlib
import math
import os
import re
import statistics
import subprocess
import sys

TOP = "drnea"
DUMP_SCOPE = ("drnea_power_tb", "u_bench", "dut")
CELL = re.compile(r"^(\w+?)x\w*_ASAP7_75t_(R|L|SL)$")
FLOP = ("DFF", "SDF", "DHL", "DLL")
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(?P<register>.+?)(?P<type>\$_[A-Z0-9]+_[A-Z0-9_]*)$")
HOLD = re.compile(r"^hold\d+$")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(),\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
FLOAT = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(need_file(path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        fail(f"no pin directions in {' '.join(paths)}")
    return directions


def cell_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    if not os.path.isdir(platform):
        fail(f"no ASAP7 platform LEF folder at {platform} (is FLOW_HOME set?)")
    return [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


def read_netlist(path):
    text = open(need_file(path)).read()
    modules = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)
    if len(modules) != 1 or modules[0][0] != TOP:
        fail(f"{path}: expected the one flat module {TOP}, found {[name for name, _ in modules]}")
    body = modules[0][1].split(");", 1)[1]

    # every statement must be a declaration or an instance, so that nothing is skipped unseen
    ports = {}
    instances = {}
    for statement in body.split(";")[:-1]:
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind != "wire":
                for name in names.split(","):
                    ports[net_name(name)] = (kind, int(msb) - int(lsb) + 1 if msb else 1)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: statement not parsed: {' '.join(statement.split())[:120]}")
        master, instance, pins = match.groups()
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            if value.startswith("{"):
                connections[pin] = [net_name(net) for net in value[1:-1].split(",")]
            elif value:
                connections[pin] = [net_name(value)]
        if pins.count(".") != len(CONNECTION.findall(pins)):
            fail(f"{path}: connections of {net_name(instance)} not parsed")
        instances[net_name(instance)] = (master, connections)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


def base_name(master):
    match = CELL.match(master)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path, lefs):
        self.ports, self.instances = read_netlist(path)
        directions = lef_directions(lefs)
        self.driver = {}
        self.loads = {}
        for instance, (master, connections) in self.instances.items():
            pins = directions.get(master)
            if base_name(master) and pins is None:
                fail(f"standard cell {master} of {instance} is in no LEF read")
            for pin, nets in connections.items():
                direction = pins.get(pin) if pins else None
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.trace_clocks()

    def base(self, instance):
        return base_name(self.instances[instance][0])

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace_clocks(self):
        # each flop's clock path back to a port, through buffers, inverters and clock gates
        self.flops = {}
        for instance, (master, _) in self.instances.items():
            base = base_name(master)
            if not base or not base.startswith(FLOP):
                continue
            net = self.net(instance, "CLK")
            if net is None:
                fail(f"flop {instance} has no CLK connection")
            gates = []
            path = []
            while net not in self.ports:
                if net not in self.driver:
                    fail(f"flop {instance}: clock net {net} has no driver")
                cell, pin = self.driver[net]
                cell_base = self.base(cell)
                if cell_base is None:
                    fail(f"flop {instance}: clock net {net} is driven by macro {cell}")
                if cell_base.startswith("ICG"):
                    gates.append(cell)
                    net = self.net(cell, "CLK")
                elif cell_base.startswith(CLOCK_PASS):
                    path.append(cell)
                    net = self.net(cell, "A")
                else:
                    fail(f"flop {instance}: clock net {net} is driven by {cell} ({self.instances[cell][0]}), "
                         f"not a buffer, inverter, clock gate or port")
                if net is None or len(path) + len(gates) > 100:
                    fail(f"flop {instance}: clock path through {cell} not followed")
            match = REGISTER.match(instance)
            if not match:
                fail(f"flop {instance}: no register name with a cell type suffix ($_DFF_P_ and the like)")
            register = match.group("register")
            group = re.sub(r"\[\d+\]", "[]", register)
            self.flops[instance] = {"group": group, "type": match.group("type"), "clock": net,
                                    "gates": gates, "buffers": path}
        if not self.flops:
            fail("the top holds no flops")

        # forward from the clock ports: every buffer, inverter and gate on a clock net
        self.clock_cells = {}
        pending = [(port, port) for port in self.clock_roots()]
        seen = set()
        while pending:
            net, root = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                base = self.base(cell)
                passes = base and ((base.startswith("ICG") and pin == "CLK") or
                                   (base.startswith(CLOCK_PASS) and pin == "A"))
                if passes:
                    self.clock_cells[cell] = root
                    for out_pin, nets in self.instances[cell][1].items():
                        if (cell, out_pin) == self.driver.get(nets[0]):
                            pending.append((nets[0], root))
        self.clock_nets = seen

    def clock_roots(self):
        return sorted({flop["clock"] for flop in self.flops.values()})


def census_rows(netlist):
    groups = {}
    for instance, flop in netlist.flops.items():
        row = groups.setdefault((flop["group"], flop["clock"]), {"flops": 0, "gated": 0, "types": {}, "gates": set()})
        row["flops"] += 1
        row["gated"] += bool(flop["gates"])
        row["types"][flop["type"]] = row["types"].get(flop["type"], 0) + 1
        row["gates"].update(flop["gates"][:1])
    rows = []
    for (group, clock), row in groups.items():
        types = " ".join(f"{name}:{count}" if len(row["types"]) > 1 else name
                         for name, count in sorted(row["types"].items()))
        rows.append({"group": group, "clock": clock, "types": types, "flops": row["flops"], "gated": row["gated"],
                     "ungated": row["flops"] - row["gated"], "gates": len(row["gates"])})
    rows.sort(key=lambda row: (-row["ungated"], -row["flops"], row["group"]))
    return rows


def write_tsv(path, comment, header, rows):
    if not rows:
        fail(f"no rows for {path}")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# {comment}\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"power census: {path}, {len(rows)} rows")


def flops_command(args):
    netlist = Netlist(os.path.join(args.build, TOP, "final.v"), cell_lefs())
    rows = census_rows(netlist)
    flops = sum(row["flops"] for row in rows)
    gated = sum(row["gated"] for row in rows)
    write_tsv(f"{args.prefix}_flops.tsv",
              f"written by scripts/power_census.py flops from the {args.label}: the top's own flops by RTL group "
              f"(bit and generate indices folded) and clock, with the synthesis cell type suffix and the clock gates "
              f"that drive them",
              ["group", "clock", "cell_type", "flops", "gated", "ungated", "clock_gates"],
              [[row["group"], row["clock"], row["types"], row["flops"], row["gated"], row["ungated"], row["gates"]]
               for row in rows])
    print(f"power census: {flops} flops in {len(rows)} groups, {gated} behind a clock gate "
          f"({100.0 * gated / flops:.2f}%), {flops - gated} ungated in "
          f"{sum(1 for row in rows if row['ungated'])} groups")
    for clock in netlist.clock_roots():
        count = sum(1 for flop in netlist.flops.values() if flop["clock"] == clock)
        print(f"power census: {count} flops on {clock}")


# timer reports

def read_group_report(path):
    totals = {}
    for line in open(need_file(path)):
        words = line.split()
        if words and words[0] in POWER_GROUPS:
            if len(words) < 5 or not all(re.fullmatch(FLOAT, word) for word in words[1:5]):
                fail(f"{path}: group row not parsed: {line.strip()}")
            totals[words[0]] = [float(word) for word in words[1:5]]
    missing = [group for group in POWER_GROUPS if group not in totals]
    if missing:
        fail(f"{path}: no {', '.join(missing)} rows")
    return totals


def read_instance_report(path, expected):
    powers = {}
    row = re.compile(rf"^\s*({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+(\S+)\s*$")
    lines = open(need_file(path)).read().splitlines()
    if len(lines) < 4 or not lines[0].split()[:1] == ["Internal"] or not set(lines[2]) == {"-"}:
        fail(f"{path}: no instance power table")
    for line in lines[3:]:
        match = row.match(line)
        if not match:
            fail(f"{path}: line not parsed: {line}")
        powers[match.group(5).replace("\\", "")] = [float(value) for value in match.groups()[:4]]
    missing = [name for name in expected if name not in powers]
    if missing or len(powers) != len(expected):
        fail(f"{path}: {len(powers)} instances, the netlist has {len(expected)} ({len(missing)} missing, "
             f"such as {missing[:3]})")
    return powers


def read_clock_pins(path):
    activity = {}
    row = re.compile(rf"^(\S+)/(CLK|GCLK|clk) ({FLOAT}) ({FLOAT}) (\w+)$")
    for line in open(need_file(path)):
        match = row.match(line.rstrip("\n"))
        if not match:
            fail(f"{path}: line not parsed: {line.strip()}")
        activity[(match.group(1).replace("\\", ""), match.group(2))] = (float(match.group(3)), match.group(5))
    if not activity:
        fail(f"{path}: no clock pins")
    return activity


def read_annotation(path):
    text = open(need_file(path)).read()
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        fail(f"{path}: no annotation counts")
    if int(annotated.group(1)) == 0:
        fail(f"{path}: no pin annotated from the dump")
    return int(annotated.group(1)), int(unannotated.group(1))


# idle dump

def read_toggles(path):
    # 0/1 transitions of every signal under the top's scope, the first value of each not counted
    variables = {}
    stack = []
    with open(need_file(path)) as vcd:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"]:
                if tuple(stack[:3]) == DUMP_SCOPE and len(stack) <= 4:
                    owner = stack[3] if len(stack) == 4 else None
                    variables.setdefault(words[3], []).append((owner, words[4], int(words[2])))
            elif words[:1] == ["$enddefinitions"]:
                break
        else:
            fail(f"{path}: no end of definitions")
        if not variables:
            fail(f"{path}: no signal under {'/'.join(DUMP_SCOPE)}")
        last = {}
        toggles = {}
        unknown = set()
        now = None
        for line in vcd:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                continue
            if head in ("0", "1", "x", "z", "X", "Z"):
                value, code = line[0], line[1:].strip()
            elif head in ("b", "B"):
                value, code = line[1:].split()
            elif head in ("r", "R", "$") or not line.strip():
                continue
            else:
                fail(f"{path}: value change not parsed: {line.strip()}")
            if code not in variables:
                continue
            if re.search(r"[xzXZ]", value):
                unknown.add(code)
            previous = last.get(code)
            if previous is not None:
                width = max(len(value), len(previous))
                changed = sum(1 for new, old in zip(value.zfill(width), previous.zfill(width))
                              if new != old and new in "01" and old in "01")
                if changed:
                    count, first, _ = toggles.get(code, (0, now, now))
                    toggles[code] = (count + changed, first, now)
            last[code] = value
    if now is None:
        fail(f"{path}: no time steps")
    return variables, toggles, unknown


def classify(netlist, instance):
    master = netlist.instances[instance][0]
    base = base_name(master)
    if base is None:
        return "macro"
    if instance in netlist.flops:
        return "flop, gated" if netlist.flops[instance]["gates"] else "flop, ungated"
    if base.startswith("ICG"):
        return "clock gate"
    if instance in netlist.clock_cells:
        return "clock tree"
    # the router's hold repair names its buffers holdN, which nothing else in the netlist tells
    if HOLD.match(instance):
        return "hold buffer"
    if base.startswith(PHYSICAL) or base.startswith(("TIEHI", "TIELO")):
        return "physical or tie"
    if base.startswith(FLOP):
        return "flop, other"
    return "logic"


def run_timer(args):
    scripts = os.path.dirname(os.path.abspath(__file__))
    environment = dict(os.environ, POWER_CENSUS_IDLE=os.path.abspath(args.idle),
                       POWER_CENSUS_WORK=os.path.abspath(args.work))
    log = os.path.abspath(os.path.join(args.work, "timer.log"))
    print(f"power census: timer running, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-threads", "4",
                                  os.path.join(scripts, "power_census.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=os.path.dirname(scripts))
    text = open(log).read()
    if status != 0 or re.search(r"^\[?ERROR|^Error", text, re.M) or text.count("power census:") != 2:
        print("\n".join(text.splitlines()[-10:]), file=sys.stderr)
        fail(f"the timer failed (status {status}), see {log}")


def tree_sinks(netlist, classes):
    # flop sinks of every clock tree cell, by (group, clock, gated), through the tree cells below it;
    # a gate, macro or other load below is marked as such
    sinks = {}

    def visit(cell):
        if cell in sinks:
            return sinks[cell]
        below = set()
        direct = []
        for pin, nets in netlist.instances[cell][1].items():
            if netlist.driver.get(nets[0]) != (cell, pin):
                continue
            for load, _ in netlist.loads.get(nets[0], []):
                if load in netlist.flops:
                    flop = netlist.flops[load]
                    key = (flop["group"], flop["clock"], bool(flop["gates"]))
                    below.add(key)
                    direct.append(key)
                elif classes[load] == "clock tree":
                    below.update(visit(load)[0])
                else:
                    below.add(classes[load])
                    direct.append(classes[load])
        sinks[cell] = (below, direct)
        return sinks[cell]

    sys.setrecursionlimit(10000)
    for cell, kind in classes.items():
        if kind == "clock tree":
            visit(cell)
    return sinks


def power_command(args):
    inputs = os.path.join(args.idle, "inputs")
    netlist_path = os.path.join(inputs, "drnea.v")
    build_netlist = os.path.join(args.build, TOP, "final.v")
    digests = [hashlib.md5(open(need_file(path), "rb").read()).hexdigest() for path in (netlist_path, build_netlist)]
    if digests[0] != digests[1]:
        fail(f"{netlist_path} is not the build's {build_netlist}, so the dumps are of another layout "
             f"(run the idle-power measurement on this build first)")
    for name in ("idle_pins.vcd", "full_pins.vcd", "windows.txt"):
        need_file(os.path.join(args.idle, name))
    windows = open(os.path.join(args.idle, "windows.txt")).read().split()
    if len(windows) != 4 or not all(re.fullmatch(FLOAT, value) for value in windows):
        fail(f"{args.idle}/windows.txt does not hold two windows")
    idle_from, idle_to = float(windows[2]), float(windows[3])

    os.makedirs(args.work, exist_ok=True)
    if not args.reuse:
        run_timer(args)

    netlist = Netlist(netlist_path, cell_lefs())
    names = list(netlist.instances)
    report = {}
    for window in ("idle", "full"):
        read_annotation(os.path.join(args.work, f"{window}_annotation.txt"))
        report[window] = {
            "groups": read_group_report(os.path.join(args.work, f"{window}_power.rpt")),
            "cells": read_instance_report(os.path.join(args.work, f"{window}_instances.rpt"), names),
            "pins": read_clock_pins(os.path.join(args.work, f"{window}_clock_pins.txt")),
        }
    classes = {instance: classify(netlist, instance) for instance in names}
    variables, toggles, unknown = read_toggles(os.path.join(args.idle, "idle_pins.vcd"))

    def power(cells, window, parts=(0, 1, 2)):
        return sum(report[window]["cells"][cell][part] for cell in cells for part in parts)

    def clock_activity(window, instance, pin="CLK"):
        key = (instance, pin)
        if key not in report[window]["pins"]:
            fail(f"no {window} activity of {instance}/{pin} in the timer's clock pins")
        return report[window]["pins"][key]

    # These classes must add up to the timer's groups: flops are Sequential, clock cells Clock and the
    # rest Combinational. Otherwise a share below would be misread.
    timer_group = {"flop, gated": "Sequential", "flop, ungated": "Sequential", "flop, other": "Sequential",
                   "clock gate": "Clock", "clock tree": "Clock", "macro": "Macro"}
    for window in ("idle", "full"):
        sums = {}
        for instance, kind in classes.items():
            group = timer_group.get(kind, "Combinational")
            sums[group] = sums.get(group, 0.0) + report[window]["cells"][instance][3]
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            expected = report[window]["groups"][group][3]
            if abs(sums.get(group, 0.0) - expected) > 0.002 * abs(expected) + 1e-9:
                fail(f"{window} window: the {group} cells add up to {sums.get(group, 0.0):.6e} W, "
                     f"the timer's {group} group is {expected:.6e} W")

    sinks = tree_sinks(netlist, classes)
    leaves = {cell for cell, (_, direct) in sinks.items() if any(isinstance(key, tuple) for key in direct)}

    # power by part
    tables = []
    power_rows = []
    for window in ("full", "idle"):
        groups = report[window]["groups"]
        top_cells = [groups["Total"][k] - groups["Macro"][k] - groups["Pad"][k] for k in range(4)]

        def add(name, values, share=True):
            power_rows.append([window, name] + ["%.4f" % (1e3 * value) for value in values] +
                              ["%.2f" % (100.0 * values[3] / top_cells[3]) if share else ""])

        def add_cells(name, cells):
            add(f"{name} ({len(cells)} cells)", [power(cells, window, (part,)) for part in range(3)] +
                [power(cells, window)])

        add("top standard cells", top_cells)
        for group in ("Sequential", "Combinational", "Clock"):
            add(f"timer group {group}", groups[group])
        for kind in ("flop, gated", "flop, ungated", "clock gate", "clock tree", "hold buffer", "logic",
                     "physical or tie"):
            add_cells(kind, [instance for instance, value in classes.items() if value == kind])
            if kind == "clock tree":
                add_cells("clock tree, leaf (drives flops)", sorted(leaves))
                add_cells("clock tree, above the leaves",
                          [cell for cell, value in classes.items() if value == kind and cell not in leaves])
        add("memories and tiles, not counted in the top's cells", groups["Macro"], share=False)
    label = args.label
    tables.append((f"{args.prefix}_power.tsv",
                   f"written by scripts/power_census.py power from the {label} and its idle-power dumps: the timer's "
                   f"power at TT per window, in mW, with each row's share of the top's standard-cell power",
                   ["window", "part", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
                   power_rows))

    # tree cells that serve one group alone, and each group's share of the leaves it shares
    own = {}
    shared = {}
    for cell, (below, direct) in sinks.items():
        if len(below) == 1 and isinstance(next(iter(below)), tuple):
            own.setdefault(next(iter(below)), []).append(cell)
        elif cell in leaves:
            for key in set(direct):
                if isinstance(key, tuple):
                    shared[key] = shared.get(key, 0.0) + direct.count(key) / len(direct) * power(
                        [cell], "idle", (0, 1))

    # A new gate is costed as the gates whose clock stops in idle, per unit of clock activity.
    quiet_gates = [instance for instance, kind in classes.items()
                   if kind == "clock gate" and clock_activity("idle", instance, "GCLK")[0] == 0.0]
    if not quiet_gates:
        fail("no clock gate is off in the idle window, so the cost of a new one cannot be estimated")
    gate_cost = statistics.median(power([gate], "idle") / clock_activity("idle", gate)[0] for gate in quiet_gates)
    gated_flops = sum(1 for flop in netlist.flops.values() if flop["gates"])
    gates = sum(1 for kind in classes.values() if kind == "clock gate")
    if gated_flops == 0:
        fail("no gated flops, so the flops a gate drives cannot be estimated")
    flops_per_gate = gated_flops / gates

    toggled_pins = {(owner, name) for code in toggles for owner, name, _ in variables[code] if owner}

    group_rows = []
    for row in census_rows(netlist):
        group, clock = row["group"], row["clock"]
        members = [flop for flop, data in netlist.flops.items() if data["group"] == group and data["clock"] == clock]
        ungated = [flop for flop in members if not netlist.flops[flop]["gates"]]
        clocked = [flop for flop in members if clock_activity("idle", flop)[0] > 0.0]
        origins = sorted({clock_activity("idle", flop)[1] for flop in members})
        toggled = sum(1 for flop in members if (flop, "QN") in toggled_pins or (flop, "Q") in toggled_pins)
        buffers = own.get((group, clock, False), []) + own.get((group, clock, True), [])
        free_buffers = own.get((group, clock, False), [])
        idle_power = power(members, "idle") + power(buffers, "idle")
        share = shared.get((group, clock, False), 0.0)

        # Gating stops the dynamic power of the ungated flops and of the tree cells that serve them
        # alone, and adds the new gates. Leakage stays.
        new_gates = math.ceil(len(ungated) / flops_per_gate) if ungated else 0
        low = high = 0.0
        if ungated:
            density = statistics.median(clock_activity("idle", flop)[0] for flop in ungated)
            low = power(ungated, "idle", (0, 1)) + power(free_buffers, "idle", (0, 1)) - new_gates * gate_cost * density
            high = low + share
        savings = ["%.2f" % (1e6 * low), "%.2f" % (1e6 * high)] if ungated else ["", ""]
        group_rows.append({
            "values": [group, clock, row["types"], len(members), len(ungated), len(clocked), ",".join(origins),
                       toggled, "%.2f" % (1e6 * power(members, "idle")), "%.2f" % (1e6 * power(members, "full")),
                       len(buffers), "%.2f" % (1e6 * power(buffers, "idle")), "%.2f" % (1e6 * idle_power),
                       "%.2f" % (1e6 * share), new_gates] + savings,
            "ungated": len(ungated), "idle": idle_power, "low": low, "high": high})
    ranked = sorted((row for row in group_rows if row["ungated"]), key=lambda row: -row["idle"])
    for index, row in enumerate(ranked):
        row["rank"] = index + 1
    group_rows.sort(key=lambda row: (-row["idle"], row["values"][0]))
    tables.append((f"{args.prefix}_idle_groups.tsv",
                   f"written by scripts/power_census.py power from the {label} and its idle-power dumps: idle power of "
                   f"each RTL group's flops and of the clock tree cells that serve that group alone, in uW at TT, and "
                   f"the estimated idle saving of gating its ungated flops, low without and high with its share of "
                   f"shared leaves ({flops_per_gate:.1f} flops and {1e6 * gate_cost * 1e9:.3f} uW a new gate at 1 GHz); "
                   f"rank orders the groups with ungated flops",
                   ["rank", "group", "clock", "cell_type", "flops", "ungated", "clocked_in_idle", "clock_pin_activity",
                    "q_toggled_in_idle", "flops_idle_uw", "flops_full_uw", "own_tree_cells", "own_tree_idle_uw",
                    "idle_uw", "shared_leaf_share_idle_uw", "new_gates", "saving_low_uw", "saving_high_uw"],
                   [[row.get("rank", "")] + row["values"] for row in group_rows]))

    # Everything that toggles in the idle window outside the clock tree. An open gate's output is listed,
    # the tree behind it is not, and neither are the gate model's own inputs and latch.
    toggle_rows = []
    listed = set()
    for code, (count, first, last) in toggles.items():
        for owner, name, _ in variables[code]:
            if (owner, name) in listed:
                continue
            listed.add((owner, name))
            times = ["%.1f" % (first / 1000.0 - idle_from), "%.1f" % (last / 1000.0 - idle_from)]
            if owner is None:
                kind = f"top {netlist.ports[name][0]}" if name in netlist.ports else "top net"
                toggle_rows.append([name, "", "", kind, count] + times)
                continue
            if owner not in netlist.instances:
                fail(f"the idle dump names {owner}, which is not in the netlist")
            kind = classes[owner]
            if kind == "clock tree" or (kind == "clock gate" and name != "GCLK"):
                continue
            toggle_rows.append([owner, name, netlist.instances[owner][0], kind, count] + times)
    toggle_rows.sort(key=lambda row: (row[3], -row[4], row[0], row[1]))
    if not toggle_rows:
        toggle_rows.append(["(nothing toggles outside the clock tree)", "", "", "", 0, "", ""])
    tables.append((f"{args.prefix}_idle_toggles.tsv",
                   f"written by scripts/power_census.py power from the {label} and its idle-power dumps: every signal "
                   f"under the top with 0/1 transitions in the {idle_to - idle_from:.0f} ns idle window, outside the "
                   f"clock tree, by the output pin that drives it, with the first and last transition in ns from the "
                   f"window's start",
                   ["instance_or_net", "pin", "cell", "kind", "transitions", "first_ns", "last_ns"], toggle_rows))

    for table in tables:
        write_tsv(*table)

    # figures
    for window in ("full", "idle"):
        groups = report[window]["groups"]
        top = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        tree = power([cell for cell, kind in classes.items() if kind == "clock tree"], window)
        print(f"FIGURE {window}_top_cell_power_mw {1e3 * top:.4f}")
        print(f"FIGURE {window}_clock_group_mw {1e3 * groups['Clock'][3]:.4f}")
        print(f"FIGURE {window}_clock_group_pct {100.0 * groups['Clock'][3] / top:.2f}")
        print(f"FIGURE {window}_clock_tree_cells_mw {1e3 * tree:.4f}")
    holds = [cell for cell, kind in classes.items() if kind == "hold buffer"]
    print(f"FIGURE hold_buffers {len(holds)}")
    print(f"FIGURE idle_hold_buffer_power_uw {1e6 * power(holds, 'idle'):.2f}")
    print(f"FIGURE full_hold_buffer_power_uw {1e6 * power(holds, 'full'):.2f}")
    print(f"FIGURE idle_gated_flops_clocked "
          f"{sum(1 for flop, data in netlist.flops.items() if data['gates'] and clock_activity('idle', flop)[0] > 0)}")
    print(f"FIGURE idle_gates_open {gates - len(quiet_gates)} of {gates}")
    print(f"FIGURE idle_signals_unknown {len(unknown)}")
    print(f"FIGURE idle_saving_all_ungated_uw {1e6 * sum(row['low'] for row in ranked):.1f} "
          f"{1e6 * sum(row['high'] for row in ranked):.1f}")
    for row in ranked[:10]:
        values = row["values"]
        print(f"power census: rank {row['rank']} {values[0]} ({values[1]}, {values[4]} ungated): idle "
              f"{values[12]} uW, saving {values[15]} to {values[16]} uW")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flops = commands.add_parser("flops")
    flops.add_argument("build")
    power = commands.add_parser("power")
    power.add_argument("build")
    power.add_argument("idle")
    power.add_argument("work")
    power.add_argument("--reuse", action="store_true")
    for command in (flops, power):
        command.add_argument("--label", required=True)
        command.add_argument("--prefix", required=True)
    args = parser.parse_args()
    if args.command == "flops":
        flops_command(args)
    else:
        power_command(args)


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"POWER CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Hold a level's floorplan, a placed or final DEF and the flow settings to the floorplan and scan
targets of the level."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import tomllib


class CheckError(Exception):
    pass


# The targets name files in the default build folders, which TOP_BUILD and TILE_BUILD can move.
BUILD_FOLDERS = (("build/drnea/", "TOP_BUILD"), ("build/drnea_tile/", "TILE_BUILD"))


def build_path(path):
    for folder, variable in BUILD_FOLDERS:
        if path.startswith(folder) and os.environ.get(variable):
            return os.path.join(os.environ[variable], path[len(folder):])
    return path


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# lef sizes and pin directions
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            sides = {}
            width = float(size.group(1)) if size else 0.0
            height = float(size.group(2)) if size else 0.0
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect and not (use and use.group(1) in ("POWER", "GROUND")):
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
                    sides[pin.group(1)] = min(distances, key=distances.get)
            macros[name] = {
                "w": width,
                "h": height,
                "class": klass.group(1) if klass else "CORE",
                "pins": pins,
                "sides": sides,
            }
    return macros


# def sections
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        rows.append((x, y, nx, ny, sx, sy))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
            "status": place.group(1) if place else "",
        }
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"USE\s+(\w+)", rest)
        pins[name.replace("\\", "")] = {
            "net": net.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        conns = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in conns]
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))
    supply_layers = set()
    if re.search(r"^SPECIALNETS\s+\d+", text, re.M):
        special = section(text, "SPECIALNETS")
        supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", special))
        supply_layers |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d+)", special))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "signal_layers": signal_layers, "supply_layers": supply_layers}


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# individual checks
def check_die(design, target, report):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    report.append("die %.3f x %.3f um" % (width, height))
    tolerance = target.get("tolerance_um", 0.001)
    if abs(width - target["width_um"]) > tolerance or abs(height - target["height_um"]) > tolerance:
        raise CheckError("die %.3f x %.3f um, target %.3f x %.3f um" % (width, height, target["width_um"], target["height_um"]))


def instance_box(design, lefs, name):
    comp = design["components"].get(name)
    if comp is None or not comp["placed"]:
        raise CheckError("instance %s is missing or not placed" % name)
    master = lefs[comp["master"]]
    units = design["units"]
    width, height = master["w"] * units, master["h"] * units
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def check_spine(design, lefs, target, report):
    units = design["units"]
    low = max(instance_box(design, lefs, name)[3] for name in target["south"])
    high = min(instance_box(design, lefs, name)[1] for name in target["north"])
    height = (high - low) / units
    report.append("spine %.3f um from y %.3f to %.3f um" % (height, low / units, high / units))
    if abs(height - target["height_um"]) > target.get("tolerance_um", 0.001):
        raise CheckError("spine of %.3f um, target %.3f um" % (height, target["height_um"]))
    if target.get("rows_inside", False):
        row_height = target["row_height_um"] * units
        outside = [row for row in design["rows"] if row[1] < low or row[1] + row[3] * row_height > high]
        if outside:
            raise CheckError("%d rows lie outside the spine (first at y %.3f um)" % (len(outside), outside[0][1] / units))
        report.append("all %d rows inside the spine" % len(design["rows"]))
    x0, _, x1, _ = design["die"]
    return x0, low, x1, high


def utilization(design, lefs, target):
    units = design["units"]
    row_area = 0.0
    for x, y, nx, ny, sx, sy in design["rows"]:
        row_area += nx * sx * target["row_height_um"] * units
    row_area /= units * units
    if row_area <= 0:
        raise CheckError("DEF has no rows")
    cells = 0.0
    macros = 0.0
    excluded = target.get("exclude_masters", [])
    for name, comp in design["components"].items():
        master = lefs.get(comp["master"])
        if master is None:
            raise CheckError("no LEF for master %s of %s" % (comp["master"], name))
        if any(fnmatch.fnmatchcase(comp["master"], pattern) for pattern in excluded):
            continue
        area = master["w"] * master["h"]
        if master["class"] != "BLOCK":
            cells += area
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in target.get("macros", [])):
            macros += area
    pct = 100.0 * (cells + macros) / (row_area + macros)
    return pct, cells, macros, row_area


# The specification's starting utilization is held on the floorplan, with the synthesized cells and
# the taps; the utilization of the given (placed or final) DEF is only reported.
# Spares go in after the floorplan, so their area, taken from the checked DEF, is added to it.
def check_utilization(design, start, lefs, target, report, spare_prefix=None):
    if start["die"] != design["die"]:
        raise CheckError("the floorplan DEF's die %s differs from the checked DEF's %s" % (start["die"], design["die"]))
    start_pct, cells, macros, row_area = utilization(start, lefs, target)
    spare_area = 0.0
    if spare_prefix:
        spare_area = sum(lefs[c["master"]]["w"] * lefs[c["master"]]["h"]
                         for n, c in design["components"].items() if n.startswith(spare_prefix))
        if spare_area == 0.0:
            raise CheckError("the checked DEF holds no spare cells")
        start_pct = 100.0 * (cells + spare_area + macros) / (row_area + macros)
    report.append("starting utilization %.1f%% (cells %.0f um2, spares %.1f um2, counted macros %.0f um2, row area %.0f um2)"
                  % (start_pct, cells, spare_area, macros, row_area))
    pct, cells, macros, row_area = utilization(design, lefs, target)
    report.append("utilization of the checked DEF %.1f%% (cells %.0f um2, row area %.0f um2), not bounded" % (pct, cells, row_area))
    low, high = target["start_pct"] - target["tolerance_pct"], target["start_pct"] + target["tolerance_pct"]
    if not low <= start_pct <= high:
        raise CheckError("starting utilization %.1f%% outside %.1f..%.1f%%" % (start_pct, low, high))


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, target, report):
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            raise CheckError("pin %s is not placed" % name)
        edge = pin_edge(design, pin)
        edges[edge] = edges.get(edge, 0) + 1
        if edge != target["edge"]:
            raise CheckError("pin %s lies on the %s edge, not %s" % (name, edge, target["edge"]))
        if pin["layer"] not in target["layers"]:
            raise CheckError("pin %s is on %s, not one of %s" % (name, pin["layer"], target["layers"]))
        if "within_um" in target:
            x0, y0, x1, y1 = design["die"]
            lo, hi = target["within_um"]
            coordinate = pin["y"] if target["edge"] in ("W", "E") else pin["x"]
            if not lo * design["units"] <= coordinate <= hi * design["units"]:
                raise CheckError("pin %s at %.2f um lies outside %s um of its edge" % (name, coordinate / design["units"], target["within_um"]))
    report.append("signal pins by edge %s" % edges)


def check_layers(settings, design, target, report):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != target["max_routing_layer"]:
        raise CheckError("MAX_ROUTING_LAYER is %s, target %s" % (top, target["max_routing_layer"]))
    report.append("routing layers up to %s" % top)
    for kind, key in (("signal", "max_signal_layer"), ("supply", "max_supply_layer")):
        if key not in target:
            continue
        used = design["%s_layers" % kind]
        if not used:
            if kind == "supply":
                raise CheckError("the DEF holds no supply wiring")
            report.append("no signal wiring in the DEF, so only MAX_ROUTING_LAYER is checked")
            continue
        highest = max(used, key=layer_number)
        report.append("%s wiring up to %s" % (kind, highest))
        if layer_number(highest) > layer_number(target[key]):
            raise CheckError("%s wiring on %s, above %s" % (kind, highest, target[key]))


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        raise CheckError("unknown layer %s" % layer)
    return int(match.group(1))


# edge that a macro's pins face once it is placed with a DEF orientation
TURNED_SIDES = {
    "N": {"N": "N", "S": "S", "E": "E", "W": "W"},
    "S": {"N": "S", "S": "N", "E": "W", "W": "E"},
    "FS": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "FN": {"N": "N", "S": "S", "E": "W", "W": "E"},
}


def pin_side(name, comp, master):
    sides = set(master["sides"].values())
    if len(sides) != 1:
        raise CheckError("the signal pins of %s lie on the edges %s of its LEF" % (comp["master"], sorted(sides)))
    if comp["orient"] not in TURNED_SIDES:
        raise CheckError("macro %s has the unsupported orientation %s" % (name, comp["orient"]))
    return TURNED_SIDES[comp["orient"]][sides.pop()]


def check_macros(design, lefs, targets, report, spine=None):
    units = design["units"]
    boxes = []
    for entry in targets:
        matched = 0
        for name, comp in design["components"].items():
            if not fnmatch.fnmatchcase(name, entry["instances"]):
                continue
            matched += 1
            if not comp["placed"]:
                raise CheckError("macro %s is not placed" % name)
            if comp["orient"] != entry["orient"]:
                raise CheckError("macro %s has orientation %s, target %s" % (name, comp["orient"], entry["orient"]))
            if "at_um" in entry:
                x, y = comp["x"] / units, comp["y"] / units
                if abs(x - entry["at_um"][0]) > 0.001 or abs(y - entry["at_um"][1]) > 0.001:
                    raise CheckError("macro %s at (%.3f, %.3f) um, target (%.3f, %.3f) um" % (name, x, y, *entry["at_um"]))
            if "pins_toward" in entry:
                side = pin_side(name, comp, lefs[comp["master"]])
                if side != entry["pins_toward"]:
                    raise CheckError("the pins of %s face %s, target %s" % (name, side, entry["pins_toward"]))
            if entry.get("inside_spine", False):
                if spine is None:
                    raise CheckError("macro %s should be inside the spine, but the targets have no spine" % name)
                x0, y0, x1, y1 = instance_box(design, lefs, name)
                if x0 < spine[0] or y0 < spine[1] or x1 > spine[2] or y1 > spine[3]:
                    raise CheckError("macro %s reaches outside the spine" % name)
            if "clearance_um" in entry:
                if spine is None:
                    raise CheckError("macro %s has a clearance target, but the targets have no spine" % name)
                _, y0, _, y1 = instance_box(design, lefs, name)
                gap = min(y0 - spine[1], spine[3] - y1) / units
                if gap < entry["clearance_um"] - 0.0005:
                    raise CheckError("macro %s is %.3f um from the tile rows, below the %.3f um clearance" % (name, gap, entry["clearance_um"]))
            if "center_x_um" in entry:
                x0, _, x1, _ = instance_box(design, lefs, name)
                center = (x0 + x1) / 2 / units
                low, high = entry["center_x_um"]
                if not low <= center <= high:
                    raise CheckError("macro %s is centred at x %.3f um, outside %.3f..%.3f um" % (name, center, low, high))
            halo = entry.get("halo_um", 0.0)
            halo_x, halo_y = halo if isinstance(halo, list) else (halo, halo)
            x0, y0, x1, y1 = instance_box(design, lefs, name)
            boxes.append((name, x0, y0, x1, y1, halo_x, halo_y))
        if matched != entry.get("count", matched) or matched == 0:
            raise CheckError("%d instances match %s, target %s" % (matched, entry["instances"], entry.get("count", "at least 1")))
    report.append("%d macros with their orientation" % len(boxes))
    return boxes


def check_keepouts(design, lefs, boxes, report):
    units = design["units"]
    macro_names = {box[0] for box in boxes}
    intruders = 0
    for name, comp in design["components"].items():
        if name in macro_names:
            continue
        master = lefs[comp["master"]]
        if master["class"] == "BLOCK":
            continue
        cx0, cy0 = comp["x"], comp["y"]
        cx1, cy1 = cx0 + master["w"] * units, cy0 + master["h"] * units
        for box_name, x0, y0, x1, y1, halo_x, halo_y in boxes:
            margin_x, margin_y = round(halo_x * units), round(halo_y * units)
            if cx0 < x1 + margin_x and cx1 > x0 - margin_x and cy0 < y1 + margin_y and cy1 > y0 - margin_y:
                intruders += 1
                if intruders <= 5:
                    report.append("cell %s inside the keep-out of %s" % (name, box_name))
    if intruders:
        raise CheckError("%d cells inside macro keep-outs" % intruders)
    report.append("no cell inside a keep-out")


def check_channels(design, lefs, target, report):
    units = design["units"]
    for row in target["rows"]:
        names = row["instances"]
        comps = [design["components"].get(n) for n in names]
        if None in comps:
            raise CheckError("channel row names a missing instance")
        gaps = []
        for left, right in zip(comps, comps[1:]):
            width = lefs[left["master"]]["w"] * units
            gaps.append((right["x"] - (left["x"] + width)) / units)
        report.append("channels %s um" % ", ".join("%.2f" % g for g in gaps))
        for gap in gaps:
            if gap < 0 or gap > target["max_um"]:
                raise CheckError("channel of %.2f um outside 0..%.1f um" % (gap, target["max_um"]))
            if "width_um" in target and abs(gap - target["width_um"]) > target.get("tolerance_um", 0.001):
                raise CheckError("channel of %.3f um, target %.3f um" % (gap, target["width_um"]))


def follow(net, end, design, lefs, target, by_inst_pin, depth, chained):
    """Next scan flop's or block chain's output net and its flops, or the end net and 0, through
    buffers and inverters. Flops passed go into chained."""
    if net == end:
        return end, 0
    loads = [(i, p) for i, p in design["nets"].get(net, []) if i != "PIN"]
    for inst, pin in loads:
        if pin == target["scan_in_pin"]:
            out = by_inst_pin.get((inst, target["scan_out_pin"]))
            if out is None:
                raise CheckError("scan flop %s drives nothing" % inst)
            chained.add(inst)
            return out, 1
        block = target.get("block")
        if block and design["components"][inst]["master"] == block["master"]:
            match = re.match(r"%s\[(\d+)\]$" % re.escape(block["in_pin"]), pin)
            if match:
                chain = int(match.group(1))
                out = by_inst_pin.get((inst, "%s[%d]" % (block["out_pin"], chain)))
                if out is None or chain >= len(block["flops"]):
                    raise CheckError("block %s has no %s[%d] or no length for it" % (inst, block["out_pin"], chain))
                return out, block["flops"][chain]
    if depth == 0:
        return None
    for inst, pin in loads:
        master = design["components"][inst]["master"]
        if master.startswith(tuple(target["through_cells"])) and lefs[master]["pins"].get(pin) == "INPUT":
            out = by_inst_pin.get((inst, "Y"))
            if out is None:
                continue
            found = follow(out, end, design, lefs, target, by_inst_pin, depth - 1, chained)
            if found is not None:
                return found
    return None


def check_chains(design, lefs, target, settings, report):
    if "block" in target:
        setting = target["block"]["flops_setting"]
        if setting not in settings:
            raise CheckError("the flow configuration has no %s" % setting)
        target["block"]["flops"] = [int(v) for v in settings[setting].split()]
    pin_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    by_inst_pin = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            by_inst_pin[(inst, pin)] = net
    lengths = []
    chained = set()
    for index in range(target["chains"]):
        start = pin_nets.get("%s[%d]" % (target["in_port"], index))
        end = pin_nets.get("%s[%d]" % (target["out_port"], index))
        if start is None or end is None:
            raise CheckError("chain %d has no scan ports" % index)
        net = start
        flops = 0
        seen = set()
        while net != end:
            if net in seen:
                raise CheckError("chain %d loops at net %s" % (index, net))
            seen.add(net)
            found = follow(net, end, design, lefs, target, by_inst_pin, target.get("max_buffers", 4), chained)
            if found is None:
                raise CheckError("chain %d is broken at net %s after %d flops" % (index, net, flops))
            net, was_flop = found
            flops += was_flop
        lengths.append(flops)
    report.append("scan chains %s flops" % lengths)
    if min(lengths) == 0:
        raise CheckError("an empty scan chain")
    balanced = lengths[:target.get("balanced_chains", len(lengths))]
    spread = 100.0 * (max(balanced) - min(balanced)) / max(balanced)
    if spread > target["max_spread_pct"]:
        raise CheckError("chain lengths differ by %.1f%%, more than %.1f%%" % (spread, target["max_spread_pct"]))
    plain = [n for n, c in design["components"].items() if fnmatch.fnmatchcase(c["master"], target["plain_flop_masters"])]
    if len(plain) > target.get("plain_flops_allowed", 0):
        raise CheckError("%d flops are not scan flops (first: %s)" % (len(plain), plain[:3]))
    scan_flops = [n for n, c in design["components"].items() if fnmatch.fnmatchcase(c["master"], target["scan_flop_masters"])]
    off = sorted(set(scan_flops) - chained)
    report.append("%d of %d scan flops on the chains" % (len(chained), len(scan_flops)))
    if off:
        raise CheckError("%d scan flops are on no chain (first: %s)" % (len(off), off[:3]))
    return chained


def centre(comp, master, units):
    width, height = master["w"] * units, master["h"] * units
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return comp["x"] + width / 2, comp["y"] + height / 2


# Every register within the reach of a spare flop, and every standard cell within the reach of each
# spare gate kind, in Manhattan distance between cell centres. Each spare input but the flop's clock,
# scan enable and scan input is on a tie cell's net, no spare output drives anything but a chain
# link, and every spare is fixed. Spares that an ECO took into the logic (in_use) are exempt from the
# tie and output rules only, and a flop among them must still be on a chain.
def check_spares(design, lefs, target, report, in_use=(), chained=None):
    units = design["units"]
    prefix = target["prefix"]
    excluded = target["exclude_masters"]
    spares = {n: c for n, c in design["components"].items() if n.startswith(prefix)}
    if not spares:
        raise CheckError("no spare cells (prefix %s)" % prefix)
    tie_cells = [n for n in spares if any(fnmatch.fnmatchcase(spares[n]["master"], p) for p in target["ties"])]
    strangers = [n for n in in_use if n not in spares or n in tie_cells]
    if strangers:
        raise CheckError("the spares in use name %d cells that are no spare gate or flop (first: %s)"
                         % (len(strangers), strangers[:3]))
    in_use = set(in_use)
    flops_in_use = sorted(n for n in in_use if spares[n]["master"] == target["flop"])
    if flops_in_use:
        if chained is None:
            raise CheckError("the chain check failed, so the spare flops in use are not known to be on a chain")
        off = [n for n in flops_in_use if n not in chained]
        if off:
            raise CheckError("%d spare flops in use are on no chain (first: %s)" % (len(off), off[:3]))
    kinds = {kind: [] for kind in target["kinds"] + [target["flop"]]}
    ties = []
    for name, comp in spares.items():
        kind = next((k for k in kinds if fnmatch.fnmatchcase(comp["master"], k)), None)
        if kind is not None:
            kinds[kind].append(name)
        elif any(fnmatch.fnmatchcase(comp["master"], p) for p in target["ties"]):
            ties.append(name)
        else:
            raise CheckError("spare %s is a %s, which the targets do not list" % (name, comp["master"]))
    def label(kind):
        return "scan flops" if kind == target["flop"] else kind.split("_")[0]

    report.append("%d spare cells: %s, %d ties" % (len(spares), ", ".join(
        "%d %s" % (len(names), label(kind)) for kind, names in kinds.items()), len(ties)))
    empty = [kind for kind, names in kinds.items() if not names]
    if empty:
        raise CheckError("no spare of kind %s" % ", ".join(empty))

    # placement status
    loose = [n for n, c in spares.items() if c["status"] != "FIXED"]
    if loose:
        raise CheckError("%d spare cells are not FIXED (first: %s)" % (len(loose), loose[:3]))

    # reach
    points = {kind: [centre(spares[n], lefs[spares[n]["master"]], units) for n in names] for kind, names in kinds.items()}
    worst = {kind: (0.0, None) for kind in kinds}
    registers = 0
    cells = 0
    for name, comp in design["components"].items():
        master = lefs[comp["master"]]
        if name.startswith(prefix) or master["class"] == "BLOCK" or any(fnmatch.fnmatchcase(comp["master"], p) for p in excluded):
            continue
        x, y = centre(comp, master, units)
        is_register = any(fnmatch.fnmatchcase(comp["master"], p) for p in target["registers"])
        cells += 1
        registers += is_register
        for kind in kinds:
            if kind == target["flop"] and not is_register:
                continue
            distance = min(abs(x - px) + abs(y - py) for px, py in points[kind]) / units
            if distance > worst[kind][0]:
                worst[kind] = (distance, name)
    report.append("spare reach over %d cells and %d registers, worst um: %s" % (cells, registers, ", ".join(
        "%s %.1f" % (label(kind), worst[kind][0]) for kind in kinds)))
    far = ["%s is %.1f um from a spare %s" % (worst[kind][1], worst[kind][0], label(kind))
           for kind in kinds if worst[kind][0] > target["reach_um"]]
    if far:
        raise CheckError("beyond the reach of %.1f um: %s" % (target["reach_um"], "; ".join(far)))

    # ties and outputs
    drivers = {}
    loads = {}
    pins_of = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pins_of[(inst, pin)] = net
            if inst == "PIN" or inst not in design["components"]:
                continue
            direction = lefs[design["components"][inst]["master"]]["pins"].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    exempt = set(target["flop_free_pins"])
    untied = []
    driving = []
    for name, comp in spares.items():
        if name in ties or name in in_use:
            continue
        for pin, direction in lefs[comp["master"]]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of.get((name, pin))
            if direction == "INPUT":
                if fnmatch.fnmatchcase(comp["master"], target["flop"]) and pin in exempt:
                    continue
                source = [i for i, _ in drivers.get(net, [])] if net else []
                if len(source) != 1 or source[0] not in ties:
                    untied.append("%s/%s" % (name, pin))
            elif net is not None:
                others = [(i, p) for i, p in loads.get(net, []) + [c for c in design["nets"][net] if c[0] == "PIN"]]
                for inst, pin_name in others:
                    link = fnmatch.fnmatchcase(comp["master"], target["flop"]) and (pin_name == target["chain_pin"] or
                        (inst != "PIN" and design["components"][inst]["master"].startswith(tuple(target["chain_cells"]))))
                    if not link:
                        driving.append("%s/%s drives %s/%s" % (name, pin, inst, pin_name))
    if untied:
        raise CheckError("%d spare inputs are not tied (first: %s)" % (len(untied), untied[:3]))
    if driving:
        raise CheckError("%d spare outputs drive logic (first: %s)" % (len(driving), driving[:3]))
    if in_use:
        report.append("every spare input tied and no spare output in use but those of the %d spares in use"
                      " (flops among them on a chain: %d), every spare FIXED" % (len(in_use), len(flops_in_use)))
    else:
        report.append("every spare input tied, no spare output in use, every spare FIXED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", help="targets file of the level (TOML)")
    parser.add_argument("--def", dest="def_file", help="placed DEF; default from the targets file")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, before scan; default from the targets file")
    parser.add_argument("--config", help="flow configuration; default from the targets file")
    parser.add_argument("--spares-in-use", help="spare cells that an ECO took into the logic, one name a line")
    args = parser.parse_args()
    report = []
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        def_file = args.def_file or build_path(targets["def"])
        floorplan_def = args.floorplan_def or build_path(targets["utilization"]["floorplan_def"])
        config = args.config or targets["config"]
        lef_paths = []
        built_lefs = []
        for pattern in targets["lefs"]:
            found = sorted(glob.glob(build_path(os.path.expandvars(pattern))))
            if not found:
                raise CheckError("no LEF matches %s" % build_path(pattern))
            lef_paths += found
            if pattern.startswith("build/"):
                built_lefs += found
        print("floorplan: reads %s" % ", ".join([def_file, floorplan_def] + built_lefs))
        lefs = read_lef_macros(lef_paths)
        design = read_def(def_file)
        start = read_def(floorplan_def)
        settings = read_config(config)
        in_use = []
        if args.spares_in_use:
            in_use = [line.strip() for line in read_text(args.spares_in_use).splitlines() if line.strip()]
            if not in_use:
                raise CheckError("%s names no spare" % args.spares_in_use)
            if "spares" not in targets:
                raise CheckError("spares in use are given, but the targets have no spares")
        unplaced = [n for n, c in design["components"].items() if not c["placed"]]
        if unplaced:
            raise CheckError("%d components are not placed (first %s)" % (len(unplaced), unplaced[0]))
    except (CheckError, KeyError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("FLOORPLAN FAIL: %s" % describe(error))
        return 1

    # every target is judged, so that one miss does not hide the others
    failures = []

    def judge(check, *arguments):
        try:
            return check(*arguments)
        except (CheckError, KeyError, ValueError) as error:
            failures.append(describe(error))
            return None

    if "die" in targets:
        judge(check_die, design, targets["die"], report)
    spine = None
    if "spine" in targets:
        spine = judge(check_spine, design, lefs, targets["spine"], report)
    spare_prefix = targets["spares"]["prefix"] if "spares" in targets else None
    judge(check_utilization, design, start, lefs, targets["utilization"], report, spare_prefix)
    judge(check_pins, design, targets["pins"], report)
    judge(check_layers, settings, design, targets["routing"], report)
    boxes = judge(check_macros, design, lefs, targets.get("macro", []), report, spine)
    if boxes is not None:
        judge(check_keepouts, design, lefs, boxes, report)
    if "channels" in targets:
        judge(check_channels, design, lefs, targets["channels"], report)
    chained = judge(check_chains, design, lefs, targets["scan"], settings, report)
    if "spares" in targets:
        judge(check_spares, design, lefs, targets["spares"], report, in_use, chained)
    for line in report:
        print("  " + line)
    if failures:
        for failure in failures:
            print("  miss: " + failure)
        print("FLOORPLAN FAIL: %d target(s) missed, first: %s" % (len(failures), failures[0]))
        return 1
    print("FLOORPLAN PASS")
    return 0


def describe(error):
    if isinstance(error, CheckError):
        return str(error)
    return "%s %s" % (type(error).__name__, error)


if __name__ == "__main__":
    sys.exit(main())

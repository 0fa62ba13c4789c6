#!/usr/bin/env python3
# usage: scripts/hold_census.py BUILD [--label TEXT] [--work DIR] [--out PREFIX] [--threads N] [--timeout S]
#
# BUILD holds drnea/ and drnea_tile/ of one build.
import argparse
import math
import os
import sys

import census

STAGES = (("cts", "cts.odb"), ("grouted", "grouted.odb"), ("routed", "routed.odb"), ("eco", "final.odb"))
CLASSES = ("memory", "port", "tile", "SI", "D", "reset", "SE", "gate", "other", "eco")
CLASS_NAMES = {"memory": "memory inputs", "port": "ports", "tile": "tile inputs", "SI": "shift paths into SI",
               "D": "functional D pins", "reset": "reset pins", "SE": "scan enables", "gate": "clock gate enables",
               "other": "other", "eco": "the ECO's"}
RULE = ("The ECO's buffers form their own class. Every other buffer takes the first of memory, port, tile, SI, D, "
        "reset, SE and gate among the sinks of its chain, forward through buffers (through logic where the chain "
        "reaches only logic), and port also where the chain starts at an input port.")
BUFFER_COLUMNS = ("buffer", "master", "source_kind", "source", "sinks", "cone_sinks", "sink_class", "eco",
                  "worst_slack_ps", "delay_ps")
PATH_COLUMNS = ("class", "endpoint", "end_kind", "startpoint", "start_kind", "launch_pin", "capture_pin", "launch_ps",
                "capture_ps", "nominal_launch_ps", "nominal_capture_ps", "margin_ps", "uncertainty_ps", "crpr_ps",
                "data_ps", "hold_buffers", "hold_buffer_ps", "class_buffers", "class_buffer_ps", "slack_ps")
PATH_NUMBERS = PATH_COLUMNS[7:]
ECO_MARGIN = 10.0
FLOP_HOLD = 10.0


def stage_lists(build, work, settings, args):
    found = {}
    for stage, database in STAGES:
        out = os.path.join(work, f"holds_{database.split('.')[0]}.tsv")
        environment = dict(settings, CENSUS_DB=os.path.join(build, "drnea", database), CENSUS_OUT=out,
                           CENSUS_THREADS=str(args.threads))
        census.run_timer("hold_stages.tcl", environment, out.replace(".tsv", ".log"), args.timeout)
        lines = open(out).read().splitlines()
        if not lines or lines[0].split("\t") != ["buffer", "master", "x", "y"]:
            raise census.CheckError(f"{out} has no header")
        names = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4:
                raise census.CheckError(f"{out}: unparsed line {number}: {line}")
            names[fields[0]] = fields[1]
        found[stage] = names
        print(f"hold census: {len(names)} hold buffers in {database}")
    if not found["eco"]:
        raise census.CheckError("no hold buffers in final.odb")
    return found


def dates(found):
    # first stage that holds each final buffer, and the buffers that a later stage took out
    stage_of = {}
    removed = {}
    previous = set()
    for stage, _ in STAGES:
        names = set(found[stage])
        for name in names - previous:
            stage_of.setdefault(name, stage)
        for name in previous - names:
            removed[name] = stage
        previous = names
    final = set(found["eco"])
    return {name: stage_of[name] for name in final}, removed


def sink_text(row):
    return row["cone_sinks"] if row["cone_sinks"] != "-" else row["sinks"]


def buffer_table(buffers, stage_of, areas, removed):
    columns = ("class", "description") + tuple(stage for stage, _ in STAGES) + ("total", "area_um2", "mixed_chains",
                                                                                 "sinks")
    rows = []
    for name in CLASSES:
        members = [row for row in buffers if row["class"] == name]
        if not members and name not in ("memory", "port", "tile", "SI", "D", "eco"):
            continue
        counts = [sum(1 for row in members if stage_of[row["buffer"]] == stage) for stage, _ in STAGES]
        kinds = {}
        mixed = 0
        for row in members:
            parts = [part.split(":")[0] for part in sink_text(row).split(",") if part]
            mixed += len(set(parts) - {"logic"}) > 1
            for part in set(parts):
                kinds[part] = kinds.get(part, 0) + 1
        ranked = sorted(kinds.items(), key=lambda item: (-item[1], item[0]))
        sinks = ",".join(f"{kind}:{count}" for kind, count in ranked) or "-"
        area = sum(areas[row["master"]] for row in members)
        rows.append((name, CLASS_NAMES[name]) + tuple(counts) + (len(members), area, mixed, sinks))
    totals = [sum(row[index] for row in rows) for index in range(2, len(columns) - 1)]
    rows.append(("all", "every hold buffer") + tuple(totals) + ("-",))
    if removed:
        rows.append(("removed", "taken out by a later stage", "-", "-", "-", "-", len(removed), "-", "-", "-"))
    return columns, rows


def metrics(path):
    timed = path["capture_ps"] - path["launch_ps"]
    effective = timed - path["crpr_ps"]
    nominal = path["nominal_capture_ps"] - path["nominal_launch_ps"]
    without = path["slack_ps"] - path["hold_buffer_ps"]
    return {
        "timed_skew_ps": timed,
        "crpr_ps": path["crpr_ps"],
        "effective_skew_ps": effective,
        "nominal_skew_ps": nominal,
        "hold_requirement_ps": path["margin_ps"],
        "uncertainty_ps": path["uncertainty_ps"],
        "required_after_launch_ps": effective + path["margin_ps"] + path["uncertainty_ps"],
        "data_ps": path["data_ps"],
        "hold_buffer_delay_ps": path["hold_buffer_ps"],
        "data_without_buffers_ps": path["data_ps"] - path["hold_buffer_ps"],
        "hold_buffers_on_path": path["hold_buffers"],
        "class_buffer_delay_ps": path["class_buffer_ps"],
        "slack_ps": path["slack_ps"],
        "slack_without_buffers_ps": without,
        "slack_without_class_buffers_ps": path["slack_ps"] - path["class_buffer_ps"],
    }


def groups_of(members):
    # the whole class, then its paths by endpoint and by startpoint
    groups = [("all", members)]
    for side, key in (("to", "end_kind"), ("from", "start_kind")):
        kinds = sorted({path[key] for path in members})
        if len(kinds) > 1:
            groups += [(f"{side} {kind}", [path for path in members if path[key] == kind]) for kind in kinds]
    return groups


def path_table(paths):
    columns = ("class", "paths_of", "metric", "paths", "min", "p10", "median", "p90", "max", "mean")
    rows = []
    for name in CLASSES:
        members = [path for path in paths if path["class"] == name]
        if not members:
            continue
        for kind, group in groups_of(members):
            values = [metrics(path) for path in group]
            for metric in values[0]:
                rows.append((name, kind, metric) + census.summary([value[metric] for value in values]))
    return columns, rows


def cause_table(paths):
    # Paths that would miss hold without their buffers, and how many of them would pass with one term
    # taken away: the skew after CRPR, the derates' share of it, or a memory's hold cut to a flop's.
    columns = ("class", "paths_of", "paths", "short_without_class_buffers", "short_without_buffers",
               "deficit_median_ps", "deficit_max_ps", "pass_at_zero_skew", "pass_at_nominal_skew", "pass_at_flop_hold",
               "short_at_zero_skew", "through_ports", "margin_kept_without_class_buffers")
    rows = []
    for name in CLASSES:
        members = [path for path in paths if path["class"] == name]
        if not members:
            continue
        for kind, group in groups_of(members):
            short = [(path, metrics(path)) for path in group]
            short = [(path, value) for path, value in short if value["slack_without_buffers_ps"] < 0]
            deficits = [-value["slack_without_buffers_ps"] for _, value in short]
            counts = [0, 0, 0, 0]
            for path, value in short:
                without = value["slack_without_buffers_ps"]
                skew = without + value["effective_skew_ps"] >= 0
                derate = without + value["effective_skew_ps"] - value["nominal_skew_ps"] >= 0
                excess = value["hold_requirement_ps"] - FLOP_HOLD
                hold = excess > 0 and without + excess >= 0
                counts[0] += skew
                counts[1] += derate
                counts[2] += hold
                counts[3] += not skew and not hold
            ports = sum(1 for path, _ in short if "port" in (path["start_kind"], path["end_kind"]))
            own = sum(1 for path in group if path["slack_ps"] - path["class_buffer_ps"] < 0)
            kept = sum(1 for path in group if path["slack_ps"] - path["class_buffer_ps"] >= ECO_MARGIN)
            rows.append((name, kind, len(group), own, len(short),
                         census.quantile(deficits, 0.5) if deficits else 0.0, max(deficits) if deficits else 0.0)
                        + tuple(counts) + (ports, kept))
    return columns, rows


def surplus_table(buffers, stage_of):
    # Buffers whose worst hold slack stays above the ECO's margin at both corners with that buffer alone
    # taken out. Chains share their slack, so this bounds what can go, one buffer at a time.
    columns = ("class", "stage", "buffers", "untimed", "worst_slack_ff_median_ps", "worst_slack_ss_median_ps",
               "removable_alone")
    rows = []
    for name in CLASSES:
        members = [row for row in buffers if row["class"] == name]
        if not members:
            continue
        for stage in [stage for stage, _ in STAGES] + ["all"]:
            group = [row for row in members if stage in ("all", stage_of[row["buffer"]])]
            if not group:
                continue
            removable = sum(1 for row in group if all(row[f"worst_slack_{corner}"] - row[f"delay_{corner}"]
                                                      >= ECO_MARGIN for corner in ("ff", "ss")))
            timed = [row for row in group if not math.isnan(row["worst_slack_ff"] + row["worst_slack_ss"])]
            if not timed:
                raise census.CheckError(f"no buffer of class {name} from the {stage} stage is on a timed path")
            rows.append((name, stage, len(group), len(group) - len(timed),
                         census.quantile([row["worst_slack_ff"] for row in timed], 0.5),
                         census.quantile([row["worst_slack_ss"] for row in timed], 0.5), removable))
    return columns, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--label", help="the build as the tables name it")
    parser.add_argument("--work", default="build/census")
    parser.add_argument("--out", default="runs/r15", help="prefix of the tables")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    label = args.label or f"build in {args.build}"
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    census.require([os.path.join(build, "drnea", database) for _, database in STAGES] +
                   [os.path.join(build, level, name) for level in ("drnea", "drnea_tile")
                    for name in ("final.v", "final.spef")])
    settings = census.flow_settings()
    found = stage_lists(build, work, settings, args)
    stage_of, removed = dates(found)
    eco = sorted(name for name, stage in stage_of.items() if stage == "eco")
    eco_file = os.path.join(work, "eco_buffers.txt")
    with open(eco_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in eco))

    # one session for each corner: FF for the paths, SS as well for the buffers' own slack
    tables = {}
    for corner in ("ff", "ss"):
        environment = dict(settings, CENSUS_BUILD=build, CENSUS_CORNER=corner, CENSUS_OUT=work, CENSUS_ECO=eco_file,
                           CENSUS_SDC=os.path.join(census.ROOT, "constraints", "drnea.func.sdc"),
                           CENSUS_THREADS=str(args.threads))
        log = os.path.join(work, f"hold_census_{corner}.log")
        for line in census.run_timer("hold_census.tcl", environment, log, args.timeout):
            print(f"hold census, {corner}: {line[len('CENSUS '):]}")
        tables[corner] = census.read_table(os.path.join(work, f"hold_buffers_{corner}.tsv"), BUFFER_COLUMNS,
                                           ("worst_slack_ps", "delay_ps"))
    buffers = tables["ff"]
    slow = {row["buffer"]: row for row in tables["ss"]}
    for row in buffers:
        if row["buffer"] not in slow or slow[row["buffer"]]["sink_class"] != row["sink_class"]:
            raise census.CheckError(f"buffer {row['buffer']} differs between the corners")
        row["worst_slack_ff"], row["delay_ff"] = row["worst_slack_ps"], row["delay_ps"]
        row["worst_slack_ss"], row["delay_ss"] = slow[row["buffer"]]["worst_slack_ps"], slow[row["buffer"]]["delay_ps"]
    for row in buffers:
        row["class"] = "eco" if row["eco"] == "1" else row["sink_class"]
        if row["class"] not in CLASSES:
            raise census.CheckError(f"buffer {row['buffer']} has an unknown class {row['class']}")
    names = {row["buffer"] for row in buffers}
    if names != set(stage_of):
        raise census.CheckError(f"final.v holds {len(names)} hold buffers and final.odb {len(stage_of)}, "
                                f"{len(names ^ set(stage_of))} of them in one only")
    paths = census.read_table(os.path.join(work, "hold_paths_ff.tsv"), PATH_COLUMNS, PATH_NUMBERS)
    sizes = census.lef_sizes(settings["SC_LEF_FILES"].split())
    masters = {row["master"] for row in buffers}
    missing = masters - set(sizes)
    if missing:
        raise census.CheckError(f"no LEF size for {' '.join(sorted(missing))}")
    areas = {master: sizes[master][0] * sizes[master][1] for master in masters}

    source = "scripts/hold_census.py"
    tables = (("hold_buffers", buffer_table(buffers, stage_of, areas, removed)),
              ("hold_paths", path_table(paths)),
              ("hold_causes", cause_table(paths)),
              ("hold_surplus", surplus_table(buffers, stage_of)))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    for name, (columns, rows) in tables:
        if not rows:
            raise census.CheckError(f"empty table {name}")
        path = f"{args.out}_{name}.tsv"
        census.write_table(path, source, label, columns, rows)
        print(f"hold census: wrote {path}")
    print(f"hold census: {RULE}")
    for row in tables[0][1][1]:
        print("hold census: " + "\t".join(census.text(value) for value in row))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except census.CheckError as error:
        print(f"HOLD CENSUS FAIL: {error}", file=sys.stderr)
        sys.exit(1)

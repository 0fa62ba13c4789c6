"""Usage: handoff.py OUT

Gathers both levels' views into OUT and writes OUT/manifest.txt, the top's from TOP_BUILD (build/drnea by
default) and the tile's from TILE_BUILD (build/drnea_tile). Stops on a missing or empty view, or on one older
than its level's layout.
"""

import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ("drnea_tile", "drnea")
FOLDERS = {"drnea_tile": os.environ.get("TILE_BUILD") or "build/drnea_tile",
           "drnea": os.environ.get("TOP_BUILD") or "build/drnea"}
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def views_of(level):
    """(source, name in the hand-off, what made it) for each view of a level."""
    build = FOLDERS[level]
    views = f"{build}/views"
    rows = [(f"{build}/final.gds", f"{level}.gds", "layout stream of final.odb with the kit's cells merged (make gds)"),
            (f"{views}/{level}.lef", f"{level}.lef", "flow/scripts/views.tcl, write_abstract_lef")]
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}_{corner}" if mode == "func" else f"{level}_{mode}_{corner}"
            rows.append((f"{views}/{name}.lib", f"{name}.lib",
                         f"flow/scripts/views.tcl, write_timing_model, {mode} mode at {corner.upper()} in a session of its own"))
            rows.append((f"{views}/{name}.arrival", f"{name}.arrival",
                         f"flow/scripts/views.tcl, clock arrival at the reference register, {mode} mode at {corner.upper()}"))
    rows += [(f"{build}/final.v", f"{level}.v", "flow/scripts/finish.tcl, write_verilog without fillers and taps"),
             (f"{views}/{level}_physical.v", f"{level}_physical.v",
              "flow/scripts/views.tcl, write_verilog with fillers and taps"),
             (f"{build}/final.spef", f"{level}.spef", "flow/scripts/finish.tcl, extract_parasitics")]
    for mode in MODES:
        rows.append((f"{views}/{level}.{mode}.sdc", f"{level}.{mode}.sdc",
                     f"flow/scripts/view_sdc.tcl, write_sdc of constraints/{level}.{mode}.sdc"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def committed_sha256(path):
    """sha256 of a file as the checked-out commit holds it, or None if it holds none."""
    result = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True)
    return hashlib.sha256(result.stdout).hexdigest() if result.returncode == 0 else None


def synthesis_inputs(level):
    """Lines on the RTL and constraints that the level's synthesis read, against the commit."""
    record_path = f"{FOLDERS[level]}/synth.record.json"
    if not os.path.exists(record_path):
        raise SystemExit(f"handoff: no synthesis record {record_path}")
    record = json.load(open(record_path))
    if record.get("end") != "pass":
        raise SystemExit(f"handoff: the synthesis record {record_path} does not end in a pass")
    sources = [entry for entry in record["inputs"] if entry["role"] in ("rtl", "sdc")]
    if not sources:
        raise SystemExit(f"handoff: {record_path} names no RTL")
    differing = [entry["path"] for entry in sources if committed_sha256(entry["path"]) != entry["sha256"]]
    if differing:
        return f"synthesized from RTL and constraints that differ from the commit's in {', '.join(differing)}"
    return f"synthesized from the commit's RTL and constraints ({len(sources)} files, {record_path})"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = sys.argv[1]
    print(f"handoff: reads the views of drnea_tile in {FOLDERS['drnea_tile']} and of drnea in {FOLDERS['drnea']}")

    for level in LEVELS:
        layout = f"{FOLDERS[level]}/final.def"
        if not os.path.exists(layout):
            raise SystemExit(f"handoff: no layout {layout}")
        for source, _, _ in views_of(level):
            if not os.path.exists(source) or os.path.getsize(source) == 0:
                raise SystemExit(f"handoff: {source} is missing or empty")
            # The finishing stage writes the netlist just ahead of the DEF, and an unchanged LEF keeps its date
            # while the SS session that confirms it writes the SS view.
            exempt = os.path.dirname(source) == os.path.dirname(layout) or source.endswith(".lef")
            if not exempt and os.path.getmtime(source) < os.path.getmtime(layout):
                raise SystemExit(f"handoff: {source} is older than {layout}")

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    rows = []
    for level in LEVELS:
        for source, name, maker in views_of(level):
            shutil.copy2(source, os.path.join(out, name))
            rows.append((sha256(os.path.join(out, name)), os.path.getsize(source), name, maker))

    commit = git("rev-parse", "HEAD")
    state = "clean" if not git("status", "--porcelain") else "with uncommitted changes"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["# hand-off views of tahoma-drnea, written by scripts/handoff.py (make handoff)",
             f"commit {commit} ({state}), written {written}"]
    lines.append(f"top views from {FOLDERS['drnea']}, tile views from {FOLDERS['drnea_tile']}")

    # the layouts' commit, from built_at.txt beside the top's folder (make signoff writes build/built_at.txt)
    built = os.path.join(os.path.dirname(FOLDERS["drnea"]), "built_at.txt")
    if os.path.exists(built):
        with open(built) as handle:
            lines.append(f"layouts built by make signoff at {handle.read().strip()}; views written after it at the commit above")
    else:
        lines.append(f"layouts not built by make signoff (no {built})")
    for level in LEVELS:
        layout = f"{FOLDERS[level]}/final.def"
        made = datetime.datetime.fromtimestamp(os.path.getmtime(layout), datetime.timezone.utc)
        lines.append(f"{level}: layout of {made.strftime('%Y-%m-%d %H:%M UTC')} ({layout}), {synthesis_inputs(level)}")
    lines += ["The kit has one RC rule set, which sign-off extracts for SS, TT and FF alike, so each level has one SPEF.",
              "NAME_CORNER.lib is the func mode's view and NAME_shift_CORNER.lib the shift mode's; each .arrival file gives",
              "the clock arrival that the port delays of its view count from.",
              "",
              "# sha256 bytes file made-by"]
    lines += [f"{digest} {size} {name} {maker}" for digest, size, name, maker in rows]
    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

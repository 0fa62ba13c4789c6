"""Usage: eco_src.py [--out DIR] [PATCH...]

Copies the tracked sources into DIR (build/eco/src by default), applies the patches with patch -p1 and no
fuzz, and writes DIR/designs/drnea.json with every path pointed into DIR. With no PATCH the patches are
those of eco/series, in its order. Stops on a reject, a fuzz, an offset, a missing file, a patch in eco/
that the series leaves out, or a design path that the copy lacks.
"""

import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

SOURCES = ["Makefile", "constraints", "designs", "doc", "flow", "model", "rtl", "scripts", "signoff", "sim",
           "tb", "tests", "tools"]
DESIGN = "designs/drnea.json"


class EcoError(Exception):
    pass


def series():
    """The patches of eco/series in order, leaving out the optional ones that are absent."""
    patches = []
    listed = set()
    with open("eco/series") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 2 or (len(words) == 2 and words[1] != "optional"):
                raise EcoError(f"eco/series:{number}: expected NAME [optional], got: {line.strip()}")
            path = os.path.join("eco", words[0])
            listed.add(words[0])
            if os.path.isfile(path):
                patches.append(path)
            elif len(words) == 2:
                print(f"eco src: {path} absent, optional")
            else:
                raise EcoError(f"{path} is listed in eco/series but absent")
    unlisted = sorted(name for name in os.listdir("eco") if name.endswith(".patch") and name not in listed)
    if unlisted:
        raise EcoError("not in eco/series: " + ", ".join(unlisted))
    return patches


def tracked():
    result = subprocess.run(["git", "ls-files", "-z", "--", *SOURCES], capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError("git ls-files failed: " + result.stderr.strip())
    files = [name for name in result.stdout.split("\0") if name]
    if not files:
        raise EcoError("no tracked sources")
    return files


def copy_tree(files, stage):
    for name in files:
        if not os.path.isfile(name):
            raise EcoError(f"tracked file {name} is missing from the work tree")
        target = os.path.join(stage, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def apply(patch, stage):
    """Applies one patch in the staging folder; any line but 'patching file' or 'creating file' stops."""
    command = ["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
               "-d", stage, "-i", os.path.abspath(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    unexpected = [line for line in lines if not line.startswith(("patching file ", "creating file "))]
    if result.returncode != 0 or unexpected or not lines:
        raise EcoError(f"{patch} does not apply cleanly (status {result.returncode}):\n  " +
                       "\n  ".join(unexpected or lines or ["no output"]))
    print(f"eco src: {os.path.relpath(patch)} applied to " + ", ".join(line.split(" ", 2)[2] for line in lines))


def point_design(stage, prefix):
    """Prefixes every path of the staged design file with the copy's folder, and checks that each exists."""
    path = os.path.join(stage, DESIGN)
    with open(path) as handle:
        design = json.load(handle)
    names = []

    def moved(value):
        names.append(value)
        return f"{prefix}/{value}"

    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [moved(name) for name in design[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    for key in ("files", "inc", "data"):
        if design["bench"].get(key):
            design["bench"][key] = [moved(name) for name in design["bench"][key]]
    if design.get("flow"):
        design["flow"]["config"] = moved(design["flow"]["config"])
        design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
    missing = [name for name in names if not os.path.exists(os.path.join(stage, name))]
    if missing:
        raise EcoError(f"{DESIGN} of the copy names files it lacks: " + ", ".join(missing))
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def sync(stage, out):
    """Brings out to the staged tree, rewriting only changed files so that make sees what changed. The
    copy's own build folder, which the unit runner writes, is left alone."""
    wanted = set()
    for folder, _, files in os.walk(stage):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), stage)
            wanted.add(relative)
            target = os.path.join(out, relative)
            if os.path.isfile(target) and filecmp.cmp(os.path.join(folder, name), target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(folder, name), target)
            os.utime(target)
    for folder, dirs, files in os.walk(out, topdown=True):
        if os.path.relpath(folder, out) == ".":
            dirs[:] = [name for name in dirs if name != "build"]
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative not in wanted:
                os.remove(os.path.join(folder, name))


def main(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.join(root, "build/eco/src")
    if args[:1] == ["--out"]:
        if len(args) < 2:
            raise EcoError(__doc__.strip())
        out, args = os.path.abspath(args[1]), args[2:]
    if any(arg.startswith("-") for arg in args):
        raise EcoError(__doc__.strip())
    patches = [os.path.abspath(patch) for patch in args]
    os.chdir(root)
    patches = patches or series()
    for patch in patches:
        if not os.path.isfile(patch):
            raise EcoError(f"no patch {patch}")
    prefix = os.path.relpath(out, root)
    if prefix.startswith(".."):
        prefix = out

    # A failed run takes the design file out of an older copy, so that no check runs on that copy.
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with tempfile.TemporaryDirectory(prefix="eco_src.", dir=os.path.dirname(out)) as stage:
        try:
            copy_tree(tracked(), stage)
            for patch in patches:
                apply(patch, stage)
            point_design(stage, prefix)
        except EcoError:
            if os.path.isfile(os.path.join(out, DESIGN)):
                os.remove(os.path.join(out, DESIGN))
            raise
        sync(stage, out)
    print(f"eco src: {prefix} holds the tree and {len(patches)} applied patches, design {prefix}/{DESIGN}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except EcoError as error:
        print(f"eco src: FAIL {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import trees  # noqa: E402


def run(args):
    proc = subprocess.run([sys.executable] + args, cwd=HERE, capture_output=True, text=True)
    return proc.returncode, proc.stdout + proc.stderr


def package_text():
    with open(os.path.join(os.path.dirname(HERE), "rtl", "drnea_ucode_pkg.sv")) as fh:
        return fh.read()


def corrupt(text):
    # one bit of the first FWD_REV row flipped
    head, tail = text.split("// fwd_rev\n", 1)
    line, rest = tail.split("\n", 1)
    digits = line.strip().rstrip(",").split("'h")[1]
    flipped = digits[:-2] + "%x" % (int(digits[-2], 16) ^ 1) + digits[-1]
    return head + "// fwd_rev\n" + line.replace(digits, flipped) + "\n" + rest


def package_matches_tables(text):
    # decode the generated package and compare it with the JSON tables field by field
    import json
    import re
    import ucode
    with open(os.path.join(HERE, "ucode_tables.json")) as fh:
        tables = json.load(fh)
    lanes = tables["lanes"]
    roms = {}
    for name in ("TT_ROM", "ST_ROM"):
        body = text.split(name)[1].split("};")[0]
        roms[name] = [int(x, 16) for x in re.findall(r"'h([0-9a-f]+)", body)]
    pos = {f: (lsb, w) for f, lsb, w in ucode.TOP_FIELDS}
    mismatches = 0
    rows = [r for n in ucode.OVERLAP_TILE_TEMPLATES for r in tables["tile"][n]["rows"]]
    if len(rows) != len(roms["TT_ROM"]):
        return False, "tile rows %d in the package, %d in the tables" % (len(roms["TT_ROM"]), len(rows))
    for word, row in zip(roms["TT_ROM"], rows):
        if [word >> 2 & 1, word >> 1 & 1, word & 1] != [row["stream_start"], row["pop"], row["res_strobe"]]:
            mismatches += 1
        for lane, op in enumerate(row["ops"]):
            bits = word >> (3 + ucode.TOP_W * lane) & ((1 << ucode.TOP_W) - 1)
            if op is None:
                mismatches += bits != 0
                continue
            for field in ("coef", "src_kind", "src_role", "src_idx", "src_elem", "first", "wb_kind", "wb_role",
                          "wb_idx", "wb_elem", "cond", "addend", "form"):
                lsb, w = pos[field.upper()]
                mismatches += (bits >> lsb & ((1 << w) - 1)) != op[field]
            mismatches += (bits >> pos["VALID"][0] & 1) != 1
    srows = [r for n in ucode.STATE_TEMPLATES for r in tables["state"][n]["rows"]]
    if len(srows) != len(roms["ST_ROM"]):
        return False, "state rows differ in count"
    for word, row in zip(roms["ST_ROM"], srows):
        for lane, op in enumerate(row["ops"]):
            bits = word >> (ucode.SOP_W * lane) & ((1 << ucode.SOP_W) - 1)
            want = (0, 0, 0, 0, 255) if op is None else (1, op["a"], op["b"], op["first"], op["w"])
            got = (bits >> 25, bits >> 17 & 255, bits >> 9 & 255, bits >> 8 & 1, bits & 255)
            mismatches += got != want
    return mismatches == 0, "%d tile rows, %d state rows, %d mismatches" % (len(rows), len(srows), mismatches)


def main():
    results = []

    # each check must pass on good input and fail on a bad one
    code, out = run(["ucode.py", "--no-write"])
    results.append(("microprogram generator accepts its templates", code == 0, out.strip()[-200:]))
    ok, note = package_matches_tables(package_text())
    results.append(("package decodes to the JSON tables", ok, note))
    ok, note = package_matches_tables(corrupt(package_text()))
    results.append(("package check fails on a flipped bit", not ok, note))
    code, out = run(["ucode.py", "--selftest"])
    results.append(("generator refuses templates scheduled with distance 3", code == 0, out.strip()))

    inp = trees.named_inputs()["chain12"]
    good = dm.Machine(4).run(inp)
    results.append(("model finds no hazard with the real latencies", not good.errors, "%d findings" % len(good.errors)))
    late = dm.Machine(4, tile_wb_latency=6).run(inp)
    results.append(("model flags reads when tile write-backs land a cycle later", bool(late.errors),
                    "%d findings" % len(late.errors)))
    late = dm.Machine(4, state_wb_latency=5).run(inp)
    results.append(("model flags reads when state write-backs land a cycle later", bool(late.errors),
                    "%d findings" % len(late.errors)))

    code, out = run(["ucode.py", "--selftest"])
    results.append(("generator refuses overlapped pops placed without the port's writes", code == 0,
                    out.strip().splitlines()[-1] if out.strip() else "no output"))
    nest = trees.make_input("nest12")
    dm.ucode.SCHEME = "steps"
    try:
        steps = dm.Machine(5).run(nest)
    finally:
        dm.ucode.SCHEME = "overlap"
    read_to_pop = dm.ucode.READ_TO_POP
    try:
        over = dm.Machine(5).run(nest)
        results.append(("overlapped steps give the same results without a hazard", not over.errors and
                        over.beats == steps.beats, "%d findings, %d cycles" % (len(over.errors), over.cycles)))
        dm.ucode.PUSH_QUEUE = 1
        short = dm.Machine(5).run(nest)
        dm.ucode.PUSH_QUEUE = 2
        results.append(("model flags two live push records with a queue of one", bool(short.errors),
                        "%d findings" % len(short.errors)))
        dm.ucode.READ_TO_POP += 1
        slow = dm.Machine(5).run(nest)
        results.append(("model flags pops when the port's reads land a cycle later", bool(slow.errors),
                        "%d findings" % len(slow.errors)))
    finally:
        dm.ucode.READ_TO_POP = read_to_pop

    code, out = run(["rnea.py"])
    results.append(("fixed point matches central differences", code == 0, out.strip().splitlines()[-1]))
    code, out = run(["rnea.py", "--wrong-correction"])
    results.append(("check fails with f_j in place of F_j", code != 0, out.strip().splitlines()[-1]))

    bad = 0
    for name, ok, note in results:
        bad += 0 if ok else 1
        print("%-4s %s (%s)" % ("ok" if ok else "FAIL", name, note.replace("\n", " ")))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

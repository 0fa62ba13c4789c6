#!/usr/bin/env python3
"""Bad inputs of the spare cell targets: the floorplan and scan target check must fail on a DEF with
one spare cluster taken out, with one spare flop's D left floating, and with one spare flop taken off
its chain. Writes the three DEFs into OUT and runs the check on each."""

import argparse
import os
import re
import subprocess
import sys


class FaultError(Exception):
    pass


def net_blocks(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise FaultError("DEF has no NETS section")
    start = match.start(1)
    blocks = []
    for block in re.finditer(r"^\s*-\s+(\S+).*?;\s*$", match.group(1), re.S | re.M):
        blocks.append((block.group(1), start + block.start(), start + block.end()))
    return blocks


def find_net(text, inst, pin):
    token = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin)))
    for name, begin, end in net_blocks(text):
        head = text[begin:end].split("+")[0]
        if token.search(head):
            return name, begin, end
    return None


def connections(block):
    return re.findall(r"\(\s*\S+\s+\S+\s*\)", block.split("+")[0])


def drop_connection(text, inst, pin):
    found = find_net(text, inst, pin)
    if found is None:
        raise FaultError("no net on %s/%s" % (inst, pin))
    _, begin, end = found
    block = re.sub(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(inst), re.escape(pin)), "", text[begin:end], count=1)
    return text[:begin] + block + text[end:]


# the chain skips the flop: the loads of its QN move to the net on its SI
def bypass(text, flop):
    qn = find_net(text, flop, "QN")
    if qn is None:
        raise FaultError("spare flop %s drives no chain" % flop)
    moved = [c for c in connections(text[qn[1]:qn[2]]) if not re.match(r"\(\s*%s\s+QN\s*\)" % re.escape(flop), c)]
    text = text[:qn[1]] + "\n" + text[qn[2]:]
    si = find_net(text, flop, "SI")
    if si is None:
        raise FaultError("spare flop %s has no scan input" % flop)
    name, begin, end = si
    block = re.sub(r"\(\s*%s\s+SI\s*\)\s*" % re.escape(flop), "", text[begin:end], count=1)
    block = re.sub(r"^(\s*-\s+\S+)", lambda m: m.group(1) + " " + " ".join(moved), block, count=1)
    return text[:begin] + block + text[end:]


def remove_cluster(text, prefix):
    text = bypass(text, prefix + "flop")
    members = re.findall(r"^\s*-\s+(%s\S+)\s" % re.escape(prefix), text, re.M)
    for member in members:
        text = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(member), "", text)
    components = re.compile(r"^\s*-\s+%s\S+\s.*?;\s*\n" % re.escape(prefix), re.S | re.M)
    return components.sub("", text), len(members)


def cluster_centres(text, units):
    centres = {}
    for match in re.finditer(r"^\s*-\s+(spare_\d+_)flop\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        centres[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not centres:
        raise FaultError("DEF holds no spare flops")
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", help="targets file of the level")
    parser.add_argument("def_file", help="final or placed DEF of the level")
    parser.add_argument("out", help="folder for the faulty DEFs and the check's logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
        die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        centres = cluster_centres(text, units)
        middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        inner = min(centres, key=lambda p: abs(centres[p][0] - middle[0]) + abs(centres[p][1] - middle[1]))
        other = sorted(centres)[0] if sorted(centres)[0] != inner else sorted(centres)[1]
        removed, count = remove_cluster(text, inner)
        faults = [
            ("cluster", "%s taken out (%d cells)" % (inner.rstrip("_"), count), removed, "beyond the reach"),
            ("floating_d", "%sflop/D left floating" % other, drop_connection(text, other + "flop", "D"), "not tied"),
            ("off_chain", "%sflop off its chain" % other, bypass(text, other + "flop"), "on no chain"),
        ]
    except (FaultError, OSError, AttributeError) as error:
        print("SPARE FAULTS FAIL: %s" % error)
        return 1

    missed = 0
    for name, label, faulty, expected in faults:
        path = os.path.join(args.out, "%s.def" % name)
        with open(path, "w") as handle:
            handle.write(faulty)
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                                 args.targets, "--def", path], capture_output=True, text=True)
        with open(os.path.join(args.out, "%s.log" % name), "w") as handle:
            handle.write(result.stdout + result.stderr)
        misses = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("miss:")]
        caught = result.returncode != 0 and any(expected in line for line in misses)
        print("%s %s: %s" % ("caught" if caught else "MISSED", label, misses[0] if misses else result.stdout.strip()[-200:]))
        missed += not caught
    if missed:
        print("SPARE FAULTS FAIL: %d of %d bad inputs passed the check" % (missed, len(faults)))
        return 1
    print("SPARE FAULTS PASS: the check failed on all %d bad inputs" % len(faults))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# usage: scripts/vcd_bisect.py DUMP WORK [CHUNKS]
#
# Finds the value lines of a dump's first value block that stop the timer's read_vcd. Each round
# writes one dump for each chunk of the lines still suspect (the whole header, the first time step and
# that chunk's lines), reads them all in one session of scripts/vcd_read.tcl, and keeps the chunks
# that fail. A dump of the header and time step alone is read first and must pass. It ends when the suspects are single lines, and prints each with its variable's scope,
# name, width and value. It fails if the header alone fails, if the whole block reads, if no chunk fails where the whole did, or
# if a session prints no verdict for a dump.
import os
import subprocess
import sys


def fail(message):
    sys.exit(f"VCD BISECT FAIL: {message}")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: scripts/vcd_bisect.py DUMP WORK [CHUNKS]")
    dump, work = sys.argv[1], sys.argv[2]
    chunks = int(sys.argv[3]) if len(sys.argv) == 4 else 48
    header, block, time = [], [], None
    variables = {}
    stack = []
    with open(dump) as vcd:
        for line in vcd:
            header.append(line)
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"]:
                variables.setdefault(words[3], []).append(("/".join(stack), " ".join(words[4:-1]), words[1], words[2]))
            elif words[:1] == ["$enddefinitions"]:
                break
        for line in vcd:
            if line.startswith("#"):
                if time is not None:
                    break
                time = line
            elif time is not None and line.strip():
                block.append(line)
    if time is None or not block:
        fail(f"{dump} has no first value block")
    print(f"vcd bisect: {len(header)} header lines, first time step {time.strip()}, {len(block)} value lines")

    folder = os.path.join(work, "bisect")
    os.makedirs(folder, exist_ok=True)
    round_number = 0

    def read(groups):
        nonlocal round_number
        round_number += 1
        paths = []
        for index, group in enumerate(groups):
            path = os.path.join(folder, f"r{round_number}_{index}.vcd")
            with open(path, "w") as out:
                out.writelines(header)
                out.write(time)
                out.writelines(block[i] for i in group)
            paths.append(path)
        listing = os.path.join(folder, f"r{round_number}.list")
        with open(listing, "w") as out:
            out.write("\n".join(paths) + "\n")
        environment = dict(os.environ, VCD_READ_WORK=work, VCD_READ_LIST=listing)
        result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/vcd_read.tcl"], env=environment,
                                capture_output=True, text=True, timeout=3600)
        verdicts = {}
        for line in result.stdout.splitlines():
            words = line.split(" ", 3)
            if words[0] == "vcd_read" and len(words) >= 3:
                verdicts[words[2]] = (words[1], words[3] if len(words) > 3 else "")
        missing = [path for path in paths if path not in verdicts]
        if missing:
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            fail(f"round {round_number}: no verdict for {len(missing)} dumps")
        failed = [(group, verdicts[path][1]) for group, path in zip(groups, paths) if verdicts[path][0] == "fail"]
        print(f"vcd bisect: round {round_number}, {len(groups)} dumps, {len(failed)} fail")
        for path in paths:
            os.remove(path)
        return failed

    # the control: the header and the first time step without values must read
    control, whole = None, None
    results = read([[], list(range(len(block)))])
    for group, message in results:
        if not group:
            control = message
        else:
            whole = message
    if control is not None:
        fail(f"the header and first time step alone fail with '{control}', so the session cannot judge a value line")
    if whole is None:
        fail("the whole first value block reads, so it holds no failing line")
    print(f"vcd bisect: the header alone reads; the whole block fails with '{whole}'")
    suspects = [list(range(len(block)))]
    while any(len(group) > 1 for group in suspects):
        groups = []
        for group in suspects:
            if len(group) == 1:
                groups.append(group)
                continue
            size = max(1, -(-len(group) // max(2, chunks // len(suspects))))
            groups.extend(group[i:i + size] for i in range(0, len(group), size))
        failed = read(groups)
        if not failed:
            fail("no chunk fails alone where their union did, so the failure needs lines together")
        suspects = [group for group, _ in failed]
        if len(suspects) > chunks:
            suspects = suspects[:chunks]
            print(f"vcd bisect: more than {chunks} failing chunks, the first {chunks} are followed")
    for group, message in failed:
        line = block[group[0]].rstrip("\n")
        code = line[1:] if line[0] in "01xzXZ" else line.split()[1]
        for scope, name, kind, width in variables.get(code, [("?", "?", "?", "?")]):
            print(f"vcd bisect: failing line {group[0] + 1} of the block: '{line}' is {kind} {width} {scope}/{name}"
                  f" ({len(line.split()[0]) - 1 if line[0] in 'bBrR' else 1} value characters): {message}")


if __name__ == "__main__":
    main()

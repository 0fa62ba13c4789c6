"""Usage: view_compare.py CHECK_DIR [--rst FILE]

Compares the port slack of the chip-level sessions in CHECK_DIR/LEVEL with the flat run's in
CHECK_DIR/LEVEL/flat, for every level, mode, corner, port group, port and check, and prints the groups. Fails where a view reads better than the
flat run, where it lacks a check that the flat run has, or where a file or line is missing.
"""

import os
import sys

LEVELS = ("drnea_tile", "drnea")
RUNS = (("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff"))

# ps by which a view may read better than the flat run
ALLOWANCE_PS = 0.0


def read_slack(path):
    """Group lines as {(group, check): (slack, memory)} and port lines as {(port, check): slack}."""
    if not os.path.exists(path):
        raise SystemExit(f"view compare: no {path}")
    groups, ports = {}, {}
    section = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("# group"):
            section = "group"
            continue
        if line.startswith("# port"):
            section = "port"
            continue
        if not line.strip():
            continue
        words = line.split()
        width = 4 if section == "group" else 3
        if section is None or len(words) != width or words[1] not in ("setup", "hold"):
            raise SystemExit(f"view compare: {path}:{number}: unread line: {line.strip()}")
        slack = None if words[2] == "none" else float(words[2])
        if section == "group":
            groups[(words[0], words[1])] = (slack, words[3])
        else:
            ports[(words[0], words[1])] = slack
    if not groups or not ports:
        raise SystemExit(f"view compare: {path} lacks its groups or its ports")
    return groups, ports


def main():
    args = sys.argv[1:]
    rst = None
    if "--rst" in args:
        rst = args[args.index("--rst") + 1]
        del args[args.index("--rst"):args.index("--rst") + 2]
    if len(args) != 1:
        raise SystemExit(__doc__)
    check_dir = args[0]
    print(f"view compare: reads the port slack in {check_dir}/LEVEL, flat (in flat/) and from the views, "
          f"for {' and '.join(LEVELS)}")

    table = []
    failures = []
    compared = 0
    for level in LEVELS:
        for mode, corner in RUNS:
            flat, flat_ports = read_slack(f"{check_dir}/{level}/flat/{mode}_{corner}_ports.txt")
            view, view_ports = read_slack(f"{check_dir}/{level}/{mode}_{corner}_ports.txt")
            if set(flat_ports) != set(view_ports):
                failures.append(f"{level} {mode} {corner}: ports differ: {sorted(set(flat_ports) ^ set(view_ports))[:10]}")
                continue
            for (port, check), flat_slack in sorted(flat_ports.items()):
                view_slack = view_ports[(port, check)]
                where = f"{level} {mode} {corner} port {port} {check}"
                if flat_slack is not None and view_slack is None:
                    failures.append(f"{where}: the view has no check, the flat run {flat_slack:.1f} ps")
                elif flat_slack is not None and view_slack - flat_slack > ALLOWANCE_PS:
                    failures.append(f"{where}: the view is {view_slack - flat_slack:.1f} ps optimistic")
                compared += 1
            if set(flat) != set(view):
                failures.append(f"{level} {mode} {corner}: groups differ: {sorted(set(flat) ^ set(view))}")
                continue
            for key in flat:
                group, check = key
                flat_slack, memory = flat[key]
                view_slack = view[key][0]
                where = f"{level} {mode} {corner} {group} {check}"
                if flat_slack is None and view_slack is None:
                    table.append((level, mode, corner, group, check, "none", "none", "", memory))
                    continue
                if view_slack is None:
                    failures.append(f"{where}: the view has no check, the flat run {flat_slack:.1f} ps")
                    table.append((level, mode, corner, group, check, f"{flat_slack:.1f}", "none", "", memory))
                    continue
                if flat_slack is None:
                    table.append((level, mode, corner, group, check, "none", f"{view_slack:.1f}", "view only", memory))
                    continue
                difference = view_slack - flat_slack
                if difference > ALLOWANCE_PS:
                    failures.append(f"{where}: the view is {difference:.1f} ps optimistic")
                table.append((level, mode, corner, group, check, f"{flat_slack:.1f}", f"{view_slack:.1f}",
                              f"{difference:+.1f}", memory))

    header = ("level", "mode", "corner", "group", "check", "flat", "view", "view - flat", "memory")
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    if rst:
        with open(rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [header] + table:
                handle.write("   * - " + "\n     - ".join(str(cell) for cell in row) + "\n")

    if failures:
        print("\n".join(["", "view check FAILED:"] + failures))
        sys.exit(1)
    print(f"\nview check passed: {len(table)} group checks and {compared} port checks, none better in the view than in the flat run")


if __name__ == "__main__":
    main()

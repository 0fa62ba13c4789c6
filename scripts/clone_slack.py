#!/usr/bin/env python3
# usage: scripts/clone_slack.py --run NAME=CHECKOUT [--run ...] [--table runs/r04_clones.tsv] [--threads N]
#
# Writes the generated columns of the clone table: the placed slack of the registers that each copy
# replaced, measured on a placement of the RTL without the copy. CHECKOUT is a checkout of that RTL,
# placed there with its own flow (make place-top), and NAME is the run's name in the table.
import argparse
import os
import re
import sys

import lane_report

TABLE = "runs/r04_clones.tsv"
GENERATED = ("original_bits", "slack_out_ps", "slack_in_ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=CHECKOUT")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    runs = dict(entry.split("=", 1) for entry in args.run)
    table = os.path.abspath(args.table)
    header, rows = lane_report.read_clone_table(table)

    home = os.getcwd()
    for name, checkout in runs.items():
        selected = [row for row in rows if row["run"] == name]
        if not selected:
            raise lane_report.CheckError(f"no row of {args.table} names the run '{name}'")
        os.chdir(checkout)
        try:
            registers = []
            for line in open("build/drnea/synth_registers.tsv"):
                fields = line.rstrip("\n").split("\t")
                if not line.startswith("#") and len(fields) >= 3:
                    registers.append(fields[2])
            names = set()
            for row in selected:
                row["matched"] = [register for register in registers if re.search(row["original"], register)]
                if not row["matched"]:
                    raise lane_report.CheckError(f"'{row['original']}' matches no register of {checkout}")
                names.update(row["matched"])
            settings = lane_report.flow_settings("drnea")
            session = argparse.Namespace(out=os.path.join(checkout, "build/drnea/clone_slack"), threads=args.threads,
                                         period=None, timeout=args.timeout)
            _, placed = lane_report.parse_paths(
                lane_report.run_session("drnea", "placed", settings, session, sorted(names), folder="build/drnea"),
                strict=False)
        finally:
            os.chdir(home)
        for row in selected:
            into = [placed[register][0] for register in row["matched"] if placed.get(register, (None,))[0] is not None]
            out = [placed[register][1] for register in row["matched"] if placed.get(register, (None, None))[1] is not None]
            if not out:
                raise lane_report.CheckError(f"no placed slack out of '{row['original']}' in run {name}")
            row["original_bits"] = str(len(row["matched"]))
            row["slack_out_ps"] = "%.1f" % min(out)
            row["slack_in_ps"] = "%.1f" % min(into) if into else "none"
            print(f"{row['group']}: {row['original_bits']} bits of '{row['original']}', slack out {row['slack_out_ps']} ps, "
                  f"in {row['slack_in_ps']} ps ({name})")

    lines = [line for line in open(table) if line.startswith("#")]
    with open(table, "w") as handle:
        handle.writelines(lines)
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in header) + "\n")


if __name__ == "__main__":
    try:
        main()
    except lane_report.CheckError as error:
        print(f"clone slack: {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import trees  # noqa: E402
import ucode  # noqa: E402

LIMIT = 1200


def table_inputs():
    out = trees.named_inputs()
    out["fan6x2"] = trees.make_input("fan6x2")
    out["nest12"] = trees.make_input("nest12")
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    ap.add_argument("--steps", action="store_true")
    ap.add_argument("--unmasked-pops", action="store_true")
    ap.add_argument("--scheme", choices=("steps", "overlap"), default="overlap")
    args = ap.parse_args()
    dm.ucode.MASKED_POPS = not args.unmasked_pops
    ucode.SCHEME = args.scheme
    cases = table_inputs()
    head = "%-16s %5s %5s" % ("tree", "links", "cols")
    for lanes in args.lanes:
        head += " %8s %8s" % ("pass/%d" % lanes, "intv/%d" % lanes)
    print(head)
    over = []
    for name, inp in cases.items():
        line = "%-16s %5d %5d" % (name, inp.links, inp.ncols)
        for lanes in args.lanes:
            first, second, interval = dm.back_to_back(inp, lanes)
            if first.errors or (second and second.errors):
                print("%s: model errors at %d lanes" % (name, lanes))
                return 1
            line += " %8d %8d" % (first.cycles, interval)
            if inp.links <= 12 and interval > LIMIT:
                over.append((name, lanes, interval))
        print(line)
        if args.steps:
            # step totals of the last lane count in the list
            counts = {}
            for s in first.steps:
                counts[s["kind"]] = counts.get(s["kind"], 0) + s["length"]
            print("    " + "  ".join("%s %d" % kv for kv in counts.items()))
    for name, lanes, interval in over:
        print("over the %d-cycle limit: %s at %d lanes, %d cycles" % (LIMIT, name, lanes, interval))
    return 0


if __name__ == "__main__":
    sys.exit(main())

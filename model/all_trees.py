#!/usr/bin/env python3
import argparse
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import slowest_tree  # noqa: E402
import trees  # noqa: E402
import ucode  # noqa: E402

LIMIT = 1200


def main():
    # Every accepted tree of the given size, all joints revolute, by its summed step lengths. No step of
    # a prismatic link is longer than the same step of a revolute one, so the maximum holds for every
    # mix of joints. Twelve links take about 50 minutes.
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, default=5)
    ap.add_argument("--links", type=int, default=12)
    ap.add_argument("--scheme", choices=("steps", "overlap"), default="overlap")
    args = ap.parse_args()
    ucode.SCHEME = args.scheme
    tables = dm.load_tables(args.lanes)
    n = args.links

    for name, length in tables["tile"].items():
        if name.endswith("_PRI") and length["length"] > tables["tile"][name[:-4] + "_REV"]["length"]:
            print("all trees: %s is longer than its revolute template" % name)
            return 2
    if tables["state"]["FWD_PRI"]["length"] > tables["state"]["FWD_REV"]["length"] or \
            tables["state"]["BWD_PRI"]["length"] > tables["state"]["BWD_REV"]["length"]:
        print("all trees: a prismatic state template is longer than its revolute one")
        return 2

    types = [0] * n
    best = [0, None]
    counts = {"candidates": 0, "accepted": 0}
    start = time.time()

    def extend(parents, children, owed):
        i = len(parents)
        if i == n:
            counts["candidates"] += 1
            cycles = slowest_tree.pass_cycles(parents, types, tables)
            if cycles is not None:
                counts["accepted"] += 1
                if cycles > best[0]:
                    best[:] = [cycles, list(parents)]
            return
        for p in [trees.BASE] + list(range(i)):
            # a link whose only child is not the link after it still owes a second child
            change = 0
            if p != trees.BASE:
                if children[p] == 0 and p != i - 1:
                    change = 1
                elif children[p] == 1 and p in owed:
                    change = -1
            if len(owed) + change > n - i - 1:
                continue
            parents.append(p)
            if p != trees.BASE:
                children[p] += 1
            now_owed = owed | {p} if change == 1 else (owed - {p} if change == -1 else owed)
            extend(parents, children, now_owed)
            if p != trees.BASE:
                children[p] -= 1
            parents.pop()

    extend([trees.BASE], [0] * n, frozenset())
    print("%d-link trees: %d candidates, %d accepted, slowest %d cycles (%s steps, %d lanes), parents %s, %.0f s"
          % (n, counts["candidates"], counts["accepted"], best[0], args.scheme, args.lanes, best[1],
             time.time() - start))
    if n <= 12 and best[0] > LIMIT:
        print("over the %d-cycle limit" % LIMIT)
        return 1
    print("within the %d-cycle limit" % LIMIT)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import trees  # noqa: E402
import ucode  # noqa: E402

LIMIT = 1200


def pass_cycles(parents, types, tables):
    # the machine's step lengths, summed without playing the steps
    n = len(parents)
    top = dm.analyze(dm.PassInput(n, 0, 1, parents, types, [0] * 9 * n))
    if top.reason:
        return None
    total = dm.TAKE_CYCLES + 2 * n + dm.CE_WAIT + dm.PASS_START_CYCLES + dm.DRAIN
    for step in dm.step_list(top):
        if step["kind"] == "LOAD":
            total += dm.LOAD_CYCLES
        else:
            total += max(tables["tile"][step["tile"]]["length"], tables["state"][step["state"]]["length"])
    return total


def grow(rng, links, types, tables):
    parents = [trees.BASE]
    for i in range(1, links):
        choices = [trees.BASE, i - 1, i - 1] + list(range(i))
        rng.shuffle(choices)
        for parent in choices:
            if pass_cycles(parents + [parent] + [trees.BASE] * (links - i - 1), types, tables) is not None:
                parents.append(parent)
                break
        else:
            parents.append(trees.BASE)
    return parents


def climb(rng, parents, types, tables, moves, mixed):
    # a move changes one parent or, with mixed joints, one joint type
    best = pass_cycles(parents, types, tables)
    for _ in range(moves):
        trial, trial_types = list(parents), list(types)
        if mixed and rng.random() < 0.3:
            j = rng.randrange(len(trial_types))
            trial_types[j] ^= 1
        else:
            i = rng.randrange(1, len(trial))
            trial[i] = rng.choice([trees.BASE] + list(range(i)))
        cycles = pass_cycles(trial, trial_types, tables)
        if cycles is not None and cycles >= best:
            parents, types, best = trial, trial_types, cycles
    return parents, types, best


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, default=5)
    ap.add_argument("--links", type=int, default=12)
    ap.add_argument("--starts", type=int, default=400)
    ap.add_argument("--moves", type=int, default=1500)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--scheme", choices=("steps", "overlap"), default="overlap")
    ap.add_argument("--revolute-only", action="store_true")
    args = ap.parse_args()
    ucode.SCHEME = args.scheme
    tables = dm.load_tables(args.lanes)
    mixed = not args.revolute_only
    rng = random.Random(args.seed)

    # the fast sum must equal the machine on the named trees
    for name in ("chain12", "star12", "quad_legs12", "branch2_nested", "fan6x2", "nest12"):
        parents, jtypes = trees.TREES[name]
        fast = pass_cycles(parents, jtypes, tables)
        played = dm.Machine(args.lanes).run(trees.make_input(name)).cycles
        if fast != played:
            print("%s: summed %s cycles, played %d" % (name, fast, played))
            return 2

    found = []
    revolute = [0] * args.links
    if args.links == 12:
        for name in ("fan6x2", "nest12"):
            found.append(climb(rng, list(trees.TREES[name][0]), list(trees.TREES[name][1]), tables, args.moves, mixed))
    for _ in range(args.starts):
        types = [rng.randrange(2) for _ in range(args.links)] if mixed else list(revolute)
        parents = grow(rng, args.links, types, tables)
        found.append(climb(rng, parents, types, tables, args.moves, mixed))
    parents, types, cycles = max(found, key=lambda x: x[2])

    inp = dm.PassInput(args.links, 0, min(12, args.links), parents, types, trees.make_words(parents, types, 7))
    played = dm.Machine(args.lanes).run(inp)
    if played.errors or played.cycles != cycles:
        print("slowest tree: the machine gives %d cycles and %d errors" % (played.cycles, len(played.errors)))
        return 2
    steps = {}
    for step in played.steps:
        steps[step["tile"]] = steps.get(step["tile"], 0) + 1
    print("slowest %d-link tree found (%s steps): %d cycles at %d lanes, parents %s, joint types %s"
          % (args.links, args.scheme, cycles, args.lanes, parents, types))
    print("steps: " + ", ".join("%s %d" % kv for kv in sorted(steps.items())))
    print("%s the %d-cycle limit" % ("over" if cycles > LIMIT else "within", LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())

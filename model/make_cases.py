#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import trees  # noqa: E402

ENTRIES = 512
ENTRY_LINKS = 26
ENTRY_BEATS_MAX = ENTRIES
IDENTITY = [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]


def link_words(rotation, position, mass, moment, inertia, qd, qdd):
    values = [rotation[i][j] for i in range(3) for j in range(3)] + list(position) + [mass] + list(moment)
    values += list(inertia) + [qd, qdd]
    return dm.record_to_words([trees.q16(x) for x in values])


def tile_saturate_input():
    # Two coaxial links of 100 kg spin at 0.5 rad/s with their centres of mass 1 m out along x, without gravity.
    # The centrifugal force (-25 each) stays in range in the state, while its qd derivative (-100 each) sums
    # to -200 in the last product of tile 0's parent sum, so only that tile write-back clamps.
    words = link_words(IDENTITY, [0, 0, 0], 100.0, [100.0, 0, 0], [1.0, 1.0, 1.0, 0, 0, 0], 0.5, 0.0)
    words += link_words(IDENTITY, [0, 0, 0], 100.0, [100.0, 0, 0], [1.0, 1.0, 1.0, 0, 0, 0], 0.0, 0.0)
    return dm.PassInput(2, 0, 2, [trees.BASE, 0], [0, 0], words)


def tile_wide_input():
    # Link 1 sits 90 m out on the diagonal and its dqd derivative of force (105) lies on the same diagonal.
    # The two lever products of dtau_0/dqd_1 (9450 each) take the tile's accumulator past 2^13 before they
    # cancel, which reaches the accumulator bits that in-range sums leave as sign copies.
    words = link_words(IDENTITY, [0, 0, 0], 2.0, [0, 0, 0.1], [0.05, 0.05, 0.02, 0, 0, 0], 0.0, 0.0)
    words += link_words(IDENTITY, [90.0, 90.0, 0], 50.0, [35.0, 35.0, 0], [4.0, 5.0, 6.0, 0.5, 0.2, 0.1], 1.5, 0.5)
    return dm.PassInput(2, 1, 1, [trees.BASE, 0], [0, 0], words, base_acc=(0, 0, trees.q16(trees.GRAVITY)))


def single_link_input():
    # one revolute link on the base under gravity, the shortest accepted pass
    words = trees.make_words([trees.BASE], [0], 11)
    return dm.PassInput(1, 0, 1, [trees.BASE], [0], words, base_acc=(0, 0, trees.q16(trees.GRAVITY)))


def cases():
    out = []

    def add(name, inp, covers, interval=True):
        inp.tag = 0x1000 + len(out)
        out.append((name, inp, covers, interval))

    named = trees.named_inputs()
    add("chain12", named["chain12"], "12-link revolute chain, every column, one FORM; back-to-back interval")
    add("star12", named["star12"], "link 0 with eleven leaf children, leaf loads in BWD, one BWDL; back-to-back interval")
    add("quad_legs12", named["quad_legs12"], "fixed-base quadruped numbered leg by leg, base parents in BWD; back-to-back interval")
    add("branch2_nested", named["branch2_nested"],
        "two nested branch links in both branch slots, FWDS, FWDR and BWDL, prismatic joints; back-to-back interval")
    add("robot18_a", named["robot18_a"],
        "18-joint floating-base-like tree, columns 0 to 11, three prismatic joints")
    add("robot18_b", named["robot18_b"], "same tree, columns 12 to 17 (six tiles stopped)")
    add("chain24", named["chain24"], "24-link chain with prismatic joints, columns 6 to 17, largest message")
    for seed in range(6):
        inp = trees.random_input(seed)
        add("rand_%02d" % seed, inp, "random accepted tree of %d links, columns %d to %d, mixed joints"
            % (inp.links, inp.col0, inp.col0 + inp.ncols - 1))
    add("sat_intermediate", trees.sat_input(),
        "the state's f and a tile's df clamp in a base leaf, no output clamps, header shows saturation")
    add("sat_wide", trees.sat_input(before=7, after=4),
        "heavy base leaf at link 7, so tile 7 saturates; run before robot18_b, whose header must stay clean")
    add("fan6x2", trees.make_input("fan6x2"), "six two-link legs on link 0, five FWDR steps")
    refuse = trees.make_input("chain12", 6, 6)
    refuse.ncols = 8
    add("refuse_counts", refuse, "first column plus column count exceeds the link count, reason 2", False)
    add("refuse_order", trees.make_input("quad_joints12"), "quadruped numbered joint by joint, reason 3", False)
    add("refuse_open", trees.make_input("open3"), "three branch links open at link 2, reason 4", False)
    invalid = trees.make_input("chain12")
    invalid.table_valid = False
    add("refuse_table", invalid, "TABLE_VALID bit clear (the testbench leaves it clear), reason 1", False)
    add("tile_saturate_only", tile_saturate_input(),
        "two coaxial spinning links whose parent sum of d f/d qd clamps in tile 0 while no state value clamps, "
        "so only the tile reports saturation")
    add("tile_accumulate_wide", tile_wide_input(),
        "a 90 m lever on the diagonal takes tile 0's accumulator to 9450, beyond 2^13, before the sum cancels to 0, "
        "and the state clamps")
    add("sat_first", trees.sat_first_input(),
        "heavy base leaf as link 0, so that the state's f clamps in the pass's first step; run right after chain12")
    add("nest12", trees.make_input("nest12"),
        "five branch links nested in pairs, six restores, five saves and five BWDL steps, slowest 12-link tree found")
    add("chain1", single_link_input(),
        "one revolute link on the base, the shortest pass, run after every reset of the sweeps; only dtau/dq is nonzero")
    return out


def entry0(inp, res, interval):
    word = inp.links & 0xFF
    word |= (inp.col0 & 0xFF) << 8
    word |= (inp.ncols & 0xFF) << 16
    word |= (res.reason & 0xFF) << 24
    word |= (len(res.beats) & 0xFFFF) << 32
    word |= (inp.tag & 0xFFFF) << 48
    word |= (min(res.cycles, 0xFFFF) & 0xFFFF) << 64
    word |= (min(interval, 0xFFFF) & 0xFFFF) << 80
    return word


def image(inp, res, interval):
    mem = [0] * ENTRIES
    mem[0] = entry0(inp, res, interval)
    mem[1] = sum((x & 0xFFFFFF) << (24 * k) for k, x in enumerate(inp.base_acc))
    for i in range(dm.MAX_LINKS):
        if i < inp.links:
            mem[2 + i] = (inp.parents[i] & 31) | ((inp.types[i] & 1) << 8)
    for w, word in enumerate(inp.link_words[:9 * inp.links]):
        mem[ENTRY_LINKS + w] = word
    base = ENTRY_LINKS + 9 * inp.links
    if base + len(res.beats) > ENTRIES:
        raise ValueError("case does not fit in %d entries" % ENTRIES)
    for k, beat in enumerate(res.beats):
        mem[base + k] = beat & ~(1 << 120) if k == 0 else beat
    return mem


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    ap.add_argument("--lanes", type=int, default=5)
    args = ap.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rows = []
    bad = 0
    for name, inp, covers, want_interval in cases():
        if want_interval:
            res, second, interval = dm.back_to_back(inp, args.lanes)
            if second is not None and second.beats != res.beats:
                print("%s: the second pass differs from the first" % name)
                bad += 1
        else:
            res = dm.Machine(args.lanes).run(inp)
            interval = 0
        if res.errors:
            print("%s: model errors:\n  %s" % (name, "\n  ".join(res.errors[:10])))
            bad += 1
        mem = image(inp, res, interval)
        with open(os.path.join(args.out, name + ".hex"), "w") as fh:
            for word in mem:
                fh.write("%032x\n" % word)
        rows.append((name, inp, res, interval, covers))
        print("%-16s links %2d cols %2d-%-2d reason %d sat %d ovf %d beats %3d cycles %5d interval %5d" %
              (name, inp.links, inp.col0, inp.col0 + inp.ncols - 1, res.reason, res.sat, res.ovf,
               len(res.beats), res.cycles, interval))
    write_readme(args.out, rows, args.lanes)
    return 1 if bad else 0


def write_readme(out, rows, lanes):
    lines = ["Test cases", "==========", "",
             "Each ``NAME.hex`` file holds one pass for the testbench, 512 entries of 128 bits for ``$readmemh``. "
             "The files are generated by ``model/make_cases.py`` from the reference model and must not be edited.", "",
             "Layout", "------", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Entry", "     - Bits", "     - Contents",
             "   * - 0", "     - 7:0, 15:8, 23:16", "     - link count, first column, column count",
             "   * -", "     - 31:24", "     - expected refusal reason, 0 for an accepted pass",
             "   * -", "     - 47:32", "     - number of expected output beats",
             "   * -", "     - 63:48", "     - tag",
             "   * -", "     - 79:64", "     - pass cycles of the model (%d lanes), from taking the pass to handing it to the output stream" % lanes,
             "   * -", "     - 95:80", "     - model interval between result headers when the pass runs back to back with itself, 0 if not computed",
             "   * - 1", "     - 23:0, 47:24, 71:48", "     - ``BASE_ACC_X``, ``_Y``, ``_Z`` (Q8.16)",
             "   * - 2 to 25", "     - 4:0, 8", "     - joint i: parent (31 for the base), joint type; 0 for unused links",
             "   * - 26 to 26 + 9n - 1", "     - 63:0", "     - link memory words of the context",
             "   * - 26 + 9n onwards", "     - 127:0", "     - expected output beats, header first, context bit 120 as 0",
             "", "Entries after the last beat are 0. A case whose expected reason is 1 is run with its ``TABLE_VALID`` bit left clear.", "",
             "Cases", "-----", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Case", "     - Links", "     - Columns", "     - Reason", "     - Sat", "     - Cycles", "     - Interval", "     - Covers"]
    for name, inp, res, interval, covers in rows:
        cols = "%d to %d" % (inp.col0, inp.col0 + inp.ncols - 1)
        lines += ["   * - ``%s``" % name, "     - %d" % inp.links, "     - %s" % cols, "     - %d" % res.reason,
                  "     - %d" % (1 if res.sat else 0), "     - %d" % res.cycles, "     - %d" % interval, "     - %s" % covers]
    lines += ["", "Pairs that are run back to back:", "",
              "- ``chain12``, ``star12``, ``quad_legs12``, ``branch2_nested``, ``nest12`` and ``fan6x2`` in turn, twice, "
              "in the workload run, whose longest interval between result headers is the figure ``pass_cycles`` (the "
              "Interval column is each case followed by itself);",
              "- ``sat_wide`` followed by ``robot18_b`` (six columns), so that the stopped tile 7 keeps its saturation "
              "bit and the second header still shows none;",
              "- ``chain12`` followed by ``sat_intermediate``, so that the first header shows no saturation and the "
              "second does;",
              "- ``chain12``, ``sat_first`` and ``chain12``, so that saturation in the first step of a pass queued behind "
              "another is charged to that pass alone.", "",
              "The saturate run also sends ``robot18_b``, ``tile_saturate_only``, ``tile_accumulate_wide`` and "
              "``chain12`` back to back, so that a tile's saturation alone must set the header and must leak into no "
              "later pass.", "",
              "The random trees use fixed seeds, so the files are reproduced exactly by running the generator again.", ""]
    with open(os.path.join(out, "README.rst"), "w") as fh:
        fh.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())

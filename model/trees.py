import math
import random

import drnea_model as dm

BASE = 31
GRAVITY = 9.81

# parents and joint types (0 revolute, 1 prismatic) of the named trees
TREES = {
    "chain12": ([BASE] + list(range(11)), [0] * 12),
    "star12": ([BASE] + [0] * 11, [0] * 12),
    "quad_legs12": ([BASE, 0, 1, BASE, 3, 4, BASE, 6, 7, BASE, 9, 10], [0] * 12),
    "branch2_nested": ([BASE, 0, 1, 2, 3, 3, 1, 6, 7, 1], [0, 0, 1, 0, 0, 0, 0, 1, 0, 0]),
    "robot18": ([BASE, 0, 1, 2, 3, 4, 5, 6, 7, 5, 9, 10, 5, 12, 13, 5, 15, 16], [1, 1, 1] + [0] * 15),
    "chain24": ([BASE] + list(range(23)), [0, 0, 1] * 8),
    "quad_joints12": ([BASE] * 4 + [0, 1, 2, 3] + [4, 5, 6, 7], [0] * 12),
    "open3": ([BASE, 0, 1, 2, 2, 1, 0, 6, 7, 6, 0], [0] * 11),
    "fan6x2": ([BASE, 0, 1, 0, 3, 0, 5, 0, 7, 0, 9, 0], [0] * 12),
    "nest12": ([BASE, 0, BASE, 0, 1, 4, 1, 4, 7, 8, 7, 8], [0] * 12),
}

# link size of each tree, chosen so that no value leaves the Q8.16 range in normal use
SCALE = {"chain24": 0.5}


def rot_x(a):
    c, s = math.cos(a), math.sin(a)
    return [[1, 0, 0], [0, c, s], [0, -s, c]]


def rot_y(a):
    c, s = math.cos(a), math.sin(a)
    return [[c, 0, -s], [0, 1, 0], [s, 0, c]]


def rot_z(a):
    c, s = math.cos(a), math.sin(a)
    return [[c, s, 0], [-s, c, 0], [0, 0, 1]]


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def transpose(a):
    return [[a[j][i] for j in range(3)] for i in range(3)]


def q16(x):
    v = int(round(x * 65536))
    return max(dm.Q_MIN, min(dm.Q_MAX, v))


def link_values(rng, jtype, scale=1.0, fixed_axis=None):
    # E and p from a tree transform and the joint position, inertia about the link origin
    if fixed_axis is None:
        et = matmul(rot_x(rng.uniform(-math.pi, math.pi)), rot_y(rng.uniform(-math.pi, math.pi)))
    else:
        et = fixed_axis
    pt = [rng.uniform(-0.12, 0.12) * scale for _ in range(3)]
    if jtype == 0:
        q = rng.uniform(-math.pi, math.pi)
        e = matmul(rot_z(q), et)
        p = pt
    else:
        q = rng.uniform(-0.05, 0.05) * scale
        e = et
        p = [pt[k] + q * et[2][k] for k in range(3)]
    m = rng.uniform(0.2, 0.8) * scale
    c = [rng.uniform(-0.06, 0.06) * scale for _ in range(3)]
    r = matmul(rot_x(rng.uniform(-math.pi, math.pi)), rot_z(rng.uniform(-math.pi, math.pi)))
    d = [rng.uniform(0.0005, 0.004) * scale ** 3 for _ in range(3)]
    ic = [[sum(r[k][i] * d[k] * r[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    cc = sum(x * x for x in c)
    io = [[ic[i][j] + m * ((cc if i == j else 0.0) - c[i] * c[j]) for j in range(3)] for i in range(3)]
    h = [m * x for x in c]
    qd = rng.uniform(-1.5, 1.5)
    qdd = rng.uniform(-2.0, 2.0)
    vals = [e[i][j] for i in range(3) for j in range(3)] + p + [m] + h
    vals += [io[0][0], io[1][1], io[2][2], io[0][1], io[0][2], io[1][2], qd, qdd]
    return [q16(x) for x in vals]


PRISMATIC_AXES = [transpose([[0, 0, 1], [0, 1, 0], [-1, 0, 0]]), [[1, 0, 0], [0, 0, 1], [0, -1, 0]],
                  [[1, 0, 0], [0, 1, 0], [0, 0, 1]]]


def make_words(parents, types, seed, scale=1.0, floating=False):
    rng = random.Random(seed)
    words = []
    for i, t in enumerate(types):
        axis = PRISMATIC_AXES[i] if floating and i < 3 else None
        words += dm.record_to_words(link_values(rng, t, scale, axis))
    return words


def make_input(name, col0=0, ncols=None, seed=None, tag=0, ctx=0):
    base_name = name.split("_")[0] if name.startswith("robot18") else name
    parents, types = TREES[base_name]
    n = len(parents)
    if ncols is None:
        ncols = min(12, n - col0)
    words = make_words(parents, types, seed if seed is not None else sum(map(ord, base_name)),
                       SCALE.get(base_name, 1.0), floating=base_name == "robot18")
    return dm.PassInput(n, col0, ncols, parents, types, words, base_acc=(0, 0, q16(GRAVITY)), tag=tag, ctx=ctx)


def random_tree(rng, n, prismatic=0.25):
    # parents drawn one link at a time, each draw kept only if the tree so far is accepted
    parents = [BASE]
    types = [1 if rng.random() < prismatic else 0]
    for i in range(1, n):
        cands = [BASE] + [i - 1] * 4 + list(range(i - 1))
        rng.shuffle(cands)
        for p in cands:
            trial = parents + [p]
            probe = dm.PassInput(i + 1, 0, 1, trial, types + [0], [0] * 9 * (i + 1))
            if dm.analyze(probe).reason == 0:
                parents = trial
                break
        types.append(1 if rng.random() < prismatic else 0)
    return parents, types


def random_input(seed, tag=0):
    rng = random.Random(1000 + seed)
    n = rng.randint(3, 24)
    parents, types = random_tree(rng, n)
    ncols = rng.randint(1, min(12, n))
    col0 = rng.randint(0, n - ncols)
    scale = 1.0 if n <= 12 else 0.6
    words = make_words(parents, types, 2000 + seed, scale)
    return dm.PassInput(n, col0, ncols, parents, types, words, base_acc=(0, 0, q16(GRAVITY)), tag=tag)


def named_inputs():
    out = {
        "chain12": make_input("chain12"),
        "star12": make_input("star12"),
        "quad_legs12": make_input("quad_legs12"),
        "branch2_nested": make_input("branch2_nested"),
        "robot18_a": make_input("robot18", 0, 12),
        "robot18_b": make_input("robot18", 12, 6),
        "chain24": make_input("chain24", 6, 12),
    }
    return out


HEAVY_LEAF = [0.05, -0.03, 0.02, 20.0, 0.0, 0.0, 0.0, 0.4, 0.5, 0.3, 0.0, 0.0, 0.0, 0.5, 0.2]


def sat_input(tag=0, before=4, after=0):
    # a heavy leaf on the base whose df (q column) and nominal f clamp in their linear part,
    # which reaches no output because the parent sum of a base link is never formed
    parents = [BASE] + list(range(before - 1)) + [BASE]
    if after:
        parents += [BASE] + list(range(before + 1, before + after))
    n = len(parents)
    types = [0] * n
    words = make_words(parents[:before], types[:before], 77)
    heavy = [rot_x(math.pi / 2)[i][j] for i in range(3) for j in range(3)] + HEAVY_LEAF
    words += dm.record_to_words([q16(x) for x in heavy])
    if after:
        rest = [BASE] + list(range(after - 1))
        words += make_words(rest, [0] * after, 78)
    return dm.PassInput(n, 0, min(n, 12), parents, types, words, base_acc=(0, 0, q16(GRAVITY)), tag=tag)


def sat_first_input(tag=0):
    # the heavy base leaf is link 0, so that its nominal f clamps in the first state step of the pass,
    # followed by a chain of eleven on the base
    parents = [BASE, BASE] + list(range(1, 11))
    types = [0] * 12
    heavy = [rot_x(math.pi / 2)[i][j] for i in range(3) for j in range(3)] + HEAVY_LEAF
    words = dm.record_to_words([q16(x) for x in heavy])
    words += make_words(parents[1:], types[1:], 79)
    return dm.PassInput(12, 0, 12, parents, types, words, base_acc=(0, 0, q16(GRAVITY)), tag=tag)

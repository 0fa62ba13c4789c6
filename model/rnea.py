#!/usr/bin/env python3
import argparse
import math
import os
import sys

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import drnea_model as dm  # noqa: E402
import trees  # noqa: E402

BASE = 31
STEP = 1e-6
FD_ALLOWANCE = 1e-6
SIGMAS = 8.0


def skew(a):
    return np.array([[0.0, -a[2], a[1]], [a[2], 0.0, -a[0]], [-a[1], a[0], 0.0]])


def crm(v):
    out = np.zeros((6, 6))
    out[:3, :3] = skew(v[:3])
    out[3:, :3] = skew(v[3:])
    out[3:, 3:] = skew(v[:3])
    return out


def crf(v):
    return -crm(v).T


class Link:
    def __init__(self, values, jtype):
        x = np.array(values, dtype=float) / 65536.0
        self.E = x[0:9].reshape(3, 3)
        p = x[9:12]
        self.P = -self.E @ skew(p)
        m = x[12]
        h = x[13:16]
        xx, yy, zz, xy, xz, yz = x[16:22]
        io = np.array([[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]])
        self.I = np.block([[io, skew(h)], [-skew(h), m * np.eye(3)]])
        self.qd = x[22]
        self.qdd = x[23]
        self.S = np.zeros(6)
        self.S[2 if jtype == 0 else 5] = 1.0
        self.jtype = jtype

    def X(self, dq=0.0):
        # X(q + dq) = exp(-dq S x) X(q), written out for the two joint types
        E, P = self.E, self.P
        if dq:
            if self.jtype == 0:
                c, s = np.cos(dq), np.sin(dq)
                rz = np.array([[c, s, 0.0], [-s, c, 0.0], [0.0, 0.0, 1.0]])
                E, P = rz @ E, rz @ P
            else:
                P = P - dq * skew(np.array([0.0, 0.0, 1.0])) @ E
        out = np.zeros((6, 6))
        out[:3, :3] = E
        out[3:, :3] = P
        out[3:, 3:] = E
        return out


def links_of(inp):
    return [Link(dm.words_to_record(inp.link_words[9 * i: 9 * i + 9]), inp.types[i] & 1) for i in range(inp.links)]


def rnea(links, parents, a0, dq=None, dqd=None):
    n = len(links)
    v = [None] * n
    a = [None] * n
    f = [None] * n
    for i, lk in enumerate(links):
        X = lk.X(dq[i] if dq is not None else 0.0)
        qd = lk.qd + (dqd[i] if dqd is not None else 0.0)
        p = parents[i]
        vp = np.zeros(6) if p == BASE else v[p]
        ap = np.concatenate([np.zeros(3), a0]) if p == BASE else a[p]
        v[i] = X @ vp + lk.S * qd
        a[i] = X @ ap + lk.S * lk.qdd + qd * (crm(v[i]) @ lk.S)
        f[i] = lk.I @ a[i] + crf(v[i]) @ (lk.I @ v[i])
        lk._X = X
    F = [x.copy() for x in f]
    tau = np.zeros(n)
    for i in range(n - 1, -1, -1):
        tau[i] = links[i].S @ F[i]
        p = parents[i]
        if p != BASE:
            F[p] = F[p] + links[i]._X.T @ F[i]
    return tau


def derivatives(inp, columns):
    links = links_of(inp)
    parents = [inp.parents[i] & 31 for i in range(inp.links)]
    a0 = np.array(inp.base_acc, dtype=float) / 65536.0
    n = inp.links
    dq = np.zeros((n, len(columns)))
    dqd = np.zeros((n, len(columns)))
    for c, j in enumerate(columns):
        for col, key in ((dq, "dq"), (dqd, "dqd")):
            hi = np.zeros(n)
            hi[j] = STEP
            plus = rnea(links, parents, a0, **{key: hi})
            minus = rnea(links, parents, a0, **{key: -hi})
            col[:, c] = (plus - minus) / (2 * STEP)
    return dq, dqd


def compare(inp, res):
    # fixed point against central differences, tolerance from the model's propagated rounding variance
    cols = list(range(inp.col0, inp.col0 + inp.ncols))
    ref_q, ref_qd = derivatives(inp, cols)
    worst = 0.0
    worst_ratio = 0.0
    bound_max = 0.0
    fails = []
    for i in range(inp.links):
        for c in range(inp.ncols):
            for ref, got, err, name in ((ref_q, res.dq, res.dq_err, "dq"), (ref_qd, res.dqd, res.dqd_err, "dqd")):
                value = got[i][c] / 65536.0
                diff = abs(value - ref[i, c])
                tol = SIGMAS * math.sqrt(err[i][c]) + FD_ALLOWANCE
                worst = max(worst, diff)
                bound_max = max(bound_max, tol)
                worst_ratio = max(worst_ratio, diff / tol)
                if diff > tol:
                    fails.append((name, i, cols[c], value, ref[i, c], diff, tol))
    return {"worst": worst, "bound": bound_max, "ratio": worst_ratio, "fails": fails,
            "max_ref": float(max(np.abs(ref_q).max(), np.abs(ref_qd).max()))}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, default=4)
    ap.add_argument("--wrong-correction", action="store_true")
    ap.add_argument("--tree", action="append")
    ap.add_argument("--random", action="store_true", help="also the random trees and the saturation case")
    args = ap.parse_args()
    cases = trees.named_inputs()
    if args.random:
        for seed in range(6):
            cases["rand_%02d" % seed] = trees.random_input(seed)
        cases["fan6x2"] = trees.make_input("fan6x2")
    names = args.tree or list(cases)
    bad = 0
    print("%-16s %6s %10s %10s %8s %10s %s" % ("tree", "errors", "max |ref|", "max diff", "tol", "diff/tol", "result"))
    for name in names:
        inp = cases[name]
        res = dm.Machine(args.lanes).run(inp, wrong_correction=args.wrong_correction)
        cmp = compare(inp, res)
        ok = not cmp["fails"] and not res.errors and not res.sat
        bad += 0 if ok else 1
        print("%-16s %6d %10.4f %10.2e %8.1e %10.3f %s" % (name, len(res.errors), cmp["max_ref"], cmp["worst"],
              cmp["bound"], cmp["ratio"], "pass" if ok else "FAIL (%d entries out of bound)" % len(cmp["fails"])))
        for f in cmp["fails"][:4]:
            print("    %s[%d][%d] model %.6f reference %.6f diff %.2e tol %.2e" % f)
    print("%d of %d trees fail" % (bad, len(names)))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

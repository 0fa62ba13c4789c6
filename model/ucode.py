#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# tile coefficient constants
C_ZERO, C_ONE, C_MONE = 125, 126, 127
# state store constants
SA_ZERO, SA_ONE, SA_MONE = 253, 254, 255
SA_NONE = 255
SA_G, SA_TGT, SA_ADD = 160, 168, 176

# link record in the store
R_E, R_P, R_M, R_H, R_I, R_QD, R_QDD = 0, 9, 12, 13, 16, 22, 23
IO = {(0, 0): 16, (1, 1): 17, (2, 2): 18, (0, 1): 19, (1, 0): 19,
      (0, 2): 20, (2, 0): 20, (1, 2): 21, (2, 1): 21}

# coefficient region, forward steps
SS_V = 24
SS_A = 30
SS_F = 36
SS_P = 42
SS_NH = 51
SS_NQD = 54
SS_NV0 = 55
SS_NV3 = 56
SS_XA1 = 57
SS_NXA0 = 58
SS_XA4 = 59
SS_NXA3 = 60
SS_B11 = 61
SS_B12 = 70
SS_B21 = 79
SS_MW = 88
SS_NMW = 91
# coefficient region, backward steps (P shared with forward)
SS_K = 61

SS_W0 = 94            # n0 and f0 of the forward step, coefficient side
SS_SIZE, SS_COEF = 160, 104
SS_PAR, SS_FLEAF, SS_FPAR, SS_RSLOT, SS_PCOPY, SS_TEMP = 104, 116, 122, 128, 152, 155

SRC_VS, SRC_ONE, SRC_ZERO, SRC_FIN = 0, 1, 2, 3
WB_NONE, WB_VS, WB_FOUT, WB_RES = 0, 1, 2, 3
R0, R1, R2, RABS = 0, 1, 2, 3

TILE_TEMPLATES = ["IDLE", "FWD_REV", "FWD_PRI", "BWD_REV", "BWD_PRI", "FORM", "RESTORE", "SAVE"]
# overlapped steps: the restore of the parent's partials (R), the save of the link's own (S) and the
# load of the next leaf behind the parent's force (L) are played inside the forward and backward steps
OVERLAP_TILE_TEMPLATES = ["IDLE", "FWD_REV", "FWD_PRI", "FWDR_REV", "FWDR_PRI", "FWDS_REV", "FWDS_PRI",
                          "FWDRS_REV", "FWDRS_PRI", "BWD_REV", "BWD_PRI", "BWDL_REV", "BWDL_PRI", "FORM"]
STATE_TEMPLATES = ["IDLE", "FWD_REV", "FWD_PRI", "BWD_REV", "BWD_PRI"]

TOP_W = 33
SOP_W = 26
RAW_DIST = 4          # issue distance from a write-back to a read that sees it
SCHED_RAW = RAW_DIST  # lowered only by the self-test, to show that the checks fail
SCHED_PORT = True     # cleared only by the self-test
FM_LAND = 8           # a push issued at t is in the force memory by the end of cycle t + 8
PUSH_WRITE = 6        # a push issued at t holds the force memory port in cycle t + 6 (tuple phases 1 to 3)
# a word read in cycle c lands in the reader's window at the end of c + 1, and the pop that selects it is
# registered a cycle ahead of its row, so the row popping it issues no sooner than c + 3
READ_TO_POP = 3
STREAM_WINDOW = 4     # words the stream reader keeps ahead of the next pop
PUSH_QUEUE = 2        # push descriptors the force store holds, the running one and one queued
POP_AFTER_STREAM = 4
RES_AFTER_WB = 3
STATE_TAIL = 4        # rows after the last state op
MIN_STATE_STEP = 14   # the staging of the next state step is complete at the end of cycle 12
MASKED_POPS = True    # see --unmasked-pops
SCHEME = "overlap"    # "steps" for the separate RESTORE, SAVE and FORM steps, model only
TRIALS = 60
STEP_MAX = 1          # the longest state template, set by build()
REVERSE_FACTOR = 8


class GenError(Exception):
    pass


# spatial matrices as coefficient addresses

def x_coef(e, k):
    # X = [E 0; P E], returns tile/state coefficient address or None
    if e < 3:
        return R_E + 3 * e + k if k < 3 else None
    r = e - 3
    if k < 3:
        return SS_P + 3 * r + k
    return R_E + 3 * r + (k - 3)


def xt_coef(e, k):
    return x_coef(k, e)


def cross_matrix(pos, neg):
    # a x as a 3x3 of addresses, pos[k] = a_k, neg[k] = -a_k
    return [[None, neg[2], pos[1]],
            [pos[2], None, neg[0]],
            [neg[1], pos[0], None]]


H_POS = [R_H, R_H + 1, R_H + 2]
H_NEG = [SS_NH, SS_NH + 1, SS_NH + 2]


def i_coef(e, k):
    # I = [Io h x; -h x m]
    hx = cross_matrix(H_POS, H_NEG)
    mhx = cross_matrix(H_NEG, H_POS)
    if e < 3:
        return IO[(e, k)] if k < 3 else hx[e][k - 3]
    r = e - 3
    if k < 3:
        return mhx[r][k]
    return R_M if k - 3 == r else None


def b_coef(e, k):
    if e < 3 and k < 3:
        return SS_B11 + 3 * e + k
    if e < 3:
        return SS_B12 + 3 * e + (k - 3)
    if k < 3:
        return SS_B21 + 3 * (e - 3) + k
    mw = cross_matrix([SS_MW, SS_MW + 1, SS_MW + 2], [SS_NMW, SS_NMW + 1, SS_NMW + 2])
    return mw[e - 3][k - 3]


def joint_elem(jtype):
    return 2 if jtype == "REV" else 5


def vxs_coef(e, jtype):
    # v x S, from the coefficient bank
    if jtype == "REV":
        return {0: SS_V + 1, 1: SS_NV0, 3: SS_V + 4, 4: SS_NV3}.get(e)
    return {3: SS_V + 1, 4: SS_NV0}.get(e)


def xaxs_coef(e, jtype):
    if jtype == "REV":
        return {0: SS_XA1, 1: SS_NXA0, 3: SS_XA4, 4: SS_NXA3}.get(e)
    return {3: SS_XA1, 4: SS_NXA0}.get(e)


def dvxs_terms(e, jtype):
    # qd (dv x S): (coefficient, dv element)
    if jtype == "REV":
        return {0: (R_QD, 1), 1: (SS_NQD, 0), 3: (R_QD, 4), 4: (SS_NQD, 3)}.get(e)
    return {3: (R_QD, 1), 4: (SS_NQD, 0)}.get(e)


# template data

class TileOp:
    def __init__(self, coef, src_kind, src=None, cond=0, addend=0, form=0):
        self.coef = coef
        self.src_kind = src_kind
        self.src = src            # (role, idx, elem) for the vector store
        self.cond = cond
        self.addend = addend
        self.form = form

    def reads(self):
        if self.src_kind == SRC_VS:
            return [("vs",) + tuple(self.src)]
        return []


class StateOp:
    def __init__(self, a, b):
        self.a = a
        self.b = b
        self.coef = 0

    def reads(self):
        return [x for x in (self.a, self.b) if x < SA_ZERO]


class Row:
    def __init__(self, name, ops, wb_kind=WB_NONE, wb=None, fout=None, res=None):
        self.name = name
        self.ops = ops
        self.wb_kind = wb_kind
        self.wb = wb              # tile: (role, idx, elem) or res elem; state: address
        self.fout = fout
        self.res = res
        self.pops = {}            # op index -> (fin reader group, tuple index)
        self.followers = {}       # op index -> row issued on another lane in the same cycle
        self.follower = False
        self.order = 0

    def wkey(self):
        if self.wb_kind == WB_VS:
            return ("vs",) + tuple(self.wb)
        if self.wb_kind == "state":
            return self.wb
        return None


def tile_fwd_rows(jtype):
    rows = []
    for u in range(2):
        dvi, dai = 2 * u, 2 * u + 1
        for e in range(6):
            ops = [TileOp(x_coef(e, k), SRC_VS, (R0, dvi, k)) for k in range(6) if x_coef(e, k) is not None]
            if u == 0 and vxs_coef(e, jtype) is not None:
                ops.append(TileOp(vxs_coef(e, jtype), SRC_ONE, cond=1))
            if u == 1 and e == joint_elem(jtype):
                # constant coefficient first, so that the row can start in the first cycle of a step
                ops.insert(0, TileOp(C_ONE, SRC_ONE, cond=1))
            rows.append(Row("dv%s%d" % ("q" if u == 0 else "qd", e), ops, WB_VS, (R1, dvi, e)))
        for e in range(6):
            ops = [TileOp(x_coef(e, k), SRC_VS, (R0, dai, k)) for k in range(6) if x_coef(e, k) is not None]
            t = dvxs_terms(e, jtype)
            if t is not None:
                ops.append(TileOp(t[0], SRC_VS, (R1, dvi, t[1])))
            corr = xaxs_coef(e, jtype) if u == 0 else vxs_coef(e, jtype)
            if corr is not None:
                ops.append(TileOp(corr, SRC_ONE, cond=1))
            rows.append(Row("da%s%d" % ("q" if u == 0 else "qd", e), ops, WB_VS, (R1, dai, e)))
        for e in range(6):
            ops = [TileOp(b_coef(e, k), SRC_VS, (R1, dvi, k)) for k in range(6) if b_coef(e, k) is not None]
            ops += [TileOp(i_coef(e, k), SRC_VS, (R1, dai, k)) for k in range(6) if i_coef(e, k) is not None]
            rows.append(Row("df%s%d" % ("q" if u == 0 else "qd", e), ops, WB_FOUT, fout=6 * u + e))
    return rows


def tile_bwd_rows(jtype):
    rows = []
    sel = joint_elem(jtype)
    for u in range(2):
        rows.append(Row("dtau%s" % ("q" if u == 0 else "qd"), [TileOp(C_ONE, SRC_VS, (R0, u, sel))], WB_RES, res=u))
    for u in range(2):
        for e in range(6):
            ops = [TileOp(xt_coef(e, k), SRC_VS, (R0, u, k)) for k in range(6) if xt_coef(e, k) is not None]
            if u == 0 and (jtype == "REV" or e < 3):
                ops.append(TileOp(SS_K + e, SRC_ONE, cond=1))
            ops.append(TileOp(C_ONE, SRC_VS, (R1, u, e), addend=1))
            row = Row("g%s%d" % ("q" if u == 0 else "qd", e), ops, WB_VS, (R1, u, e))
            row.pops[len(ops) - 1] = ("addend", 6 * u + e)
            rows.append(row)
    for k in range(12):
        leaf = Row("leaf%d" % k, [TileOp(C_ONE, SRC_FIN, form=1)], WB_VS, (R2, k // 6, k % 6))
        leaf.pops[0] = ("form", k)
        if not MASKED_POPS:
            # the leaf copy reads the tuple that the addend of the same element pops
            leaf.follower = True
            owner = rows[2 + k]
            owner.followers[len(owner.ops) - 1] = leaf
        rows.append(leaf)
    return rows


def tile_copy_in_rows(count, role):
    rows = []
    for k in range(count):
        row = Row("in%d" % k, [TileOp(C_ONE, SRC_FIN)], WB_VS, (role, k // 6, k % 6))
        row.pops[0] = ("in", k)
        rows.append(row)
    return rows


def tile_save_rows(role=R0):
    return [Row("out%d" % k, [TileOp(C_ONE, SRC_VS, (role, k // 6, k % 6))], WB_FOUT, fout=k) for k in range(24)]


def tile_overlap_fwd_rows(name):
    # restore rows pop the parent's save slot into R0 ahead of its reads; save rows push the
    # link's own partials as the first record, ahead of df
    family, jtype = name.split("_")
    rows = []
    if "R" in family[3:]:
        rows += tile_copy_in_rows(24, R0)
    fwd = tile_fwd_rows(jtype)
    if "S" in family[3:]:
        rows += tile_save_rows(R1)
        for r in fwd:
            if r.fout is not None:
                r.fout += 24
    return rows + fwd


def tile_leaf_bwd_rows(jtype):
    # one stream of two records: the next leaf's df, then the parent's df for the addends
    rows = tile_bwd_rows(jtype)
    for r in rows:
        for j, (group, k) in list(r.pops.items()):
            r.pops[j] = ("in", k + 12 if group == "addend" else k)
    return rows


class Temps:
    def __init__(self, pool):
        self.pool = list(pool)

    def take(self, n=1):
        if len(self.pool) < n:
            raise GenError("state temporaries exhausted")
        got = self.pool[:n]
        self.pool = self.pool[n:]
        return got if n > 1 else got[0]


def srow(name, target, terms):
    return Row(name, [StateOp(a, b) for a, b in terms], "state", target)


def state_fwd_rows(jtype):
    # a product takes its coefficient from 0..103 and its operand from 104..159 (or constants),
    # so v and a are formed on the operand side and copied to the coefficient side
    temps = Temps(list(range(SS_TEMP, SS_SIZE)) + list(range(SS_FLEAF, SS_PCOPY)))
    vp = [SS_PAR + k for k in range(6)]
    ap = [SS_PAR + 6 + k for k in range(6)]
    pc = [SS_PCOPY + k for k in range(3)]
    v = [SS_V + k for k in range(6)]
    a = [SS_A + k for k in range(6)]
    f = [SS_F + k for k in range(6)]
    rows = []

    # negated inputs
    np_ = temps.take(3)
    for k in range(3):
        rows.append(srow("np%d" % k, np_[k], [(SA_MONE, pc[k])]))
    rows.append(srow("nqd", SS_NQD, [(R_QD, SA_MONE)]))
    for k in range(3):
        rows.append(srow("nh%d" % k, SS_NH + k, [(R_H + k, SA_MONE)]))

    # P = -E p x
    for r in range(3):
        e0, e1, e2 = R_E + 3 * r, R_E + 3 * r + 1, R_E + 3 * r + 2
        rows.append(srow("P%d0" % r, SS_P + 3 * r, [(e2, pc[1]), (e1, np_[2])]))
        rows.append(srow("P%d1" % r, SS_P + 3 * r + 1, [(e0, pc[2]), (e2, np_[0])]))
        rows.append(srow("P%d2" % r, SS_P + 3 * r + 2, [(e1, pc[0]), (e0, np_[1])]))

    # v = X vp + S qd, operand side first
    vo = temps.take(6)
    for e in range(6):
        terms = [(x_coef(e, k), vp[k]) for k in range(6) if x_coef(e, k) is not None]
        if e == joint_elem(jtype):
            terms.append((R_QD, SA_ONE))
        rows.append(srow("v%d" % e, vo[e], terms))
    for e in range(6):
        rows.append(srow("vc%d" % e, v[e], [(SA_ONE, vo[e])]))

    # Xa = X ap, kept apart only where a correction needs it
    if jtype == "REV":
        xa = {0: temps.take(), 1: SS_XA1, 3: temps.take(), 4: SS_XA4}
    else:
        xa = {0: temps.take(), 1: SS_XA1}
    for e in sorted(xa):
        terms = [(x_coef(e, k), ap[k]) for k in range(6) if x_coef(e, k) is not None]
        rows.append(srow("xa%d" % e, xa[e], terms))

    # corrections
    rows.append(srow("nxa0", SS_NXA0, [(SA_MONE, xa[0])]))
    rows.append(srow("nv0", SS_NV0, [(SA_MONE, vo[0])]))
    if jtype == "REV":
        rows.append(srow("nxa3", SS_NXA3, [(SA_MONE, xa[3])]))
        rows.append(srow("nv3", SS_NV3, [(SA_MONE, vo[3])]))

    # a = Xa + S qdd + qd (v x S), operand side first
    ao = temps.take(6)
    for e in range(6):
        if e in xa:
            terms = [(xa[e], SA_ONE)] if xa[e] < SS_COEF else [(SA_ONE, xa[e])]
        else:
            terms = [(x_coef(e, k), ap[k]) for k in range(6) if x_coef(e, k) is not None]
        if jtype == "REV":
            extra = {0: (R_QD, vo[1]), 1: (SS_NQD, vo[0]), 3: (R_QD, vo[4]), 4: (SS_NQD, vo[3])}.get(e)
        else:
            extra = {3: (R_QD, vo[1]), 4: (SS_NQD, vo[0])}.get(e)
        if extra:
            terms.append(extra)
        if e == joint_elem(jtype):
            terms.append((R_QDD, SA_ONE))
        rows.append(srow("a%d" % e, ao[e], terms))
    for e in range(6):
        rows.append(srow("ac%d" % e, a[e], [(SA_ONE, ao[e])]))

    # negated w and vl
    w, vl = vo[:3], vo[3:]
    nw = temps.take(3)
    nvl = temps.take(3)
    for k in range(3):
        rows.append(srow("nw%d" % k, nw[k], [(SA_MONE, w[k])]))
        rows.append(srow("nvl%d" % k, nvl[k], [(SA_MONE, vl[k])]))

    # w0 = I v, coefficient side
    w0 = [SS_W0 + k for k in range(6)]
    for e in range(6):
        terms = [(i_coef(e, k), vo[k]) for k in range(6) if i_coef(e, k) is not None]
        rows.append(srow("w0_%d" % e, w0[e], terms))
    n0, f0 = w0[:3], w0[3:]

    def cross_terms(bcoef, apos, aneg, c):
        # (a x b)_c with b as the coefficient
        i, j = (c + 1) % 3, (c + 2) % 3
        return [(bcoef[j], apos[i]), (bcoef[i], aneg[j])]

    # f = I a + v x* w0
    for e in range(6):
        terms = [(i_coef(e, k), ao[k]) for k in range(6) if i_coef(e, k) is not None]
        if e < 3:
            terms += cross_terms(n0, w, nw, e) + cross_terms(f0, vl, nvl, e)
        else:
            terms += cross_terms(f0, w, nw, e - 3)
        rows.append(srow("f%d" % e, f[e], terms))

    # B11 = w x Io - vl x h x - n0 x
    wx = cross_matrix(w, nw)
    n0x_neg = [[None, (n0[2], SA_ONE), (n0[1], SA_MONE)],
               [(n0[2], SA_MONE), None, (n0[0], SA_ONE)],
               [(n0[1], SA_ONE), (n0[0], SA_MONE), None]]
    f0x_neg = [[None, (f0[2], SA_ONE), (f0[1], SA_MONE)],
               [(f0[2], SA_MONE), None, (f0[0], SA_ONE)],
               [(f0[1], SA_ONE), (f0[0], SA_MONE), None]]
    for r in range(3):
        for c in range(3):
            terms = [(IO[(k, c)], wx[r][k]) for k in range(3) if wx[r][k] is not None]
            if r == c:
                terms += [(R_H + k, vl[k]) for k in range(3) if k != r]
            else:
                terms.append((SS_NH + r, vl[c]))
                terms.append(n0x_neg[r][c])
            rows.append(srow("b11_%d%d" % (r, c), SS_B11 + 3 * r + c, terms))
    # B12 = h x w x = w h' - (w.h) 1
    for r in range(3):
        for c in range(3):
            if r == c:
                terms = [(SS_NH + k, w[k]) for k in range(3) if k != r]
            else:
                terms = [(R_H + c, w[r])]
            rows.append(srow("b12_%d%d" % (r, c), SS_B12 + 3 * r + c, terms))
    # B21 = -w x h x - f0 x = -h w' + (w.h) 1 - f0 x, its diagonal is minus that of B12
    for r in range(3):
        for c in range(3):
            if r == c:
                terms = [(SS_B12 + 4 * r, SA_MONE)]
            else:
                terms = [(SS_NH + r, w[c]), f0x_neg[r][c]]
            rows.append(srow("b21_%d%d" % (r, c), SS_B21 + 3 * r + c, terms))
    # B22 = m w x
    for k in range(3):
        rows.append(srow("mw%d" % k, SS_MW + k, [(R_M, w[k])]))
        rows.append(srow("nmw%d" % k, SS_NMW + k, [(R_M, nw[k])]))
    return rows


def state_bwd_rows(jtype):
    temps = Temps(range(SS_TEMP, SS_SIZE))
    g = [SA_G + k for k in range(6)]
    pc = [SS_PCOPY + k for k in range(3)]
    rows = []
    np_ = temps.take(3)
    for k in range(3):
        rows.append(srow("np%d" % k, np_[k], [(SA_MONE, pc[k])]))
    for r in range(3):
        e0, e1, e2 = R_E + 3 * r, R_E + 3 * r + 1, R_E + 3 * r + 2
        rows.append(srow("P%d0" % r, SS_P + 3 * r, [(e2, pc[1]), (e1, np_[2])]))
        rows.append(srow("P%d1" % r, SS_P + 3 * r + 1, [(e0, pc[2]), (e2, np_[0])]))
        rows.append(srow("P%d2" % r, SS_P + 3 * r + 2, [(e1, pc[0]), (e0, np_[1])]))

    # K = X' (S x* F)
    nf4 = temps.take()
    rows.append(srow("nf4", nf4, [(SA_MONE, g[4])]))
    if jtype == "REV":
        nf1 = temps.take()
        rows.append(srow("nf1", nf1, [(SA_MONE, g[1])]))
        for e in range(3):
            rows.append(srow("k%d" % e, SS_K + e, [(R_E + e, nf1), (R_E + 3 + e, g[0]),
                                                    (SS_P + e, nf4), (SS_P + 3 + e, g[3])]))
        for e in range(3):
            rows.append(srow("k%d" % (e + 3), SS_K + 3 + e, [(R_E + e, nf4), (R_E + 3 + e, g[3])]))
    else:
        for e in range(3):
            rows.append(srow("k%d" % e, SS_K + e, [(R_E + e, nf4), (R_E + 3 + e, g[3])]))

    # parent sum: TGT = ADD + X' F
    for e in range(6):
        terms = [(xt_coef(e, k), g[k]) for k in range(6) if xt_coef(e, k) is not None]
        terms.append((SA_ONE, SA_ADD + e))
        rows.append(srow("t%d" % e, SA_TGT + e, terms))
    return rows


# scheduler

class Template:
    def __init__(self, name, kind, rows):
        self.name = name
        self.kind = kind          # "tile" or "state"
        self.rows = rows
        for i, r in enumerate(rows):
            r.order = i
        self.length = 1
        self.stream_start = None
        self.res_strobe = None
        self.grid = []

    def all_rows(self):
        return list(self.rows)


def heights(rows):
    writer = {}
    for r in rows:
        if r.wkey() is not None:
            writer[r.wkey()] = r
    consumers = {id(r): [] for r in rows}
    for d in rows:
        for j, op in enumerate(d.ops):
            for key in op.reads():
                w = writer.get(key)
                if w is not None and w is not d:
                    consumers[id(w)].append((d, j))
    memo = {}

    def h(r):
        if id(r) in memo:
            return memo[id(r)]
        best = len(r.ops)
        for d, j in consumers[id(r)]:
            best = max(best, len(r.ops) - 1 + SCHED_RAW - j + h(d))
        memo[id(r)] = best
        return best
    return {id(r): h(r) for r in rows}


def schedule(tpl, lanes, ext_ready, stream_start, const_row0, trials=TRIALS):
    # best of several list schedules, forward and, without pops, also backward in time
    rng = random.Random(zlib.crc32(("%s/%d" % (tpl.name, lanes)).encode()))
    best = None
    for trial in range(trials):
        noise = 0.0 if trial == 0 else rng.choice((1.0, 2.0, 4.0, 8.0))
        skip = 0.0 if trial < trials // 2 else rng.choice((0.05, 0.1, 0.2, 0.3))
        got = schedule_once(tpl, lanes, ext_ready, stream_start, const_row0, rng, noise, skip)
        score = (got["length"], got["last"])
        if best is None or score < best[0]:
            best = (score, got)
    if tpl.rows and not any(r.follower for r in tpl.rows):
        for trial in range(trials * REVERSE_FACTOR):
            noise = 0.0 if trial == 0 else rng.choice((1.0, 2.0, 4.0, 8.0))
            got = schedule_reverse(tpl, lanes, ext_ready, stream_start, const_row0, rng, noise)
            score = (got["length"], got["last"])
            if score < best[0]:
                best = (score, got)
    for k, v in best[1].items():
        setattr(tpl, k, v)
    build_grid(tpl, lanes)


def schedule_once(tpl, lanes, ext_ready, stream_start, const_row0, rng, noise, skip=0.0):
    rows = tpl.rows
    writer = {}
    for r in tpl.all_rows():
        key = r.wkey()
        if key is None:
            continue
        if key in writer:
            raise GenError("%s: %s written twice" % (tpl.name, key))
        writer[key] = r
    prio = heights(rows)
    jitter = {id(r): rng.uniform(0, noise) if noise else 0.0 for r in rows}
    order = sorted((r for r in rows if not r.follower), key=lambda r: (-(prio[id(r)] + jitter[id(r)]), r.order))
    lane_order = list(range(lanes))
    busy = [set() for _ in range(lanes)]
    start = {}
    lane_of = {}
    wb_time = {}
    fout_time = {}
    pop_time = {}
    pop_cycles = set()
    pending = list(order)
    c = 0

    def row_ok(r, c, lane):
        n = len(r.ops)
        for j in range(n):
            if c + j in busy[lane]:
                return None
        for j, op in enumerate(r.ops):
            t = c + j
            for key in op.reads():
                w = writer.get(key)
                if w is r:
                    continue
                if w is not None:
                    if id(w) not in wb_time:
                        return None
                    if t < wb_time[id(w)] + SCHED_RAW:
                        return None
                elif t < ext_ready.get(key, 0):
                    return None
        if const_row0 and c == 0 and r.ops[0].coef < SS_COEF:
            return None
        if r.fout is not None and r.fout > 0:
            if r.fout - 1 not in fout_time or fout_time[r.fout - 1] >= c + n - 1:
                return None
        claims = []
        for j, (group, k) in r.pops.items():
            t = c + j
            if stream_start is None or t < stream_start + POP_AFTER_STREAM or (group, t) in pop_cycles:
                return None
            if t < ext_ready.get(("pop", group, k), 0):
                return None
            if k > 0 and ((group, k - 1) not in pop_time or pop_time[(group, k - 1)] >= t):
                return None
            if j in r.followers:
                free = [fl for fl in lane_order if fl != lane and t not in busy[fl]]
                if not free:
                    return None
                claims.append((r.followers[j], free[0], t))
        return claims

    while pending:
        if c > 5000:
            raise GenError("%s: scheduler did not finish" % tpl.name)
        placed_now = True
        while placed_now:
            placed_now = False
            for r in list(pending):
                for lane in lane_order:
                    claims = row_ok(r, c, lane)
                    if claims is None:
                        continue
                    if skip and rng.random() < skip:
                        break
                    n = len(r.ops)
                    for j in range(n):
                        busy[lane].add(c + j)
                    start[id(r)] = c
                    lane_of[id(r)] = lane
                    wb_time[id(r)] = c + n - 1
                    if r.fout is not None:
                        fout_time[r.fout] = c + n - 1
                    for j, key in r.pops.items():
                        pop_time[key] = c + j
                        pop_cycles.add((key[0], c + j))
                    for fr, fl, t in claims:
                        busy[fl].add(t)
                        start[id(fr)] = t
                        lane_of[id(fr)] = fl
                        wb_time[id(fr)] = t
                        for key in fr.pops.values():
                            pop_time[key] = t
                            pop_cycles.add((key[0], t))
                    pending.remove(r)
                    placed_now = True
                    break
                if placed_now:
                    break
        c += 1

    last = max(wb_time.values())
    length = last + 1
    out = {"stream_start": stream_start if any(r.pops for r in rows) else None, "res_strobe": None}
    res_rows = [r for r in rows if r.res is not None]
    if res_rows:
        need = max(wb_time[id(r)] for r in res_rows) + RES_AFTER_WB
        out["res_strobe"] = max(need, length - 1)
        length = out["res_strobe"] + 1
    if tpl.kind == "state":
        length = max(last + 1 + STATE_TAIL, MIN_STATE_STEP)
    out.update(length=length, last=last, start=start, lane_of=lane_of, wb_time=wb_time,
               fout_time=fout_time, pop_time=pop_time)
    return out


def edges_of(tpl):
    # (consumer row, op) >= (producer row, op) + distance
    writer = {r.wkey(): r for r in tpl.rows if r.wkey() is not None}
    edges = []
    for r in tpl.rows:
        for j, op in enumerate(r.ops):
            for key in op.reads():
                w = writer.get(key)
                if w is not None and w is not r:
                    edges.append((r, j, w, len(w.ops) - 1, SCHED_RAW))
    fouts = sorted((r for r in tpl.rows if r.fout is not None), key=lambda r: r.fout)
    for a, b in zip(fouts, fouts[1:]):
        edges.append((b, len(b.ops) - 1, a, len(a.ops) - 1, 1))
    pops = {}
    for r in tpl.rows:
        for j, (group, k) in r.pops.items():
            pops.setdefault(group, []).append((k, r, j))
    for seq in pops.values():
        seq.sort(key=lambda x: x[0])
        for (_, ra, ja), (_, rb, jb) in zip(seq, seq[1:]):
            edges.append((rb, jb, ra, ja, 1))
    return edges


def schedule_reverse(tpl, lanes, ext_ready, stream_start, const_row0, rng, noise):
    # list schedule of the time-reversed template, mapped back and shifted to meet the
    # release times and the first-row rule
    rows = tpl.rows
    rev = {}
    for r in rows:
        rev[id(r)] = []
    for cons, j, prod, i, d in edges_of(tpl):
        rev[id(prod)].append((len(prod.ops) - 1 - i, cons, len(cons.ops) - 1 - j, d))
    succ = {id(r): [] for r in rows}
    for r in rows:
        for jr, dep, ir, d in rev[id(r)]:
            succ[id(dep)].append((r, jr, ir, d))
    memo = {}

    def height(r):
        if id(r) not in memo:
            best = len(r.ops)
            for x, jr, ir, d in succ[id(r)]:
                best = max(best, ir + d - jr + height(x))
            memo[id(r)] = best
        return memo[id(r)]
    order = sorted(rows, key=lambda r: (-(height(r) + (rng.uniform(0, noise) if noise else 0.0)), r.order))
    busy = [set() for _ in range(lanes)]
    start = {}
    lane_of = {}
    pending = list(order)
    c = 0
    while pending:
        if c > 5000:
            raise GenError("%s: reverse scheduler did not finish" % tpl.name)
        placed = True
        while placed:
            placed = False
            for r in pending:
                n = len(r.ops)
                ok = True
                for jr, dep, ir, d in rev[id(r)]:
                    if id(dep) not in start or c + jr < start[id(dep)] + ir + d:
                        ok = False
                        break
                if not ok:
                    continue
                for lane in range(lanes):
                    if any(c + j in busy[lane] for j in range(n)):
                        continue
                    for j in range(n):
                        busy[lane].add(c + j)
                    start[id(r)] = c
                    lane_of[id(r)] = lane
                    pending.remove(r)
                    placed = True
                    break
                if placed:
                    break
        c += 1
    span = max(start[id(r)] + len(r.ops) for r in rows)
    fwd = {id(r): span - start[id(r)] - len(r.ops) for r in rows}
    shift = 0
    for r in rows:
        for j, op in enumerate(r.ops):
            t = fwd[id(r)] + j
            need = 0
            for key in op.reads():
                need = max(need, ext_ready.get(key, 0))
            if const_row0 and op.coef < SS_COEF:
                need = max(need, 1)
            if j in r.pops:
                need = max(need, stream_start + POP_AFTER_STREAM, ext_ready.get(("pop",) + r.pops[j], 0))
            shift = max(shift, need - t)
    start = {k: v + shift for k, v in fwd.items()}
    wb_time = {id(r): start[id(r)] + len(r.ops) - 1 for r in rows}
    fout_time = {r.fout: wb_time[id(r)] for r in rows if r.fout is not None}
    pop_time = {key: start[id(r)] + j for r in rows for j, key in r.pops.items()}
    last = max(wb_time.values())
    length = last + 1
    res_strobe = None
    res_rows = [r for r in rows if r.res is not None]
    if res_rows:
        res_strobe = max(max(wb_time[id(r)] for r in res_rows) + RES_AFTER_WB, length - 1)
        length = res_strobe + 1
    if tpl.kind == "state":
        length = max(last + 1 + STATE_TAIL, MIN_STATE_STEP)
    return {"stream_start": stream_start if pop_time else None, "res_strobe": res_strobe, "length": length,
            "last": last, "start": start, "lane_of": lane_of, "wb_time": wb_time, "fout_time": fout_time,
            "pop_time": pop_time}


def build_grid(tpl, lanes):
    grid = [[None] * lanes for _ in range(tpl.length)]
    ctl = [[0, 0, 0] for _ in range(tpl.length)]
    for r in tpl.all_rows():
        s = tpl.start[id(r)]
        lane = tpl.lane_of[id(r)]
        n = len(r.ops)
        for j, op in enumerate(r.ops):
            if grid[s + j][lane] is not None:
                raise GenError("%s: lane %d row %d used twice" % (tpl.name, lane, s + j))
            grid[s + j][lane] = (r, j, op)
        for j in r.pops:
            ctl[s + j][1] = 1
    if tpl.stream_start is not None:
        ctl[tpl.stream_start][0] = 1
    if tpl.res_strobe is not None:
        ctl[tpl.res_strobe][2] = 1
    tpl.grid = grid
    tpl.ctl = ctl


# cross-step checks

ROLE_BASES = {
    "FWD": {R0: (0, 4), R1: (0, 4)},
    "RESTORE": {R1: (0, 4)},
    "SAVE": {R0: (0, 4)},
    "BWD": {R0: (0, 2, 4, 6), R1: (0, 2, 4, 6), R2: (0, 2)},
    "FORM": {R0: (0, 2, 4, 6), R1: (0, 2, 4, 6), R2: (0, 2)},
}


def family(name):
    for f in ("FWD", "BWD"):
        if name.startswith(f):
            return f
    return name


def vectors(tname, role, idx):
    if role == RABS:
        return {idx % 8}
    return {(b + idx) % 8 for b in ROLE_BASES[family(tname)][role]}


def successors():
    if SCHEME == "overlap":
        fwd = [n for n in OVERLAP_TILE_TEMPLATES if n.startswith("FWD")]
        bwd = [n for n in OVERLAP_TILE_TEMPLATES if n.startswith("BWD")]
        succ = {"IDLE": fwd, "FORM": list(bwd)}
        for f in fwd:
            succ[f] = fwd + ["FORM"]
        for b in bwd:
            succ[b] = bwd + ["IDLE"]
        return succ
    fwd = ["FWD_REV", "FWD_PRI"]
    bwd = ["BWD_REV", "BWD_PRI"]
    succ = {"IDLE": fwd}
    for f in fwd:
        succ[f] = fwd + ["SAVE", "RESTORE", "FORM"]
    succ["SAVE"] = fwd + ["RESTORE"]
    succ["RESTORE"] = list(fwd)
    succ["FORM"] = list(bwd)
    for b in bwd:
        succ[b] = bwd + ["FORM", "IDLE"]
    return succ


def tile_accesses(tpl):
    writes, reads, fouts = [], [], []
    for t, row in enumerate(tpl.grid):
        for lane, cell in enumerate(row):
            if cell is None:
                continue
            r, j, op = cell
            if op.src_kind == SRC_VS:
                reads.append((t, op.src))
            if j == len(r.ops) - 1 and r.wb_kind == WB_VS:
                writes.append((t, r.wb))
            if j == len(r.ops) - 1 and r.wb_kind == WB_FOUT:
                fouts.append(t)
    return writes, reads, fouts


def required_ready(tpls):
    # earliest read row of each element of B after every possible predecessor
    succ = successors()
    ready = {n: {} for n in tpls}
    sstart = {n: 0 for n in tpls}
    acc = {n: tile_accesses(tpls[n]) for n in tpls}
    for a, bs in succ.items():
        la = tpls[a].length
        wa, _, fa = acc[a]
        for b in bs:
            if b == "IDLE":
                continue
            tb = tpls[b]
            for t, (role, idx, elem) in wa:
                va = vectors(a, role, idx)
                for brow in tb.all_rows():
                    for op in brow.ops:
                        if op.src_kind != SRC_VS:
                            continue
                        rb, ib, eb = op.src
                        if eb == elem and vectors(b, rb, ib) & va:
                            key = ("vs", rb, ib, eb)
                            ready[b][key] = max(ready[b].get(key, 0), t + SCHED_RAW - la)
            if fa and any(r.pops for r in tb.rows) and lands_before_stream(b):
                sstart[b] = max(sstart[b], max(fa) + FM_LAND + 1 - la)
    return ready, sstart


def lands_before_stream(name):
    # Only FORM streams a record that its predecessor pushed. The other streams of the overlapped
    # scheme read records written steps earlier, and share the port with the pushes still landing.
    return SCHEME != "overlap" or name == "FORM"


def first_word(q):
    return (96 * q) // 128


def last_word(q):
    return (96 * q + 95) // 128


def push_writes(tpl, offset):
    # port cycles taken by the template's pushes: one record per descriptor, 24 save tuples first
    out = set()
    two_records = tpl.name.startswith(("FWDS", "FWDRS"))
    for k, t in tpl.fout_time.items():
        q = k - 24 if two_records and k >= 24 else k
        if q % 4 != 0:
            out.add(t + PUSH_WRITE + offset)
    return out


def play_stream(start, words, pops, writes):
    # the force store's reader: a read a cycle, writes first, at most STREAM_WINDOW words ahead of
    # the next pop; gives the cycle each word was read in, or None where a pop came too soon
    read_at = {}
    tuple_index = 0
    read_word = 0
    pops = sorted(pops)
    late = []
    c = start
    horizon = (pops[-1] if pops else start) + 1
    while c <= horizon:
        popping = tuple_index < len(pops) and pops[tuple_index] == c
        next_tuple = tuple_index + (1 if popping else 0)
        want = c == start or (read_word < words and read_word - first_word(next_tuple) < STREAM_WINDOW)
        if want and read_word < words and c not in writes:
            read_at[read_word] = c
            read_word += 1
        if popping:
            q = tuple_index
            need = last_word(q)
            if need not in read_at or read_at[need] + READ_TO_POP > c:
                late.append(q)
            tuple_index += 1
        c += 1
    return read_at, late


def stream_words_of(name):
    return 18 if name.startswith(("FWDR", "BWDL", "RESTORE")) else 9


def pop_times(tpl):
    return sorted(t for t in range(tpl.length) if tpl.ctl[t][1])


def port_ready(tpls):
    # earliest pop of each tuple of an overlapped stream, over every predecessor's landing pushes
    need = {n: {} for n in tpls}
    if SCHEME != "overlap":
        return need
    for a, bs in successors().items():
        for b in bs:
            tb = tpls[b]
            if not b.startswith(("FWDR", "BWDL")) or tb.stream_start is None:
                continue
            # the step before lasts as long as its tile template or as the state template beside it
            for length in range(tpls[a].length, max(tpls[a].length, STEP_MAX) + 1):
                writes = push_writes(tpls[a], -length) | push_writes(tb, 0)
                pops = pop_times(tb)
                read_at, late = play_stream(tb.stream_start, stream_words_of(b), pops, writes)
                for q in late:
                    word = last_word(q)
                    ready = read_at.get(word, pops[q]) + READ_TO_POP
                    if word not in read_at:
                        ready = pops[q] + 1
                    need[b][q] = max(need[b].get(q, 0), ready)
    return need


def check_tile_pairs(tpls):
    succ = successors()
    errors = []
    acc = {n: tile_accesses(tpls[n]) for n in tpls}
    # pairs, and chains of three for short middle templates
    chains = []
    for a, bs in succ.items():
        for b in bs:
            chains.append((a, b, tpls[a].length))
            for c in succ.get(b, []):
                chains.append((a, c, tpls[a].length + tpls[b].length))
    for a, b, gap in chains:
        wa, _, fa = acc[a]
        _, rb, _ = acc[b]
        for tw, (role, idx, elem) in wa:
            va = vectors(a, role, idx)
            for tr, (r2, i2, e2) in rb:
                if e2 == elem and vectors(b, r2, i2) & va and gap + tr < tw + RAW_DIST:
                    errors.append("%s -> %s: element %s read at %d, write at %d of %d" % (a, b, (r2, i2, e2), tr, tw, gap))
        if fa and tpls[b].stream_start is not None and lands_before_stream(b):
            if gap + tpls[b].stream_start < max(fa) + FM_LAND + 1:
                errors.append("%s -> %s: stream at %d while pushes land (last push %d of %d)" % (a, b, tpls[b].stream_start, max(fa), gap))
    for b, late in port_ready(tpls).items():
        for q in sorted(late):
            errors.append("%s: tuple %d popped before the port could read it" % (b, q))
    return errors


def check_template(tpl, lanes):
    errors = []
    name = tpl.name
    if tpl.kind == "tile":
        wtime = {}
        fouts, pops = [], []
        res_wb = []
        for t, row in enumerate(tpl.grid):
            nf = 0
            for lane, cell in enumerate(row):
                if cell is None:
                    continue
                r, j, op = cell
                if t == 0 and op.coef < SS_COEF:
                    errors.append("%s: bank coefficient in row 0" % name)
                if j == len(r.ops) - 1:
                    if r.wb_kind == WB_FOUT:
                        fouts.append((t, r.fout))
                        nf += 1
                    if r.wb_kind == WB_RES:
                        res_wb.append(t)
                if (op.src_kind == SRC_FIN or op.addend) and not tpl.ctl[t][1]:
                    errors.append("%s: fin operand in row %d without a pop" % (name, t))
            if nf > 1:
                errors.append("%s: two pushes in row %d" % (name, t))
        if [k for _, k in sorted(fouts)] != sorted(k for _, k in fouts):
            errors.append("%s: pushes out of order" % name)
        pr = [t for t in range(tpl.length) if tpl.ctl[t][1]]
        if pr:
            if tpl.stream_start is None or pr[0] < tpl.stream_start + POP_AFTER_STREAM:
                errors.append("%s: pop too soon after stream_start" % name)
            groups = {}
            for t in pr:
                keys = set()
                for cell in tpl.grid[t]:
                    if cell and (cell[2].src_kind == SRC_FIN or cell[2].addend):
                        keys.add(cell[0].pops.get(cell[1]))
                if not keys or None in keys or len({g for g, _ in keys}) != len(keys):
                    errors.append("%s: row %d does not have one fin reader of each group" % (name, t))
                    continue
                for group, k in keys:
                    groups.setdefault(group, []).append(k)
                if not MASKED_POPS and len({k for _, k in keys}) != 1:
                    errors.append("%s: row %d pops for readers of different tuples" % (name, t))
            if not MASKED_POPS and len({len(v) for v in groups.values()}) > 1:
                errors.append("%s: a pop without a reader of every group" % name)
            for group, ks in groups.items():
                if ks != list(range(len(ks))):
                    errors.append("%s: %s pops out of record order" % (name, group))
        if res_wb:
            if tpl.res_strobe is None or tpl.res_strobe < max(res_wb) + RES_AFTER_WB:
                errors.append("%s: res_strobe too soon" % name)
    # rows in one lane, write at the last op, reads after writes
    written = {}
    for r in tpl.all_rows():
        s = tpl.start[id(r)]
        lane = tpl.lane_of[id(r)]
        for j in range(len(r.ops)):
            cell = tpl.grid[s + j][lane]
            if cell is None or cell[0] is not r or cell[1] != j:
                errors.append("%s: row %s not contiguous" % (name, r.name))
        if r.wkey() is not None:
            written[r.wkey()] = s + len(r.ops) - 1
    for r in tpl.all_rows():
        s = tpl.start[id(r)]
        for j, op in enumerate(r.ops):
            for key in op.reads():
                if key in written and r.wkey() != key:
                    tw = written[key]
                    if s + j < tw + RAW_DIST:
                        errors.append("%s: %s reads %s at %d, written at %d" % (name, r.name, key, s + j, tw))
    if tpl.kind == "state":
        for r in tpl.rows:
            for op in r.ops:
                if not (op.a < SS_COEF or op.a >= SA_ZERO):
                    errors.append("%s: %s takes coefficient %d from the operand region" % (name, r.name, op.a))
                if not (SS_COEF <= op.b < SS_SIZE or SA_G <= op.b < SA_ADD + 6 or op.b >= SA_ZERO):
                    errors.append("%s: %s takes operand %d from the coefficient region" % (name, r.name, op.b))
    if tpl.kind == "state" and tpl.rows:
        last = max(tpl.start[id(r)] + len(r.ops) - 1 for r in tpl.rows)
        if tpl.length < last + 1 + STATE_TAIL:
            errors.append("%s: state template ends too soon" % name)
    return errors


def tile_templates():
    return OVERLAP_TILE_TEMPLATES if SCHEME == "overlap" else TILE_TEMPLATES


def make_tile_template(name):
    if name == "IDLE":
        return Template(name, "tile", [])
    if name.startswith(("FWDR", "FWDS")):
        return Template(name, "tile", tile_overlap_fwd_rows(name))
    if name.startswith("BWDL"):
        return Template(name, "tile", tile_leaf_bwd_rows(name[5:]))
    if name.startswith("FWD"):
        return Template(name, "tile", tile_fwd_rows(name[4:]))
    if name.startswith("BWD"):
        return Template(name, "tile", tile_bwd_rows(name[4:]))
    if name == "FORM":
        return Template(name, "tile", tile_copy_in_rows(12, R0))
    if name == "RESTORE":
        return Template(name, "tile", tile_copy_in_rows(24, R1))
    if name == "SAVE":
        return Template(name, "tile", tile_save_rows())
    raise GenError(name)


def make_state_template(name):
    if name == "IDLE":
        return Template(name, "state", [])
    if name.startswith("FWD"):
        return Template(name, "state", state_fwd_rows(name[4:]))
    return Template(name, "state", state_bwd_rows(name[4:]))


def empty_template(tpl, lanes):
    tpl.length = 1
    tpl.start, tpl.lane_of, tpl.wb_time = {}, {}, {}
    tpl.fout_time, tpl.pop_time = {}, {}
    tpl.stream_start = tpl.res_strobe = None
    build_grid(tpl, lanes)


def build(lanes):
    if lanes not in (3, 4, 5):
        raise GenError("lanes must be 3, 4 or 5")
    global STEP_MAX
    tiles = {n: make_tile_template(n) for n in tile_templates()}
    states = {n: make_state_template(n) for n in STATE_TEMPLATES}
    for n, t in states.items():
        if t.rows:
            schedule(t, lanes, {}, None, False)
        else:
            empty_template(t, lanes)
    STEP_MAX = max(t.length for t in states.values())
    ready = {n: {} for n in tiles}
    sstart = {n: 0 for n in tiles}
    errors = []
    for n, t in tiles.items():
        if t.rows:
            schedule(t, lanes, ready[n], sstart[n], True)
        else:
            empty_template(t, lanes)
    for _ in range(40):
        new_ready, new_ss = required_ready(tiles)
        for n, late in (port_ready(tiles) if SCHED_PORT else {}).items():
            for q, t in late.items():
                new_ready[n][("pop", "in", q)] = max(t, ready[n].get(("pop", "in", q), 0) + 1)
        changed = False
        for n in tiles:
            merged = dict(ready[n])
            for k, v in new_ready[n].items():
                if v > merged.get(k, 0):
                    merged[k] = v
            ss = max(sstart[n], new_ss[n])
            if merged != ready[n] or ss != sstart[n]:
                changed = True
                ready[n], sstart[n] = merged, ss
                schedule(tiles[n], lanes, merged, ss, True)
        if not changed:
            break
    else:
        # checked all the same, so that a refusal lists what the padding could not mend
        errors.append("cross-step padding did not settle")
    for t in list(tiles.values()) + list(states.values()):
        errors += check_template(t, lanes)
    errors += check_tile_pairs(tiles)
    if errors:
        raise GenError("\n".join(errors))
    return tiles, states


# encoding

def encode_tile_op(r, j, op):
    last = j == len(r.ops) - 1
    src_role = src_idx = src_elem = 0
    if op.src_kind == SRC_VS:
        src_role, src_idx, src_elem = op.src
    wb_kind = r.wb_kind if last else WB_NONE
    wb_role = wb_idx = wb_elem = 0
    if wb_kind == WB_VS:
        wb_role, wb_idx, wb_elem = r.wb
    elif wb_kind == WB_RES:
        wb_elem = r.res
    fields = [(1, 1), (op.coef, 7), (op.src_kind, 2), (src_role, 2), (src_idx, 3), (src_elem, 3),
              (1 if j == 0 else 0, 1), (wb_kind, 2), (wb_role, 2), (wb_idx, 3), (wb_elem, 3),
              (op.cond, 1), (op.addend, 1), (op.form, 1)]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    d = {"coef": op.coef, "src_kind": op.src_kind, "src_role": src_role, "src_idx": src_idx,
         "src_elem": src_elem, "first": 1 if j == 0 else 0, "wb_kind": wb_kind, "wb_role": wb_role,
         "wb_idx": wb_idx, "wb_elem": wb_elem, "cond": op.cond, "addend": op.addend, "form": op.form,
         "row": r.name}
    return word, d


def encode_state_op(r, j, op):
    last = j == len(r.ops) - 1
    w = r.wb if last else SA_NONE
    first = 1 if j == 0 else 0
    word = (1 << 25) | (op.a << 17) | (op.b << 9) | (first << 8) | w
    return word, {"a": op.a, "b": op.b, "first": first, "w": w, "row": r.name}


TOP_FIELDS = [("VALID", 31, 1), ("COEF", 24, 7), ("SRC_KIND", 22, 2), ("SRC_ROLE", 20, 2), ("SRC_IDX", 17, 3),
              ("SRC_ELEM", 14, 3), ("FIRST", 13, 1), ("WB_KIND", 11, 2), ("WB_ROLE", 9, 2), ("WB_IDX", 6, 3),
              ("WB_ELEM", 3, 3), ("COND", 2, 1), ("ADDEND", 1, 1), ("FORM", 0, 1)]


def tables(tiles, states, lanes):
    out = {"lanes": lanes, "pop_masked": MASKED_POPS, "scheme": SCHEME, "tile": {}, "state": {},
           "layout": layout_dict()}
    for n in tile_templates():
        t = tiles[n]
        rows = []
        for i in range(t.length):
            ops = []
            for lane in range(lanes):
                cell = t.grid[i][lane]
                ops.append(None if cell is None else encode_tile_op(*cell)[1])
            rows.append({"stream_start": t.ctl[i][0], "pop": t.ctl[i][1], "res_strobe": t.ctl[i][2], "ops": ops})
        out["tile"][n] = {"length": t.length, "rows": rows, "stream_start": t.stream_start,
                          "res_strobe": t.res_strobe}
    for n in STATE_TEMPLATES:
        t = states[n]
        rows = []
        for i in range(t.length):
            ops = []
            for lane in range(lanes):
                cell = t.grid[i][lane]
                ops.append(None if cell is None else encode_state_op(*cell)[1])
            rows.append({"ops": ops})
        out["state"][n] = {"length": t.length, "rows": rows}
    return out


def layout_dict():
    names = ["SS_V", "SS_A", "SS_F", "SS_P", "SS_NH", "SS_NQD", "SS_NV0", "SS_NV3", "SS_XA1", "SS_NXA0",
             "SS_XA4", "SS_NXA3", "SS_B11", "SS_B12", "SS_B21", "SS_MW", "SS_NMW", "SS_K", "SS_PAR",
             "SS_FLEAF", "SS_FPAR", "SS_RSLOT", "SS_PCOPY", "SS_W0", "SS_TEMP", "SS_SIZE", "SS_COEF"]
    return {n: globals()[n] for n in names}


def counts(tiles, states):
    out = {}
    for kind, group in (("tile", tiles), ("state", states)):
        for n, t in group.items():
            ops = [cell for row in t.grid for cell in row if cell is not None]
            cond = sum(1 for c in ops if getattr(c[2], "cond", 0))
            form = sum(1 for c in ops if getattr(c[2], "form", 0))
            out["%s %s" % (kind, n)] = {"rows": t.length, "ops": len(ops), "cond": cond, "form": form,
                                         "products": len(ops) - cond - form}
    return out


def emit_sv(tiles, states, lanes, path):
    trow_w = 3 + TOP_W * lanes
    srow_w = SOP_W * lanes
    lines = ["// generated by model/ucode.py, do not edit", "package drnea_ucode_pkg;"]
    lines.append("  localparam int UC_LANES = %d;" % lanes)
    lines.append("  localparam bit POP_MASKED = 1'b%d;" % (1 if MASKED_POPS else 0))
    names = tile_templates()
    indices = ["TT_%s = %d" % (n, k) for k, n in enumerate(names)] + ["TT_COUNT = %d" % len(names)]
    for k in range(0, len(indices), 5):
        lead = "  localparam int " if k == 0 else "                 "
        lines.append(lead + ", ".join(indices[k:k + 5]) + ("," if k + 5 < len(indices) else ";"))
    base, pos = [], 0
    for n in names:
        base.append(pos)
        pos += tiles[n].length
    lines.append("  localparam int TT_ROWS = %d;" % pos)
    lines.append("  localparam int TT_BASE [TT_COUNT] = '{%s};" % ", ".join(str(b) for b in base))
    lines.append("  localparam int TT_LEN  [TT_COUNT] = '{%s};" % ", ".join(str(tiles[n].length) for n in names))
    lines.append("  localparam int TOP_W = %d;" % TOP_W)
    for fname, lsb, width in TOP_FIELDS:
        lines.append("  localparam int TOP_%s_LSB = %d, TOP_%s_W = %d;" % (fname, lsb, fname, width))
    lines.append("  localparam int TROW_W = 3 + TOP_W*UC_LANES;")
    lines.append("  localparam logic [TROW_W-1:0] TT_ROM [TT_ROWS] = '{")
    entries = []
    for n in names:
        t = tiles[n]
        for i in range(t.length):
            word = (t.ctl[i][0] << 2) | (t.ctl[i][1] << 1) | t.ctl[i][2]
            for lane in range(lanes):
                cell = t.grid[i][lane]
                if cell is not None:
                    word |= encode_tile_op(*cell)[0] << (3 + TOP_W * lane)
            entries.append(("%d'h%0*x" % (trow_w, (trow_w + 3) // 4, word), "%s %d" % (n.lower(), i) if i == 0 else None))
    lines += sv_entries(entries)
    lines.append("  };")
    lines.append("  localparam int ST_IDLE = 0, ST_FWD_REV = 1, ST_FWD_PRI = 2, ST_BWD_REV = 3, ST_BWD_PRI = 4, ST_COUNT = 5;")
    base, pos = [], 0
    for n in STATE_TEMPLATES:
        base.append(pos)
        pos += states[n].length
    lines.append("  localparam int ST_ROWS = %d;" % pos)
    lines.append("  localparam int ST_BASE [ST_COUNT] = '{%s};" % ", ".join(str(b) for b in base))
    lines.append("  localparam int ST_LEN  [ST_COUNT] = '{%s};" % ", ".join(str(states[n].length) for n in STATE_TEMPLATES))
    lines.append("  localparam int SOP_W = %d;" % SOP_W)
    lines.append("  localparam logic [SOP_W*UC_LANES-1:0] ST_ROM [ST_ROWS] = '{")
    entries = []
    for n in STATE_TEMPLATES:
        t = states[n]
        for i in range(t.length):
            word = 0
            for lane in range(lanes):
                cell = t.grid[i][lane]
                op = encode_state_op(*cell)[0] if cell is not None else SA_NONE
                word |= op << (SOP_W * lane)
            entries.append(("%d'h%0*x" % (srow_w, (srow_w + 3) // 4, word), "%s %d" % (n.lower(), i) if i == 0 else None))
    lines += sv_entries(entries)
    lines.append("  };")
    lines.append("  localparam int SS_SIZE = %d, SS_COEF = %d;" % (SS_SIZE, SS_COEF))
    lines.append("  localparam int SS_V = %d, SS_A = %d, SS_F = %d;" % (SS_V, SS_A, SS_F))
    lines.append("  localparam int SS_P = %d, SS_K = %d, SS_B = %d;" % (SS_P, SS_K, SS_B11))
    lines.append("  localparam int SS_PAR = %d, SS_FLEAF = %d, SS_FPAR = %d, SS_RSLOT = %d, SS_PCOPY = %d;"
                 % (SS_PAR, SS_FLEAF, SS_FPAR, SS_RSLOT, SS_PCOPY))
    lines.append("  localparam int SA_ZERO = %d, SA_ONE = %d, SA_MONE = %d, SA_G = %d, SA_TGT = %d, SA_ADD = %d;"
                 % (SA_ZERO, SA_ONE, SA_MONE, SA_G, SA_TGT, SA_ADD))
    lines.append("endpackage")
    with open(path, "w") as fh:
        fh.write("\n".join(lines) + "\n")


def sv_entries(entries):
    out = []
    for i, (text, label) in enumerate(entries):
        sep = "," if i < len(entries) - 1 else ""
        if label:
            out.append("    // %s" % label.split()[0])
        out.append("    %s%s" % (text, sep))
    return out


def selftest(lanes):
    # templates scheduled with a read-after-write distance of 3 must be refused
    global SCHED_RAW
    SCHED_RAW = RAW_DIST - 1
    try:
        build(lanes)
    except GenError as err:
        lines = [x for x in str(err).splitlines() if "did not settle" not in x]
        if lines:
            print("selftest: pass, %d violations found with distance %d, first: %s" % (len(lines), SCHED_RAW, lines[0]))
            return 0
        print("selftest: FAIL, refused only because the padding did not settle")
        return 1
    finally:
        SCHED_RAW = RAW_DIST
    print("selftest: FAIL, templates scheduled with distance %d were accepted" % (RAW_DIST - 1))
    return 1


def selftest_port(lanes):
    # overlapped templates scheduled as if the port had no writes must be refused
    global SCHED_PORT
    SCHED_PORT = False
    try:
        build(lanes)
    except GenError as err:
        lines = [x for x in str(err).splitlines() if "before the port" in x]
        if lines:
            print("selftest: pass, %d pops found too soon for the port, first: %s" % (len(lines), lines[0]))
            return 0
        print("selftest: FAIL, refused for another reason: %s" % str(err).splitlines()[0])
        return 1
    finally:
        SCHED_PORT = True
    print("selftest: FAIL, templates scheduled without the port's writes were accepted")
    return 1


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, default=5)
    ap.add_argument("--sv", default=os.path.join(ROOT, "rtl", "drnea_ucode_pkg.sv"))
    ap.add_argument("--json")
    ap.add_argument("--no-write", action="store_true")
    ap.add_argument("--report", action="store_true")
    ap.add_argument("--selftest", action="store_true")
    ap.add_argument("--unmasked-pops", action="store_true")
    ap.add_argument("--scheme", choices=("steps", "overlap"), default="overlap")
    args = ap.parse_args()
    global MASKED_POPS, SCHEME
    MASKED_POPS = not args.unmasked_pops
    SCHEME = args.scheme
    if args.json is None and SCHEME == "overlap":
        args.json = os.path.join(HERE, "ucode_tables.json")
    if args.selftest:
        failed = selftest(args.lanes)
        if SCHEME == "overlap":
            failed |= selftest_port(args.lanes)
        return failed
    try:
        tiles, states = build(args.lanes)
    except GenError as err:
        print("ucode: error:\n%s" % err, file=sys.stderr)
        return 1
    if args.report:
        for name, c in counts(tiles, states).items():
            print("%-14s rows %3d  ops %3d  products %3d  cond %2d  form %2d" %
                  (name, c["rows"], c["ops"], c["products"], c["cond"], c["form"]))
        for n in tile_templates():
            t = tiles[n]
            if t.stream_start is not None or t.res_strobe is not None:
                print("%-14s stream_start %s  res_strobe %s" % ("tile " + n, t.stream_start, t.res_strobe))
    if not args.no_write:
        # the RTL plays the overlapped steps only, so the present steps give tables alone, on request
        if SCHEME == "overlap":
            emit_sv(tiles, states, args.lanes, args.sv)
        if args.json is None:
            return 0
        with open(args.json, "w") as fh:
            json.dump(tables(tiles, states, args.lanes), fh, indent=None, separators=(",", ":"))
            fh.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ucode  # noqa: E402

TILES = 12
MAX_LINKS = 24
MAX_COLS = 12
BASE = 31
ONE = 1 << 16
Q_MAX = (1 << 23) - 1
Q_MIN = -(1 << 23)

# sequencer timing assumed by the cycle model
TAKE_CYCLES = 1        # copy of the joint table and BASE_ACC_*
CE_WAIT = 4
PASS_START_CYCLES = 1
LOAD_CYCLES = 14     # staging complete at the end of cycle 12, copied into the store at the end of cycle 13
DRAIN = 5              # the last op's flags land 5 cycles after its issue
REFUSE_EARLY = 2       # reasons 1 and 2 are known before the walks
FWD_WRITE_WORDS = 5
FWD_WRITE_START = 1
FWD_READ_START = 6

FM_SAVE_BASE = 216
FM_SAVE_WORDS = 18


class ModelError(Exception):
    pass


# fixed point

def s24(x):
    x &= 0xFFFFFF
    return x - (1 << 24) if x & 0x800000 else x


def s32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def mul_round(c, b):
    p = c * b
    r = p >> 16
    rem = p & 0xFFFF
    if rem > 0x8000 or (rem == 0x8000 and (r & 1)):
        r += 1
    return r


def clamp(acc):
    if acc > Q_MAX:
        return Q_MAX, True
    if acc < Q_MIN:
        return Q_MIN, True
    return acc, False


ROUND_VAR = 2.0 ** -32 / 12


class Lane:
    # err is the variance of acc / 2^16 about the exact result, each rounding taken as an
    # independent error uniform over one unit of the last place
    __slots__ = ("acc", "ovf", "sat", "err")

    def __init__(self):
        self.acc = 0
        self.ovf = False
        self.sat = False
        self.err = 0.0

    def mac(self, coef, operand, first, ecoef=0.0, eop=0.0):
        r = mul_round(coef, operand)
        c, b = coef / ONE, operand / ONE
        e = c * c * eop + b * b * ecoef + ecoef * eop
        if r * ONE != coef * operand:
            e += ROUND_VAR
        if first:
            self.acc = r
            self.err = e
            return
        total = self.acc + r
        wrapped = s32(total)
        if wrapped != total:
            self.ovf = True
            e = float("inf")
        self.acc = wrapped
        self.err += e

    def writeback(self):
        value, sat = clamp(self.acc)
        if sat:
            self.sat = True
            return value, float("inf")
        return value, self.err


# packing

def pack_values(values, width=24):
    word = 0
    for i, v in enumerate(values):
        word |= (v & ((1 << width) - 1)) << (width * i)
    return word


def unpack_values(word, count, width=24):
    return [s24(word >> (width * i)) if width == 24 else (word >> (width * i)) & ((1 << width) - 1)
            for i in range(count)]


def record_to_words(values):
    bits = pack_values(values)
    return [(bits >> (64 * w)) & ((1 << 64) - 1) for w in range(9)]


def words_to_record(words):
    bits = 0
    for w, x in enumerate(words):
        bits |= (x & ((1 << 64) - 1)) << (64 * w)
    return unpack_values(bits, 24)


# pass description

class PassInput:
    def __init__(self, links, col0, ncols, parents, types, link_words, base_acc=(0, 0, 0), tag=0, ctx=0,
                 table_valid=True):
        self.links = links
        self.col0 = col0
        self.ncols = ncols
        self.parents = list(parents) + [0] * (MAX_LINKS - len(parents))
        self.types = list(types) + [0] * (MAX_LINKS - len(types))
        self.link_words = list(link_words)
        self.base_acc = [s24(x) for x in base_acc]
        self.tag = tag
        self.ctx = ctx
        self.table_valid = table_valid


class Topology:
    pass


def analyze(inp):
    # refusal check and per-link flags, as the sequencer's two walks
    n = inp.links
    top = Topology()
    top.reason = 0
    if not inp.table_valid:
        top.reason = 1
        return top
    if n == 0 or n > MAX_LINKS or inp.ncols == 0 or inp.ncols > MAX_COLS or inp.col0 + inp.ncols > n:
        top.reason = 2
        return top
    parent = [inp.parents[i] & 31 for i in range(n)]
    children = [0] * n
    last_child = [-1] * n
    for i in range(n):
        p = parent[i]
        if p < n:
            children[p] += 1
            last_child[p] = max(last_child[p], i)
    branch = [children[i] >= 2 for i in range(n)]
    reasons = set()
    slot_of = {}
    bslot = [None] * n
    for i in range(n):
        p = parent[i]
        if not (p == BASE or p == i - 1 or (p < i and branch[p])):
            reasons.add(3)
        open_now = [b for b in range(i) if branch[b] and last_child[b] >= i]
        if branch[i]:
            used = {bslot[b] for b in open_now}
            if len(open_now) + 1 > 2:
                reasons.add(4)
            else:
                bslot[i] = min(s for s in (0, 1) if s not in used)
        elif len(open_now) > 2:
            reasons.add(4)
    if reasons:
        top.reason = min(reasons)
        return top
    top.n = n
    top.parent = parent
    top.type = [inp.types[i] & 1 for i in range(n)]
    top.branch = branch
    top.leaf = [children[i] == 0 for i in range(n)]
    top.last = [parent[i] != BASE and last_child[parent[i]] == i for i in range(n)]
    top.bslot = bslot

    # forward halves, restores and saves
    half = [0] * n
    restore = [False] * n
    save = [False] * n
    owner = {0: None, 1: None}
    for i in range(n):
        p = parent[i]
        if p == BASE:
            half[i] = 0 if i == 0 else 1 - half[i - 1]
        else:
            half[i] = 1 - half[p]
            if owner[half[p]] != p:
                restore[i] = True
                save[p] = True
                owner[half[p]] = p
        owner[half[i]] = i
    top.half, top.restore, top.save = half, restore, save

    # backward slots
    gslot = [None] * n
    tslot = [None] * n
    leafslot = [None] * n
    loads_leaf = [False] * n
    streams_par = [False] * n
    form_before = [False] * n
    prev = None
    for i in range(n - 1, -1, -1):
        p = parent[i]
        if top.leaf[i]:
            if leafslot[i] is None:
                form_before[i] = True
                busy = set() if prev is None else {gslot[prev], tslot[prev]}
                leafslot[i] = min(s for s in (0, 1) if s not in busy)
            gslot[i] = leafslot[i]
        elif branch[i]:
            gslot[i] = 2 + bslot[i]
        if gslot[i] is None:
            raise ModelError("link %d has no G slot" % i)
        if p != BASE:
            if branch[p]:
                tslot[i] = 2 + bslot[p]
            else:
                tslot[i] = min(s for s in (0, 1) if s != gslot[i])
                gslot[p] = tslot[i]
            streams_par[i] = top.last[i]
        if i >= 1 and top.leaf[i - 1] and (ucode.SCHEME == "overlap" or not streams_par[i]):
            loads_leaf[i] = True
            leafslot[i - 1] = min(s for s in (0, 1) if s not in (gslot[i], tslot[i]))
        prev = i
    top.gslot, top.tslot, top.leafslot = gslot, tslot, leafslot
    top.loads_leaf, top.streams_par, top.form_before = loads_leaf, streams_par, form_before
    return top


def step_list(top):
    if ucode.SCHEME == "overlap":
        return overlap_step_list(top)
    n = top.n
    tname = {0: "REV", 1: "PRI"}
    steps = [{"kind": "LOAD", "tile": "IDLE", "state": "IDLE", "link": 0, "slink": None}]
    steps.append({"kind": "LEAD", "tile": "IDLE", "state": "FWD_" + tname[top.type[0]], "link": 0, "slink": 0})
    for i in range(n):
        if top.restore[i]:
            steps.append({"kind": "RESTORE", "tile": "RESTORE", "state": "IDLE", "link": i, "slink": None})
        if i + 1 < n:
            st, sl = "FWD_" + tname[top.type[i + 1]], i + 1
        else:
            st, sl = "BWD_" + tname[top.type[i]], i
        steps.append({"kind": "FWD", "tile": "FWD_" + tname[top.type[i]], "state": st, "link": i, "slink": sl})
        if top.save[i]:
            steps.append({"kind": "SAVE", "tile": "SAVE", "state": "IDLE", "link": i, "slink": None})
    for i in range(n - 1, -1, -1):
        if top.form_before[i]:
            steps.append({"kind": "FORM", "tile": "FORM", "state": "IDLE", "link": i, "slink": None})
        if i >= 1:
            st, sl = "BWD_" + tname[top.type[i - 1]], i - 1
        else:
            st, sl = "IDLE", None
        steps.append({"kind": "BWD", "tile": "BWD_" + tname[top.type[i]], "state": st, "link": i, "slink": sl})
    return steps


def overlap_step_list(top):
    # restores and saves play inside FWD, and a leaf behind the parent's force loads inside BWD
    n = top.n
    tname = {0: "REV", 1: "PRI"}
    steps = [{"kind": "LOAD", "tile": "IDLE", "state": "IDLE", "link": 0, "slink": None}]
    steps.append({"kind": "LEAD", "tile": "IDLE", "state": "FWD_" + tname[top.type[0]], "link": 0, "slink": 0})
    for i in range(n):
        if i + 1 < n:
            st, sl = "FWD_" + tname[top.type[i + 1]], i + 1
        else:
            st, sl = "BWD_" + tname[top.type[i]], i
        family = "FWD" + ("R" if top.restore[i] else "") + ("S" if top.save[i] else "")
        steps.append({"kind": "FWD", "tile": family + "_" + tname[top.type[i]], "state": st, "link": i, "slink": sl})
    for i in range(n - 1, -1, -1):
        if top.form_before[i]:
            steps.append({"kind": "FORM", "tile": "FORM", "state": "IDLE", "link": i, "slink": None})
        if i >= 1:
            st, sl = "BWD_" + tname[top.type[i - 1]], i - 1
        else:
            st, sl = "IDLE", None
        family = "BWDL" if top.loads_leaf[i] and top.streams_par[i] else "BWD"
        steps.append({"kind": "BWD", "tile": family + "_" + tname[top.type[i]], "state": st, "link": i, "slink": sl})
    return steps


# machine

class ForceMemory:
    def __init__(self):
        self.hist = collections.defaultdict(list)     # word -> [(land cycle, value)]

    def write(self, word, value, land):
        self.hist[word].append((land, value))

    def read(self, word, cycle):
        value = 0
        for land, v in self.hist[word]:
            if land < cycle:
                value = v
        return value

    def lands_between(self, lo, hi):
        return any(lo <= land < hi for h in self.hist.values() for land, _ in h)


class Machine:
    def __init__(self, lanes=4, tables=None, check_hazards=True, tile_wb_latency=5, state_wb_latency=4):
        self.tile_wb_latency = tile_wb_latency
        self.state_wb_latency = state_wb_latency
        self.lanes = lanes
        self.tables = tables if tables is not None else load_tables(lanes)
        self.check_hazards = check_hazards

    def run(self, inp, prev_message_done=None, wrong_correction=False):
        res = PassResult(inp)
        top = analyze(inp)
        res.reason = top.reason
        n = inp.links
        if top.reason:
            res.cycles = REFUSE_EARLY if top.reason in (1, 2) else TAKE_CYCLES + 2 * n + 1
            res.handoff = res.cycles
            res.finish()
            return res
        self.inp, self.top, self.res = inp, top, res
        self.wrong_correction = wrong_correction
        self.active = [t < inp.ncols for t in range(TILES)]
        self.errors = []
        self.setup()
        steps = step_list(top)
        cycle = TAKE_CYCLES + 2 * n + CE_WAIT + PASS_START_CYCLES
        res.load_start = cycle
        self.state_work = [s for s in steps if s["state"] != "IDLE"]
        work_index = -1
        pending_fwd_writes = None
        first_bwd = True
        for step in steps:
            tt = self.tables["tile"][step["tile"]]
            st = self.tables["state"][step["state"]]
            if step["kind"] == "LOAD":
                length = LOAD_CYCLES
            else:
                length = max(tt["length"], st["length"])
            if step["kind"] == "BWD" and first_bwd:
                first_bwd = False
                if prev_message_done is not None and cycle < prev_message_done:
                    res.bwd_wait = prev_message_done - cycle
                    cycle = prev_message_done
            step["start"], step["length"] = cycle, length
            if pending_fwd_writes is not None:
                self.fwd_mem_write(pending_fwd_writes, cycle + FWD_WRITE_START)
                pending_fwd_writes = None
            if step["state"] != "IDLE":
                work_index += 1
            self.play(step, tt, st, cycle, length)
            if step["state"] != "IDLE" or step["kind"] == "LOAD":
                nxt = self.state_work[work_index + 1] if work_index + 1 < len(self.state_work) else None
                self.swap(step, nxt, cycle, length)
                if step["state"].startswith("FWD"):
                    pending_fwd_writes = step["slink"]
            cycle += length
        res.steps = steps
        res.handoff = cycle + DRAIN
        res.cycles = res.handoff
        res.sat = self.st_sat or any(self.t_sat[t] for t in range(TILES) if self.active[t])
        res.ovf = self.st_ovf or any(self.t_ovf[t] for t in range(TILES) if self.active[t])
        res.dq = [self.rows_q[i][0] for i in range(n)]
        res.dqd = [self.rows_qd[i][0] for i in range(n)]
        res.dq_err = [self.rows_q[i][1] for i in range(n)]
        res.dqd_err = [self.rows_qd[i][1] for i in range(n)]
        res.errors = self.errors
        res.finish()
        return res

    # set-up, with junk in every store so that a read of stale data shows

    def setup(self):
        lanes = self.lanes
        junk = 0x5A5A5A - (1 << 24)
        self.vs = [[[junk] * 6 for _ in range(8)] for _ in range(TILES)]
        self.vs_err = [[[float("inf")] * 6 for _ in range(8)] for _ in range(TILES)]
        self.vs_pending = collections.deque()
        self.vs_pending_count = collections.Counter()
        self.tlane = [[Lane() for _ in range(lanes)] for _ in range(TILES)]
        self.t_sat = [False] * TILES
        self.t_ovf = [False] * TILES
        self.res_hist = [[[(-1, 0, 0.0)], [(-1, 0, 0.0)]] for _ in range(TILES)]
        self.fin = [None] * TILES
        self.fin_err = [0.0] * TILES
        self.fm = [ForceMemory() for _ in range(3)]
        self.fm_err = {}
        self.store = [junk] * ucode.SS_SIZE
        self.store_err = [float("inf")] * ucode.SS_SIZE
        self.st_pending = collections.deque()
        self.st_pending_count = collections.Counter()
        self.slane = [Lane() for _ in range(lanes)]
        self.st_sat = False
        self.st_ovf = False
        self.bank_hist = [(-1, [junk] * ucode.SS_COEF, [float("inf")] * ucode.SS_COEF)]
        self.fwd0 = {}
        self.fwd1 = {}
        self.fwd_err = {}
        self.rows_q = {}
        self.rows_qd = {}
        self.push = None
        self.push_queue = []
        self.push_records = []
        self.stream = None
        self.port_writes = set()

    def record(self, k):
        return words_to_record(self.inp.link_words[9 * k: 9 * k + 9])

    # bank and state store

    def bank_at(self, cycle):
        found = self.bank_hist[0]
        for entry in self.bank_hist:
            if entry[0] <= cycle:
                found = entry
        return found[1], found[2]

    def flush_state(self, cycle):
        while self.st_pending and self.st_pending[0][0] <= cycle:
            _, addr, value, err = self.st_pending.popleft()
            self.store[addr] = value
            self.store_err[addr] = err
            self.st_pending_count[addr] -= 1

    def flush_tiles(self, cycle):
        while self.vs_pending and self.vs_pending[0][0] <= cycle:
            _, tile, vec, elem, value, err = self.vs_pending.popleft()
            self.vs[tile][vec][elem] = value
            self.vs_err[tile][vec][elem] = err
            self.vs_pending_count[(tile, vec, elem)] -= 1

    def swap(self, step, nxt, start, length):
        last = start + length - 1
        self.flush_state(last)
        if self.st_pending:
            self.errors.append("state write-back lands after the swap of step %s" % step["kind"])
        self.bank_hist.append((last + 1, list(self.store[:ucode.SS_COEF]), list(self.store_err[:ucode.SS_COEF])))
        if nxt is None:
            return
        for addr, (value, err) in self.stage_loads(step, nxt, start).items():
            self.store[addr] = value
            self.store_err[addr] = err

    def stage_loads(self, step, nxt, start):
        top = self.top
        k = nxt["slink"]
        cur_fwd = step["slink"] if step["state"].startswith("FWD") else None
        staged = {}
        read_cycle = start + FWD_READ_START
        rec = self.record(k)
        for k3 in range(3):
            staged[ucode.SS_PCOPY + k3] = (rec[ucode.R_P + k3], 0.0)
        if nxt["state"].startswith("FWD"):
            for a in range(24):
                staged[a] = (rec[a], 0.0)
            p = top.parent[k]
            if p == BASE:
                par = [(0, 0.0)] * 9 + [(x, 0.0) for x in self.inp.base_acc]
            elif p == cur_fwd:
                par = [(self.store[ucode.SS_V + e], self.store_err[ucode.SS_V + e]) for e in range(6)]
                par += [(self.store[ucode.SS_A + e], self.store_err[ucode.SS_A + e]) for e in range(6)]
            else:
                par = self.fwd_mem_read(0, p, 5, 12, read_cycle)
            for e in range(12):
                staged[ucode.SS_PAR + e] = par[e]
        else:
            for a in range(12):
                staged[a] = (rec[a], 0.0)
            if top.leaf[k]:
                if k == cur_fwd:
                    f = [(self.store[ucode.SS_F + e], self.store_err[ucode.SS_F + e]) for e in range(6)]
                else:
                    f = self.fwd_mem_read(1, k, 3, 6, read_cycle)
                for e in range(6):
                    staged[ucode.SS_FLEAF + e] = f[e]
            if top.streams_par[k]:
                p = top.parent[k]
                if p == cur_fwd:
                    f = [(self.store[ucode.SS_F + e], self.store_err[ucode.SS_F + e]) for e in range(6)]
                else:
                    f = self.fwd_mem_read(1, p, 3, 6, read_cycle + 3)
                for e in range(6):
                    staged[ucode.SS_FPAR + e] = f[e]
        return staged

    def fwd_mem_write(self, k, cycle):
        bank, berr = self.bank_at(cycle)
        va_idx = [ucode.SS_V + e for e in range(6)] + [ucode.SS_A + e for e in range(6)]
        f_idx = [ucode.SS_F + e for e in range(6)]
        va = pack_values([bank[a] for a in va_idx])
        f = pack_values([bank[a] for a in f_idx])
        for w in range(FWD_WRITE_WORDS):
            self.fwd0[5 * k + w] = (cycle + w, (va >> (64 * w)) & ((1 << 64) - 1))
        for w in range(3):
            self.fwd1[5 * k + w] = (cycle + w, (f >> (64 * w)) & ((1 << 64) - 1))
        self.fwd_err[(0, k)] = [berr[a] for a in va_idx]
        self.fwd_err[(1, k)] = [berr[a] for a in f_idx]

    def fwd_mem_read(self, which, k, words, count, cycle):
        mem = self.fwd0 if which == 0 else self.fwd1
        bits = 0
        for w in range(words):
            if 5 * k + w not in mem:
                self.errors.append("forward memory %d word %d read before it was written" % (which, 5 * k + w))
                continue
            when, value = mem[5 * k + w]
            if when >= cycle + w:
                self.errors.append("forward memory %d word %d read at %d, written at %d" % (which, 5 * k + w, cycle + w, when))
            bits |= value << (64 * w)
        errs = self.fwd_err.get((which, k), [float("inf")] * count)
        return list(zip(unpack_values(bits, count), errs))

    # step playback

    def play(self, step, tt, st, start, length):
        top = self.top
        kind = step["kind"]
        i = step["link"]
        tile_rows = tt["rows"] if kind != "LOAD" else []
        state_rows = st["rows"] if kind != "LOAD" else []
        roles = self.tile_roles(step)
        sroles = self.state_roles(step)
        self.push = None
        self.push_queue = []
        if kind in ("FWD", "SAVE"):
            base = 9 * i if kind == "FWD" else FM_SAVE_BASE + FM_SAVE_WORDS * top.bslot[i]
            self.push = {"base": base, "tuples": 12 if kind == "FWD" else 24, "count": 0, "bits": [0, 0, 0]}
            if step["tile"].startswith(("FWDS", "FWDRS")):
                self.push_queue = [self.push]
                self.push = {"base": FM_SAVE_BASE + FM_SAVE_WORDS * top.bslot[i], "tuples": 24, "count": 0,
                             "bits": [0, 0, 0]}
            # descriptors reach the force store PUSH_WRITE cycles after the step starts, in line with
            # the pushes; the store holds a running and a queued one
            delivery = start + ucode.PUSH_WRITE
            new = [self.push] + self.push_queue
            live = [r for r in self.push_records if r["count"] < r["tuples"] or max(r["arrivals"]) >= delivery]
            if len(live) + len(new) > ucode.PUSH_QUEUE:
                self.errors.append("%s(%d): %d push records live at the descriptor" % (kind, i, len(live) + len(new)))
            for r in new:
                r["arrivals"] = []
            self.push_records = new
        self.stream_desc = self.stream_for(step)
        if ucode.SCHEME != "overlap":
            self.stream = None
        for r in range(length):
            t = start + r
            if ucode.SCHEME == "overlap":
                row = tile_rows[r] if r < len(tile_rows) else None
                if row is not None and row["stream_start"]:
                    self.start_reader(t)
                popping = row is not None and row["pop"] and self.row_pops(row, roles)
                self.reader_cycle(t, popping)
            if r < len(tile_rows):
                self.tile_row(step, tile_rows[r], t, roles)
            if r < len(state_rows):
                self.state_row(step, state_rows[r], t, sroles)
        if self.push_queue or (self.push is not None and self.push["count"] != self.push["tuples"]):
            self.errors.append("%s(%d) left a push record short" % (kind, i))
        if self.stream is not None and self.stream["next"] not in (0, self.stream["tuples"]):
            self.errors.append("%s(%d) popped %d of %d tuples" % (kind, i, self.stream["next"], self.stream["tuples"]))
        if step["state"].startswith("BWD") and self.wrong_correction:
            self.wrong_k(step, start + length - 1)

    def stream_for(self, step):
        top = self.top
        i = step["link"]
        kind = step["kind"]
        if step["tile"].startswith("FWDR"):
            return (FM_SAVE_BASE + FM_SAVE_WORDS * top.bslot[top.parent[i]], FM_SAVE_WORDS, 24)
        if step["tile"].startswith("BWDL"):
            return ([9 * (i - 1) + w for w in range(9)] + [9 * top.parent[i] + w for w in range(9)], 18, 24)
        if kind == "RESTORE":
            return (FM_SAVE_BASE + FM_SAVE_WORDS * top.bslot[top.parent[i]], FM_SAVE_WORDS, 24)
        if kind == "FORM":
            return (9 * i, 9, 12)
        if kind == "BWD":
            if top.streams_par[i]:
                return (9 * top.parent[i], 9, 12)
            if top.loads_leaf[i]:
                return (9 * (i - 1), 9, 12)
        return None

    def tile_roles(self, step):
        top = self.top
        i = step["link"]
        kind = step["kind"]
        p = top.parent[i] if kind not in ("LOAD", "LEAD") else BASE
        roles = {0: None, 1: None, 2: None, 3: 0, "addend": None}
        if kind == "FWD":
            roles[0] = None if p == BASE else 4 * top.half[p]
            roles[1] = 4 * top.half[i]
        elif kind == "RESTORE":
            roles[1] = 4 * top.half[p]
        elif kind == "SAVE":
            roles[0] = 4 * top.half[i]
        elif kind == "FORM":
            roles[0] = 2 * top.leafslot[i]
        elif kind == "BWD":
            roles[0] = 2 * top.gslot[i]
            roles[1] = None if p == BASE else 2 * top.tslot[i]
            roles[2] = 2 * top.leafslot[i - 1] if top.loads_leaf[i] else None
            roles["addend"] = "zero" if p == BASE else ("fin" if top.streams_par[i] else "tgt")
        return roles

    def state_roles(self, step):
        top = self.top
        k = step["slink"]
        if k is None or not step["state"].startswith("BWD"):
            return None
        p = top.parent[k]
        m = {}
        for e in range(6):
            m[ucode.SA_G + e] = ucode.SS_FLEAF + e if top.leaf[k] else ucode.SS_RSLOT + 6 * top.gslot[k] + e
            tgt = ucode.SA_ZERO if p == BASE else ucode.SS_RSLOT + 6 * top.tslot[k] + e
            m[ucode.SA_TGT + e] = tgt
            m[ucode.SA_ADD + e] = (ucode.SS_FPAR + e) if (p != BASE and top.last[k]) else tgt
        return m

    def tile_row(self, step, row, t, roles):
        # operands are read in t + 1, coefficients in t - 1
        self.flush_tiles(t + 1)
        if row["stream_start"] and ucode.SCHEME != "overlap":
            self.start_stream(t)
        if row["pop"] and self.row_pops(row, roles):
            self.do_pop(t)
        if row["res_strobe"]:
            self.res_strobe(step, t)
        bank = self.bank_at(t - 1)
        writes = []
        for lane, op in enumerate(row["ops"]):
            if op is not None:
                self.tile_op(step, op, lane, t, roles, bank, writes)
        for w in writes:
            self.vs_pending.append(w)
            self.vs_pending_count[(w[1], w[2], w[3])] += 1

    def row_pops(self, row, roles):
        return not self.tables.get("pop_masked") or any(op is not None and self.reads_fin(op, roles) for op in row["ops"])

    def reads_fin(self, op, roles):
        # a pop takes effect only in a row that still has a fin_data reader after patching
        if op["form"] and roles[2] is None:
            return False
        if op["addend"]:
            return roles["addend"] == "fin"
        return op["src_kind"] == ucode.SRC_FIN

    def tile_op(self, step, op, lane, t, roles, bank, writes):
        kind = step["kind"]
        link = step["link"]
        if op["form"] and roles[2] is None:
            return
        src_kind = op["src_kind"]
        if op["addend"]:
            if roles["addend"] == "zero":
                src_kind = ucode.SRC_ZERO
            elif roles["addend"] == "fin":
                src_kind = ucode.SRC_FIN
        src_vec = None
        if src_kind == ucode.SRC_VS:
            base = roles[op["src_role"]]
            if base is None:
                if op["src_role"] == 0 and kind == "FWD":
                    src_kind = ucode.SRC_ZERO
                else:
                    raise ModelError("%s: read of an unused role" % kind)
            else:
                src_vec = (base + op["src_idx"]) % 8
        wb_kind = op["wb_kind"]
        wb_vec = None
        if wb_kind == ucode.WB_VS:
            base = roles[op["wb_role"]]
            if base is None:
                if op["wb_role"] == 1 and kind == "BWD":
                    wb_kind = ucode.WB_NONE
                else:
                    raise ModelError("%s: write of an unused role" % kind)
            else:
                wb_vec = (base + op["wb_idx"]) % 8
        c = op["coef"]
        if c < ucode.SS_COEF:
            coef, ecoef = bank[0][c], bank[1][c]
        else:
            coef, ecoef = {ucode.C_ZERO: 0, ucode.C_ONE: ONE, ucode.C_MONE: -ONE}[c], 0.0
        elem = op["src_elem"]
        for tile in range(TILES):
            if not self.active[tile]:
                continue
            eop = 0.0
            if src_kind == ucode.SRC_VS:
                if self.check_hazards and self.vs_pending_count[(tile, src_vec, elem)]:
                    self.errors.append("t=%d %s(%d): read of v%d.%d in the shadow of a write" %
                                       (t, kind, link, src_vec, elem))
                operand = self.vs[tile][src_vec][elem]
                eop = self.vs_err[tile][src_vec][elem]
            elif src_kind == ucode.SRC_ONE:
                operand = ONE
            elif src_kind == ucode.SRC_ZERO:
                operand = 0
            else:
                if self.fin[tile] is None:
                    raise ModelError("t=%d %s(%d): fin read without a stream" % (t, kind, link))
                operand = self.fin[tile]
                eop = self.fin_err[tile]
            if op["cond"] and link != self.inp.col0 + tile:
                operand, eop = 0, 0.0
            lane_obj = self.tlane[tile][lane]
            lane_obj.mac(coef, operand, op["first"], ecoef, eop)
            if lane_obj.ovf:
                self.t_ovf[tile] = True
                lane_obj.ovf = False
            if wb_kind == ucode.WB_NONE:
                continue
            value, err = lane_obj.writeback()
            if lane_obj.sat:
                self.t_sat[tile] = True
                lane_obj.sat = False
            if wb_kind == ucode.WB_VS:
                writes.append((t + self.tile_wb_latency, tile, wb_vec, op["wb_elem"], value, err))
            elif wb_kind == ucode.WB_RES:
                self.res_hist[tile][op["wb_elem"]].append((t + self.tile_wb_latency, value, err))
            else:
                self.fout(tile, value, err)
        if wb_kind == ucode.WB_FOUT:
            self.push_tuple(t)

    # force store

    def fout(self, tile, value, err):
        push = self.push
        push["bits"][tile_memory(tile)] |= (value & 0xFFFFFF) << (96 * push["count"] + 24 * tile_member(tile))
        self.fm_err[(push["base"], push["count"], tile)] = err

    def push_tuple(self, t):
        push = self.push
        if push is None or push["count"] >= push["tuples"]:
            self.errors.append("t=%d: push outside a record" % t)
            return
        q = push["count"]
        push["count"] += 1
        push.setdefault("arrivals", []).append(t + ucode.PUSH_WRITE)
        if q % 4 != 0:
            self.port_writes.add(t + ucode.PUSH_WRITE)
        done_bits = 96 * push["count"]
        for w in range((96 * q) // 128, (96 * q + 95) // 128 + 1):
            if 128 * (w + 1) <= done_bits or push["count"] == push["tuples"]:
                for k in range(3):
                    word = (push["bits"][k] >> (128 * w)) & ((1 << 128) - 1)
                    self.fm[k].write(push["base"] + w, word, t + ucode.FM_LAND)
        if push["count"] == push["tuples"] and self.push_queue:
            self.push = self.push_queue.pop(0)

    def start_stream(self, t):
        desc = self.stream_desc
        self.stream = None
        if desc is None:
            return
        base, words, tuples = desc
        for k in range(3):
            if self.fm[k].lands_between(t, t + words):
                self.errors.append("t=%d: force memory write during a stream read" % t)
        bits = [0, 0, 0]
        for w in range(words):
            for k in range(3):
                bits[k] |= self.fm[k].read(base + w, t + w) << (128 * w)
        self.stream = {"bits": bits, "tuples": tuples, "start": t, "next": 0, "base": base}

    def start_reader(self, t):
        # the force store's stream reader, cycle by cycle, sharing the port with landing pushes
        desc = self.stream_desc
        self.stream = None
        if desc is None:
            return
        base, words, tuples = desc
        addresses = base if isinstance(base, list) else [base + w for w in range(words)]
        self.stream = {"bits": [0, 0, 0], "tuples": tuples, "start": t, "next": 0, "base": addresses[0],
                       "addresses": addresses, "read_at": {}, "read_word": 0, "records": desc}

    def reader_cycle(self, t, popping):
        s = self.stream
        if s is None or "read_at" not in s:
            return
        words = len(s["addresses"])
        next_tuple = s["next"] + (1 if popping else 0)
        first = (96 * next_tuple) // 128
        want = t == s["start"] or (s["read_word"] < words and s["read_word"] - first < ucode.STREAM_WINDOW)
        if not want or s["read_word"] >= words or t in self.port_writes:
            return
        w = s["read_word"]
        address = s["addresses"][w]
        for k in range(3):
            if any(land >= t and land - ucode.FM_LAND <= t for land, _ in self.fm[k].hist[address]):
                self.errors.append("t=%d: stream read of word %d while a push to it is in flight" % (t, address))
            s["bits"][k] |= self.fm[k].read(address, t) << (128 * w)
        s["read_at"][w] = t
        s["read_word"] += 1

    def do_pop(self, t):
        s = self.stream
        if s is None:
            return
        q = s["next"]
        if q >= s["tuples"]:
            self.errors.append("t=%d: pop beyond the record" % t)
            return
        need = (96 * q + 95) // 128
        if "read_at" in s:
            if need not in s["read_at"] or s["read_at"][need] + ucode.READ_TO_POP > t:
                self.errors.append("t=%d: pop of tuple %d before the port read its words" % (t, q))
        elif t < s["start"] + need + 2 or t < s["start"] + ucode.POP_AFTER_STREAM:
            self.errors.append("t=%d: pop of tuple %d before its words are read" % (t, q))
        s["next"] += 1
        for tile in range(TILES):
            if self.active[tile]:
                self.fin[tile] = s24(s["bits"][tile_memory(tile)] >> (96 * q + 24 * tile_member(tile)))
                base, qq = s["base"], q
                if "addresses" in s and q >= 12 and s["addresses"][9] != s["addresses"][0] + 9:
                    base, qq = s["addresses"][9], q - 12
                self.fin_err[tile] = self.fm_err.get((base, qq, tile), float("inf"))

    # results

    def res_strobe(self, step, s):
        rq, rqd = [], []
        eq, eqd = [], []
        for tile in range(TILES):
            if tile >= self.inp.ncols:
                rq.append(0)
                rqd.append(0)
                eq.append(0.0)
                eqd.append(0.0)
                continue
            for which, out, eout in ((0, rq, eq), (1, rqd, eqd)):
                value, err = 0, 0.0
                for when, x, e in self.res_hist[tile][which]:
                    if when <= s + 2:
                        value, err = x, e
                out.append(value)
                eout.append(err)
        self.rows_q[step["link"]] = (rq, eq)
        self.rows_qd[step["link"]] = (rqd, eqd)

    # state unit

    def state_row(self, step, row, t, sroles):
        self.flush_state(t)
        writes = []
        for lane, op in enumerate(row["ops"]):
            if op is None:
                continue
            a, b, w = op["a"], op["b"], op["w"]
            if sroles:
                a, b = sroles.get(a, a), sroles.get(b, b)
                if w != ucode.SA_NONE:
                    w = sroles.get(w, w)
                    if w == ucode.SA_ZERO:
                        w = ucode.SA_NONE
            if not (a < ucode.SS_COEF or a >= ucode.SA_ZERO) or not (ucode.SS_COEF <= b or b >= ucode.SA_ZERO):
                raise ModelError("t=%d: state op reads %d and %d across the store regions" % (t, a, b))
            ca, ea = self.sread(a, t)
            cb, eb = self.sread(b, t)
            lane_obj = self.slane[lane]
            lane_obj.mac(ca, cb, op["first"], ea, eb)
            if lane_obj.ovf:
                self.st_ovf = True
                lane_obj.ovf = False
            if w != ucode.SA_NONE:
                value, err = lane_obj.writeback()
                if lane_obj.sat:
                    self.st_sat = True
                    lane_obj.sat = False
                writes.append((t + self.state_wb_latency, w, value, err))
        for x in writes:
            self.st_pending.append(x)
            self.st_pending_count[x[1]] += 1

    def sread(self, addr, t):
        if addr == ucode.SA_ZERO:
            return 0, 0.0
        if addr == ucode.SA_ONE:
            return ONE, 0.0
        if addr == ucode.SA_MONE:
            return -ONE, 0.0
        if addr >= ucode.SS_SIZE:
            raise ModelError("unresolved state address %d" % addr)
        if self.check_hazards and self.st_pending_count[addr]:
            self.errors.append("t=%d: state read of %d in the shadow of a write" % (t, addr))
        return self.store[addr], self.store_err[addr]

    def wrong_k(self, step, last):
        # f of the link in place of its subtree force, for the negative check only
        self.flush_state(last)
        k = step["slink"]
        f = [v for v, _ in self.fwd_mem_read(1, k, 3, 6, last)]
        rev = self.top.type[k] == 0
        E = self.store[0:9]
        P = self.store[ucode.SS_P:ucode.SS_P + 9]
        lane = Lane()
        for e in range(6):
            if rev:
                if e < 3:
                    terms = [(E[e], -f[1]), (E[3 + e], f[0]), (P[e], -f[4]), (P[3 + e], f[3])]
                else:
                    terms = [(E[e - 3], -f[4]), (E[e], f[3])]
            elif e < 3:
                terms = [(E[e], -f[4]), (E[3 + e], f[3])]
            else:
                continue
            for j, (c, b) in enumerate(terms):
                lane.mac(c, b, j == 0)
            self.store[ucode.SS_K + e] = lane.writeback()[0]


def tile_memory(tile):
    return (tile % 6) // 2


def tile_member(tile):
    return [0, 1, 0, 1, 0, 1, 2, 3, 2, 3, 2, 3][tile]


class PassResult:
    def __init__(self, inp):
        self.inp = inp
        self.reason = 0
        self.sat = False
        self.ovf = False
        self.dq = []
        self.dqd = []
        self.cycles = 0
        self.handoff = 0
        self.bwd_wait = 0
        self.dq_err = []
        self.dqd_err = []
        self.errors = []
        self.steps = []

    def finish(self):
        inp = self.inp
        h = 3 << 124
        h |= (inp.ctx & 1) << 120
        h |= (inp.links & 31) << 112
        h |= (inp.col0 & 31) << 104
        h |= (inp.ncols & 15) << 96
        h |= (self.reason & 7) << 48
        h |= (1 if self.ovf else 0) << 41
        h |= (1 if self.sat else 0) << 40
        h |= inp.tag & 0xFFFF
        self.header = h
        beats = [h]
        if self.reason == 0:
            for i in range(inp.links):
                q = pack_values(self.dq[i])
                qd = pack_values(self.dqd[i])
                for k in range(5):
                    beats.append(((q >> (64 * k)) & ((1 << 64) - 1)) | (((qd >> (64 * k)) & ((1 << 64) - 1)) << 64))
        self.beats = beats


_TABLE_CACHE = {}


def load_tables(lanes):
    key = (lanes, ucode.MASKED_POPS, ucode.SCHEME)
    if key in _TABLE_CACHE:
        return _TABLE_CACHE[key]
    # only the overlapped tables are stored, the present steps are built when asked for
    path = os.path.join(HERE, "ucode_tables.json")
    tables = None
    if os.path.exists(path):
        with open(path) as fh:
            data = json.load(fh)
        if (data.get("lanes") == lanes and data.get("pop_masked") == ucode.MASKED_POPS
                and data.get("scheme", "steps") == ucode.SCHEME):
            tables = data
    if tables is None:
        tiles, states = ucode.build(lanes)
        tables = ucode.tables(tiles, states, lanes)
    _TABLE_CACHE[key] = tables
    return tables


def back_to_back(inp, lanes=4, second=None):
    # the second pass is taken the cycle after the first is handed off, and the first
    # message (header at handoff + 1, one beat a cycle) is sent by its cycle len(beats)
    first = Machine(lanes).run(inp)
    if first.reason:
        return first, None, 0
    nxt = Machine(lanes).run(second if second is not None else inp, prev_message_done=len(first.beats))
    return first, nxt, nxt.handoff + 1


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--lanes", type=int, default=4)
    ap.add_argument("--tree", default="chain12")
    args = ap.parse_args()
    import trees
    inp = trees.make_input(args.tree)
    res = Machine(args.lanes).run(inp)
    print("reason %d  cycles %d  sat %d  ovf %d  errors %d" % (res.reason, res.cycles, res.sat, res.ovf, len(res.errors)))
    for e in res.errors[:20]:
        print("  " + e)
    return 0


if __name__ == "__main__":
    sys.exit(main())

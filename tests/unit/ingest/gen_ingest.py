#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.schedule import (CREDIT_LEAD, F, PASS1, PASS2, item_sequence,  # noqa: E402
                            pass1_window, pass2_window, slot_count)
from model.sylph import Line, Model  # noqa: E402

NO_ERROR = 511
STORE_PILOTS = 1640
DESC_LEAD = 8           # descriptor registered at S + j - 8
WIN_LAG = 2             # window registered at S + j + 2


# SCENARIO

@dataclass
class Burst:
    port: int
    sym: int
    rb: int
    nrb: int
    wait_credit: bool = True    # first pilot after the credit, or at once
    credit_delay: int = 4       # credit edge to first pilot edge
    gap: int = 0                # idle lines before the burst
    edits: dict = field(default_factory=dict)   # position -> Line field overrides
    extra: int = 0              # valid pilots after the last position
    length: int = None          # positions to drive (default 6 nrb)


@dataclass
class Reset:
    cycles: int


def burst_lines(b, rng):
    positions = b.length if b.length is not None else 6 * max(b.nrb, 1)
    lines = []
    for p in range(positions + b.extra):
        inside = p < 6 * max(b.nrb, 1)
        line = Line(1, int(p == 0), int(inside and p == 6 * b.nrb - 1), b.port, b.sym,
                    (b.rb + p // 6) & 0x1FF, b.nrb, rng.randrange(4096), rng.randrange(4096))
        if p in b.edits:
            line = replace(line, **b.edits[p])
        lines.append(line)
    return lines


# RECEIVER MODEL
# Line k holds the pins sampled at edge k. A row holds what the block shows in the cycle after
# edge k: registers loaded at edge k and the start decided from the input register.

@dataclass
class Tag:
    valid: bool = False
    port: int = 0
    sym: int = 0
    lo: int = 0
    hi: int = 0
    err_rb: int = NO_ERROR


@dataclass
class Sym:
    t0: int
    port: int
    sym: int
    first_rb: int
    nrb: int
    raw_nrb: int
    store: int
    prev_en: bool
    prev_lo: int
    prev_hi: int
    prev_data: np.ndarray
    start: int
    cur: np.ndarray = None
    err_rb: int = NO_ERROR
    no_first: bool = False


class Receiver:
    def __init__(self, lead):
        self.lead = lead
        self.store = np.zeros((2, STORE_PILOTS), dtype=np.int64)
        self.symbols = []
        self.reset()

    def reset(self):
        self.credits = 1
        self.open = False
        self.store_next = 0
        self.tags = [Tag(), Tag()]
        self.rx = None
        self.chain_end = None
        self.perr = 0
        self.drop = 0
        self.since_reset = 0

    def line(self, k, line, credit):
        """Row of cycle k, then the updates of edge k + 1."""
        self.credits += credit
        row = {"start": None, "tags": [t.err_rb for t in self.tags], "perr": self.perr,
               "drop": self.drop}
        self.perr = 0
        self.drop = 0
        if self.open:
            self._position(k, line)
        elif line.valid and self.credits > 0:
            row["start"] = self._start(k, line)
            self._position(k, line)
        elif line.valid:
            self.drop = 1
        return row

    def _start(self, k, line):
        fits = 1 <= line.nrb and line.rb + line.nrb <= 273
        first_rb = min(line.rb, 272)
        nrb = line.nrb if fits else 1
        store = self.store_next
        other = self.tags[store ^ 1]
        prev_en = (other.valid and other.port == line.port
                   and other.sym == (line.sym - 1) % 16 and other.err_rb == NO_ERROR)
        prev = np.zeros(STORE_PILOTS, dtype=np.int64)
        if prev_en:
            prev[other.lo:other.hi + 1] = self.store[store ^ 1][other.lo:other.hi + 1]
        start = k + self.lead if self.chain_end is None else max(k + self.lead, self.chain_end)
        sym = Sym(k, line.port, line.sym, first_rb, nrb, line.nrb, store, prev_en, other.lo,
                  other.hi, prev, start, cur=np.zeros(6 * nrb, dtype=np.int64),
                  no_first=not line.first)
        self.chain_end = start + slot_count(nrb)
        self.credits -= 1
        self.store_next ^= 1
        self.open = True
        self.rx = sym
        self.since_reset += 1
        self.tags[store] = Tag(True, line.port, line.sym, 6 * first_rb, 6 * (first_rb + nrb) - 1)
        self.symbols.append(sym)
        return sym

    def _position(self, k, line):
        rx = self.rx
        p = k - rx.t0
        end = 6 * rx.nrb - 1
        fits = 1 <= rx.raw_nrb and rx.first_rb + rx.raw_nrb <= 273
        bad = (not line.valid
               or (p == 0 and not fits)
               or line.rb != rx.first_rb + p // 6
               or (line.port, line.sym, line.nrb) != (rx.port, rx.sym, rx.raw_nrb)
               or line.first != (p == 0)
               or line.last != (p == end))
        if bad and rx.err_rb == NO_ERROR:
            rx.err_rb = p // 6
            self.tags[rx.store].err_rb = p // 6
        value = (line.q << 12 | line.i) if line.valid else 0
        rx.cur[p] = value
        self.store[rx.store][6 * rx.first_rb + p] = value
        if p == end:
            self.open = False
            self.perr = int(rx.err_rb != NO_ERROR)


# WINDOWS

def windows(sym):
    """(slot, pass 1, base, zero slot, target index, eight {Q, I} pilots, target) per item."""
    n_pilots = 6 * sym.nrb
    g0 = 6 * sym.first_rb
    seq = item_sequence(sym.nrb)
    items = []
    for kind in (PASS1, PASS2):
        slots = seq.slots(kind)
        index = seq.index[slots]
        if kind == PASS1:
            where, from_prev, zero = pass1_window(index, n_pilots)
        else:
            where, from_prev = pass2_window(index, n_pilots)
            zero = np.full(len(slots), -1)
        data = np.where(from_prev, sym.prev_data[g0 + where], sym.cur[where])
        data[np.arange(8)[None, :] == zero[:, None]] = 0
        target = sym.cur[index] if kind == PASS1 else np.zeros(len(slots), dtype=np.int64)
        for n, j in enumerate(slots):
            p1 = kind == PASS1
            items.append((int(j), p1, g0 + int(where[n, 0]), int(zero[n]) if p1 else 0,
                          g0 + int(index[n]) if p1 else 0, [int(v) for v in data[n]],
                          int(target[n])))
    return items


# GENERATION

class Bench:
    def __init__(self, lead, seed):
        self.rng = random.Random(seed)
        self.rx = Receiver(lead)
        self.lines = []
        self.rst = []
        self.rows = []
        self.credit_lines = set()
        self.credit_edges = []
        self.k = -1

    def step(self, line=Line(), reset=False):
        self.k += 1
        self.lines.append(line)
        self.rst.append(0 if reset else 1)
        if reset:
            self.rx.reset()
            self.credit_edges = []
            self.rows.append({"start": None, "tags": [NO_ERROR, NO_ERROR], "perr": 0, "drop": 0})
            return
        row = self.rx.line(self.k, line, int(self.k in self.credit_lines))
        self.rows.append(row)
        sym = row["start"]
        if sym is not None:
            edge = sym.start + slot_count(sym.nrb) - CREDIT_LEAD
            self.credit_lines.add(edge)
            self.credit_edges.append(edge)

    def drained(self):
        return max([s.start + slot_count(s.nrb) + WIN_LAG + 2 for s in self.rx.symbols] + [0])

    def run(self, events):
        for _ in range(4):
            self.step(reset=True)
        for ev in events:
            if isinstance(ev, Reset):
                while self.rx.open or self.k < self.drained():
                    self.step()
                for _ in range(ev.cycles):
                    self.step(reset=True)
                continue
            for _ in range(ev.gap):
                self.step()
            if ev.wait_credit:
                # the neighbor holds one credit after reset and sends 4 edges after each pulse
                while len(self.credit_edges) + 1 <= self.rx.since_reset:
                    self.step()
                due = -1
                if self.rx.since_reset > 0:
                    due = self.credit_edges[self.rx.since_reset - 1] + ev.credit_delay
                while self.k + 1 < due or self.rx.open:
                    self.step()
            for line in burst_lines(ev, self.rng):
                self.step(line)
        while self.rx.open or self.k < self.drained() + 2:
            self.step()


def cross_check(bench):
    """Symbol-level agreement with the project's model."""
    model = Model()
    for k in range(1, len(bench.lines)):
        if bench.rst[k] == 0:
            model.core_reset(1)
        else:
            model.drive([bench.lines[k]])
    if len(model.symbols) != len(bench.rx.symbols):
        raise SystemExit(f"model started {len(model.symbols)} symbols, generator "
                         f"{len(bench.rx.symbols)}")
    for ref, sym in zip(model.symbols, bench.rx.symbols):
        if sym.no_first:
            continue
        pack = np.array([(q & 0xFFF) << 12 | (i & 0xFFF) for i, q in ref.cur])
        g = 6 * sym.first_rb + np.arange(6 * sym.nrb)
        prev = np.array([(q & 0xFFF) << 12 | (i & 0xFFF) for i, q in ref.prev])
        checks = {
            "t0": (ref.t0, sym.t0), "start": (ref.start, sym.start),
            "store": (ref.store, sym.store), "first_rb": (ref.first_rb, sym.first_rb),
            "nrb": (ref.nrb, sym.nrb), "reach_back": (bool(ref.reach_back), sym.prev_en),
            "error_rb": (NO_ERROR if ref.error_rb is None else ref.error_rb, sym.err_rb),
            "cur": (True, bool(np.array_equal(pack, sym.cur))),
            "prev": (True, bool(np.array_equal(prev, sym.prev_data[g]))),
        }
        for name, (a, b) in checks.items():
            if a != b:
                raise SystemExit(f"symbol at edge {sym.t0}: model {name} {a}, generator {b}")


def write_case(path, bench, corrupt):
    cycles = len(bench.lines)
    stim = [0] * cycles
    exp = [0] * cycles
    for k, line in enumerate(bench.lines):
        stim[k] = bench.rst[k] | int(k in bench.credit_lines) << 1 | line.bits() << 2

    windows_due = {}
    for sym in bench.rx.symbols:
        for j, p1, base, zero, target_g, data, target in windows(sym):
            desc = (1 | int(not p1) << 1 | base << 2 | zero << 13 | target_g << 16
                    | sym.store << 27 | int(sym.prev_en) << 28 | (sym.prev_lo & 0x7FF) << 29
                    | (sym.prev_hi & 0x7FF) << 40)
            stim[sym.start + j - DESC_LEAD + 1] |= desc << 54
            word = sum(value << (24 * t) for t, value in enumerate(data))
            windows_due[sym.start + j + WIN_LAG] = (word, target)

    for k, row in enumerate(bench.rows):
        value = 0
        sym = row["start"]
        if sym is not None:
            value |= (1 << 1 | sym.port << 2 | sym.sym << 5 | sym.first_rb << 9 | sym.nrb << 18
                      | sym.store << 27 | int(sym.prev_en) << 28 | (sym.prev_lo & 0x7FF) << 29
                      | (sym.prev_hi & 0x7FF) << 40)
        if k in windows_due:
            word, target = windows_due[k]
            value |= 1 << 51 | target << 52 | word << 76
        value |= row["tags"][0] << 268 | row["tags"][1] << 277
        value |= row["perr"] << 286 | row["drop"] << 287
        exp[k] = value

    if corrupt:
        exp[max(windows_due)] ^= 1 << 100

    path.mkdir(parents=True, exist_ok=True)
    (path / "stim.hex").write_text("// gen_ingest.py\n" + "".join(f"{v:032x}\n" for v in stim))
    (path / "exp.hex").write_text("// gen_ingest.py\n" + "".join(f"{v:072x}\n" for v in exp))
    (path / "cycles").write_text(f"{cycles}\n")
    return cycles, len(windows_due)


# CASES

def chain(allocations, port=0, sym=0, **options):
    """Back-to-back symbols of one port, so that each may reach back to the one before."""
    return [Burst(port, (sym + n) % 16, rb, nrb, **options)
            for n, (rb, nrb) in enumerate(allocations)]


def case_sizes():
    allocations = [(0, 1), (5, 1), (272, 1), (0, 2), (1, 2), (3, 3), (2, 3), (10, 4), (11, 5),
                   (0, 7), (7, 15), (6, 16), (101, 17), (3, 31), (0, 32), (40, 33), (50, 47),
                   (173, 100), (0, 100), (0, 273), (0, 273), (1, 272), (136, 137), (9, 20)]
    return chain(allocations)


def case_gaps():
    # idle time before bursts, so that a symbol starts long after its credit
    allocations = [(4, 6), (4, 6), (3, 2), (200, 73), (201, 72)]
    events = chain(allocations)
    for n, ev in enumerate(events):
        ev.gap = 37 * n
    return events


def case_errors():
    return [
        Burst(0, 0, 20, 4),
        Burst(0, 1, 20, 4, edits={7: {"valid": 0}}),                 # gap, zero stored
        Burst(0, 2, 20, 4),                                          # no reach-back after error
        Burst(0, 3, 30, 3, edits={13: {"rb": 5}}),
        Burst(0, 4, 30, 3, edits={17: {"port": 2}}),
        Burst(0, 5, 30, 3, edits={6: {"sym": 9}}),
        Burst(0, 6, 30, 3, edits={12: {"nrb": 7}}),
        Burst(0, 7, 30, 3, edits={11: {"first": 1}}),
        Burst(0, 8, 30, 3, edits={9: {"last": 1}}),
        Burst(0, 9, 30, 3, edits={17: {"last": 0}}),
        Burst(0, 10, 30, 3, edits={0: {"last": 1}}),
        Burst(0, 11, 30, 3, extra=3),                                # pilots after the close drop
        Burst(0, 12, 30, 3, wait_credit=False, gap=2),               # no credit, dropped
        Burst(0, 12, 30, 3),
        Burst(0, 13, 270, 5),                                        # does not fit
        Burst(0, 14, 100, 0),                                        # no RBs
        Burst(0, 15, 300, 1),                                        # beyond the band
        Burst(0, 0, 272, 1),
        Burst(0, 1, 272, 1, length=4),                               # short burst, gaps
        Burst(0, 2, 60, 2),
        Burst(0, 3, 60, 2),
    ]


def case_ports():
    events = []
    for sym in range(18):
        events.append(Burst(0, sym % 16, 12, 9))
        events.append(Burst(1, sym % 16, 12 + sym % 3, 9))
    events += chain([(40, 3), (40, 3), (41, 3)], port=5, sym=14)
    return events


def case_nofirst():
    return [
        Burst(2, 4, 8, 2),
        Burst(2, 5, 8, 2, edits={0: {"first": 0}}),
        Burst(2, 6, 8, 2),
        Burst(2, 7, 8, 2),
    ]


def case_reset():
    return [
        Burst(3, 0, 0, 5), Burst(3, 1, 0, 5), Reset(45),
        Burst(3, 2, 0, 5), Burst(3, 3, 0, 5), Burst(3, 4, 2, 5), Reset(40),
        Burst(3, 5, 0, 5),
    ]


def case_late():
    # the neighbor answers each credit 9 edges after it, so the lanes idle between symbols
    return chain([(0, 40), (10, 30), (5, 2), (5, 2), (100, 50)], port=1, credit_delay=9)


def sweep_cases(limit=200_000):
    """Every allocation size once, at a random offset, in chunks of about limit cycles."""
    rng = random.Random(273)
    sizes = list(range(1, 274))
    rng.shuffle(sizes)
    chunks = [[]]
    total = 0
    for nrb in sizes:
        if total + slot_count(nrb) > limit:
            chunks.append([])
            total = 0
        chunks[-1].append((rng.randrange(274 - nrb), nrb))
        total += slot_count(nrb)
    return {f"sweep{n}": (lambda chunk=chunk: chain(chunk, port=6), True)
            for n, chunk in enumerate(chunks)}


SWEEP = sweep_cases()

CASES = {
    "sizes": (case_sizes, True),
    "gaps": (case_gaps, True),
    "errors": (case_errors, True),
    "ports": (case_ports, True),
    "nofirst": (case_nofirst, False),
    "reset": (case_reset, True),
    "late": (case_late, True),
}


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected rows for tb_ingest.")
    parser.add_argument("out", type=Path)
    parser.add_argument("--case", action="append", choices=sorted(CASES) + ["sweep"])
    parser.add_argument("--lead", type=int, default=F, help="first pilot to slot 0")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected window bit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    names = []
    for name in args.case or list(CASES):
        names += list(SWEEP) if name == "sweep" else [name]
    for name in names:
        build, model_check = {**CASES, **SWEEP}[name]
        bench = Bench(args.lead, args.seed)
        bench.run(build())
        if model_check and args.lead == F:
            cross_check(bench)
        cycles, count = write_case(args.out / name, bench, args.corrupt)
        print(f"{name}: {len(bench.rx.symbols)} symbols, {count} windows, {cycles} cycles")


if __name__ == "__main__":
    main()

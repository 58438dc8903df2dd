from dataclasses import dataclass, field

import numpy as np

from model.booth import booth_fw_array
from model.schedule import (
    CREDIT_LEAD, F, K, MAX_RB, PASS2, coef_address, group_last_rbs, group_sizes, item_sequence,
    pass1_filter, pass1_window, pass2_filter, pass2_window, slot_count,
)

SAT32 = (1 << 32) - 1
COUNT_MAX = 0xFFFF
STORE_PILOTS = 410 * 4

# REGISTERS
REG_ID = 0x00
REG_ACTIVE = 0x01
REG_STATUS = 0x02
REG_PERR_COUNT = 0x03
REG_DROP_COUNT = 0x04
REG_COEF_ADDR = 0x08
REG_COEF_WRITE = 0x09
REG_COEF_DATA = 0x10
ID_VALUE = 0x5943_0001
ACTIVE_RESET = 0x0000_3210
ACTIVE_MASK = 0x7777
HELD_REGISTERS = (REG_ACTIVE, REG_COEF_WRITE)
STATUS_BUSY, STATUS_PERR, STATUS_DROP, STATUS_WAIT = 1, 2, 4, 8


def active_sets(active):
    return np.array([(active >> (4 * cand)) & 7 for cand in range(4)], dtype=np.int64)


def pack_active(sets):
    return sum((int(s) & 7) << (4 * cand) for cand, s in enumerate(sets))


# COEFFICIENT WORDS

def pack_filter(taps):
    """Filter word from an (8, 2) array of 12-bit taps (real, imaginary)."""
    word = 0
    for t, (re, im) in enumerate(np.asarray(taps, dtype=np.int64)):
        word |= ((int(re) & 0xFFF) | ((int(im) & 0xFFF) << 12)) << (24 * t)
    return word


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_filter(word):
    taps = np.zeros((8, 2), dtype=np.int64)
    for t in range(8):
        tap = (word >> (24 * t)) & 0xFFFFFF
        taps[t] = to_signed(tap, 12), to_signed(tap >> 12, 12)
    return taps


def filter_data_words(word):
    return [(word >> (32 * k)) & 0xFFFF_FFFF for k in range(6)]


def data_words_filter(words):
    return sum((int(w) & 0xFFFF_FFFF) << (32 * k) for k, w in enumerate(words))


# LANE ARITHMETIC

def lane_acc(window, coef):
    """Complex accumulate of eight taps: window and coef are (..., 8, 2), result (..., 2)."""
    window, coef = np.broadcast_arrays(np.asarray(window, np.int64), np.asarray(coef, np.int64))
    xr, xi = window[..., 0], window[..., 1]
    wr, wi = coef[..., 0], coef[..., 1]
    re = booth_fw_array(xr, wr) - booth_fw_array(xi, wi)
    im = booth_fw_array(xr, wi) + booth_fw_array(xi, wr)
    acc = np.stack([re.sum(axis=-1), im.sum(axis=-1)], axis=-1)
    assert np.all(np.abs(acc) < 1 << 19), "accumulator exceeds 20 bits"
    return acc


def scale(acc):
    return (np.asarray(acc, np.int64) + 2) >> 2


def sat16(value):
    return np.clip(value, -32768, 32767)


def estimate(acc):
    return sat16(scale(acc))


def prediction_error(target, acc):
    return np.asarray(target, np.int64) - scale(acc)


def squared_error(error):
    """er^2 + ei^2 per pilot, with a component of |e| >= 2^16 forcing saturation."""
    magnitude = np.abs(np.asarray(error, np.int64))
    low = magnitude & 0xFFFF
    total = (low * low).sum(axis=-1)
    clipped = (magnitude >> 16).any(axis=-1)
    return np.where(clipped, SAT32, total)


def group_sums(squares, groups, count):
    """Saturating 32-bit sum per group of per-pilot squared errors, shape (count, cands)."""
    sums = np.zeros((count,) + squares.shape[1:], dtype=np.int64)
    np.add.at(sums, groups, squares)
    return np.minimum(sums, SAT32)


def select_winner(sums):
    """Least sum per group, lowest candidate index on ties."""
    return np.argmin(sums, axis=-1)


# DATAPATH OF ONE SYMBOL

def gather(cur, prev, index, from_prev):
    return np.where(from_prev[..., None], prev[index], cur[index])


@dataclass
class Result:
    estimates: np.ndarray      # (12 R, 2) est_i, est_q
    slots: np.ndarray          # slot j of every estimate
    sums: np.ndarray           # (G, 4) group sums per candidate
    winner: np.ndarray         # winning candidate per group


def run_symbol(cur, prev, nrb, active, coef):
    """Pass 1 and pass 2 of one symbol.

    cur and prev are (6 nrb, 2) pilots by allocation index (prev already zero where
    reach-back does not apply), active the four candidate sets, coef the (256, 8, 2) store.
    """
    npilots = 6 * nrb
    sizes = group_sizes(nrb)
    pilot_group = np.repeat(np.arange(len(sizes)), [6 * size for size in sizes])
    re_group = np.repeat(pilot_group, 2)

    n = np.arange(npilots)
    index, from_prev, zero_slot = pass1_window(n, npilots)
    window = gather(cur, prev, index, from_prev)
    window[n, zero_slot] = 0
    taps = coef[coef_address(active[None, :], pass1_filter(n, npilots)[:, None])]
    acc = lane_acc(window[:, None], taps)
    squares = squared_error(prediction_error(cur[:, None, :], acc))
    sums = group_sums(squares, pilot_group, len(sizes))
    winner = select_winner(sums)

    s = np.arange(2 * npilots)
    index, from_prev = pass2_window(s, npilots)
    window = gather(cur, prev, index, from_prev)
    taps = coef[coef_address(active[winner[re_group]], pass2_filter(s, npilots))]
    values = estimate(lane_acc(window, taps))

    sequence = item_sequence(nrb)
    slots = sequence.slots(PASS2)
    assert np.array_equal(sequence.index[slots], s)
    return Result(values, slots, sums, winner)


# PILOT LINES

@dataclass(frozen=True)
class Line:
    valid: int = 0
    first: int = 0
    last: int = 0
    port: int = 0
    sym: int = 0
    rb: int = 0
    nrb: int = 0
    i: int = 0
    q: int = 0

    def bits(self):
        return (self.valid | self.first << 1 | self.last << 2 | (self.port & 7) << 3
                | (self.sym & 15) << 6 | (self.rb & 0x1FF) << 10 | (self.nrb & 0x1FF) << 19
                | (self.i & 0xFFF) << 28 | (self.q & 0xFFF) << 40)


IDLE_LINE = Line()


def burst(port, sym, first_rb, nrb, pilots):
    """Clean burst lines for (6 nrb, 2) pilot values."""
    lines = []
    for p, (i, q) in enumerate(np.asarray(pilots, np.int64)):
        lines.append(Line(1, int(p == 0), int(p == 6 * nrb - 1), port, sym,
                          first_rb + p // 6, nrb, int(i), int(q)))
    return lines


# RECEIVER AND BLOCK

@dataclass
class Tag:
    port: int
    sym: int
    first_rb: int
    nrb: int
    error: bool = False


@dataclass
class Symbol:
    port: int
    sym: int
    first_rb: int
    nrb: int
    raw_rb: int
    raw_nrb: int
    t0: int
    store: int
    active: np.ndarray
    coef: np.ndarray
    prev: np.ndarray
    reach_back: bool
    start: int
    cur: np.ndarray = None
    error_rb: int = None
    result: Result = None
    fields: dict = field(default_factory=dict)

    @property
    def slots(self):
        return slot_count(self.nrb)

    @property
    def credit_edge(self):
        return self.start + self.slots - CREDIT_LEAD

    @property
    def last_estimate_edge(self):
        return self.start + self.slots - 1 + K

    def flag_error(self, position):
        rb = position // 6
        if self.error_rb is None or rb < self.error_rb:
            self.error_rb = rb


class Model:
    """Sylph-CE at the pins, one core edge per pilot line.

    Held writes commit when the engine has drained. The model applies them at once and
    refuses a symbol that would start before the commit, so callers order them between symbols.
    """

    def __init__(self):
        self.coef = np.zeros((256, 8, 2), dtype=np.int64)
        self.now = 0
        self.symbols = []
        self.coef_addr = 0
        self.coef_data = [0] * 6
        self._clear()

    def _clear(self):
        # The coefficient staging keeps its words through a core reset but reads as reset until
        # the first register transfer after the reset, which clears it (_settle).
        self.stale = True
        self.burst = None                        # (port, sym) of a burst that runs on
        self.active = ACTIVE_RESET
        self.status = 0
        self.perr_count = 0
        self.drop_count = 0
        self.store_data = np.zeros((2, STORE_PILOTS, 2), dtype=np.int64)
        self.tags = [None, None]
        self.next_store = 0
        self.credit_edges = [-(1 << 40)]
        self.chain_end = None
        self.receiving = None
        self.drain_edge = self.now
        self.commit_edge = None

    # core thread

    def idle(self, cycles):
        while cycles > 0 and self.receiving is not None:
            self.drive([IDLE_LINE])
            cycles -= 1
        if cycles > 0:
            self.burst = None
        self.now += cycles

    def drive(self, lines):
        for line in lines:
            self.now += 1
            self._sample(self.now, line)

    def core_reset(self, cycles):
        # a cut burst is finished with gaps, as if it ran to its end, without moving the time
        if self.receiving is not None:
            now = self.now
            self.drive([IDLE_LINE] * (6 * self.receiving.nrb - (now + 1 - self.receiving.t0)))
            self.now = now
        self._clear()
        self.now += cycles
        self.drain_edge = self.now

    def run(self, events):
        """Apply (kind, ...) events: idle n, lines list, reset n, write addr data, read addr."""
        reads = []
        for kind, *args in events:
            if kind == "idle":
                self.idle(*args)
            elif kind == "lines":
                self.drive(*args)
            elif kind == "reset":
                self.core_reset(*args)
            elif kind == "write":
                self.write(*args)
            elif kind == "read":
                reads.append(self.read(*args))
            else:
                raise ValueError(kind)
        return reads

    # credits

    def credits_at(self, edge):
        return sum(1 for e in self.credit_edges if e < edge)

    def next_credit_edge(self):
        """Edge at which the credit for the next symbol is (or will be) sampled."""
        return self.credit_edges[0] if self.credit_edges else None

    # receiver

    def _sample(self, edge, line):
        # The rest of a burst is dropped and counted, with or without a credit: a pilot after the
        # receiver closes with no gap since, no first mark and the port and symbol of the burst's
        # first pilot, up to and including the one with the last mark. A gap, a first or last mark,
        # or after the close a pilot of another port or symbol, ends the burst.
        if self.receiving is not None:
            self._receive(edge, line)
            if not line.valid or line.first or line.last:
                self.burst = None
        elif not line.valid:
            self.burst = None
        else:
            rest = not line.first and self.burst == (line.port, line.sym)
            if not rest or line.last:
                self.burst = None
            if rest or self.credits_at(edge) == 0:
                self.drop_count = min(self.drop_count + 1, COUNT_MAX)
                self.status |= STATUS_DROP
            else:
                self._start(edge, line)

    def _start(self, edge, line):
        if self.commit_edge is not None and edge <= self.commit_edge:
            raise RuntimeError("symbol starts while a held write waits")
        self.credit_edges.pop(0)

        fits = 1 <= line.nrb and line.rb + line.nrb <= MAX_RB
        first_rb = line.rb if fits else min(line.rb, MAX_RB - 1)
        nrb = line.nrb if fits else 1

        store = self.next_store
        self.next_store ^= 1
        other = self.tags[store ^ 1]
        reach_back = (other is not None and other.port == line.port
                      and other.sym == (line.sym - 1) % 16 and not other.error)
        prev = np.zeros((6 * nrb, 2), dtype=np.int64)
        if reach_back:
            g = 6 * first_rb + np.arange(6 * nrb)
            inside = (g >= 6 * other.first_rb) & (g < 6 * (other.first_rb + other.nrb))
            prev[inside] = self.store_data[store ^ 1][g[inside]]
        self.tags[store] = Tag(line.port, line.sym, first_rb, nrb)

        start = edge + F if self.chain_end is None else max(edge + F, self.chain_end)
        symbol = Symbol(line.port, line.sym, first_rb, nrb, line.rb, line.nrb, edge, store,
                        active_sets(self.active), self.coef.copy(), prev, reach_back, start,
                        cur=np.zeros((6 * nrb, 2), dtype=np.int64))
        if not fits:
            symbol.flag_error(0)
        self.burst = None if line.last else (line.port, line.sym)
        self.chain_end = start + symbol.slots
        self.credit_edges.append(symbol.credit_edge)
        self.drain_edge = symbol.last_estimate_edge
        self.symbols.append(symbol)
        self.receiving = symbol
        self._receive(edge, line)

    def _receive(self, edge, line):
        symbol = self.receiving
        position = edge - symbol.t0
        end = 6 * symbol.nrb - 1
        bad = (
            not line.valid
            or line.rb != symbol.raw_rb + position // 6
            or (line.port, line.sym, line.nrb) != (symbol.port, symbol.sym, symbol.raw_nrb)
            or line.first != (position == 0)
            or line.last != (position == end)
        )
        if bad:
            symbol.flag_error(position)
        if line.valid:
            symbol.cur[position] = line.i, line.q
        self.store_data[symbol.store][6 * symbol.first_rb + position] = symbol.cur[position]
        if position == end:
            self._close(symbol)

    def _close(self, symbol):
        self.receiving = None
        if symbol.error_rb is not None:
            self.tags[symbol.store].error = True
            self.perr_count = min(self.perr_count + 1, COUNT_MAX)
            self.status |= STATUS_PERR
        symbol.result = run_symbol(symbol.cur, symbol.prev, symbol.nrb, symbol.active, symbol.coef)
        symbol.fields = estimate_fields(symbol)

    # register port

    def busy(self):
        return self.receiving is not None or self.now < self.drain_edge

    def _settle(self):
        """The first register transfer after a core reset clears the coefficient staging."""
        if self.stale:
            self.stale = False
            self.coef_addr = 0
            self.coef_data = [0] * 6

    def read(self, addr):
        value = self._read(addr)
        self._settle()
        return value

    def _read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_ACTIVE:
            return self.active
        if addr == REG_STATUS:
            waiting = self.commit_edge is not None and self.now < self.commit_edge
            return self.status | (STATUS_BUSY if self.busy() else 0) | (STATUS_WAIT if waiting else 0)
        if addr == REG_PERR_COUNT:
            return self.perr_count
        if addr == REG_DROP_COUNT:
            return self.drop_count
        if addr == REG_COEF_ADDR:
            return 0 if self.stale else self.coef_addr
        if REG_COEF_DATA <= addr < REG_COEF_DATA + 6:
            return 0 if self.stale else self.coef_data[addr - REG_COEF_DATA]
        return 0

    def write(self, addr, data):
        """Perform a write; a held write that must wait returns its commit edge."""
        commit = self._hold() if addr in HELD_REGISTERS else None
        if addr == REG_COEF_WRITE:
            # a COEF_WRITE that is the first transfer after a core reset stores the words staged
            # before the reset
            self.coef[self.coef_addr] = unpack_filter(data_words_filter(self.coef_data))
        self._settle()
        if addr == REG_ACTIVE:
            self.active = data & ACTIVE_MASK
        elif addr == REG_STATUS:
            self.status &= ~(data & (STATUS_PERR | STATUS_DROP))
        elif addr == REG_COEF_ADDR:
            self.coef_addr = data & 0xFF
        elif REG_COEF_DATA <= addr < REG_COEF_DATA + 6:
            self.coef_data[addr - REG_COEF_DATA] = data & 0xFFFF_FFFF
        return commit

    def _hold(self):
        """Commit after the drain; credits due meanwhile leave at the commit."""
        if not self.busy():
            return None
        commit = self.drain_edge + 1
        self.credit_edges = sorted(commit if self.now < e < commit else e for e in self.credit_edges)
        self.commit_edge = commit
        return commit

    def coefficient_taps(self, cand_set, filter_index):
        return self.coef[coef_address(cand_set, filter_index)].copy()


# EXPECTED ESTIMATES

def estimate_fields(symbol):
    result = symbol.result
    count = 12 * symbol.nrb
    s = np.arange(count)
    group = np.repeat(np.arange(len(result.winner)), [12 * size for size in group_sizes(symbol.nrb)])
    winner = result.winner[group]
    last_rb = group_last_rbs(symbol.nrb)[group]
    flag = np.zeros(count, dtype=np.int64)
    if symbol.error_rb is not None:
        flag = (last_rb + 1 >= symbol.error_rb).astype(np.int64)
    return {
        "i": result.estimates[:, 0],
        "q": result.estimates[:, 1],
        "err": result.sums[group, winner],
        "win": symbol.active[winner],
        "flag": flag,
        "first": (s == 0).astype(np.int64),
        "last": (s == count - 1).astype(np.int64),
        "rb": symbol.first_rb + s // 12,
        "re": s % 12,
        "port": np.full(count, symbol.port),
        "sym": np.full(count, symbol.sym),
        "slot": result.slots,
    }

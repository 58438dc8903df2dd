import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.booth import booth_fw_array  # noqa: E402
from model.schedule import (  # noqa: E402
    D, LATENCY_LIMIT, MAX_RB, PASS1, PASS2, first_estimate_latency, first_estimate_slot,
    group_sizes, item_sequence, overtaking_margin, overtaking_margins, pass1_filter,
    pass1_window, pass2_filter, pass2_window, slot_count, worst_case_next_first_rb,
)
from model.sylph import (  # noqa: E402
    ACTIVE_RESET, ID_VALUE, REG_ACTIVE, REG_COEF_ADDR, REG_COEF_DATA, REG_COEF_WRITE,
    REG_DROP_COUNT, REG_ID, REG_PERR_COUNT, REG_STATUS, SAT32, STATUS_BUSY, STATUS_DROP,
    STATUS_PERR, Line, Model, burst, estimate, filter_data_words, group_sums, lane_acc,
    pack_active, pack_filter, prediction_error, squared_error, unpack_filter,
)

RNG_SEED = 7


# HELPERS

def flat_set(cur_weight, prev_weight=0):
    """Filters that average the current slots (and optionally the previous ones)."""
    filters = []
    for f in range(32):
        taps = np.zeros((8, 2), dtype=np.int64)
        pass1 = f < 6 or 18 <= f <= 21
        cur_slots = 5 if pass1 else 6
        taps[:cur_slots, 0] = cur_weight
        taps[cur_slots:, 0] = prev_weight
        filters.append(taps)
    return filters


def constant_set(re, im):
    return [np.tile([re, im], (8, 1)).astype(np.int64) for _ in range(32)]


def load(model, sets, active):
    for cand_set, filters in sets.items():
        for f, taps in enumerate(filters):
            for k, word in enumerate(filter_data_words(pack_filter(taps))):
                model.write(REG_COEF_DATA + k, word)
            model.write(REG_COEF_ADDR, (cand_set << 5) | f)
            model.write(REG_COEF_WRITE, 0)
    model.write(REG_ACTIVE, active)


def send(model, lines, wait=True):
    if wait:
        model.idle(max(0, model.next_credit_edge() + 4 - model.now - 1))
    count = len(model.symbols)
    model.drive(lines)
    return model.symbols[-1] if len(model.symbols) > count else None


def random_pilots(nrb, scale=600, seed=RNG_SEED):
    return np.random.default_rng(seed).integers(-scale, scale, (6 * nrb, 2))


@pytest.fixture
def model():
    m = Model()
    load(m, {0: flat_set(256), 1: flat_set(200, 60), 2: flat_set(128, 128), 3: flat_set(300)}, ACTIVE_RESET)
    return m


# GROUPS AND SCHEDULE

def test_partition_examples():
    assert group_sizes(273) == [15] * 15 + [16] * 3
    assert slot_count(273) == len(item_sequence(273)) == 9828
    assert [slot_count(r) for r in (1, 2, 3)] == [56, 92, 128]
    assert [len(item_sequence(r)) for r in (1, 2, 3)] == [56, 92, 128]
    assert group_sizes(16) == [8, 8]
    assert group_sizes(4) == [2, 2]
    assert group_sizes(32) == [10, 11, 11]


@pytest.mark.parametrize("nrb", range(1, MAX_RB + 1))
def test_partition_and_sequence(nrb):
    sizes = group_sizes(nrb)
    assert sum(sizes) == nrb and max(sizes) <= 16 and sizes[0] <= 15
    assert (len(sizes) == 1) == (nrb <= 3)
    assert max(sizes) - min(sizes) <= 1 and sizes == sorted(sizes)

    sequence = item_sequence(nrb)
    assert len(sequence) == 36 * nrb + (D if nrb <= 3 else 0)
    pass1 = sequence.slots(PASS1)
    pass2 = sequence.slots(PASS2)
    assert np.array_equal(sequence.index[pass1], np.repeat(np.arange(6 * nrb), 4))
    assert np.array_equal(sequence.cand[pass1], np.tile(np.arange(4), 6 * nrb))
    assert np.array_equal(sequence.index[pass2], np.arange(12 * nrb))
    assert len(sequence) - len(pass1) - len(pass2) == (D if nrb <= 3 else 0)

    # winner resolution gap of each group
    for g in range(len(sizes)):
        last_pass1 = pass1[sequence.group[pass1] == g].max()
        first_pass2 = pass2[sequence.group[pass2] == g].min()
        assert first_pass2 - last_pass1 - 1 >= D
        if g == 0:
            assert first_pass2 - last_pass1 - 1 == D


def test_empty_slots_only_for_one_group():
    sequence = item_sequence(2)
    empty = np.flatnonzero(sequence.kind == 0)
    assert list(empty) == list(range(48, 48 + D))
    assert not np.any(item_sequence(4).kind == 0)


def test_latency_bound_every_allocation():
    latencies = [first_estimate_latency(r) for r in range(1, MAX_RB + 1)]
    assert max(latencies) == 407 <= LATENCY_LIMIT
    assert first_estimate_slot(273) == 24 * 15 + D
    assert first_estimate_slot(1) == 24 + D


def test_overtaking_every_allocation():
    worst = None
    for nrb in range(1, MAX_RB + 1):
        offsets = {0, 1, (MAX_RB - nrb) // 2, (MAX_RB - nrb) // 2 + 1, MAX_RB - nrb - 1, MAX_RB - nrb}
        for first_rb in sorted(o for o in offsets if 0 <= o <= MAX_RB - nrb):
            margin = overtaking_margins(nrb, first_rb).min()
            assert margin >= 1, (nrb, first_rb, margin)
            worst = margin if worst is None else min(worst, margin)
    assert worst == 2


@pytest.mark.parametrize("nrb,first_rb", [(2, 1), (16, 1), (100, 37), (273, 0)])
def test_overtaking_worst_case(nrb, first_rb):
    next_first = worst_case_next_first_rb(nrb, first_rb)
    assert (6 * next_first) // 4 == (6 * (first_rb + nrb) - 3) // 4
    assert overtaking_margin(nrb, first_rb, next_first) == 2


# FILTERS AND WINDOWS

def test_filter_counts():
    npilots = 6 * 40
    pass1 = set(pass1_filter(np.arange(npilots), npilots).tolist())
    pass2 = set(pass2_filter(np.arange(2 * npilots), npilots).tolist())
    assert pass1 | pass2 == set(range(32))
    interior = {f for f in pass1 | pass2 if f < 18}
    assert len(interior) == 18 and len((pass1 | pass2) - interior) == 14
    assert pass1 == set(range(6)) | {18, 19, 20, 21}


@pytest.mark.parametrize("npilots", [6, 12, 6 * MAX_RB])
def test_filters_at_band_edges(npilots):
    n = np.arange(npilots)
    s = np.arange(2 * npilots)
    assert pass1_filter(n, npilots)[[0, 1, -2, -1]].tolist() == [18, 19, 20, 21]
    assert pass2_filter(s, npilots)[:5].tolist() == [22, 23, 24, 25, 26]
    assert pass2_filter(s, npilots)[-5:].tolist() == [27, 28, 29, 30, 31]
    assert pass2_filter(s, npilots)[5] == 6 + 5


def test_windows_one_rb():
    index, from_prev, zero = pass1_window(np.arange(6), 6)
    assert index[0].tolist() == [0, 1, 2, 3, 4, 1, 2, 3] and zero[0] == 0
    assert index[2].tolist() == [0, 1, 2, 3, 4, 1, 2, 3] and zero[2] == 2
    assert index[5].tolist() == [1, 2, 3, 4, 5, 2, 3, 4] and zero[5] == 4
    assert from_prev[0].tolist() == [False] * 5 + [True] * 3
    index, from_prev = pass2_window(np.arange(12), 6)
    assert all(row.tolist() == [0, 1, 2, 3, 4, 5, 2, 3] for row in index)
    assert from_prev[0].tolist() == [False] * 6 + [True] * 2


def test_windows_large_allocation():
    npilots = 6 * MAX_RB
    index, _, zero = pass1_window(np.array([0, 1, 2, 100, npilots - 3, npilots - 2, npilots - 1]), npilots)
    assert zero.tolist() == [0, 1, 2, 2, 2, 3, 4]
    assert index[3].tolist() == [98, 99, 100, 101, 102, 99, 100, 101]
    assert index[-1].tolist() == list(range(npilots - 5, npilots)) + [npilots - 4, npilots - 3, npilots - 2]
    index, _ = pass2_window(np.array([0, 5, 6, 201, 2 * npilots - 1]), npilots)
    assert index[1].tolist() == [0, 1, 2, 3, 4, 5, 2, 3]
    assert index[3].tolist() == [98, 99, 100, 101, 102, 103, 100, 101]
    assert index[-1].tolist() == list(range(npilots - 6, npilots)) + [npilots - 4, npilots - 3]


@pytest.mark.parametrize("nrb", [1, 2, 7, MAX_RB])
def test_windows_stay_inside_allocation(nrb):
    npilots = 6 * nrb
    index, _, _ = pass1_window(np.arange(npilots), npilots)
    assert index.min() >= 0 and index.max() < npilots
    index, _ = pass2_window(np.arange(2 * npilots), npilots)
    assert index.min() >= 0 and index.max() < npilots


def test_coefficient_word_layout():
    taps = np.array([[t - 4, -2048 + t] for t in range(8)])
    taps[7] = (2047, -1)
    word = pack_filter(taps)
    assert word & 0xFFF == (-4) & 0xFFF
    assert (word >> 12) & 0xFFF == 0x800
    assert (word >> 168) & 0xFFFFFF == 0xFFF7FF
    assert np.array_equal(unpack_filter(word), taps)
    words = filter_data_words(word)
    assert len(words) == 6 and sum(w << (32 * k) for k, w in enumerate(words)) == word


# ARITHMETIC

def test_lane_matches_complex_products():
    rng = np.random.default_rng(RNG_SEED)
    window = rng.integers(-2048, 2048, (50, 8, 2))
    coef = rng.integers(-2048, 2048, (50, 8, 2))
    acc = lane_acc(window, coef)
    xr, xi, wr, wi = window[..., 0], window[..., 1], coef[..., 0], coef[..., 1]
    re = (booth_fw_array(xr, wr) - booth_fw_array(xi, wi)).sum(axis=1)
    im = (booth_fw_array(xr, wi) + booth_fw_array(xi, wr)).sum(axis=1)
    assert np.array_equal(acc, np.stack([re, im], axis=1))


def test_rounding_and_saturation():
    acc = np.array([-3, -2, -1, 0, 1, 2, 5, 6, 131068, 131069, -131072, -131075, 262080])
    assert estimate(acc).tolist() == [-1, 0, 0, 0, 0, 1, 1, 2, 32767, 32767, -32768, -32768, 32767]
    assert prediction_error([[10, -10]], [[38, -42]]).tolist() == [[0, 0]]


def test_squared_error_clip():
    errors = np.array([[3, 4], [65535, 0], [65535, 65535], [65536, 0], [0, -65536], [-59392, 0]])
    assert squared_error(errors).tolist() == [25, 65535 ** 2, 2 * 65535 ** 2, SAT32, SAT32, 59392 ** 2]
    sums = group_sums(np.array([[SAT32 - 1, 5], [1, 5], [1, 5]]), np.array([0, 0, 1]), 2)
    assert sums.tolist() == [[SAT32, 10], [1, 5]]


def test_saturated_poor_candidate_loses():
    m = Model()
    load(m, {0: constant_set(2047, 2047), 1: flat_set(256), 3: constant_set(1024, 0)}, pack_active((0, 1, 1, 3)))
    pilots = np.tile([2047, -2048], (6 * 32, 1))
    symbol = send(m, burst(0, 0, 0, 32, pilots))
    sums = symbol.result.sums
    assert np.all(sums[:, 0] == SAT32) and np.all(sums[:, 3] == SAT32)
    assert np.array_equal(sums[:, 1], sums[:, 2]) and np.all(sums[:, 1] < SAT32)
    assert symbol.result.winner.tolist() == [1, 1, 1]
    assert set(symbol.fields["win"].tolist()) == {1}
    assert set(symbol.fields["err"].tolist()) == set(sums[:, 1].tolist())


def test_saturated_candidates_tie():
    m = Model()
    load(m, {6: constant_set(2047, 2047), 7: constant_set(1024, 0)}, pack_active((7, 6, 6, 7)))
    pilots = np.tile([2047, -2048], (6 * 32, 1))
    symbol = send(m, burst(0, 0, 0, 32, pilots))
    assert np.all(symbol.result.sums == SAT32)
    assert symbol.result.winner.tolist() == [0, 0, 0]
    assert set(symbol.fields["win"].tolist()) == {7}
    assert set(symbol.fields["err"].tolist()) == {SAT32}


def test_identical_sets_tie_to_lowest_index():
    m = Model()
    load(m, {2: flat_set(256), 5: flat_set(256), 6: constant_set(2047, 2047)}, pack_active((6, 5, 2, 5)))
    symbol = send(m, burst(0, 0, 0, 20, random_pilots(20)))
    assert symbol.result.winner.tolist() == [1, 1]
    assert set(symbol.fields["win"].tolist()) == {5}


# ESTIMATE FIELDS AND TIMING

def test_estimate_fields(model):
    symbol = send(model, burst(3, 9, 40, 5, random_pilots(5)))
    f = symbol.fields
    assert len(f["i"]) == 60
    assert f["first"].tolist() == [1] + [0] * 59 and f["last"].tolist() == [0] * 59 + [1]
    assert f["rb"].tolist() == [40 + s // 12 for s in range(60)]
    assert f["re"].tolist() == [s % 12 for s in range(60)]
    assert set(f["port"].tolist()) == {3} and set(f["sym"].tolist()) == {9}
    assert f["slot"][0] == 24 * 2 + D and f["slot"][-1] == slot_count(5) - 1
    assert not f["flag"].any()


def test_back_to_back_timing(model):
    first = send(model, burst(0, 0, 0, 10, random_pilots(10)))
    assert first.start == first.t0 + 12
    assert first.credit_edge == first.start + slot_count(10) - 16
    second = send(model, burst(0, 1, 0, 10, random_pilots(10, seed=2)))
    assert second.t0 == first.credit_edge + 4
    assert second.start == first.start + slot_count(10)


def test_early_pilot_waits_for_lanes(model):
    first = send(model, burst(0, 0, 0, 10, random_pilots(10)))
    model.idle(first.credit_edge - model.now)
    second = send(model, burst(0, 1, 0, 10, random_pilots(10)), wait=False)
    assert second.t0 == first.credit_edge + 1
    assert second.start == first.start + slot_count(10)


# REACH-BACK

def test_reach_back_same_port(model):
    pilots = random_pilots(MAX_RB)
    send(model, burst(0, 4, 0, 20, pilots[:120]))
    second = send(model, burst(0, 5, 0, 20, random_pilots(20, seed=3)))
    assert second.reach_back
    assert np.array_equal(second.prev, pilots[:120])


def test_reach_back_wraps_symbol_count(model):
    send(model, burst(1, 15, 0, 4, random_pilots(4)))
    assert send(model, burst(1, 0, 0, 4, random_pilots(4))).reach_back


def test_interleaved_ports_read_zero(model):
    symbols = [send(model, burst(port, sym, 0, 8, random_pilots(8, seed=port + 2 * sym)))
               for sym in (0, 1) for port in (0, 1)]
    assert [s.reach_back for s in symbols] == [False] * 4
    assert not any(s.prev.any() for s in symbols)


def test_first_symbol_after_reset_reads_zero(model):
    send(model, burst(0, 0, 0, 8, random_pilots(8)))
    model.core_reset(40)
    symbol = send(model, burst(0, 1, 0, 8, random_pilots(8)))
    assert not symbol.reach_back and not symbol.prev.any()


def test_errored_previous_symbol_reads_zero(model):
    lines = burst(0, 0, 0, 8, random_pilots(8))
    lines[10] = replace(lines[10], valid=0)
    send(model, lines)
    symbol = send(model, burst(0, 1, 0, 8, random_pilots(8)))
    assert not symbol.reach_back and not symbol.prev.any()


def test_reach_back_range_rule(model):
    pilots = random_pilots(MAX_RB)
    send(model, burst(2, 0, 100, 10, pilots[600:660]))
    symbol = send(model, burst(2, 1, 95, 20, random_pilots(20)))
    assert symbol.reach_back
    assert not symbol.prev[:30].any() and not symbol.prev[90:].any()
    assert np.array_equal(symbol.prev[30:90], pilots[600:660])


def test_reach_back_changes_estimates(model):
    pilots = random_pilots(12)
    send(model, burst(0, 0, 0, 12, random_pilots(12, seed=9)))
    with_prev = send(model, burst(0, 1, 0, 12, pilots))
    without = send(model, burst(1, 0, 0, 12, pilots))
    assert with_prev.reach_back and not without.reach_back
    assert not np.array_equal(with_prev.fields["i"], without.fields["i"])


# RECEIVER AND PROTOCOL ERRORS

def error_symbol(model, edit, nrb=40, first_rb=100, sym=0):
    lines = burst(4, sym, first_rb, nrb, random_pilots(nrb))
    edit(lines)
    return send(model, lines)


def flags_by_group(symbol):
    sizes = group_sizes(symbol.nrb)
    starts = np.cumsum([0] + [12 * s for s in sizes[:-1]])
    return [int(symbol.fields["flag"][start]) for start in starts]


def test_clean_symbol_has_no_error(model):
    symbol = error_symbol(model, lambda lines: None)
    assert symbol.error_rb is None and model.read(REG_PERR_COUNT) == 0


def test_gap_at_rb_zero(model):
    def gap(lines):
        lines[3] = Line()
    symbol = error_symbol(model, gap)
    assert symbol.error_rb == 0 and flags_by_group(symbol) == [1, 1, 1]
    assert symbol.cur[3].tolist() == [0, 0]
    assert model.read(REG_PERR_COUNT) == 1 and model.read(REG_STATUS) & STATUS_PERR


def test_gap_mid_burst_reaches_group_before(model):
    def gap(lines):
        lines[6 * 13 + 4] = Line()
    symbol = error_symbol(model, gap)
    assert symbol.error_rb == 13 and flags_by_group(symbol) == [1, 1, 1]
    assert symbol.start == symbol.t0 + 12 and len(symbol.fields["i"]) == 480


def test_bad_rb_tag_spares_group_before(model):
    def tag(lines):
        lines[6 * 14 + 2] = replace(lines[6 * 14 + 2], rb=7)
    symbol = error_symbol(model, tag)
    assert symbol.error_rb == 14 and flags_by_group(symbol) == [0, 1, 1]


@pytest.mark.parametrize("field,value", [("port", 3), ("sym", 9), ("nrb", 41)])
def test_changed_tags(model, field, value):
    def change(lines):
        lines[6 * 30] = replace(lines[6 * 30], **{field: value})
    symbol = error_symbol(model, change)
    assert symbol.error_rb == 30 and flags_by_group(symbol) == [0, 0, 1]


def test_extra_first_mark(model):
    def mark(lines):
        lines[6 * 39] = replace(lines[6 * 39], first=1)
    assert error_symbol(model, mark).error_rb == 39


def test_missing_first_with_credit(model):
    def unmark(lines):
        lines[0] = replace(lines[0], first=0)
    symbol = error_symbol(model, unmark)
    assert symbol is not None and symbol.error_rb == 0


def test_missing_and_early_last(model):
    def unmark(lines):
        lines[-1] = replace(lines[-1], last=0)
    assert error_symbol(model, unmark, sym=1).error_rb == 39

    def early(lines):
        lines[6 * 20 + 1] = replace(lines[6 * 20 + 1], last=1)
    assert error_symbol(model, early, sym=2).error_rb == 20
    assert model.read(REG_PERR_COUNT) == 2


def test_pilots_without_credit_are_dropped(model):
    first = send(model, burst(0, 0, 0, 10, random_pilots(10)))
    extra = [Line(1, 1, 0, 0, 1, 0, 10, 1, 1)] * 5
    model.drive(extra)
    assert len(model.symbols) == 1
    assert model.read(REG_DROP_COUNT) == 5 and model.read(REG_STATUS) & STATUS_DROP
    model.idle(first.credit_edge - model.now)
    assert model.credits_at(model.now + 1) == 1
    assert send(model, burst(0, 1, 0, 10, random_pilots(10)), wait=False) is not None


def test_whole_burst_without_credit(model):
    send(model, burst(0, 0, 0, 10, random_pilots(10)))
    assert send(model, burst(0, 1, 0, 10, random_pilots(10)), wait=False) is None
    assert model.read(REG_DROP_COUNT) == 60


@pytest.mark.parametrize("rb,nrb,first_rb", [(30, 0, 30), (250, 40, 250), (400, 5, 272), (272, 2, 272)])
def test_invalid_allocation(model, rb, nrb, first_rb):
    lines = [Line(1, int(p == 0), int(p == 5), 0, 0, rb + p // 6, nrb, p, -p) for p in range(6)]
    lines += [Line(1, 0, 0, 0, 0, rb + 1, nrb, 9, 9)] * 6
    symbol = send(model, lines)
    assert (symbol.first_rb, symbol.nrb, symbol.error_rb) == (first_rb, 1, 0)
    assert symbol.fields["flag"].all() and len(symbol.fields["i"]) == 12
    assert model.read(REG_DROP_COUNT) == 6 and model.read(REG_PERR_COUNT) == 1



def test_rest_of_bad_allocation_burst_dropped(model):
    lines = [Line(1, int(p == 0), int(p == 599), 2, 0, 200 + p // 6, 150, p % 50, -(p % 50)) for p in range(600)]
    symbol = send(model, lines)
    assert len(model.symbols) == 1 and (symbol.first_rb, symbol.nrb, symbol.error_rb) == (200, 1, 0)
    assert model.read(REG_PERR_COUNT) == 1 and model.read(REG_DROP_COUNT) == 594
    assert model.credits_at(model.now + 1) == 1


@pytest.mark.parametrize("end", ["first", "gap", "last"])
def test_rest_of_bad_allocation_burst_ends(model, end):
    lines = [Line(1, int(p == 0), 0, 2, 0, 300, 1, p, p) for p in range(60)]
    after = [Line(1, int(end == "first"), int(p == 5), 2, 1, 10, 1, p, p) for p in range(6)]
    if end == "gap":
        lines.append(Line())
    if end == "last":
        lines[-1] = replace(lines[-1], last=1)
    send(model, lines)
    assert send(model, after, wait=False) is not None
    assert model.read(REG_DROP_COUNT) == 54 and len(model.symbols) == 2

def test_rest_of_fitting_burst_dropped(model):
    lines = [Line(1, int(p == 0), int(p == 599), 4, 0, 30 + p // 6, 2, p % 50, -(p % 50)) for p in range(600)]
    symbol = send(model, lines)
    assert len(model.symbols) == 1 and (symbol.nrb, symbol.error_rb) == (2, 1)
    assert model.read(REG_PERR_COUNT) == 1 and model.read(REG_DROP_COUNT) == 588
    assert model.credits_at(model.now + 1) == 1 and len(symbol.fields["i"]) == 24


@pytest.mark.parametrize("change", ["port", "sym"])
def test_next_port_symbol_ends_rest(model, change):
    lines = [Line(1, int(p == 0), 0, 2, 2, 200 + p // 6, 150, p, p) for p in range(200)]
    port, sym = (3, 2) if change == "port" else (2, 3)
    after = [Line(1, 0, int(n == 17), port, sym, 10 + n // 6, 3, n, n) for n in range(18)]
    send(model, lines)
    second = send(model, after, wait=False)
    assert second is not None and second.error_rb == 0 and second.nrb == 3
    assert model.read(REG_PERR_COUNT) == 2 and model.read(REG_DROP_COUNT) == 194


def test_rest_stays_one_port_symbol_when_rb_and_nrb_vary(model):
    lines = [Line(1, int(p == 0), 0, 5, 4, 60, 1, p, p) for p in range(6)]
    lines += [Line(1, 0, int(p == 99), 5, 4, 70 + p, 7 + p % 3, p, p) for p in range(100)]
    send(model, lines)
    assert len(model.symbols) == 1 and model.read(REG_DROP_COUNT) == 100


@pytest.mark.parametrize("end", ["first", "gap", "last"])
def test_burst_ends_while_open(model, end):
    lines = [Line(1, int(p == 0), 0, 5, 4, 60 + p // 6, 2, p, p) for p in range(12)]
    if end == "gap":
        lines[4] = Line()
    else:
        lines[4] = replace(lines[4], **{end: 1})
    lines += [Line(1, 0, 0, 5, 4, 70, 2, p, p) for p in range(100)]
    send(model, lines)
    # dropped without a credit until the credit is back, then a second symbol and its rest
    assert len(model.symbols) == 2 and model.read(REG_DROP_COUNT) == 100 - 12


def test_counters_saturate(model):
    model.drop_count = 0xFFFE
    send(model, burst(0, 0, 0, 1, random_pilots(1)))
    model.drive([Line(1)] * 3)
    assert model.read(REG_DROP_COUNT) == 0xFFFF


def test_stores_alternate_from_zero_after_reset(model):
    stores = [send(model, burst(0, k, 0, 2, random_pilots(2))).store for k in range(3)]
    model.core_reset(40)
    stores.append(send(model, burst(0, 3, 0, 2, random_pilots(2))).store)
    assert stores == [0, 1, 0, 0]


# REGISTERS

def test_register_reset_values():
    m = Model()
    assert m.read(REG_ID) == ID_VALUE and m.read(REG_ACTIVE) == ACTIVE_RESET
    assert [m.read(a) for a in (REG_STATUS, REG_PERR_COUNT, REG_DROP_COUNT, REG_COEF_ADDR, 0x05, 0xFF)] == [0] * 6


def test_register_writes():
    m = Model()
    m.write(REG_ACTIVE, 0xFFFF_FFFF)
    m.write(REG_COEF_ADDR, 0x1A5)
    m.write(REG_ID, 0)
    m.write(REG_COEF_DATA + 5, 0x8000_0001)
    assert m.read(REG_ACTIVE) == 0x7777 and m.read(REG_COEF_ADDR) == 0xA5
    assert m.read(REG_ID) == ID_VALUE and m.read(REG_COEF_DATA + 5) == 0x8000_0001
    m.status = STATUS_PERR | STATUS_DROP
    m.write(REG_STATUS, STATUS_DROP)
    assert m.read(REG_STATUS) == STATUS_PERR


def test_core_reset_clears_registers_keeps_coefficients(model):
    taps = model.coefficient_taps(3, 7)
    model.write(REG_ACTIVE, 0x0123)
    model.core_reset(40)
    assert model.read(REG_ACTIVE) == ACTIVE_RESET
    assert np.array_equal(model.coefficient_taps(3, 7), taps)
    assert model.credits_at(model.now + 1) == 1


def test_held_write_holds_credit(model):
    first = send(model, burst(0, 0, 0, 20, random_pilots(20)))
    assert model.read(REG_STATUS) & STATUS_BUSY
    model.write(REG_ACTIVE, 0x0000)
    assert model.next_credit_edge() == first.last_estimate_edge + 1
    second = send(model, burst(0, 1, 0, 20, random_pilots(20)))
    assert second.active.tolist() == [0, 0, 0, 0]
    assert set(second.fields["win"].tolist()) == {0}



def test_staging_reads_reset_values_after_core_reset(model):
    model.write(REG_COEF_ADDR, 0x0C)
    model.write(REG_COEF_DATA + 2, 0x1234_5678)
    model.core_reset(41)
    assert model.read(REG_COEF_DATA + 2) == 0
    model.core_reset(41)
    model.write(REG_COEF_DATA + 1, 7)
    assert [model.read(REG_COEF_DATA + k) for k in range(3)] == [0, 7, 0] and model.read(REG_COEF_ADDR) == 0


def test_coef_write_first_after_core_reset_stores_staged_words(model):
    taps = np.arange(16).reshape(8, 2) - 8
    for k, word in enumerate(filter_data_words(pack_filter(taps))):
        model.write(REG_COEF_DATA + k, word)
    model.write(REG_COEF_ADDR, 0x0C)
    zero = model.coefficient_taps(0, 0)
    model.core_reset(41)
    model.write(REG_COEF_WRITE, 0)
    assert np.array_equal(model.coefficient_taps(0, 12), taps)
    assert np.array_equal(model.coefficient_taps(0, 0), zero)
    assert model.read(REG_COEF_ADDR) == 0 and model.read(REG_COEF_DATA) == 0

def test_event_interface():
    m = Model()
    lines = burst(0, 0, 0, 1, random_pilots(1))
    reads = m.run([("write", REG_ACTIVE, 0x1111), ("idle", 3), ("lines", lines), ("read", REG_STATUS),
                   ("reset", 40), ("read", REG_ACTIVE)])
    assert reads == [STATUS_BUSY, ACTIVE_RESET]
    assert m.symbols[0].t0 == 4 and m.symbols[0].active.tolist() == [1, 1, 1, 1]


def test_reset_cuts_a_burst(model):
    send(model, burst(0, 0, 0, 8, random_pilots(8)))
    cut = send(model, burst(0, 1, 0, 8, random_pilots(8))[:20])
    now = model.now
    model.core_reset(40)
    assert model.now == now + 40 and cut.error_rb == 3 and len(cut.fields["i"]) == 96
    assert model.read(REG_PERR_COUNT) == 0 and model.credits_at(model.now + 1) == 1
    after = send(model, burst(0, 2, 0, 8, random_pilots(8)), wait=False)
    assert after.t0 == now + 41 and after.store == 0 and not after.reach_back
    assert after.start == after.t0 + 12

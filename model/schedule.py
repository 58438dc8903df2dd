import numpy as np

MAX_RB = 273
D = 20                  # winner resolution slots
F = 12                  # first pilot to slot 0
K = 15                  # slot to est_ pins
CREDIT_LEAD = F + 4     # crd_valid is sampled at S + L - 16
LATENCY_LIMIT = 3072 // 8 + 48
READ_LEAD = 6           # store word read at least this long before its first use

EMPTY, PASS1, PASS2 = 0, 1, 2


# GROUPS

def group_count(nrb):
    if nrb <= 3:
        return 1
    return max(2, -(-(nrb + 1) // 16))


def group_sizes(nrb):
    count = group_count(nrb)
    base, extra = divmod(nrb, count)
    return [base] * (count - extra) + [base + 1] * extra


def group_first_rbs(nrb):
    return np.concatenate(([0], np.cumsum(group_sizes(nrb))[:-1])).astype(np.int64)


def group_last_rbs(nrb):
    return np.cumsum(group_sizes(nrb)).astype(np.int64) - 1


# ITEM SEQUENCE

class Sequence:
    """Slot-ordered items of one symbol. Empty slots have kind EMPTY and index -1."""

    def __init__(self, kind, group, index, cand):
        self.kind = kind
        self.group = group
        self.index = index
        self.cand = cand

    def __len__(self):
        return len(self.kind)

    def slots(self, kind):
        return np.flatnonzero(self.kind == kind)


def _pass1_items(first_rb, size, group):
    pilots = np.repeat(np.arange(6 * first_rb, 6 * (first_rb + size)), 4)
    cands = np.tile(np.arange(4), 6 * size)
    return np.full(len(pilots), PASS1), np.full(len(pilots), group), pilots, cands


def _pass2_items(first_rb, size, group):
    res = np.arange(12 * first_rb, 12 * (first_rb + size))
    return np.full(len(res), PASS2), np.full(len(res), group), res, np.full(len(res), -1)


def _empty_items(count):
    return np.full(count, EMPTY), np.full(count, -1), np.full(count, -1), np.full(count, -1)


def _part(items, start=None, stop=None):
    return tuple(field[start:stop] for field in items)


def item_sequence(nrb):
    sizes = group_sizes(nrb)
    firsts = group_first_rbs(nrb)
    pass1 = [_pass1_items(firsts[g], sizes[g], g) for g in range(len(sizes))]
    pass2 = [_pass2_items(firsts[g], sizes[g], g) for g in range(len(sizes))]

    if len(sizes) == 1:
        parts = [pass1[0], _empty_items(D), pass2[0]]
    else:
        parts = [pass1[0]]
        for g in range(len(sizes) - 1):
            parts += [
                _part(pass1[g + 1], None, D),
                _part(pass2[g], None, -D),
                _part(pass1[g + 1], D, None),
                _part(pass2[g], -D, None),
            ]
        parts.append(pass2[-1])

    fields = [np.concatenate([part[k] for part in parts]).astype(np.int64) for k in range(4)]
    return Sequence(*fields)


def slot_count(nrb):
    return 36 * nrb + (D if group_count(nrb) == 1 else 0)


def first_estimate_slot(nrb):
    return int(item_sequence(nrb).slots(PASS2)[0])


def first_estimate_latency(nrb):
    return F + first_estimate_slot(nrb) + K


# WINDOWS

def pass1_centre(n, npilots):
    return np.clip(n, 2, npilots - 3)


def pass2_centre(s, npilots):
    return np.clip((np.asarray(s) - 1) // 2, 2, npilots - 4)


def pass1_window(n, npilots):
    """Allocation indices of slots 0 to 7, whether each reads the previous store, and the zeroed slot."""
    n = np.asarray(n)
    c = pass1_centre(n, npilots)
    offsets = np.array([-2, -1, 0, 1, 2, -1, 0, 1])
    index = c[..., None] + offsets
    from_prev = np.broadcast_to(np.arange(8) >= 5, index.shape)
    return index, from_prev, n - c + 2


def pass2_window(s, npilots):
    s = np.asarray(s)
    c = pass2_centre(s, npilots)
    offsets = np.array([-2, -1, 0, 1, 2, 3, 0, 1])
    index = c[..., None] + offsets
    from_prev = np.broadcast_to(np.arange(8) >= 6, index.shape)
    return index, from_prev


# FILTER INDEX

def pass1_filter(n, npilots):
    n = np.asarray(n)
    return np.select(
        [n == 0, n == 1, n == npilots - 2, n == npilots - 1],
        [18, 19, 20, 21],
        n % 6,
    )


def pass2_filter(s, npilots):
    s = np.asarray(s)
    top = 2 * npilots - 5
    return np.select([s <= 4, s >= top], [22 + s, 27 + s - top], 6 + s % 12)


def coef_address(cand_set, filter_index):
    return (np.asarray(cand_set) << 5) | np.asarray(filter_index)


# STORE TIMING

def stream_first_use(sequence, nrb, kind):
    """First slot of one stream (pass 1 or pass 2) that uses each previous-store pilot."""
    slots = sequence.slots(kind)
    if kind == PASS1:
        index, from_prev, _ = pass1_window(sequence.index[slots], 6 * nrb)
    else:
        index, from_prev = pass2_window(sequence.index[slots], 6 * nrb)
    used = np.where(from_prev, index, -1)
    first = np.full(6 * nrb, np.iinfo(np.int64).max)
    rows = np.broadcast_to(slots[:, None], used.shape)
    mask = used >= 0
    np.minimum.at(first, used[mask], rows[mask])
    return first


def latest_prev_reads(nrb, first_rb):
    """Latest edge, relative to S, at which each previous-store word may still be read.

    Each stream keeps its own word cache, so a word is read once per stream by READ_LEAD
    cycles before that stream's first item using it. Words never used read as -1 << 40.
    """
    sequence = item_sequence(nrb)
    latest = np.full(410, -(1 << 40), dtype=np.int64)
    for kind in (PASS1, PASS2):
        first = stream_first_use(sequence, nrb, kind)
        used = first < len(sequence)
        words = (6 * first_rb + np.flatnonzero(used)) // 4
        np.maximum.at(latest, words, first[used] - READ_LEAD)
    return latest


def earliest_writes(nrb, next_first_rb, next_nrb):
    """Earliest write edge, relative to S, of each word by the next symbol (huge if not written)."""
    words = np.arange(410)
    low = 6 * next_first_rb
    high = 6 * (next_first_rb + next_nrb) - 1
    position = np.maximum(4 * words, low) - low
    written = (4 * words + 3 >= low) & (4 * words <= high)
    edge = slot_count(nrb) - F + 1 + position
    return np.where(written, edge, 1 << 40)


def overtaking_margin(nrb, first_rb, next_first_rb, next_nrb=None):
    """Least cycles by which the running symbol's reads lead the next symbol's writes."""
    if next_nrb is None:
        next_nrb = MAX_RB - next_first_rb
    latest = latest_prev_reads(nrb, first_rb)
    writes = earliest_writes(nrb, next_first_rb, next_nrb)
    return int(np.min(writes - latest))


def overtaking_margins(nrb, first_rb):
    """Margins for every first RB of the next symbol, each with the longest allocation."""
    latest = latest_prev_reads(nrb, first_rb)
    used = np.flatnonzero(latest > -(1 << 40))
    next_first = np.arange(MAX_RB)[:, None]
    low = 6 * next_first
    position = np.maximum(4 * used[None, :], low) - low
    written = 4 * used[None, :] + 3 >= low
    margin = slot_count(nrb) - F + 1 + position - latest[used][None, :]
    return np.where(written, margin, 1 << 40).min(axis=1)


def worst_case_next_first_rb(nrb, first_rb):
    """First RB of a next symbol whose first word is the last word pass 2 reads from the previous store."""
    last_word = (6 * (first_rb + nrb) - 3) // 4
    candidates = [rb for rb in range(MAX_RB) if (6 * rb) // 4 == last_word]
    return candidates[0] if candidates else None

# Afyon-CABAC reference model

CONTEXTS = 32
SETS = 64

# Context indices
SKIP = 0
MERGE_FLAG = 3
MERGE_IDX = 4
REF = 5
MVP = 7
GT0 = 8
GT1 = 9
DIR = 16

# initValue for init types 0, 1 and 2, and shiftIdx, of each coded context
CODED_CONTEXTS = {
    0: ((0, 57, 57), 5),
    1: ((26, 59, 60), 4),
    2: ((28, 45, 46), 8),
    3: ((26, 21, 6), 4),
    4: ((34, 20, 18), 4),
    5: ((35, 20, 5), 0),
    6: ((35, 35, 35), 4),
    7: ((42, 34, 34), 12),
    8: ((14, 44, 51), 9),
    9: ((45, 43, 36), 5),
    16: ((35, 7, 14), 0),
    17: ((35, 6, 13), 0),
    18: ((35, 5, 5), 1),
    19: ((35, 12, 4), 4),
    20: ((35, 4, 3), 4),
    21: ((35, 40, 40), 0),
}
RESERVED = ((35, 35, 35), 0)
INIT_VALUES = [[CODED_CONTEXTS.get(index, RESERVED)[0][init_type] for index in range(CONTEXTS)]
               for init_type in range(3)]
SHIFT_IDX = [CODED_CONTEXTS.get(index, RESERVED)[1] for index in range(CONTEXTS)]

MVD_BITS = 18
MAX_CTX_BINS = 17


# Initial state

def init_context(init_value, qp):
    slope = (init_value >> 3) - 4
    offset = (init_value & 7) * 18 + 1
    state = ((slope * (qp - 16)) >> 1) + offset
    state = min(127, max(1, state))
    return (state << 3, state << 7)


def initial_set(qp, init_type):
    if init_type == 3:
        init_type = 2
    table = INIT_VALUES[init_type]
    return tuple(init_context(table[i], qp) for i in range(CONTEXTS))


# Header and candidates

class Header:
    def __init__(self, tag, depth, qp, init_type, fresh, skipctx):
        self.tag = tag
        self.depth = depth
        self.qp = qp
        self.init_type = init_type
        self.fresh = fresh
        self.skipctx = skipctx

    @property
    def lane(self):
        return self.tag & 7

    @property
    def slot(self):
        return (self.tag >> 3) & 7

    @property
    def set_index(self):
        return (self.depth << 3) | self.slot

    def pack(self):
        word = self.tag & 0xFFFF
        word |= (self.depth & 7) << 16
        word |= (self.qp & 63) << 19
        word |= (self.init_type & 3) << 25
        word |= (self.fresh & 1) << 27
        word |= (self.skipctx & 3) << 28
        return word

class Candidate:
    def __init__(self, kind=0, dirctx=0, mvp0=0, mvp1=0, ref0=0, last0=0,
                 ref1=0, last1=0, mvd0=(0, 0), mvd1=(0, 0)):
        self.kind = kind
        self.dirctx = dirctx
        self.mvp0 = mvp0
        self.mvp1 = mvp1
        self.ref0 = ref0
        self.last0 = last0
        self.ref1 = ref1
        self.last1 = last1
        self.mvd0 = tuple(mvd0)
        self.mvd1 = tuple(mvd1)

    def pack(self):
        mask = (1 << MVD_BITS) - 1
        word = self.kind & 7
        word |= (self.dirctx & 7) << 3
        word |= (self.mvp0 & 1) << 6
        word |= (self.mvp1 & 1) << 7
        word |= (self.ref0 & 7) << 8
        word |= (self.last0 & 1) << 11
        word |= (self.ref1 & 7) << 12
        word |= (self.last1 & 1) << 15
        word |= (self.mvd0[0] & mask) << 16
        word |= (self.mvd0[1] & mask) << 34
        word |= (self.mvd1[0] & mask) << 52
        word |= (self.mvd1[1] & mask) << 70
        return word

# Binarization

def exp_golomb1_bins(value):
    k = 1
    n = 0
    while value >= (1 << k):
        value -= 1 << k
        k += 1
        n += 1
    return 2 * n + 2


def truncated_rice(value, last):
    """Bin values of a unary code: value ones, then a zero unless last."""
    return [1] * value + ([] if last else [0])


def mvd_bins(mvd, ctx_bins):
    bypass = 0
    for component in mvd:
        ctx_bins.append((GT0, int(component != 0)))
    for component in mvd:
        if component != 0:
            ctx_bins.append((GT1, int(abs(component) > 1)))
    for component in mvd:
        magnitude = abs(component)
        if magnitude >= 2:
            bypass += exp_golomb1_bins(magnitude - 2)
        if magnitude != 0:
            bypass += 1
    return bypass


def binarize(candidate, skipctx):
    """Return the context-coded bins as (context, value) and the bypass count."""
    ctx_bins = []
    bypass = 0
    kind = min(candidate.kind, 4)
    skip_ctx = min(skipctx, 2)

    ctx_bins.append((SKIP + skip_ctx, int(kind == 0)))
    if kind != 0:
        ctx_bins.append((MERGE_FLAG, int(kind == 1)))

    # merge_idx for skip and merge
    if kind <= 1:
        merge_idx = min(candidate.ref0, 5)
        code = truncated_rice(merge_idx, candidate.last0)
        if code:
            ctx_bins.append((MERGE_IDX, code[0]))
            bypass += len(code) - 1
        return ctx_bins, bypass

    # inter_pred_idc
    use_l0 = kind in (2, 4)
    use_l1 = kind in (3, 4)
    if candidate.dirctx == 7:
        ctx_bins.append((DIR + 5, int(kind == 3)))
    else:
        dirctx = min(candidate.dirctx, 4)
        ctx_bins.append((DIR + dirctx, int(kind == 4)))
        if kind != 4:
            ctx_bins.append((DIR + 5, int(kind == 3)))

    # per list: ref_idx, MVD, mvp flag
    lists = []
    if use_l0:
        lists.append((candidate.ref0, candidate.last0, candidate.mvd0, candidate.mvp0))
    if use_l1:
        lists.append((candidate.ref1, candidate.last1, candidate.mvd1, candidate.mvp1))
    for ref, last, mvd, mvp in lists:
        code = truncated_rice(ref, last)
        for position, value in enumerate(code):
            if position < 2:
                ctx_bins.append((REF + position, value))
            else:
                bypass += 1
        bypass += mvd_bins(mvd, ctx_bins)
        ctx_bins.append((MVP, mvp))
    return ctx_bins, bypass


# Coding arithmetic

def code_bin(state, value, shift_idx, range_):
    """Code one bin; return new (p0, p1), new range and the doublings."""
    p0, p1 = state
    p_state = p1 + 16 * p0
    val_mps = p_state >> 14
    q = ((32767 - p_state) if val_mps else p_state) >> 9
    lps = (((range_ >> 5) * q) >> 1) + 4
    range_ = range_ - lps if value == val_mps else lps
    doublings = 0
    while range_ < 256:
        range_ <<= 1
        doublings += 1
    shift0 = (shift_idx >> 2) + 2
    shift1 = (shift_idx & 3) + 3 + shift0
    p0 = p0 - (p0 >> shift0) + ((1023 * value) >> shift0)
    p1 = p1 - (p1 >> shift1) + ((16383 * value) >> shift1)
    return (p0, p1), range_, doublings


def code_candidate(start_set, ctx_bins, bypass):
    """Return the count and the final context set of one copy."""
    contexts = list(start_set)
    range_ = 510
    count = bypass
    for context, value in ctx_bins:
        contexts[context], range_, doublings = code_bin(
            contexts[context], value, SHIFT_IDX[context], range_)
        count += doublings
    return count & 0xFFFF, tuple(contexts)


# Beats and results

def pack_beat(header, candidates):
    word = header.pack()
    for index, candidate in enumerate(candidates):
        word |= candidate.pack() << (32 + 88 * index)
    return word


def pack_result(counts, tag, max_bins, lane, fresh):
    word = 0
    for index, count in enumerate(counts):
        word |= (count & 0xFFFF) << (16 * index)
    word |= (tag & 0xFFFF) << 64
    word |= (max_bins & 31) << 80
    word |= (lane & 7) << 85
    word |= (fresh & 1) << 88
    return word


class BeatOutcome:
    def __init__(self, counts, finals, max_bins):
        self.counts = counts
        self.finals = finals
        self.max_bins = max_bins


def code_beat(header, candidates, start_set):
    counts = []
    finals = []
    max_bins = 0
    for candidate in candidates:
        ctx_bins, bypass = binarize(candidate, header.skipctx)
        count, final = code_candidate(start_set, ctx_bins, bypass)
        counts.append(count)
        finals.append(final)
        max_bins = max(max_bins, len(ctx_bins))
    return BeatOutcome(counts, finals, max_bins)


def pack_commit(tag, depth, winner):
    return (tag & 0xFFFF) | ((depth & 7) << 16) | ((winner & 7) << 19)


# Set store of one lane

class HeldBeat:
    def __init__(self, header, outcomes):
        self.header = header
        self.outcomes = outcomes


class LaneStore:
    """Committed sets and held beats of one lane.

    A beat is taken with the commits taken no later than itself. Commits that
    are taken while it may not yet have forked are passed to open_window, and
    every such commit adds one possible start state to the beat.
    """

    def __init__(self, lane):
        self.lane = lane
        self.sets = [None] * SETS
        self.held = {}
        self.windows = {}

    def start_state(self, header):
        if header.fresh:
            return initial_set(header.qp, header.init_type)
        state = self.sets[header.set_index]
        if state is None:
            raise ValueError("lane %d set %d read before it was written"
                             % (self.lane, header.set_index))
        return state

    def take_beat(self, header, candidates):
        assert header.lane == self.lane
        if header.tag in self.held:
            raise ValueError("tag 0x%04x already held in lane %d" % (header.tag, self.lane))
        outcome = code_beat(header, candidates, self.start_state(header))
        self.held[header.tag] = HeldBeat(header, [outcome])
        self.windows[header.tag] = (header, candidates)
        return outcome

    def close_window(self, tag):
        self.windows.pop(tag, None)

    def commit(self, tag, depth, winner, window_tags=()):
        """Apply a commit; return 'write', 'release' or 'drop'."""
        if winner >= 4:
            winner = 7
        beat = self.held.pop(tag, None)
        if beat is None:
            return "drop"
        self.close_window(tag)
        if winner == 7:
            return "release"
        if len(beat.outcomes) != 1:
            raise ValueError("commit of a beat with more than one outcome")
        set_index = (depth << 3) | beat.header.slot
        # beats whose fork may come before or after this write get both outcomes
        for other in window_tags:
            header, candidates = self.windows[other]
            if header.fresh or header.set_index != set_index:
                continue
            outcome = code_beat(header, candidates, beat.outcomes[0].finals[winner])
            self.held[other].outcomes.append(outcome)
        self.sets[set_index] = beat.outcomes[0].finals[winner]
        return "write"

    def release_all(self):
        self.held.clear()
        self.windows.clear()


# Figures typed in from the specification and its review

def self_check():
    checks = [
        ("merge_flag at QP 22, init type 1", initial_set(22, 1)[MERGE_FLAG], (85 << 3, 85 << 7)),
        ("merge_flag at QP 22, init type 2", initial_set(22, 2)[MERGE_FLAG], (97 << 3, 97 << 7)),
        ("init type 3 is taken as 2", initial_set(40, 3), initial_set(40, 2)),
        ("exp-Golomb bins of 0, 1, 2, 5, 6", [exp_golomb1_bins(v) for v in (0, 1, 2, 5, 6)],
         [2, 2, 4, 4, 6]),
    ]
    longest = Candidate(kind=4, ref0=2, ref1=3, mvd0=(5, -7), mvd1=(-2, 9))
    checks.append(("context-coded bins of the longest candidate",
                   len(binarize(longest, 0)[0]), MAX_CTX_BINS))
    failed = 0
    for name, got, expected in checks:
        ok = got == expected
        failed += not ok
        print("model: %-45s %s" % (name, "ok" if ok else "got %r, expected %r" % (got, expected)))
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(self_check())

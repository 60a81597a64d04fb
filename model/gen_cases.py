#!/usr/bin/env python3
# Afyon-CABAC bench vectors

import argparse
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cabac_model import (SHIFT_IDX, Candidate, Header, LaneStore, binarize,  # noqa: E402
                         code_beat, code_bin, code_candidate, initial_set, pack_beat,
                         pack_commit, pack_result)

# Threads of the bench: beats of lane n, commits of lane n (8 + n), control, register port
THREADS = 18
CONTROL = 16
REGPORT = 17

# Ops of the bench's program, one 96-bit word each: code, a (24 bits), b, c
OP_END = 0x00
OP_DELAY = 0x01
OP_BARRIER = 0x02
OP_PRINT = 0x03
OP_SEND = 0x10
OP_SEND_TRY = 0x11
OP_EXPECT_BLOCKED = 0x12
OP_WAIT_CMT = 0x13
OP_WAIT_RES = 0x14
OP_WAIT_INFLIGHT = 0x15
OP_CHECK_NORES = 0x16
OP_WAIT_IDLE = 0x17
OP_WAIT_TAKEN = 0x18
OP_WAIT_PENDING = 0x19
OP_WAIT_TURN = 0x1A
OP_COMMIT = 0x20
OP_RES_MODE = 0x30
OP_RESET_CORE = 0x31
OP_FULL_RATE = 0x32
OP_MEASURE = 0x33
OP_LATENCY_FIGURE = 0x34
OP_BATCH_FIGURE = 0x35
OP_TIME_FIGURE = 0x36
OP_WRITE = 0x40
OP_READ = 0x41
OP_READ_COUNTER = 0x42
OP_RESET_REG = 0x43
OP_XFER_REG_RESET = 0x44
OP_READ_EITHER = 0x45
OP_XFER_CORE_RESET = 0x46
OP_READ_OUTCOME = 0x47
OP_READ_STATUS = 0x48
OP_READ_TALLY = 0x49
OP_TALLY_START = 0x4A
OP_TALLY_CHECK = 0x4B

RES_ON = 0
RES_RANDOM = 1
RES_TOGGLE = 2
RES_OFF = 3

# Beat record: beat [383:0], result [479:384], other counts [543:480], flags, measurement
FLAG_ALT = 1
FLAG_LATENCY_LIMIT = 2
FLAG_MASKED = 4
FLAG_LATENCY_FIGURE = 8

COMMIT_DROP = 1
COMMIT_IN_RESET = 4

NO_BEAT = 0xFFFFFFFF

CTRL = 0x000
LANE_MASK = 0x004
RELEASE = 0x008
STATUS = 0x00C
BEATS = 0x010
RESULTS = 0x014
COMMITS = 0x018
DROPPED = 0x01C
MASKED = 0x020
COUNTERS = (BEATS, RESULTS, COMMITS, DROPPED, MASKED)

QPS = [0, 1, 8, 15, 16, 17, 22, 27, 32, 37, 42, 51, 63]


def deadline(lane):
    hops = 3 - lane if lane < 4 else lane - 4
    return 18 - 2 * hops


# Candidates

def random_mvd(rng, zero_share=0.2, one_share=0.15):
    choice = rng.random()
    if choice < zero_share:
        return 0
    if choice < zero_share + one_share:
        return rng.choice((1, -1))
    if choice < 0.85:
        return rng.choice((1, -1)) * rng.randint(2, 40)
    return rng.choice((1, -1)) * rng.randint(41, 131071)


def random_candidate(rng, bins_hint=None):
    large = bins_hint is not None and bins_hint >= 9
    small = bins_hint is not None and bins_hint <= 8
    if bins_hint is not None and bins_hint <= 3:
        kind = rng.choice((0, 0, 1, 1, 1))
    elif small:
        kind = rng.choice((2, 3))
    elif large:
        kind = rng.choice((2, 3, 4, 4, 4, 5, 6, 7))
    else:
        kind = rng.randint(0, 7)
    dirctx = rng.randint(0, 7)
    if small and rng.random() < 0.3:
        dirctx = 7
    if kind >= 4 and dirctx == 7:
        dirctx = rng.randint(0, 6)
    ref_high = bins_hint == 17 or (not small and rng.random() < 0.5)
    ref0 = rng.randint(2, 7) if ref_high else rng.randint(0, 2 if small else 7)
    ref1 = rng.randint(2, 7) if ref_high else rng.randint(0, 2 if small else 7)
    if small:
        shares = (0.4, 0.3)
    elif large:
        shares = (max(0.0, (17 - bins_hint) / 12.0), 0.1 if bins_hint < 17 else 0.0)
    else:
        shares = (0.2, 0.15)
    mvds = [random_mvd(rng, *shares) for _ in range(4)]
    return Candidate(kind=kind, dirctx=dirctx, mvp0=rng.randint(0, 1), mvp1=rng.randint(0, 1),
                     ref0=ref0, last0=rng.randint(0, 1), ref1=ref1, last1=rng.randint(0, 1),
                     mvd0=mvds[0:2], mvd1=mvds[2:4])


def context_bins(candidate):
    return len(binarize(candidate, 0)[0])


def candidate_with_bins(rng, bins):
    for _ in range(20000):
        candidate = random_candidate(rng, bins)
        if context_bins(candidate) == bins:
            return candidate
    raise RuntimeError("no candidate with %d bins" % bins)


# A candidate codes 1 to 3 context-coded bins (skip, merge) or 6 to 17 (AMVP)
SHORT_BINS = (1, 2, 3, 6, 7, 8)
LONG_BINS = tuple(range(9, 18))


def mixed_candidates(rng, long_share=0.4):
    result = []
    for _ in range(4):
        if rng.random() < long_share:
            bins = rng.choice(LONG_BINS)
        else:
            bins = rng.choice(SHORT_BINS)
        result.append(candidate_with_bins(rng, bins))
    return result


def short_candidates(rng, bins=8):
    """Four candidates, the longest with exactly the given number of bins."""
    result = [candidate_with_bins(rng, bins)]
    for _ in range(3):
        result.append(candidate_with_bins(rng, rng.choice([b for b in SHORT_BINS if b <= bins])))
    rng.shuffle(result)
    return result


# Script of one run

class Beat:
    def __init__(self, index, lane, header, candidates, held, flags, measure):
        self.index = index
        self.lane = lane
        self.header = header
        self.candidates = candidates
        self.held = held
        self.flags = flags
        self.measure = measure

    def best(self):
        counts = self.held.outcomes[0].counts
        winner = min(range(4), key=lambda k: counts[k])
        return counts[winner], winner


class Script:
    def __init__(self, name, copies=4, seed=1, max_cycles=60000, init_core=20,
                 init_reg=6, stall=6000):
        self.name = name
        self.copies = copies
        self.rng = random.Random(seed)
        self.header = (max_cycles, init_core, init_reg, stall)
        self.threads = [[] for _ in range(THREADS)]
        self.beats = []
        self.text = bytearray()
        self.lanes = [LaneStore(lane) for lane in range(8)]
        self.commits = 0
        self.barriers = 0
        self.serial = [0] * 8
        self.set_writer = {}
        self.set_readers = {}
        self.beat_waited_commit = [-1] * 8
        self.commit_waited_result = [set() for _ in range(8)]
        self.phase_writes = set()

    # Threads

    def op(self, thread, code, a=0, b=0, c=0):
        self.threads[thread].append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def barrier(self):
        for thread in range(THREADS):
            self.op(thread, OP_BARRIER, self.barriers)
        self.barriers += 1

    def say(self, message):
        data = message.encode("ascii")
        self.op(CONTROL, OP_PRINT, len(self.text), len(data))
        self.text += data

    def time_figure(self, name):
        data = name.encode("ascii")
        self.op(CONTROL, OP_TIME_FIGURE, len(self.text), len(data))
        self.text += data

    def delay(self, thread, cycles):
        if cycles > 0:
            self.op(thread, OP_DELAY, cycles)

    def commit_thread(self, lane):
        return 8 + lane

    # Beats

    def new_tag(self, lane, slot):
        self.serial[lane] = (self.serial[lane] + 1) % 1000
        return lane | (slot << 3) | (self.serial[lane] << 6)

    def beat(self, lane, slot, depth=0, fresh=1, qp=32, init_type=1, skipctx=0,
             candidates=None, send="send", cycles=0, flags=0, masked=False,
             measure=0, gap=0):
        if candidates is None:
            candidates = mixed_candidates(self.rng)
        tag = self.new_tag(lane, slot)
        header = Header(tag, depth, qp, init_type, fresh, skipctx)
        key = (lane, header.set_index)
        if not fresh and not masked:
            writer = self.set_writer.get(key)
            if writer is not None and writer > self.beat_waited_commit[lane]:
                self.op(lane, OP_WAIT_CMT, writer)
                self.beat_waited_commit[lane] = writer
        self.delay(lane, gap)
        held = None
        if masked:
            flags |= FLAG_MASKED
        else:
            self.lanes[lane].take_beat(header, candidates)
            held = self.lanes[lane].held[tag]
            if not fresh:
                self.set_readers.setdefault(key, []).append(len(self.beats))
        beat = Beat(len(self.beats), lane, header, candidates, held, flags, measure)
        self.beats.append(beat)
        if send == "send":
            self.op(lane, OP_SEND, beat.index)
        elif send == "try":
            self.op(lane, OP_SEND_TRY, beat.index, cycles)
        return beat

    def send(self, beat):
        self.op(beat.lane, OP_SEND, beat.index)

    def wait_result(self, thread, beat):
        self.op(thread, OP_WAIT_RES, beat.index)
        if thread == self.commit_thread(beat.lane):
            self.commit_waited_result[beat.lane].add(beat.index)

    # Commits

    def commit(self, beat, winner, depth=None, delay=2, window=None, gap=0,
               thread=None, exact=True):
        """Commit or release a beat; window names a beat that may or may not see it."""
        lane = beat.lane
        if thread is None:
            thread = self.commit_thread(lane)
        if depth is None:
            depth = beat.header.depth
        set_index = (depth << 3) | beat.header.slot
        key = (lane, set_index)
        write = winner < 4 and beat.header.tag in self.lanes[lane].held
        window_tags = ()
        if window is not None:
            self.op(thread, OP_WAIT_TAKEN, window.index)
            self.delay(thread, gap)
            window_tags = (window.header.tag,)
        elif write and exact:
            for reader in self.set_readers.get(key, []):
                if reader not in self.commit_waited_result[lane] and reader != beat.index:
                    self.wait_result(thread, self.beats[reader])
        outcome = self.lanes[lane].commit(beat.header.tag, depth, winner, window_tags)
        flags = COMMIT_DROP if outcome == "drop" else 0
        identifier = self.commits
        self.commits += 1
        data = pack_commit(beat.header.tag, depth, winner)
        self.op(thread, OP_COMMIT, identifier | (flags << 16), data | (delay << 24), beat.index)
        if outcome == "write":
            self.set_writer[key] = identifier
            self.set_readers[key] = []
            self.phase_writes.add(key)
        if thread == self.commit_thread(lane):
            self.commit_waited_result[lane].add(beat.index)
        return identifier

    def commit_unknown(self, lane, thread=CONTROL, winner=0, slot=0, serial=1001, flags=0):
        tag = lane | (slot << 3) | (serial << 6)
        outcome = self.lanes[lane].commit(tag, 0, winner)
        assert outcome == "drop"
        identifier = self.commits
        self.commits += 1
        self.op(thread, OP_COMMIT, identifier | ((COMMIT_DROP | flags) << 16),
                pack_commit(tag, 0, winner), NO_BEAT)
        return identifier

    def release_register(self, lanes_mask):
        for lane in range(8):
            if lanes_mask >> lane & 1:
                self.lanes[lane].release_all()
        self.op(REGPORT, OP_WRITE, RELEASE, lanes_mask)

    # Resets

    def start_phase(self):
        self.phase_writes = set()

    def lose_core_state(self):
        for lane, set_index in self.phase_writes:
            self.lanes[lane].sets[set_index] = None
            self.set_writer.pop((lane, set_index), None)
        for store in self.lanes:
            store.release_all()
        self.phase_writes = set()

    # Sets

    def known_sets(self, lane):
        return [index for index, state in enumerate(self.lanes[lane].sets) if state is not None]

    # Output

    def finish(self):
        for thread in range(THREADS):
            self.op(thread, OP_END)

    def program_words(self):
        words = []
        max_cycles, init_core, init_reg, stall = self.header
        words.append((0xA5, THREADS, max_cycles, stall))
        words.append((0x00, init_core, init_reg, self.copies))
        base = 2 + THREADS
        starts = []
        for ops in self.threads:
            starts.append(base)
            base += len(ops)
        for start in starts:
            words.append((0x00, start, 0, 0))
        for ops in self.threads:
            words.extend(ops)
        return words

    def beat_words(self):
        words = []
        for beat in self.beats:
            header = beat.header
            flags = beat.flags
            expected = 0
            alternative = 0
            if beat.held is not None:
                first = beat.held.outcomes[0]
                expected = pack_result(first.counts, header.tag, first.max_bins,
                                       beat.lane, header.fresh)
                if len(beat.held.outcomes) > 1:
                    second = beat.held.outcomes[1]
                    assert second.max_bins == first.max_bins
                    alternative = pack_result(second.counts, 0, 0, 0, 0) & ((1 << 64) - 1)
                    flags |= FLAG_ALT
            word = pack_beat(header, beat.candidates)
            word |= expected << 384
            word |= alternative << 480
            word |= (flags & 0xFF) << 544
            word |= (beat.measure & 0xFF) << 552
            words.append(word)
        return words

    def write(self, folder, suffix=""):
        stem = os.path.join(folder, self.name + suffix)
        banner = "// Generated by model/gen_cases.py; do not edit.\n"
        with open(stem + ".prog.hex", "w") as handle:
            handle.write(banner)
            for code, a, b, c in self.program_words():
                handle.write("%02x%06x%08x%08x\n" % (code, a, b, c))
        with open(stem + ".beats.hex", "w") as handle:
            handle.write(banner)
            for word in self.beat_words() or [0]:
                handle.write("%0160x\n" % word)
        with open(stem + ".text.hex", "w") as handle:
            handle.write(banner)
            for byte in self.text or b" ":
                handle.write("%02x\n" % byte)


# Building blocks

def random_beat_fields(rng):
    return dict(qp=rng.choice(QPS), init_type=rng.randint(0, 3), skipctx=rng.randint(0, 3))


def lane_stream(script, lane, count, fresh_share=0.3, long_share=0.4, release_share=0.2,
                other_depth_share=0.3, slots=None):
    """Beats on one lane, each committed or released after the next one is sent."""
    rng = script.rng
    previous = None
    for _ in range(count):
        known = script.known_sets(lane)
        if slots is not None:
            known = [index for index in known if (index & 7) in slots]
        fresh = 1 if not known or rng.random() < fresh_share else 0
        if fresh:
            slot = rng.choice(slots) if slots else rng.randint(0, 7)
            depth = rng.randint(0, 7)
        else:
            set_index = rng.choice(known)
            slot = set_index & 7
            depth = set_index >> 3
        script.op(lane, OP_WAIT_INFLIGHT, 1)
        beat = script.beat(lane, slot, depth, fresh,
                           candidates=mixed_candidates(rng, long_share),
                           **random_beat_fields(rng))
        if previous is not None:
            finish_beat(script, previous, release_share, other_depth_share)
        previous = beat
    if previous is not None:
        finish_beat(script, previous, release_share, other_depth_share)


def finish_beat(script, beat, release_share=0.2, other_depth_share=0.3, delay=None):
    rng = script.rng
    if delay is None:
        delay = rng.randint(2, 20)
    if rng.random() < release_share:
        winner = rng.choice((7, 7, 4, 5, 6))
        depth = beat.header.depth
    else:
        winner = rng.randint(0, 3)
        depth = beat.header.depth
        if rng.random() < other_depth_share:
            depth = rng.randint(0, 7)
    return script.commit(beat, winner, depth, delay=delay)


def probe(script, lane, set_index, gap=0, flags=0, candidates=None):
    beat = script.beat(lane, set_index & 7, set_index >> 3, 0,
                       candidates=candidates or mixed_candidates(script.rng, 0.5),
                       gap=gap, flags=flags, **random_beat_fields(script.rng))
    return beat


def settle_lane(script, lane):
    script.op(lane, OP_WAIT_INFLIGHT, 0)


def seed_sets(script, lanes, per_lane=3, depths=(0, 6)):
    """Give each lane a few committed sets to read from."""
    rng = script.rng
    for lane in lanes:
        for _ in range(per_lane):
            script.op(lane, OP_WAIT_INFLIGHT, 1)
            beat = script.beat(lane, rng.randint(0, 7), rng.randint(*depths), 1,
                               candidates=mixed_candidates(rng, 0.3), **random_beat_fields(rng))
            script.commit(beat, rng.randint(0, 3))
        settle_lane(script, lane)


def read_status(script, held_beats):
    """Read STATUS once freed slots and dropped commits have reached it."""
    script.delay(REGPORT, 6)
    script.op(REGPORT, OP_READ_STATUS, held_beats)


def start(script, message):
    script.barrier()
    script.say(message)


def read_counters(script, rng, count, longest_gap, deck=COUNTERS, writes=()):
    """Read counters at random times, every address once per pass through the deck."""
    addresses = []
    while len(addresses) < count:
        addresses += rng.sample(deck, len(deck))
    ops = [(OP_READ_TALLY, address, 0) for address in addresses[:count]]
    for address, value in writes:
        ops.insert(rng.randint(0, len(ops)), (OP_WRITE, address, value))
    for code, address, value in ops:
        script.delay(REGPORT, rng.randint(0, longest_gap))
        script.op(REGPORT, code, address, value)


def check_counters(script):
    """Read each counter once its last events have arrived, then compare the sums."""
    script.delay(REGPORT, 6)
    for address in COUNTERS:
        script.op(REGPORT, OP_READ_TALLY, address)
    script.op(REGPORT, OP_TALLY_CHECK)
    for address in COUNTERS:
        script.op(REGPORT, OP_READ_COUNTER, address)


# Runs

def run_traffic(copies):
    script = Script("traffic", copies, seed=11)
    rng = script.rng
    start(script, "traffic: eight lanes, fresh and committed sets, 1 to 17 bins")
    for lane in range(8):
        lane_stream(script, lane, 40)
        settle_lane(script, lane)

    start(script, "traffic: every QP with every init type")
    for lane in range(8):
        for qp in QPS:
            init_type = rng.randint(0, 3)
            script.op(lane, OP_WAIT_INFLIGHT, 1)
            beat = script.beat(lane, rng.randint(0, 7), rng.randint(0, 7), 1, qp=qp,
                               init_type=(init_type + lane) % 4, skipctx=rng.randint(0, 3),
                               candidates=mixed_candidates(rng, 0.5))
            script.commit(beat, rng.randint(0, 3), delay=rng.randint(2, 10))
        settle_lane(script, lane)

    start(script, "traffic: a CU of five beats keeps the best and releases the loser")
    for lane in (2, 6):
        keep_best_cu(script, lane)
    for lane in (0, 1, 3, 4, 5, 7):
        lane_stream(script, lane, 8)
        settle_lane(script, lane)

    start(script, "traffic: two commits to one set")
    for lane in range(8):
        two_commits(script, lane)

    script.barrier()
    script.finish()
    return script


def keep_best_cu(script, lane):
    rng = script.rng
    known = script.known_sets(lane)
    set_index = rng.choice(known)
    commit_thread = script.commit_thread(lane)
    fields = random_beat_fields(rng)
    kept = None
    for round_index in range(5):
        script.op(lane, OP_WAIT_INFLIGHT, 1)
        beat = script.beat(lane, set_index & 7, set_index >> 3, 0,
                           candidates=mixed_candidates(rng, 0.3), **fields)
        if kept is None:
            kept = beat
            continue
        script.wait_result(commit_thread, kept)
        script.wait_result(commit_thread, beat)
        if beat.best()[0] < kept.best()[0]:
            loser, kept = kept, beat
        else:
            loser = beat
        script.commit(loser, 7, delay=2)
    script.commit(kept, kept.best()[1], delay=2)
    settle_lane(script, lane)
    probe(script, lane, set_index)
    finish_beat(script, script.beats[-1], release_share=1.0)
    settle_lane(script, lane)


def two_commits(script, lane):
    rng = script.rng
    commit_thread = script.commit_thread(lane)
    target_depth = rng.randint(0, 7)
    slot = rng.randint(0, 7)
    first = script.beat(lane, slot, rng.randint(0, 7), 1, **random_beat_fields(rng))
    second = script.beat(lane, slot, rng.randint(0, 7), 1, **random_beat_fields(rng))
    script.wait_result(commit_thread, second)
    script.commit(first, rng.randint(0, 3), target_depth, delay=0)
    script.commit(second, rng.randint(0, 3), target_depth, delay=0)
    check = probe(script, lane, (target_depth << 3) | slot)
    script.commit(check, 7)
    settle_lane(script, lane)


def run_forward(copies):
    script = Script("forward", copies, seed=23)
    rng = script.rng
    lanes = tuple(range(8))

    start(script, "forward: commit then dependent beat, gaps 0 to 6")
    for lane in lanes:
        for gap in range(7):
            script.op(lane, OP_WAIT_IDLE)
            source = script.beat(lane, rng.randint(0, 7), rng.randint(0, 7), 1,
                                 candidates=short_candidates(rng, rng.choice(SHORT_BINS)),
                                 **random_beat_fields(rng))
            target = rng.randint(0, 63)
            script.wait_result(lane, source)
            script.commit(source, rng.randint(0, 3), target >> 3, delay=2)
            if (target & 7) != source.header.slot:
                target = (target & 0x38) | source.header.slot
            dependent = probe(script, lane, target, gap=gap, flags=FLAG_LATENCY_LIMIT,
                              candidates=short_candidates(rng, rng.choice((6, 7, 8))))
            script.commit(dependent, rng.choice((7, rng.randint(0, 3))), delay=3)
            settle_lane(script, lane)

    start(script, "forward: two commits in consecutive cycles, beat after the second")
    for lane in lanes:
        for gap in range(0, 7, 2):
            script.op(lane, OP_WAIT_IDLE)
            slot = rng.randint(0, 7)
            depth = rng.randint(0, 7)
            first = script.beat(lane, slot, rng.randint(0, 7), 1,
                                candidates=short_candidates(rng, 8), **random_beat_fields(rng))
            second = script.beat(lane, slot, rng.randint(0, 7), 1,
                                 candidates=short_candidates(rng, 8), **random_beat_fields(rng))
            script.wait_result(script.commit_thread(lane), second)
            script.wait_result(lane, second)
            script.commit(first, rng.randint(0, 3), depth, delay=0)
            script.commit(second, rng.randint(0, 3), depth, delay=0)
            dependent = probe(script, lane, (depth << 3) | slot, gap=gap,
                              flags=FLAG_LATENCY_LIMIT,
                              candidates=short_candidates(rng, 8))
            script.commit(dependent, 7)
            settle_lane(script, lane)

    start(script, "forward: commit taken after the beat, either state accepted")
    for lane in lanes:
        for gap in range(1, 7):
            script.op(lane, OP_WAIT_IDLE)
            known = script.known_sets(lane)
            target = rng.choice(known)
            source = script.beat(lane, target & 7, rng.randint(0, 7), 1, qp=rng.choice(QPS),
                                 init_type=rng.randint(0, 2),
                                 candidates=mixed_candidates(rng, 0.5))
            script.wait_result(lane, source)
            script.wait_result(script.commit_thread(lane), source)
            dependent = probe(script, lane, target)
            script.commit(source, rng.randint(0, 3), target >> 3, window=dependent, gap=gap)
            script.commit(dependent, 7, delay=2)
            settle_lane(script, lane)
            check = probe(script, lane, target)
            script.commit(check, 7)
            settle_lane(script, lane)

    start(script, "forward: commit lands while the beat waits behind a long batch")
    for lane in range(8):
        for gap in range(1, 25):
            script.op(lane, OP_WAIT_IDLE)
            known = script.known_sets(lane)
            target = rng.choice(known)
            source = script.beat(lane, target & 7, rng.randint(0, 7), 1, qp=rng.choice(QPS),
                                 init_type=rng.randint(0, 2),
                                 candidates=mixed_candidates(rng, 0.5))
            script.wait_result(lane, source)
            script.wait_result(script.commit_thread(lane), source)
            long_batch = script.beat(lane, (target + 1) & 7, 7, 1,
                                     candidates=[candidate_with_bins(rng, 17) for _ in range(4)],
                                     **random_beat_fields(rng))
            dependent = probe(script, lane, target)
            script.commit(source, rng.randint(0, 3), target >> 3, window=dependent, gap=gap)
            script.commit(long_batch, 7, delay=2)
            script.commit(dependent, 7, delay=2)
            settle_lane(script, lane)
            check = probe(script, lane, target)
            script.commit(check, 7)
            settle_lane(script, lane)

    start(script, "forward: beat with the first of two commits, the second one cycle later")
    for lane in lanes:
        script.op(lane, OP_WAIT_IDLE)
        slot = rng.randint(0, 7)
        depth = rng.randint(0, 7)
        first = script.beat(lane, slot, rng.randint(0, 7), 1, **random_beat_fields(rng))
        second = script.beat(lane, slot, rng.randint(0, 7), 1, **random_beat_fields(rng))
        commit_thread = script.commit_thread(lane)
        script.wait_result(commit_thread, second)
        script.wait_result(lane, second)
        script.commit(first, rng.randint(0, 3), depth, delay=0)
        dependent = probe(script, lane, (depth << 3) | slot)
        script.commit(second, rng.randint(0, 3), depth, window=dependent, gap=1)
        script.commit(dependent, 7, delay=2)
        settle_lane(script, lane)
        check = probe(script, lane, (depth << 3) | slot)
        script.commit(check, 7)
        settle_lane(script, lane)

    start(script, "forward: dependent beats on every lane under load")
    for lane in range(8):
        slots = [lane % 8, (lane + 3) % 8]
        lane_stream(script, lane, 20, fresh_share=0.15, release_share=0.1,
                    other_depth_share=0.0, slots=slots)
        settle_lane(script, lane)
    script.barrier()
    script.finish()
    return script


def run_commits(copies):
    script = Script("commits", copies, seed=37)
    rng = script.rng
    start(script, "commits: write, late, unknown, duplicate and release")
    lane = 1
    commit_thread = script.commit_thread(lane)
    seed_sets(script, [lane], 2)

    first = script.beat(lane, 2, 1, 1, **random_beat_fields(rng))
    script.commit(first, 2, delay=2)
    check = probe(script, lane, (1 << 3) | 2)
    script.commit(check, 7)

    late = script.beat(lane, 4, 3, 1, **random_beat_fields(rng))
    script.commit(late, 1, delay=250)
    check = probe(script, lane, (3 << 3) | 4)
    script.commit(check, 7)

    script.commit_unknown(lane, thread=commit_thread)
    script.commit_unknown(lane, thread=commit_thread, winner=7, slot=5, serial=1002)
    script.commit(first, 3, delay=2)
    check = probe(script, lane, (1 << 3) | 2)
    script.commit(check, 7)

    for winner in (7, 4, 5, 6):
        released = probe(script, lane, (1 << 3) | 2)
        script.commit(released, winner, delay=2)
        check = probe(script, lane, (1 << 3) | 2)
        script.commit(check, 7)

    released = probe(script, lane, (3 << 3) | 4)
    script.commit(released, 7)
    script.commit(released, 0)
    script.commit(released, 7)
    check = probe(script, lane, (3 << 3) | 4)
    script.commit(check, 7)
    settle_lane(script, lane)

    other = 6
    script.commit_unknown(other, thread=script.commit_thread(other), slot=1)
    settle_lane(script, other)

    script.barrier()
    script.say("commits: DROPPED and STATUS.DROP")
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 1 << (24 + lane))
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 0xFF000000)
    read_status(script, 0)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)

    start(script, "commits: RELEASE register frees every held beat of a lane")
    lane = 3
    seed_sets(script, [lane], 1)
    target = script.known_sets(lane)[0]
    held = [probe(script, lane, target), script.beat(lane, 6, 6, 1, **random_beat_fields(rng))]
    for beat in held:
        script.op(lane, OP_WAIT_RES, beat.index)
    script.barrier()
    read_status(script, 2 << (3 * lane))
    script.release_register(1 << lane)
    script.op(REGPORT, OP_READ, RELEASE, 0, 0xFFFFFFFF)
    read_status(script, 0)
    script.barrier()
    for beat in held:
        script.commit(beat, 1, delay=0)
    check = probe(script, lane, target)
    script.commit(check, 7)
    settle_lane(script, lane)

    start(script, "commits: hold bank full, finished batch waits in the copies")
    lane = 5
    commit_thread = script.commit_thread(lane)
    seed_sets(script, [lane], 1)
    known = script.known_sets(lane)[0]
    fill_count = 4 if copies == 5 else 2
    fills = []
    for index in range(fill_count):
        slot = known & 7 if index == 0 else (known + index) & 7
        fill = script.beat(lane, slot, 0, 1, candidates=short_candidates(rng, 8),
                           **random_beat_fields(rng))
        script.op(lane, OP_WAIT_RES, fill.index)
        fills.append(fill)
    waiting = script.beat(lane, known & 7, known >> 3, 0, candidates=mixed_candidates(rng, 0.5),
                          **random_beat_fields(rng))
    queued = script.beat(lane, (known + 5) & 7, 7, 1, **random_beat_fields(rng))
    script.op(lane, OP_WAIT_TAKEN, queued.index)
    script.delay(lane, 150)
    script.op(lane, OP_CHECK_NORES, waiting.index)
    script.op(lane, OP_CHECK_NORES, queued.index)
    script.op(commit_thread, OP_WAIT_TAKEN, queued.index)
    script.delay(commit_thread, 160)
    for fill in fills:
        script.wait_result(commit_thread, fill)
    # The first fill writes the set that the waiting beat read. That beat has long
    # started coding with four copies, so it must not see the write.
    if copies == 4:
        script.commit(fills[0], 0, known >> 3, delay=0, exact=False)
    else:
        script.commit(fills[0], 0, known >> 3, delay=0, window=waiting)
    for fill in fills[1:]:
        script.commit(fill, 3, delay=2)
    script.commit(waiting, 7 if copies != 4 else 2, delay=2)
    script.commit(queued, 1, delay=2)
    settle_lane(script, lane)
    check = probe(script, lane, known)
    script.commit(check, 7)
    check = probe(script, lane, (7 << 3) | queued.header.slot)
    script.commit(check, 7)
    settle_lane(script, lane)

    start(script, "commits: two beats committed twice each, the later one first")
    for lane in range(8):
        commit_thread = script.commit_thread(lane)
        older = script.beat(lane, 4, 4, 1, **random_beat_fields(rng))
        newer = script.beat(lane, 5, 4, 1, **random_beat_fields(rng))
        script.wait_result(commit_thread, older)
        script.wait_result(commit_thread, newer)
        script.commit(newer, rng.randint(0, 3), delay=0)
        script.commit(newer, rng.randint(0, 3), delay=0)
        script.commit(older, 7, delay=0)
        script.commit(older, rng.randint(0, 3), delay=0)
        settle_lane(script, lane)
    script.barrier()
    read_status(script, 0)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)

    start(script, "commits: a write frees the slot that a waiting batch takes, a beat of its set queued")
    for wait in (30, 24, 40):
        for lane in range(8):
            write_frees_slot(script, lane, wait)
        script.barrier()

    script.barrier()
    read_status(script, 0)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)
    script.barrier()
    script.finish()
    return script


def write_frees_slot(script, lane, wait):
    """Fill the hold bank, let a batch wait in the copies, then commit a held beat."""
    rng = script.rng
    commit_thread = script.commit_thread(lane)
    held = [script.beat(lane, slot, rng.randint(0, 7), 1, candidates=short_candidates(rng, 8),
                        **random_beat_fields(rng)) for slot in (1, 2)]
    for beat in held:
        script.wait_result(commit_thread, beat)
    waiting = script.beat(lane, 3, rng.randint(0, 7), 1, candidates=mixed_candidates(rng, 0.3),
                          **random_beat_fields(rng))
    script.op(commit_thread, OP_WAIT_TAKEN, waiting.index)
    script.delay(commit_thread, wait)
    depth = rng.randint(0, 7)
    script.commit(held[0], rng.randint(0, 3), depth, delay=0)
    dependent = probe(script, lane, (depth << 3) | held[0].header.slot)
    script.commit(held[1], 7, delay=0)
    script.commit(waiting, rng.randint(0, 3), delay=2)
    script.commit(dependent, 7, delay=2)
    settle_lane(script, lane)


def run_lanes(copies):
    script = Script("lanes", copies, seed=41)
    rng = script.rng
    start(script, "lanes: seed sets")
    seed_sets(script, range(8), 2)

    start(script, "lanes: lanes 2 and 5 masked")
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xDB)
    script.op(REGPORT, OP_WRITE, MASKED, 0)
    script.op(REGPORT, OP_WRITE, BEATS, 0)
    script.barrier()
    masked = []
    for lane in range(8):
        for _ in range(3):
            if lane in (2, 5):
                set_index = script.known_sets(lane)[0]
                beat = script.beat(lane, set_index & 7, set_index >> 3, 0, masked=True,
                                   **random_beat_fields(rng))
                masked.append(beat)
            else:
                script.op(lane, OP_WAIT_INFLIGHT, 1)
                beat = script.beat(lane, rng.randint(0, 7), 0, 1, **random_beat_fields(rng))
                script.commit(beat, rng.randint(0, 3), delay=3)
    for beat in masked:
        script.commit(beat, 0)
    for lane in range(8):
        settle_lane(script, lane)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, MASKED)
    script.op(REGPORT, OP_READ_COUNTER, BEATS)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 0xFF000000)
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)
    script.barrier()
    for lane in (2, 5):
        for set_index in script.known_sets(lane):
            check = probe(script, lane, set_index)
            script.commit(check, 7)
        settle_lane(script, lane)

    start(script, "lanes: lane 6 without credit holds the port")
    lane = 6
    commit_thread = script.commit_thread(lane)
    first = script.beat(lane, 0, 1, 1, **random_beat_fields(rng))
    second = script.beat(lane, 1, 1, 1, **random_beat_fields(rng))
    script.op(lane, OP_WAIT_RES, second.index)
    # Offer more beats than any COPIES value can take in; the rest time out unsent
    tries = []
    for index in range(12):
        tries.append(script.beat(lane, (index + 2) % 8, 2 + index // 8, 1, send="try",
                                 cycles=12, **random_beat_fields(rng)))
    script.barrier()
    others = [script.beat(2, 3, 3, 1, send="try", cycles=6, **random_beat_fields(rng)),
              script.beat(2, 4, 3, 1, send="try", cycles=6, **random_beat_fields(rng))]
    blocked = script.beat(1, 4, 3, 1, send=None, **random_beat_fields(rng))
    script.delay(1, 20)
    script.op(1, OP_EXPECT_BLOCKED, blocked.index, 150)
    script.barrier()
    for beat in tries:
        script.send(beat)
    for beat in others:
        script.send(beat)
    script.send(blocked)
    script.commit(first, 7, delay=0)
    script.commit(second, 7, delay=0)
    for beat in tries:
        script.commit(beat, 7, delay=0)
    for beat in others:
        script.commit(beat, 7, delay=0)
    script.commit(blocked, 7, delay=0)
    for lane_index in range(8):
        settle_lane(script, lane_index)

    start(script, "lanes: ENABLE at 0 stops beats, results and commits go on")
    script.op(CONTROL, OP_RES_MODE, RES_OFF)
    waiting = []
    for lane in (0, 4):
        beat = script.beat(lane, 5, 5, 1, **random_beat_fields(rng))
        script.op(lane, OP_WAIT_TAKEN, beat.index)
        waiting.append(beat)
    script.barrier()
    script.op(REGPORT, OP_WRITE, CTRL, 0)
    script.op(REGPORT, OP_READ, CTRL, 0, 0xFFFFFFFF)
    script.barrier()
    script.op(CONTROL, OP_RES_MODE, RES_ON)
    blocked = script.beat(1, 6, 6, 1, send=None, **random_beat_fields(rng))
    script.op(1, OP_EXPECT_BLOCKED, blocked.index, 200)
    for beat in waiting:
        script.commit(beat, 2, delay=3)
        settle_lane(script, beat.lane)
    script.barrier()
    script.op(REGPORT, OP_WRITE, CTRL, 1)
    script.barrier()
    script.send(blocked)
    script.commit(blocked, 0, delay=2)
    for beat in waiting:
        check = probe(script, beat.lane, (5 << 3) | 5)
        script.commit(check, 7)
    for lane in range(8):
        settle_lane(script, lane)

    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, BEATS)
    script.op(REGPORT, OP_READ_COUNTER, RESULTS)
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)
    script.op(REGPORT, OP_READ_COUNTER, MASKED)
    script.barrier()
    script.finish()
    return script


def run_backpressure(copies):
    script = Script("backpressure", copies, seed=53)
    start(script, "backpressure: res_ready random")
    script.op(CONTROL, OP_RES_MODE, RES_RANDOM, 50)
    for lane in range(8):
        lane_stream(script, lane, 14, long_share=0.3)
        settle_lane(script, lane)

    start(script, "backpressure: res_ready toggling every cycle")
    script.op(CONTROL, OP_RES_MODE, RES_TOGGLE)
    for lane in range(8):
        lane_stream(script, lane, 14, long_share=0.3)
        settle_lane(script, lane)

    start(script, "backpressure: backlog then full rate")
    script.op(CONTROL, OP_RES_MODE, RES_OFF)
    rng = script.rng
    backlog = []
    for lane in range(8):
        for index in range(2):
            beat = script.beat(lane, index, lane % 8, 1, candidates=mixed_candidates(rng, 0.3),
                               **random_beat_fields(rng))
            backlog.append(beat)
    script.barrier()
    script.delay(CONTROL, 300)
    script.op(CONTROL, OP_FULL_RATE, len(backlog))
    for beat in backlog:
        script.commit(beat, rng.randint(0, 3), delay=2)
    for lane in range(8):
        settle_lane(script, lane)

    start(script, "backpressure: random again with long candidates")
    script.op(CONTROL, OP_RES_MODE, RES_RANDOM, 70)
    for lane in range(8):
        lane_stream(script, lane, 8, long_share=0.8)
        settle_lane(script, lane)

    start(script, "backpressure: RELEASE while results wait, then every result record in use")
    script.op(CONTROL, OP_RES_MODE, RES_OFF)
    outer = (0, 1, 2, 5, 6, 7)
    inner = (3, 4)
    parked = []
    for lane in outer:
        for index in range(2):
            parked.append(script.beat(lane, index, 5, 1, candidates=short_candidates(rng, 8),
                                      **random_beat_fields(rng)))
    script.barrier()
    script.delay(CONTROL, 60)
    script.barrier()
    released = []
    for lane in inner:
        for index in range(2):
            released.append(script.beat(lane, index, 5, 1, candidates=short_candidates(rng, 8),
                                        **random_beat_fields(rng)))
    script.barrier()
    script.delay(REGPORT, 12)
    script.release_register(sum(1 << lane for lane in inner))
    script.barrier()
    later = []
    for lane in inner:
        for index in range(3):
            later.append(script.beat(lane, 2 + index, 5, 1, candidates=short_candidates(rng, 8),
                                     **random_beat_fields(rng)))
    script.barrier()
    script.delay(CONTROL, 80)
    script.op(CONTROL, OP_RES_MODE, RES_RANDOM, 60)
    for beat in parked + released + later:
        script.commit(beat, rng.randint(0, 3), delay=2)
    for lane in range(8):
        settle_lane(script, lane)

    start(script, "backpressure: inner lanes return results during long streams from the outer lanes")
    script.op(CONTROL, OP_RES_MODE, RES_RANDOM, 15)
    for lane in outer:
        lane_stream(script, lane, 40, long_share=0.3)
    # A result that is ready waits behind at most its own skid entries and the
    # collector's stage, each shared round robin, so 16 is a generous bound.
    for lane in inner:
        for _ in range(5):
            script.delay(lane, 120)
            beat = script.beat(lane, 6, 6, 1, candidates=short_candidates(rng, 8),
                               **random_beat_fields(rng))
            script.op(lane, OP_WAIT_TURN, beat.index, 16)
            script.commit(beat, rng.randint(0, 3), delay=2)
            settle_lane(script, lane)
    for lane in range(8):
        settle_lane(script, lane)
    script.barrier()
    script.op(CONTROL, OP_RES_MODE, RES_ON)
    script.barrier()
    script.finish()
    return script


def run_registers(copies):
    script = Script("registers", copies, seed=61)
    rng = script.rng
    start(script, "registers: reset values and unlisted addresses")
    reset_values = [(CTRL, 1), (LANE_MASK, 0xFF), (RELEASE, 0), (STATUS, 0), (BEATS, 0),
                    (RESULTS, 0), (COMMITS, 0), (DROPPED, 0), (MASKED, 0)]
    for address, value in reset_values:
        script.op(REGPORT, OP_READ, address, value, 0xFFFFFFFF)
    for address in (0x024, 0x028, 0x03C, 0x040, 0x0FC, 0x100, 0x800, 0xFFC):
        script.op(REGPORT, OP_READ, address, 0, 0xFFFFFFFF)
    script.op(REGPORT, OP_READ, LANE_MASK | 1, 0xFF, 0xFFFFFFFF)
    script.op(REGPORT, OP_READ, CTRL | 3, 1, 0xFFFFFFFF)

    script.say("registers: read and write")
    for value in (0xA5, 0x5A, 0x00, 0xFFFFFFFF, 0x3C):
        script.op(REGPORT, OP_WRITE, LANE_MASK, value)
        script.op(REGPORT, OP_READ, LANE_MASK, value & 0xFF, 0xFFFFFFFF)
    script.op(REGPORT, OP_WRITE, LANE_MASK | 2, 0xC3)
    script.op(REGPORT, OP_READ, LANE_MASK, 0xC3, 0xFFFFFFFF)
    for value in (0, 0xFFFFFFFE, 0xFFFFFFFF, 1):
        script.op(REGPORT, OP_WRITE, CTRL, value)
        script.op(REGPORT, OP_READ, CTRL, value & 1, 0xFFFFFFFF)
    for address in (0x024, 0x100, 0xFFC):
        script.op(REGPORT, OP_WRITE, address, 0xFFFFFFFF)
    script.op(REGPORT, OP_WRITE, RELEASE, 0)
    script.op(REGPORT, OP_READ, RELEASE, 0, 0xFFFFFFFF)
    script.op(REGPORT, OP_READ, CTRL, 1, 0xFFFFFFFF)
    script.op(REGPORT, OP_READ, LANE_MASK, 0xC3, 0xFFFFFFFF)
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)
    for address, value in reset_values[3:]:
        script.op(REGPORT, OP_READ, address, value, 0xFFFFFFFF)

    start(script, "registers: counters follow traffic")
    for lane in range(8):
        lane_stream(script, lane, 4)
        settle_lane(script, lane)
    script.commit_unknown(2, thread=script.commit_thread(2))
    script.commit_unknown(7, thread=script.commit_thread(7), winner=7)
    script.barrier()
    for address in (BEATS, RESULTS, COMMITS, DROPPED, MASKED):
        script.op(REGPORT, OP_READ_COUNTER, address)
        script.op(REGPORT, OP_READ_COUNTER, address)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 0x00FFFFFF)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 1 << 26)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 1 << 31)
    read_status(script, 0)
    for address in (BEATS, RESULTS, COMMITS, DROPPED, MASKED):
        script.op(REGPORT, OP_WRITE, address, rng.getrandbits(32))
        script.op(REGPORT, OP_READ_COUNTER, address)

    start(script, "registers: STATUS counts held batches")
    held = {}
    for lane in (0, 5, 7):
        held[lane] = [script.beat(lane, 1, 1, 1, **random_beat_fields(rng))]
        if lane != 5:
            held[lane].append(script.beat(lane, 2, 1, 1, **random_beat_fields(rng)))
        for beat in held[lane]:
            script.op(lane, OP_WAIT_RES, beat.index)
    script.barrier()
    read_status(script, (2 << 0) | (1 << 15) | (2 << 21))
    script.op(REGPORT, OP_WRITE, STATUS, 0x00FFFFFF)
    read_status(script, (2 << 0) | (1 << 15) | (2 << 21))
    script.barrier()
    for lane, beats in held.items():
        script.commit(beats[0], 7, delay=0)
    script.barrier()
    read_status(script, (1 << 0) | (1 << 21))
    script.barrier()
    for lane, beats in held.items():
        for beat in beats[1:]:
            script.commit(beat, 7, delay=0)
    script.barrier()
    read_status(script, 0)

    start(script, "registers: a write takes effect before reg_ack")
    script.op(REGPORT, OP_WRITE, MASKED, 0)
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xF7)
    script.barrier()
    beat = script.beat(3, 0, 0, 1, masked=True, **random_beat_fields(rng))
    script.op(3, OP_WAIT_TAKEN, beat.index)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, MASKED)
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)
    script.barrier()
    beat = script.beat(3, 0, 0, 1, **random_beat_fields(rng))
    script.commit(beat, 7, delay=2)
    settle_lane(script, 3)
    script.barrier()
    script.op(REGPORT, OP_WRITE, CTRL, 0)
    script.barrier()
    blocked = script.beat(4, 0, 0, 1, send=None, **random_beat_fields(rng))
    script.op(4, OP_EXPECT_BLOCKED, blocked.index, 40)
    script.barrier()
    script.op(REGPORT, OP_WRITE, CTRL, 1)
    script.barrier()
    script.send(blocked)
    script.commit(blocked, 7, delay=2)
    settle_lane(script, 4)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, BEATS)
    script.barrier()
    script.finish()
    return script


def reset_traffic(script, lanes, count):
    """Fresh beats at depth 7, whose commits may be lost to a reset."""
    rng = script.rng
    for lane in lanes:
        for _ in range(count):
            script.op(lane, OP_WAIT_INFLIGHT, 1)
            beat = script.beat(lane, rng.randint(0, 7), 7, 1,
                               candidates=mixed_candidates(rng, 0.3), **random_beat_fields(rng))
            script.commit(beat, rng.choice((0, 1, 2, 3, 7)), delay=rng.randint(2, 12))
        settle_lane(script, lane)


def run_core_reset(copies):
    script = Script("core_reset", copies, seed=71, init_core=8, init_reg=4)
    rng = script.rng
    start(script, "core_reset: sets committed before the reset")
    seed_sets(script, range(8), 2)
    settled = {lane: list(script.known_sets(lane)) for lane in range(8)}
    script.barrier()
    script.delay(CONTROL, 60)

    for length, offset in ((8, 35), (8, 61), (20, 90)):
        start(script, "core_reset: rst_n for %d cycles in mid-traffic" % length)
        script.start_phase()
        script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFE)
        script.barrier()
        script.delay(CONTROL, offset)
        script.op(CONTROL, OP_RESET_CORE, length)
        reset_traffic(script, range(1, 8), 6)
        script.barrier()
        script.lose_core_state()
        script.op(REGPORT, OP_READ, LANE_MASK, 0xFF, 0xFFFFFFFF)
        script.op(REGPORT, OP_READ_COUNTER, BEATS)
        script.op(REGPORT, OP_READ_COUNTER, COMMITS)

    start(script, "core_reset: beat, commit and request in the first cycle after the reset")
    script.start_phase()
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFE)
    script.barrier()
    script.op(CONTROL, OP_RESET_CORE, 8)
    script.delay(REGPORT, 1)
    script.op(REGPORT, OP_READ, LANE_MASK, 0xFF, 0xFFFFFFFF)
    script.commit_unknown(4, thread=CONTROL, flags=0)
    first_beats = []
    for lane in (0, 7):
        script.delay(lane, 4)
        first_beats.append(script.beat(lane, 3, 7, 1, candidates=short_candidates(rng, 8),
                                       **random_beat_fields(rng)))
    script.barrier()
    for beat in first_beats:
        script.commit(beat, 0, delay=2)
        settle_lane(script, beat.lane)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)
    read_status(script, 0)

    start(script, "core_reset: commit during the reset is ignored")
    script.op(CONTROL, OP_RESET_CORE, 30)
    script.delay(script.commit_thread(2), 12)
    script.commit_unknown(2, thread=script.commit_thread(2), flags=COMMIT_IN_RESET)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)

    start(script, "core_reset: sets committed before the resets survive them")
    for lane in range(8):
        for set_index in settled[lane]:
            check = probe(script, lane, set_index)
            script.commit(check, 7)
        settle_lane(script, lane)

    start(script, "core_reset: rst_n in each cycle of a register transfer")
    values = [0x5A, 0xA5, 0x3C, 0xC3, 0x0F, 0xF0, 0x69, 0x96]
    for step in range(18):
        value = values[step % len(values)]
        script.op(REGPORT, OP_XFER_CORE_RESET, LANE_MASK, value, step | (1 << 8) | (8 << 16))
        script.op(REGPORT, OP_READ_OUTCOME, LANE_MASK, 0xFF, value)
        script.op(REGPORT, OP_WRITE, LANE_MASK, value)
        script.op(REGPORT, OP_XFER_CORE_RESET, LANE_MASK, value, step | (8 << 16))
        script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)
    script.op(REGPORT, OP_WRITE, COMMITS, 0)
    script.op(REGPORT, OP_XFER_CORE_RESET, COMMITS, 0, 3 | (1 << 8) | (8 << 16))
    script.op(REGPORT, OP_READ_COUNTER, COMMITS)

    start(script, "core_reset: request raised during a long reset waits")
    script.op(CONTROL, OP_RESET_CORE, 200)
    script.delay(REGPORT, 3)
    script.op(REGPORT, OP_READ, CTRL, 1, 0xFFFFFFFF)
    script.barrier()
    script.lose_core_state()

    start(script, "core_reset: traffic after the resets")
    for lane in range(8):
        lane_stream(script, lane, 4, fresh_share=0.5)
        settle_lane(script, lane)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, RESULTS)
    script.barrier()
    script.finish()
    return script


def run_reg_reset(copies):
    script = Script("reg_reset", copies, seed=83, init_core=8, init_reg=4)
    rng = script.rng
    start(script, "reg_reset: rst_reg_n in mid-traffic")
    seed_sets(script, range(8), 1)
    script.barrier()
    for lane in range(8):
        lane_stream(script, lane, 8)
    script.op(REGPORT, OP_READ, CTRL, 1, 0xFFFFFFFF)
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)
    script.op(REGPORT, OP_RESET_REG, 4)
    script.op(REGPORT, OP_READ, LANE_MASK, 0xFF, 0xFFFFFFFF)
    script.op(REGPORT, OP_RESET_REG, 4)
    script.op(REGPORT, OP_WRITE, CTRL, 1)
    script.op(REGPORT, OP_RESET_REG, 7)
    script.op(REGPORT, OP_READ, CTRL, 1, 0xFFFFFFFF)
    for lane in range(8):
        settle_lane(script, lane)
    script.barrier()
    for address in (BEATS, RESULTS, COMMITS):
        script.op(REGPORT, OP_READ_COUNTER, address)

    start(script, "reg_reset: rst_reg_n in each cycle of a register transfer")
    values = [0x5A, 0xA5, 0x3C, 0xC3, 0x0F, 0xF0, 0x69, 0x96]
    old = 0xFF
    for step in range(18):
        value = values[step % len(values)]
        script.op(REGPORT, OP_XFER_REG_RESET, LANE_MASK, value, step | (1 << 8))
        script.op(REGPORT, OP_READ_EITHER, LANE_MASK, old, value)
        script.op(REGPORT, OP_WRITE, LANE_MASK, value)
        script.op(REGPORT, OP_XFER_REG_RESET, LANE_MASK, 0, step)
        script.op(REGPORT, OP_READ, LANE_MASK, value, 0xFFFFFFFF)
        old = value
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)

    start(script, "reg_reset: both resets together at their minimum length")
    script.start_phase()
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0x7E)
    script.barrier()
    script.delay(CONTROL, 60)
    script.op(CONTROL, OP_RESET_CORE, 8, 1)
    script.delay(REGPORT, 10)
    script.op(REGPORT, OP_READ_EITHER, LANE_MASK, 0x7E, 0xFF)
    reset_traffic(script, range(1, 7), 5)
    script.barrier()
    script.lose_core_state()
    script.op(REGPORT, OP_READ, LANE_MASK, 0xFF, 0xFFFFFFFF)
    script.op(REGPORT, OP_READ, CTRL, 1, 0xFFFFFFFF)

    start(script, "reg_reset: traffic after the resets")
    for lane in range(8):
        lane_stream(script, lane, 4, fresh_share=0.5)
        settle_lane(script, lane)
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, RESULTS)
    script.barrier()
    script.finish()
    return script


def sustained(script, lanes, delays, per_lane, measure):
    """Eight-bin beats on the given lanes, each lane cycling through 16 sets."""
    rng = script.rng
    for lane in lanes:
        for index in range(per_lane):
            slot, depth = SUSTAINED_SETS[script.sustained_used[lane] % len(SUSTAINED_SETS)]
            fresh = 1 if script.sustained_used[lane] < len(SUSTAINED_SETS) else 0
            script.sustained_used[lane] += 1
            script.op(lane, OP_WAIT_INFLIGHT, 5)
            script.op(lane, OP_WAIT_PENDING, 2)
            inside = 4 <= index < per_lane - 2
            beat = script.beat(lane, slot, depth, fresh, candidates=short_candidates(rng, 8),
                               measure=measure if inside else 0, **random_beat_fields(rng))
            script.commit(beat, rng.randint(0, 3), delay=delays[lane])
        settle_lane(script, lane)


SUSTAINED_SETS = [(slot, depth) for depth in (1, 2) for slot in range(8)]


def measure(script, identifier, percent, lane=None, figure=False):
    lane_field = 0 if lane is None else lane + 1
    script.op(CONTROL, OP_MEASURE, identifier, 12, percent | (int(figure) << 8) | (lane_field << 16))


def run_workload(copies):
    script = Script("workload", copies, seed=97)
    script.sustained_used = [0] * 8
    rng = script.rng
    # Draw the reads from their own generator, so the beats do not depend on them
    reads = random.Random(103)
    start(script, "workload: latency of eight-bin beats on idle lanes")
    for lane in range(8):
        for _ in range(2):
            script.barrier()
            script.delay(lane, 20)
            beat = script.beat(lane, rng.randint(0, 7), rng.randint(0, 7), 1,
                               candidates=short_candidates(rng, 8),
                               flags=FLAG_LATENCY_LIMIT | FLAG_LATENCY_FIGURE,
                               **random_beat_fields(rng))
            script.commit(beat, rng.randint(0, 3), delay=2)
            settle_lane(script, lane)
    script.barrier()
    script.op(CONTROL, OP_LATENCY_FIGURE)

    # Commits of eight busy lanes meet on the one commit port and some go a few
    # cycles late, so the delays near the deadline are measured with one lane busy.
    identifier = 1
    script.barrier()
    script.time_figure("busy_start_ns")
    for fraction in (0.0, 0.5):
        delays = [max(2, round(deadline(lane) * fraction)) for lane in range(8)]
        start(script, "workload: eight lanes under load, commits %s cycles after res_valid"
              % "/".join(str(delay) for delay in delays))
        sustained(script, range(8), delays, 48, identifier)
        read_counters(script, reads, 7, 5)
        script.barrier()
        measure(script, identifier, int(round(fraction * 100)))
        identifier += 1
    script.time_figure("busy_end_ns")

    for lane in range(8):
        for offset in (2, 1, 0):
            delay = deadline(lane) - offset
            start(script, "workload: lane %d alone, commits %d cycles after res_valid"
                  % (lane, delay))
            sustained(script, [lane], [delay] * 8, 22, identifier)
            read_counters(script, reads, 2, 15)
            script.barrier()
            measure(script, identifier, int(round(100 * delay / deadline(lane))), lane,
                    figure=offset == 0)
            identifier += 1
    script.op(CONTROL, OP_BATCH_FIGURE)
    check_counters(script)
    script.barrier()
    script.finish()
    return script


def run_conservation(copies):
    script = Script("conservation", copies, seed=149)
    script.sustained_used = [0] * 8
    rng = script.rng
    start(script, "conservation: counters cleared by writes while the block is idle")
    for lane in range(8):
        lane_stream(script, lane, 3)
        settle_lane(script, lane)
    script.commit_unknown(3, thread=script.commit_thread(3))
    script.barrier()
    script.delay(REGPORT, 6)
    for address in COUNTERS:
        script.op(REGPORT, OP_WRITE, address, rng.getrandbits(32))
        script.op(REGPORT, OP_READ_COUNTER, address)
    script.op(REGPORT, OP_TALLY_START)

    delays = [max(2, round(deadline(lane) * 0.5)) for lane in range(8)]
    start(script, "conservation: eight lanes at full rate, counters read at random")
    sustained(script, range(8), delays, 60, 1)
    read_counters(script, rng, 15, 6, writes=((CTRL, 1), (LANE_MASK, 0xFF)))
    script.barrier()
    measure(script, 1, 50)

    masked_lanes = (1, 2, 5, 6)
    lane_mask = 0xFF & ~sum(1 << lane for lane in masked_lanes)
    start(script, "conservation: lanes 1, 2, 5 and 6 masked, their commits dropped")
    script.op(REGPORT, OP_WRITE, LANE_MASK, lane_mask)
    script.barrier()
    sustained(script, [lane for lane in range(8) if lane not in masked_lanes], delays, 50, 0)
    for lane in masked_lanes:
        for _ in range(50):
            beat = script.beat(lane, rng.randint(0, 7), rng.randint(0, 7), 1, masked=True,
                               gap=rng.randint(2, 16), **random_beat_fields(rng))
            script.commit(beat, rng.randint(0, 3), delay=2)
    read_counters(script, rng, 14, 4, deck=COUNTERS + (DROPPED, MASKED),
                  writes=((LANE_MASK, lane_mask), (CTRL, 1)))
    script.barrier()

    # Send masked beats and unknown commits in nearly every cycle, the commits in
    # random lane order, so that reads meet drops, often several at once, in their own cycle.
    start(script, "conservation: every lane masked, masked beats and unknown commits back to back")
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0x00)
    script.barrier()
    for lane in range(8):
        for _ in range(50):
            script.beat(lane, rng.randint(0, 7), rng.randint(0, 7), 1, masked=True,
                        **random_beat_fields(rng))
    for _ in range(400):
        script.commit_unknown(rng.randint(0, 7), winner=rng.randint(0, 7), slot=rng.randint(0, 7))
    read_counters(script, rng, 10, 1, deck=(BEATS, COMMITS, DROPPED, DROPPED, MASKED, MASKED))
    script.barrier()
    script.op(REGPORT, OP_WRITE, LANE_MASK, 0xFF)

    script.say("conservation: final reads")
    check_counters(script)
    script.barrier()
    script.finish()
    return script


# Contexts trained to the edge of a probability step

CODED = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 21)
STEP = 512


def step_offset(state):
    """How far pState lies below the next step of q."""
    p0, p1 = state
    return STEP - (p1 + 16 * p0) % STEP


def target_values(candidate, skipctx, context):
    return [value for index, value in binarize(candidate, skipctx)[0] if index == context]


def evolve(state, values, context):
    for value in values:
        state = code_bin(state, value, SHIFT_IDX[context], 510)[0]
    return state


def training_candidate(rng, context):
    candidate = random_candidate(rng)
    if context == 3:
        candidate.kind = rng.randint(1, 4)
    elif context == 4:
        candidate.kind = rng.randint(0, 1)
    elif 5 <= context <= 9:
        candidate.kind = rng.randint(2, 4)
    elif 16 <= context <= 20:
        candidate.kind = rng.randint(2, 4)
        candidate.dirctx = context - 16
    elif context == 21:
        candidate.kind = rng.randint(2, 3)
    return candidate


def edge_training(rng, context, margin=4, depth_limit=10):
    """Header fields, candidates and winners that leave the context just below a step."""
    while True:
        fields = random_beat_fields(rng)
        if context < 3:
            fields["skipctx"] = context
        state = initial_set(fields["qp"], fields["init_type"])[context]
        frontier = {state: []}
        steps = []
        for _ in range(depth_limit):
            candidates = [training_candidate(rng, context) for _ in range(4)]
            steps.append(candidates)
            grown = {}
            for start_state, path in sorted(frontier.items()):
                for winner, candidate in enumerate(candidates):
                    values = target_values(candidate, fields["skipctx"], context)
                    grown.setdefault(evolve(start_state, values, context), path + [winner])
            reached = sorted(grown.items())
            for end_state, path in reached:
                if step_offset(end_state) <= margin:
                    return fields, steps, path
            frontier = dict(rng.sample(reached, min(len(reached), 48)))


def sensitive_candidates(rng, start_set, context, skipctx, tries=40):
    """Four candidates whose counts change when the context moves up to the next step."""
    p0, p1 = start_set[context]
    moved = list(start_set)
    moved[context] = (p0, min(16383, p1 + step_offset((p0, p1))))
    chosen = []
    for _ in range(4):
        for _ in range(tries):
            candidate = training_candidate(rng, context)
            bins, bypass = binarize(candidate, skipctx)
            if code_candidate(start_set, bins, bypass)[0] != code_candidate(moved, bins, bypass)[0]:
                break
        chosen.append(candidate)
    return chosen


def edge_chain(script, lane, set_index, context):
    """Train one set, one beat a step, then probe it twice."""
    rng = script.rng
    fields, steps, path = edge_training(rng, context)
    slot = set_index & 7
    depth = set_index >> 3
    for index, winner in enumerate(path):
        script.op(lane, OP_WAIT_INFLIGHT, 1)
        beat = script.beat(lane, slot, depth, int(index == 0), candidates=steps[index], **fields)
        script.commit(beat, winner, delay=2)
        yield
    for _ in range(2):
        start_set = script.lanes[lane].sets[set_index]
        candidates = sensitive_candidates(rng, start_set, context, fields["skipctx"])
        script.op(lane, OP_WAIT_INFLIGHT, 1)
        beat = script.beat(lane, slot, depth, 0, candidates=candidates, **fields)
        script.commit(beat, 7, delay=2)
        yield


def interleave(chains, width=2):
    """Step a few chains in turn, starting the next one as each ends."""
    waiting = list(chains)
    active = [waiting.pop(0) for _ in range(min(width, len(waiting)))]
    while active:
        for chain in list(active):
            try:
                next(chain)
            except StopIteration:
                active.remove(chain)
                if waiting:
                    active.append(waiting.pop(0))


def run_contexts(copies):
    script = Script("contexts", copies, seed=131)
    start(script, "contexts: every coded context trained to the edge of a step, then probed")
    for lane in range(8):
        order = CODED[2 * lane:] + CODED[:2 * lane]
        interleave(edge_chain(script, lane, 16 + index, context) for index, context in enumerate(order))
        settle_lane(script, lane)
    script.barrier()
    script.finish()
    return script


# Sets torn between two commits

WORD_BITS = 128


def pack_set(contexts):
    word = 0
    for index, (p0, p1) in enumerate(contexts):
        word |= (p0 | (p1 << 10)) << (24 * index)
    return word


def unpack_set(word):
    contexts = []
    for index in range(32):
        value = (word >> (24 * index)) & 0xFFFFFF
        contexts.append((value & 0x3FF, value >> 10))
    return tuple(contexts)


def mixed_sets(old, new):
    """Sets that take some word addresses from old and the rest from new, on both SRAMs."""
    old_word = pack_set(old)
    new_word = pack_set(new)
    mixes = []
    for choice in range(1, 7):
        mask = 0
        for word in range(3):
            if choice >> word & 1:
                mask |= ((1 << WORD_BITS) - 1) << (WORD_BITS * word)
        mask |= mask << (WORD_BITS * 3)
        mix = unpack_set((new_word & mask) | (old_word & ~mask))
        if mix not in (old, new) and mix not in mixes:
            mixes.append(mix)
    return mixes


def tear_probe(rng, skipctx, old, new, pool=200):
    """Four candidates whose counts tell every mix of old and new apart from both whole sets."""
    mixes = mixed_sets(old, new)
    needed = {(index, whole) for index in range(len(mixes)) for whole in (0, 1)}
    chosen = []
    for candidate in (random_candidate(rng) for _ in range(pool)):
        bins, bypass = binarize(candidate, skipctx)
        counts = [code_candidate(state, bins, bypass)[0] for state in (old, new)]
        covered = set()
        for index, mix in enumerate(mixes):
            count = code_candidate(mix, bins, bypass)[0]
            covered |= {(index, whole) for whole in (0, 1) if count != counts[whole]}
        if covered & needed:
            chosen.append(candidate)
            needed -= covered
        if not needed or len(chosen) == 4:
            break
    if needed:
        return None
    while len(chosen) < 4:
        chosen.append(random_candidate(rng))
    rng.shuffle(chosen)
    return chosen


def fresh_state(rng, qps):
    """Fields, candidates and winner of a fresh beat, and the state that its commit writes."""
    fields = dict(qp=rng.choice(qps), init_type=rng.randint(0, 2), skipctx=rng.randint(0, 3))
    candidates = mixed_candidates(rng, 0.5)
    winner = rng.randint(0, 3)
    header = Header(0, 0, fields["qp"], fields["init_type"], 1, fields["skipctx"])
    start_set = initial_set(fields["qp"], fields["init_type"])
    return fields, candidates, winner, code_beat(header, candidates, start_set).finals[winner]


def reset_write_try(script, lane, set_index, offset, length, extra_gap, after):
    """Commit a new state to a set, assert rst_n a few cycles later, then probe the set."""
    rng = script.rng
    slot = set_index & 7
    depth = set_index >> 3

    # Choose two states and a probe that tells every mix of them apart
    candidates = None
    while candidates is None:
        old_fields, old_candidates, old_winner, old = fresh_state(rng, QPS[:5])
        new_fields, new_candidates, new_winner, new = fresh_state(rng, QPS[-5:])
        fields = random_beat_fields(rng)
        candidates = tear_probe(rng, fields["skipctx"], old, new)

    # Wait for the previous try to end
    if after is not None:
        script.op(lane, OP_WAIT_CMT, after)
    settle_lane(script, lane)

    # Write the old state well ahead
    first = script.beat(lane, slot, rng.randint(0, 7), 1, candidates=old_candidates, **old_fields)
    first_commit = script.commit(first, old_winner, depth, delay=2)
    script.op(lane, OP_WAIT_CMT, first_commit)
    script.delay(lane, 40)

    # Commit the new state
    source = script.beat(lane, slot, rng.randint(0, 7), 1, candidates=new_candidates, **new_fields)
    source_commit = script.commit(source, new_winner, depth, delay=2)

    # Keep the SRAM port busy with a fork of another set while the words are written
    extra = None
    script.op(lane, OP_WAIT_CMT, source_commit)
    if extra_gap is not None:
        extra = probe(script, lane, BUSY_SET, gap=extra_gap, candidates=short_candidates(rng, 8))

    # Assert rst_n in the cycles after the commit
    script.op(CONTROL, OP_WAIT_CMT, source_commit)
    script.delay(CONTROL, offset)
    script.op(CONTROL, OP_RESET_CORE, length)

    # Probe the set as the reset ends, with either whole state accepted
    check = script.beat(lane, slot, depth, 0, candidates=candidates, send=None, **fields)
    check.held.outcomes.append(code_beat(check.header, candidates, old))
    script.op(CONTROL, OP_SEND, check.index)
    if extra is not None:
        script.commit(extra, 7, delay=2)
    done = script.commit(check, 7, delay=2)
    script.op(lane, OP_WAIT_TAKEN, check.index)
    return done


BUSY_SET = 63


def run_reset_write(copies):
    script = Script("reset_write", copies, seed=163, init_core=8, init_reg=4)
    rng = script.rng
    start(script, "reset_write: a set on every lane for the forks that compete with the writes")
    for lane in range(8):
        beat = script.beat(lane, BUSY_SET & 7, rng.randint(0, 7), 1, **random_beat_fields(rng))
        script.commit(beat, rng.randint(0, 3), BUSY_SET >> 3, delay=2)
        settle_lane(script, lane)
    after = None
    for extra_gap in (None, 0, 1, 2, 3, 4, 5):
        start(script, "reset_write: rst_n after a commit on every lane, fork %s" % (
            "none" if extra_gap is None else "%d cycles after the commit" % extra_gap))
        for lane in range(8):
            for offset in range(4):
                length = 8 + (lane + offset) % 4
                set_index = rng.randint(0, BUSY_SET - 1)
                after = reset_write_try(script, lane, set_index, offset, length, extra_gap, after)
    script.barrier()
    script.finish()
    return script


# RELEASE between the batches of a beat

def release_split_try(script, lane, wait, gap):
    """RELEASE a lane while the last batch of a beat may still be in the copies."""
    rng = script.rng
    copies = script.copies
    commit_thread = script.commit_thread(lane)
    set_index = rng.randint(0, 63)
    slot = set_index & 7
    depth = set_index >> 3

    # Give the set a known state
    settle_lane(script, lane)
    first = script.beat(lane, slot, rng.randint(0, 7), 1, **random_beat_fields(rng))
    script.commit(first, rng.randint(0, 3), depth, delay=2)

    # Fill the hold bank, then queue the beats of the set
    fill_count = 4 if copies == 5 else 2
    fills = [script.beat(lane, (slot + 1 + index) & 7, rng.randint(0, 7), 1,
                         candidates=short_candidates(rng, 8), **random_beat_fields(rng))
             for index in range(fill_count)]
    fields = random_beat_fields(rng)
    split_beats = []
    for _ in range(2 if copies == 5 else 1):
        split_beats.append(script.beat(lane, slot, depth, 0,
                                       candidates=[candidate_with_bins(rng, 17) for _ in range(4)],
                                       **fields))

    # Free one slot, so the first batch moves into the hold bank and the last one is coded
    script.wait_result(commit_thread, fills[-1])
    script.delay(commit_thread, wait)
    freed = script.commit(fills[0], 7, delay=0)

    # RELEASE the lane soon after. At COPIES 5 the first batch also holds the previous
    # beat, so its result shows when that batch is held.
    if copies == 5:
        script.op(REGPORT, OP_WAIT_RES, split_beats[0].index)
    else:
        script.op(REGPORT, OP_WAIT_CMT, freed)
    script.delay(REGPORT, gap)
    script.release_register(1 << lane)
    script.barrier()

    # Commit a candidate of the first batch, then the beats that the RELEASE freed
    split = split_beats[-1]
    winner = 0 if copies == 5 else rng.randint(0, 1)
    script.commit(split, winner, delay=2)
    for beat in fills[1:] + split_beats[:-1]:
        script.commit(beat, 7, delay=2)
    settle_lane(script, lane)

    # Check the drops, then the set
    script.barrier()
    script.op(REGPORT, OP_READ_COUNTER, DROPPED)
    read_status(script, 0)
    script.op(REGPORT, OP_WRITE, STATUS, 1 << (24 + lane))
    script.barrier()
    check = probe(script, lane, set_index)
    script.commit(check, 7)
    settle_lane(script, lane)


def run_release_split(copies):
    script = Script("release_split", copies, seed=167)
    # Wait at least one clk_reg cycle, because an outer lane matches the freeing commit
    # later, and a RELEASE before the first batch is held leaves the beat unreleased.
    for gap in (1, 2, 3):
        start(script, "release_split: RELEASE %d clk_reg cycles after a slot is freed" % gap)
        for wait in range(24, 36):
            release_split_try(script, wait % 8, wait, gap)
    script.barrier()
    script.finish()
    return script


RUNS = {
    "contexts": run_contexts,
    "traffic": run_traffic,
    "backpressure": run_backpressure,
    "forward": run_forward,
    "commits": run_commits,
    "lanes": run_lanes,
    "registers": run_registers,
    "core_reset": run_core_reset,
    "reg_reset": run_reg_reset,
    "workload": run_workload,
    "conservation": run_conservation,
    "reset_write": run_reset_write,
    "release_split": run_release_split,
}

# Runs whose vectors depend on the number of coder copies, and the counts with files of their own
COPIES_VARIANTS = {"commits": (2, 3, 5), "release_split": (5,)}


def compare(folder, reference):
    """Return the names of vector files in folder that differ from reference."""
    stale = []
    for entry in sorted(os.listdir(folder)):
        theirs = os.path.join(reference, entry)
        with open(os.path.join(folder, entry)) as handle:
            ours = handle.read()
        if not os.path.exists(theirs) or open(theirs).read() != ours:
            stale.append(entry)
    return stale


def main():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the bench vectors.")
    parser.add_argument("--out", default=cases)
    parser.add_argument("--check", action="store_true",
                        help="compare the vectors in tests/cases with a fresh set, write nothing")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    if args.check:
        with tempfile.TemporaryDirectory() as folder:
            for name in args.runs:
                RUNS[name](4).write(folder)
                for copies in COPIES_VARIANTS.get(name, ()):
                    RUNS[name](copies).write(folder, ".c%d" % copies)
            stale = compare(folder, args.out)
        for entry in stale:
            print("vectors: %s differs from the model's output" % entry)
        print("vectors: %d files checked, %d stale" % (len(os.listdir(args.out)), len(stale)))
        return 1 if stale else 0
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        script = RUNS[name](4)
        script.write(args.out)
        print("%-13s %5d beats %6d ops %5d commits" % (
            name, len(script.beats), sum(len(t) for t in script.threads), script.commits))
        for copies in COPIES_VARIANTS.get(name, ()):
            RUNS[name](copies).write(args.out, ".c%d" % copies)
    total = sum(os.path.getsize(os.path.join(args.out, entry)) for entry in os.listdir(args.out))
    print("tests/cases holds %.2f MB" % (total / 1e6))
    if total > 5e6:
        print("tests/cases is over 5 MB", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

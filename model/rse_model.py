import math
from dataclasses import dataclass, field

LANES = 6
MAX_HITS = 64
MAX_CLUSTERS = 16
MAX_RINGS = 4
BINS = 64
LATENCY = 352
INTERVAL = 360
READY_HOLD = 20

# REGISTERS
ID_VALUE = 0x5253_0001 | (LANES << 8)
DEFAULT_SEED = (2 << 28) | (784 << 16) | 64
DEFAULT_LANE = (16 << 16) | (1 << 12) | 24
DEFAULT_TABLE = 4

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_LATE_COUNT = 0x00C
ADDR_EVENTS = 0x010
ADDR_TAG = 0x014
ADDR_SEED = 0x020
ADDR_LANE = 0x024
ADDR_TABLE = 0x400

SEED_MASK = 0xF7FF_07FF
LANE_MASK = 0x00FF_31FF
TABLE_MASK = 0xFF
TAG_MASK = 0xFFFF

# WORD KINDS
HIT = 0
HEADER = 1
TRAILER = 2
INVALID = 3

TRAILER_WORD = TRAILER << 30


def kind(word):
    return (word >> 30) & 3


def hit_word(x, y, time, flags=0):
    return (x << 22) | (y << 14) | ((time & 0xFF) << 6) | (flags & 0x3F)


def header_word(number, time):
    return (HEADER << 30) | ((number & 0xFFFF) << 14) | ((time & 0xFF) << 6)


def hit_fields(word):
    return (word >> 22) & 0xFF, (word >> 14) & 0xFF, (word >> 6) & 0xFF


def seed_fields(seed):
    return seed & 0x7FF, (seed >> 16) & 0x7FF, (seed >> 28) & 0xF


def lane_fields(lane):
    return lane & 0x1FF, (lane >> 12) & 3, (lane >> 16) & 0xFF


def seed_value(d2_min, d2_max, threshold):
    return (threshold << 28) | (d2_max << 16) | d2_min


def lane_value(r_min, bin_shift, time_window):
    return (time_window << 16) | (bin_shift << 12) | r_min


# FRAMING
@dataclass
class Event:
    number: int
    time: int
    hits: list
    hit_overflow: bool
    framing: bool
    seed: int
    lane: int


class Framer:
    """Splits the hit stream into events. SEED and LANE are copied at each header."""

    def __init__(self):
        self.open = None
        self.framing = False

    def take(self, word, seed=DEFAULT_SEED, lane=DEFAULT_LANE):
        word_kind = kind(word)

        if word_kind == HEADER:
            if self.open is not None:
                self.framing = True
            self.open = Event((word >> 14) & 0xFFFF, (word >> 6) & 0xFF, [], False, False, seed, lane)
            return None

        if word_kind == HIT and self.open is not None:
            if len(self.open.hits) < MAX_HITS:
                self.open.hits.append(word)
            else:
                self.open.hit_overflow = True
            return None

        if word_kind == TRAILER and self.open is not None:
            event = self.open
            event.framing = self.framing
            self.open = None
            self.framing = False
            return event

        self.framing = True
        return None


def frame(words, seed=DEFAULT_SEED, lane=DEFAULT_LANE):
    framer = Framer()
    events = []
    for word in words:
        event = framer.take(word, seed, lane)
        if event is not None:
            events.append(event)
    return events


# SEED MAP AND CLUSTERS
def find_clusters(hits, threshold):
    threshold = max(threshold, 1)
    counts = {}
    clusters = []
    overflow = False
    for word in hits:
        x, y, _ = hit_fields(word)
        cell = (x >> 3, y >> 3)
        old = counts.get(cell, 0)
        if old == 15:
            continue
        counts[cell] = old + 1
        if old + 1 == threshold:
            if len(clusters) < MAX_CLUSTERS:
                clusters.append(cell)
            else:
                overflow = True
    return clusters, overflow


# PAIR SEARCH
def pair_order():
    pairs = []
    for round_index in range(15):
        pairs.append((15, round_index))
        for k in range(1, 8):
            pairs.append(((round_index + k) % 15, (round_index - k) % 15))
    return pairs


def pair_search(clusters, d2_min, d2_max, lanes=LANES, log=None):
    """Seeds in lane order. A log list, when given, collects (first, second, outcome) per proposal."""
    kept = []
    used = set()
    for first, second in pair_order():
        if first >= len(clusters) or second >= len(clusters):
            continue
        (x1, y1), (x2, y2) = clusters[first], clusters[second]
        d2 = (x1 - x2) ** 2 + (y1 - y2) ** 2
        if d2 < d2_min or d2 > d2_max:
            continue
        sx, sy = x1 + x2, y1 + y2
        if first in used or second in used:
            outcome = "used"
        elif any(abs(sx - kx) <= 2 and abs(sy - ky) <= 2 for kx, ky in kept):
            outcome = "near"
        elif len(kept) == lanes:
            outcome = "full"
        else:
            outcome = "kept"
            kept.append((sx, sy))
            used.update((first, second))
        if log is not None:
            log.append((first, second, outcome))
    return kept


# LANES
def radius(word, sx, sy):
    x, y, _ = hit_fields(word)
    dx = x - (4 * sx + 4)
    dy = y - (4 * sy + 4)
    return math.isqrt(dx * dx + dy * dy)


def lane_bin(word, sx, sy, r_min, bin_shift):
    r = radius(word, sx, sy)
    if r < r_min:
        return None
    b = (r - r_min) >> bin_shift
    return b if b < BINS else None


def in_time(word, event_time, time_window):
    _, _, time = hit_fields(word)
    return (time - event_time) % 256 <= time_window


# PASSES AND DECISION
def run_passes(hits, seeds, event_time, lane, table):
    r_min, bin_shift, time_window = lane_fields(lane)
    seeded = [True] * len(seeds)
    removed = set()
    remover = None
    rings = []
    passes = []

    if not seeds:
        return rings, 0, passes

    while True:
        issued = [i for i in range(len(hits)) if i not in removed]
        counts = [dict() for _ in seeds]
        peaks = [(0, 0, 0) for _ in seeds]
        written = [set() for _ in seeds]
        counted = 0

        for i in issued:
            word = hits[i]
            if remover is not None:
                remover_lane, ring_bin = remover
                sx, sy = seeds[remover_lane]
                if lane_bin(word, sx, sy, r_min, bin_shift) == ring_bin:
                    removed.add(i)
                    continue
            counted += 1
            timely = in_time(word, event_time, time_window)
            for lane_index, (sx, sy) in enumerate(seeds):
                if not seeded[lane_index]:
                    continue
                b = lane_bin(word, sx, sy, r_min, bin_shift)
                if b is None:
                    continue
                count, timely_count = counts[lane_index].get(b, (0, 0))
                count += 1
                timely_count += int(timely)
                counts[lane_index][b] = (count, timely_count)
                written[lane_index].add(b)
                if count > peaks[lane_index][0]:
                    peaks[lane_index] = (count, timely_count, b)

        best = None
        for lane_index in range(len(seeds)):
            if seeded[lane_index] and (best is None or peaks[lane_index][0] > peaks[best][0]):
                best = lane_index
        count, timely_count, b = peaks[best]
        accepted = timely_count >= 1 and count >= table[counted]
        passes.append({
            "issued": len(issued),
            "counted": counted,
            "peaks": [peaks[k] if seeded[k] else None for k in range(len(seeds))],
            "written": written,
            "lane": best,
            "accepted": accepted,
        })

        if not accepted:
            return rings, 1, passes
        sx, sy = seeds[best]
        rings.append((sx, sy, b, timely_count))
        seeded[best] = False
        remover = (best, b)
        if len(rings) == MAX_RINGS:
            return rings, 2, passes
        if not any(seeded):
            return rings, 0, passes


# RESULT RECORD
def pack_record(number, rings, end_reason, hit_overflow, cluster_overflow, framing, late):
    record = (number & 0xFFFF) << 110
    record |= len(rings) << 107
    record |= int(hit_overflow) << 106
    record |= int(cluster_overflow) << 105
    record |= int(framing) << 104
    record |= int(late) << 103
    record |= end_reason << 100
    for index, (sx, sy, b, timely_count) in enumerate(rings):
        ring = (sx << 19) | (sy << 13) | (b << 7) | timely_count
        record |= ring << (75 - 25 * index)
    return record


def beats(record):
    beat0 = (1 << 63) | (record >> 63)
    beat1 = record & ((1 << 63) - 1)
    return beat0, beat1


def budget(issued):
    return READY_HOLD + sum(count + 16 for count in issued) + 4


@dataclass
class Result:
    record: int
    beats: tuple
    rings: list
    end_reason: int
    clusters: list
    cluster_overflow: bool
    seeds: list
    issued: list
    cycles: int
    passes: list = field(repr=False)


def evaluate(event, table, late=False):
    """TABLE is the one in force at the event's seed load; SEED and LANE come with the event."""
    d2_min, d2_max, threshold = seed_fields(event.seed)
    clusters, cluster_overflow = find_clusters(event.hits, threshold)
    seeds = pair_search(clusters, d2_min, d2_max)
    rings, end_reason, passes = run_passes(event.hits, seeds, event.time, event.lane, table)
    issued = [p["issued"] for p in passes]
    record = pack_record(event.number, rings, end_reason, event.hit_overflow, cluster_overflow,
                         event.framing, late)
    return Result(record, beats(record), rings, end_reason, clusters, cluster_overflow, seeds,
                  issued, budget(issued), passes)


# ADMISSION
def window_open(cycle, last_close):
    # With res_ready high, beat 1 of the last result is taken at T + 353.
    if last_close is None:
        return True
    return cycle >= last_close + INTERVAL and last_close + LATENCY + 1 < cycle


def admission(stream):
    """Accept cycles of a word stream, counted from the first cycle in which hit_ready is high.

    stream holds (idle, word) items, the word offered idle cycles after the cycle that
    accepted the previous one, or None to wait until every result has been taken.
    res_ready is taken as always high. Returns the accept cycle of each item (None for a
    wait) and the trailer cycle T of each closed event.
    """
    accepts = []
    closes = []
    cycle = 0
    ready = True
    last_trailer = None
    last_close = None
    event_open = False
    free = 0
    index = 0
    offer = None

    while index < len(stream):
        if offer is None:
            item = stream[index]
            if item is None:
                if last_close is not None:
                    free = max(free, last_close + LATENCY + 2)
                accepts.append(None)
                index += 1
                continue
            offer = free + item[0]

        word = stream[index][1]
        valid = cycle >= offer
        if valid and ready:
            accepts.append(cycle)
            word_kind = kind(word)
            if word_kind == HEADER:
                event_open = True
            elif word_kind == TRAILER:
                last_trailer = cycle
                if event_open:
                    last_close = cycle
                    closes.append(cycle)
                    event_open = False
            free = cycle + 1
            offer = None
            index += 1

        next_cycle = cycle + 1
        if last_trailer is not None and next_cycle - last_trailer <= READY_HOLD:
            ready = False
        elif window_open(next_cycle, last_close):
            ready = True
        else:
            ready = not ready and valid and kind(word) != TRAILER
        cycle = next_cycle

    return accepts, closes


def result_cycles(trailer_cycle):
    return trailer_cycle + LATENCY, trailer_cycle + LATENCY + 1

import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rse_model as m

LANE = m.lane_value(24, 1, 16)
NARROW_LANE = m.lane_value(24, 0, 16)
ON_TIME = 100
LATE = 200

# Hits at r = 30, 32, 34 and 42 from lane centre (12, 12), seed sums (2, 2)
NEAR = [(42, 12), (12, 42), (30, 36)]
NEAR_32 = [(44, 12), (12, 44)]
# Hits at r = 30 from lane centre (244, 244), seed sums (60, 60)
FAR = [(214, 244), (244, 214), (226, 220)]
FAR_SEEDS = [(2, 2), (60, 60)]


def hits(points, time=ON_TIME):
    return [m.hit_word(x, y, time) for x, y in points]


def table(default, **entries):
    values = [default] * 65
    for key, value in entries.items():
        values[int(key[1:])] = value
    return values


# LANE ARITHMETIC
def test_isqrt():
    assert m.radius(m.hit_word(7, 8, 0), 0, 0) == 5
    assert m.radius(m.hit_word(9, 9, 0), 0, 0) == 7
    assert m.radius(m.hit_word(10, 7, 0), 0, 0) == 6
    assert m.radius(m.hit_word(11, 8, 0), 0, 0) == 8
    assert m.radius(m.hit_word(0, 0, 0), 0, 0) == 5
    assert m.radius(m.hit_word(255, 255, 0), 0, 0) == 354
    assert m.radius(m.hit_word(34, 33, 0), 2, 2) == 30


def test_bin_edges():
    def bin_at(r, r_min, shift):
        return m.lane_bin(m.hit_word(12 + r, 12, 0), 2, 2, r_min, shift)

    assert bin_at(23, 24, 1) is None
    assert bin_at(24, 24, 1) == 0
    assert bin_at(25, 24, 1) == 0
    assert bin_at(26, 24, 1) == 1
    assert bin_at(151, 24, 1) == 63
    assert bin_at(152, 24, 1) is None
    assert bin_at(87, 24, 0) == 63
    assert bin_at(88, 24, 0) is None
    assert bin_at(0, 0, 3) == 0
    assert bin_at(243, 0, 2) == 60
    assert bin_at(255 - 12, 24, 2) == 54


def test_in_time_wrap():
    assert m.in_time(m.hit_word(0, 0, 250), 250, 16)
    assert m.in_time(m.hit_word(0, 0, 10), 250, 16)
    assert not m.in_time(m.hit_word(0, 0, 11), 250, 16)
    assert not m.in_time(m.hit_word(0, 0, 249), 250, 16)
    assert m.in_time(m.hit_word(0, 0, 5), 5, 0)
    assert not m.in_time(m.hit_word(0, 0, 6), 5, 0)
    assert m.in_time(m.hit_word(0, 0, 4), 5, 255)


# SEED MAP
def test_cluster_order_and_threshold():
    a, b = (8, 8), (16, 8)
    words = hits([a, b, b, a])
    assert m.find_clusters(words, 2) == ([(2, 1), (1, 1)], False)
    assert m.find_clusters(hits([a, b]), 0) == ([(1, 1), (2, 1)], False)
    assert m.find_clusters(hits([a] * 15 + [b] * 14), 15) == ([(1, 1)], False)


def test_cluster_saturation_and_overflow():
    assert m.find_clusters(hits([(8, 8)] * 17), 1) == ([(1, 1)], False)
    assert m.find_clusters(hits([(8, 8)] * 18), 2) == ([(1, 1)], False)
    cells = [(8 * i, 0) for i in range(17)]
    clusters, overflow = m.find_clusters(hits(cells), 1)
    assert len(clusters) == 16 and clusters[-1] == (15, 0) and overflow


# PAIR SEARCH
def test_pair_order():
    order = m.pair_order()
    assert order[:8] == [(15, 0), (1, 14), (2, 13), (3, 12), (4, 11), (5, 10), (6, 9), (7, 8)]
    assert order[-8:] == [(15, 14), (0, 13), (1, 12), (2, 11), (3, 10), (4, 9), (5, 8), (6, 7)]
    assert len({frozenset(pair) for pair in order}) == 120


def test_pair_round_zero_first():
    clusters = [(0, 0), (0, 10)] + [(28 + i % 4, 28 + i // 4) for i in range(13)] + [(10, 0)]
    assert m.pair_search(clusters, 64, 784) == [(10, 0)]


def test_pair_keep_rules():
    assert m.pair_search([(0, 0), (10, 0), (0, 1), (10, 1)], 64, 784) == [(10, 0)]
    assert m.pair_search([(0, 0), (10, 0), (0, 1), (10, 2)], 64, 784) == [(10, 0), (10, 3)]
    assert m.pair_search([(0, 0), (10, 0)], 101, 784) == []
    assert m.pair_search([(0, 0), (10, 0)], 64, 99) == []
    assert m.pair_search([(0, 0), (10, 0)], 100, 100) == [(10, 0)]
    clusters = [(0, 4 * i) for i in range(8)] + [(10, 4 * i) for i in range(8)]
    assert len(m.pair_search(clusters, 100, 100)) == min(m.LANES, 8)
    for lanes in range(1, 9):
        assert len(m.pair_search(clusters, 100, 100, lanes=lanes)) == lanes


# PASSES AND DECISION
def test_lane_tie_goes_to_lower_lane():
    words = hits(FAR[:2] + NEAR[:2])
    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(2))
    assert rings == [(2, 2, 3, 2), (60, 60, 3, 2)]
    assert reason == 0
    assert [p["issued"] for p in passes] == [4, 4]


def test_rank_by_count_not_in_time():
    words = hits(NEAR[:1]) + hits(NEAR[1:], LATE) + hits(FAR[:2])
    rings, reason, _ = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(3))
    assert rings == [(2, 2, 3, 1)]
    assert reason == 1


def test_table_index_excludes_removed():
    words = hits(NEAR + FAR[:2] + [(128, 128)])
    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(9, n6=3, n3=2))
    assert rings == [(2, 2, 3, 3), (60, 60, 3, 2)]
    assert reason == 0
    assert [(p["issued"], p["counted"]) for p in passes] == [(6, 6), (6, 3)]


def test_bin_tie_first_to_reach():
    words = [m.hit_word(54, 12, ON_TIME), m.hit_word(46, 12, LATE),
             m.hit_word(12, 46, ON_TIME), m.hit_word(12, 54, ON_TIME)]
    rings, reason, passes = m.run_passes(words, [(2, 2)], ON_TIME, LANE, table(1))
    assert passes[0]["peaks"][0] == (2, 1, 5)
    assert rings == [(2, 2, 5, 1)] and reason == 0


def test_late_peak_rejected():
    words = hits(NEAR, LATE) + hits(FAR[:2])
    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(1))
    assert passes[0]["peaks"] == [(3, 0, 3), (2, 2, 3)]
    assert rings == [] and reason == 1


def test_empty_peak_rejected_with_zero_table():
    rings, reason, passes = m.run_passes(hits([(128, 128)]), [(2, 2)], ON_TIME, LANE, table(0))
    assert rings == [] and reason == 1 and passes[0]["issued"] == 1


def test_in_time_wrap_in_peak():
    words = [m.hit_word(42, 12, 10), m.hit_word(12, 42, 249)]
    rings, _, _ = m.run_passes(words, [(2, 2)], 250, LANE, table(1))
    assert rings == [(2, 2, 3, 1)]
    words = [m.hit_word(42, 12, 11), m.hit_word(12, 42, 249)]
    rings, reason, _ = m.run_passes(words, [(2, 2)], 250, LANE, table(1))
    assert rings == [] and reason == 1


def test_removal_stops_rebuild():
    words = hits(NEAR + NEAR_32 + FAR[:2])
    rings, reason, passes = m.run_passes(words, FAR_SEEDS, ON_TIME, LANE, table(2))
    assert rings == [(2, 2, 3, 3), (60, 60, 3, 2)]
    assert reason == 0
    assert [(p["issued"], p["counted"]) for p in passes] == [(7, 7), (7, 4)]


def test_four_rings_end_reason():
    seeds = [(2, 2), (60, 60), (2, 60), (60, 2), (31, 31)]
    points = ([(42, 12), (12, 42), (30, 36), (36, 30), (34, 33)]
              + [(214, 244), (244, 214), (226, 220), (220, 226)]
              + [(42, 244), (12, 214), (30, 220)]
              + [(214, 12), (244, 42)]
              + [(158, 128)])
    rings, reason, passes = m.run_passes(hits(points), seeds, ON_TIME, NARROW_LANE, table(1))
    assert rings == [(2, 2, 6, 5), (60, 60, 6, 4), (2, 60, 6, 3), (60, 2, 6, 2)]
    assert reason == 2
    issued = [p["issued"] for p in passes]
    assert issued == [15, 15, 10, 6]
    assert m.budget(issued) == 134


def test_budget():
    assert m.budget([64, 64, 63, 62]) == 341
    assert m.budget([]) == 24


# RESULT RECORD
def test_record_packing():
    rings = [(1, 2, 3, 4), (63, 63, 63, 127), (0, 0, 0, 1), (32, 0, 1, 0)]
    record = m.pack_record(0xBEEF, rings, 2, True, False, True, False)
    assert m.beats(record) == (0xDF77_CA40_8418_4FFF, 0x7FFC_0000_0300_0080)


def test_event_through_seed_map():
    words = [m.header_word(7, 30)]
    words += [m.hit_word(12, 12, 30), m.hit_word(12, 13, 31), m.hit_word(92, 12, 40), m.hit_word(92, 11, 46)]
    words += [m.TRAILER_WORD]
    (event,) = m.frame(words)
    result = m.evaluate(event, table(4))
    assert result.clusters == [(1, 1), (11, 1)]
    assert result.seeds == [(12, 2)]
    assert result.rings == [(12, 2, 8, 4)]
    assert result.end_reason == 0 and result.cycles == 44
    assert result.beats[0] == (1 << 63) | (7 << 47) | (1 << 44) | (((12 << 19) | (2 << 13) | (8 << 7) | 4) << 12)
    assert result.beats[1] == 0


# FRAMING
def test_framing():
    stray_hit = m.hit_word(1, 1, 1)
    invalid = 0xC000_0000
    words = [stray_hit, invalid, m.header_word(1, 0), stray_hit, m.TRAILER_WORD]
    words += [m.header_word(2, 0), stray_hit, m.header_word(3, 0)] + [stray_hit] * 65 + [m.TRAILER_WORD]
    words += [m.header_word(4, 0), m.TRAILER_WORD]
    words += [m.TRAILER_WORD, m.header_word(5, 0), invalid, m.TRAILER_WORD]
    words += [m.header_word(6, 0), m.hit_word(2, 2, 2), m.TRAILER_WORD, stray_hit]
    events = m.frame(words)
    assert [e.number for e in events] == [1, 3, 4, 5, 6]
    assert [e.framing for e in events] == [True, True, False, True, False]
    assert [e.hit_overflow for e in events] == [False, True, False, False, False]
    assert [len(e.hits) for e in events] == [1, 64, 0, 0, 1]
    empty = m.evaluate(events[2], table(4))
    assert empty.rings == [] and empty.end_reason == 0 and empty.issued == []


# ADMISSION
def test_admission_rules():
    hit = m.hit_word(1, 1, 1)
    stream = [(0, m.header_word(1, 0)), (0, hit), (0, hit), (0, m.TRAILER_WORD),
              (0, m.header_word(2, 0)), (0, hit), (0, m.TRAILER_WORD), (0, m.header_word(3, 0))]
    accepts, closes = m.admission(stream)
    assert accepts == [0, 1, 2, 3, 24, 26, 363, 384]
    assert closes == [3, 363]
    assert m.result_cycles(363) == (715, 716)


def test_admission_stray_trailer():
    stream = [(0, m.TRAILER_WORD), (0, m.header_word(1, 0)), (0, m.hit_word(1, 1, 1))]
    accepts, closes = m.admission(stream)
    assert accepts == [0, 21, 22] and closes == []


def test_admission_sustained():
    event = [(0, m.header_word(1, 0))] + [(0, m.hit_word(1, 1, 1))] * 64 + [(0, m.TRAILER_WORD)]
    accepts, closes = m.admission(event * 3)
    assert closes == [65, 425, 785]
    assert accepts[66] == 86 and accepts[67] == 88 and accepts[130] == 214


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

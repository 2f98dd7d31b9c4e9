#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-checks of the reference model
# =============================================================================

import collections
import os
import random
import sys
import traceback
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pagg_model as pm  # noqa: E402


def colliding_keys(count, start=1):
    """The first count keys, from start upward, of one slice and one set."""
    groups = collections.defaultdict(list)
    key = start
    while True:
        crc = pm.key_crc(key)
        group = groups[(pm.slice_of(crc), pm.set_of(crc))]
        group.append(key)
        if len(group) == count:
            return group
        key += 1


def row(key, value, dest=5, eoq=False):
    return pm.Slot(key, value, dest, eoq, True)


def open_model(**registers):
    model = pm.PaggModel()
    for index, value in registers.items():
        model.write(getattr(pm, "REG_" + index.upper()), value)
    model.grant(15)
    return model


# =============================================================================
# Hash and formats
# =============================================================================

def test_crc_check_value():
    assert pm.crc32_bitwise(b"123456789") == 0xCBF43926
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_crc_key_vectors():
    vectors = [
        (0x0000000000000000, 0x6522DF69, 1, 90),
        (0x0123456789ABCDEF, 0x443BE247, 3, 17),
    ]
    for key, crc, slice_index, set_index in vectors:
        assert pm.key_crc(key) == crc
        assert pm.crc32_bitwise(key.to_bytes(8, "little")) == crc
        assert pm.slice_of(crc) == slice_index
        assert pm.set_of(crc) == set_index


def test_slot_layout():
    slot = pm.Slot(0x0123456789ABCDEF, -2, 63, True, True)
    word = pm.encode_slot(slot)
    assert word & (2**64 - 1) == 0x0123456789ABCDEF
    assert (word >> 64) & 0xFFFFFFFF == 0xFFFFFFFE
    assert (word >> 96) & 0x3F == 63
    assert (word >> 102) & 1 == 1
    assert (word >> 103) & 1 == 1
    assert word >> 104 == 0
    assert pm.decode_slot(word) == slot

    beat = pm.encode_beat([pm.EMPTY_SLOT, slot])
    assert beat & (2**128 - 1) == 0
    assert pm.decode_beat(beat)[1] == slot


# =============================================================================
# Cache
# =============================================================================

def test_seal_hand_worked():
    # Count threshold 3: the third row of the key seals its entry, the fourth
    # allocates afresh. Sum threshold 100 seals the second key at 110.
    model = open_model(count_threshold=3, sum_threshold_lo=100, sum_threshold_hi=0)
    key_a, key_b = 0x11, 0x22
    model.beat([row(key_a, 5), row(key_a, 7), row(key_a, -2), row(key_a, 4)])
    model.beat([row(key_b, -60, dest=9), row(key_b, -50, dest=9), pm.EMPTY_SLOT,
                pm.Slot(eoq=True)])

    query = model.queries[0]
    assert query.closed
    assert collections.Counter(query.entries) == collections.Counter([
        pm.Entry(key_a, 5, 10, 3),
        pm.Entry(key_a, 5, 4, 1),
        pm.Entry(key_b, 9, -110, 2),
    ])
    assert model.counters["hits"] == 3
    assert model.counters["misses"] == 3
    assert query.row_totals == {key_a: [14, 4], key_b: [-110, 2]}
    assert query.aggregates() == {(5, key_a): (14, 4), (9, key_b): (-110, 2)}

    sizes = sorted((message.dest, len(message.entries), message.eoq) for message in model.messages)
    assert sizes == [(5, 2, False), (9, 1, True)]
    assert model.messages[-1].eoq


def test_seal_limits():
    model = open_model(sum_threshold_lo=0xFFFFFFFF, sum_threshold_hi=0xFF)
    assert model.sum_threshold == 2**39 - 2**31
    assert model.registers[pm.REG_SUM_THRESHOLD_HI] == 0xFF
    model.write(pm.REG_COUNT_THRESHOLD, 0xFFFFFFFF)
    assert model.count_threshold == 2**17 - 1


def test_set_overflow_victims_and_walk():
    keys = colliding_keys(5)
    key_a, key_b, key_c, key_d, key_e = keys
    model = open_model()
    model.beat([row(key, 1) for key in keys[:4]])
    cache = model.caches[pm.slice_of(pm.key_crc(key_a))]
    set_index = pm.set_of(pm.key_crc(key_a))
    assert [entry.key for entry in cache.ways[set_index]] == keys[:4]

    # E misses in a full set: the pointer names way 0 (A) and moves to 1.
    # A comes back and takes way 1 (B).
    model.beat([row(key_e, 10), row(key_a, 20)])
    assert [entry.key for entry in cache.ways[set_index]] == [key_e, key_a, key_c, key_d]
    assert cache.pointer == 2

    model.beat([pm.Slot(eoq=True)])
    slice_index = pm.slice_of(pm.key_crc(key_a))
    stream = [entry.key for entry in model.queries[0].entries]
    assert stream == [key_a, key_b, key_e, key_a, key_c, key_d], slice_index
    assert model.counters["misses"] == 6
    assert model.queries[0].aggregates()[(5, key_a)] == (21, 2)


def test_lowest_invalid_way_after_seal():
    keys = colliding_keys(4)
    model = open_model(count_threshold=2)
    cache = model.caches[pm.slice_of(pm.key_crc(keys[0]))]
    set_index = pm.set_of(pm.key_crc(keys[0]))
    model.beat([row(keys[0], 1), row(keys[1], 1), row(keys[2], 1), row(keys[1], 1)])
    assert [entry and entry.key for entry in cache.ways[set_index]] == [keys[0], None, keys[2], None]
    model.beat([row(keys[3], 1)])
    assert [entry and entry.key for entry in cache.ways[set_index]] == [keys[0], keys[3], keys[2], None]
    assert cache.pointer == 0


# =============================================================================
# Queries, flushes and messages
# =============================================================================

def test_query_boundary_in_one_beat():
    key = 0x0123456789ABCDEF
    model = open_model()
    model.beat([row(key, 3), row(key, 4, eoq=True), row(key, 5), pm.Slot(eoq=True)])
    model.beat([pm.Slot(eoq=True)])

    assert [query.closed for query in model.queries] == [True, True, True, False]
    assert model.queries[0].entries == [pm.Entry(key, 5, 7, 2)]
    assert model.queries[1].entries == [pm.Entry(key, 5, 5, 1)]
    assert model.queries[2].entries == []

    summary = [(message.query, message.dest, len(message.entries), message.eoq)
               for message in model.messages]
    assert summary == [(0, 5, 1, True), (1, 5, 1, True), (2, 0, 0, True)]
    assert pm.check_messages(model, model.beats()) == []


def test_ring_flush_never_ends_a_query():
    key = 0x42
    model = open_model()
    model.beat([row(key, 1)])
    model.ring_flush()
    model.beat([row(key, 2, eoq=True)])
    summary = [(message.query, len(message.entries), message.eoq) for message in model.messages]
    assert summary == [(0, 1, False), (0, 1, True)]
    assert model.queries[0].aggregates() == {(5, key): (3, 2)}

    # An empty cache flushes without any message.
    model.ring_flush()
    assert len(model.messages) == 2
    assert not model.flush_requested


def test_full_destination():
    model = open_model()
    keys = list(range(1, 18))
    for start in range(0, len(keys), 4):
        model.beat([row(key, 1, dest=7) for key in keys[start:start + 4]])
    assert model.messages == []
    model.beat([pm.Slot(eoq=True)])
    assert sorted(len(message.entries) for message in model.messages) == [1, 16]
    assert [message.eoq for message in model.messages] == [False, True]
    assert pm.check_messages(model, model.beats()) == []


def test_message_credits_and_limit():
    model = pm.PaggModel()
    model.beat([row(1, 1, dest=1), row(2, 1, dest=2), row(3, 1, dest=3), pm.Slot(eoq=True)])
    assert model.messages == []
    model.write(pm.REG_CREDIT_LIMIT, 0)
    model.grant(2)
    assert model.messages == []
    model.write(pm.REG_CREDIT_LIMIT, 1)
    assert [message.dest for message in model.messages] == [1, 2]
    model.grant(1)
    assert [message.eoq for message in model.messages] == [False, False, True]


def test_credit_overflow_status():
    model = pm.PaggModel()
    assert model.read(pm.REG_STATUS) == 0
    for _ in range(17):
        model.grant(15)
    model.grant(0)
    model.snapshot()
    assert model.held_credits == 255
    assert model.read(pm.REG_STATUS) == 0

    # one credit past 255 is lost and sets the flag, seen at the next snapshot
    model.grant(1)
    assert model.held_credits == 255
    assert model.read(pm.REG_STATUS) == 0
    model.write(pm.REG_CONTROL, 2)
    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
    model.write(pm.REG_STATUS, 0xFFFFFFFF)
    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW

    # the count stays usable at 255: 256 empty queries start 255 messages
    for _ in range(64):
        model.beat([pm.Slot(eoq=True)] * 4)
    assert len(model.messages) == 255
    assert model.held_credits == 0
    model.snapshot()
    assert model.read(pm.REG_MESSAGES) == 255
    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW

    # a ring reset clears the register until the next snapshot
    model.ring_reset()
    assert model.read(pm.REG_STATUS) == 0
    model.snapshot()
    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW

    # a core reset clears the flag and the credits, not the register
    model.core_reset()
    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
    assert model.held_credits == 0
    model.snapshot()
    assert model.read(pm.REG_STATUS) == 0
    assert model.read(pm.REG_MESSAGES) == 0


def test_checker_catches_faults():
    model = open_model()
    model.beat([row(1, 5, dest=1), row(2, 6, dest=2), row(1, 7, dest=1, eoq=True)])
    model.beat([row(3, 8, dest=3), pm.Slot(eoq=True)])
    beats = model.beats()
    assert pm.check_messages(model, beats) == []

    # Entry count of 17 and a count raised by one in an entry.
    first, last, data = beats[0]
    bad = [(first, last, data | (17 << 8))] + beats[1:]
    assert pm.check_messages(model, bad)
    first, last, data = beats[1]
    bad = [beats[0], (first, last, data + (1 << 104))] + beats[2:]
    assert pm.check_messages(model, bad)

    # End-of-query flag dropped from the first query.
    index = next(index for index, (first, _, data) in enumerate(beats)
                 if first and data >> 16 & 1)
    first, last, data = beats[index]
    bad = list(beats)
    bad[index] = (first, last, data & ~(1 << 16))
    assert pm.check_messages(model, bad)


def test_sustained_workload_against_checker():
    generator = random.Random(7)
    keys = pm.group_keys(256, 7)
    model = open_model(count_threshold=5)
    for slots in pm.sustained_beats(keys, generator, 2000, query_rows=3000):
        model.beat(slots)
        if model.held_credits < 100:
            model.grant(15)
    model.beat([pm.Slot(eoq=True)])
    while model.pending:
        model.grant(15)
    assert len(model.closed_queries()) == 3
    assert pm.check_messages(model, model.beats()) == []
    assert model.counters["rows"] == 8000
    assert model.counters["hits"] + model.counters["misses"] == 8000


# =============================================================================
# Cycle model
# =============================================================================

def test_lane_credit_loop_timing():
    depth = 8
    source = iter([[row(0x0123456789ABCDEF, 1)]])
    model = pm.IngressModel(depth, source)
    credits = []
    for _ in range(10):
        credits.append(model.credits[3])
        model.step()
    # Pushed in cycle 0, hashed in 1, in the window in 2, dispatched in 3.
    assert credits == [8, 8, 8, 8, 7, 7, 7, 8, 8, 8]


def test_dispatch_keeps_slice_order():
    generator = random.Random(3)
    keys = pm.group_keys(64, 3)
    beats = list(pm.sustained_beats(keys, generator, 400, query_rows=97))
    expected = [[] for _ in range(pm.SLICES)]
    for slots in beats:
        for item in pm.beat_items(slots):
            for slice_index in item.slices:
                expected[slice_index].append(("marker",) if item.marker else item.key)

    model = pm.IngressModel(6, iter(beats))
    seen = [[] for _ in range(pm.SLICES)]
    for _ in range(3000):
        for slice_index, lanes in enumerate(model.lanes):
            seen[slice_index].extend(("marker",) if item.marker else item.key for item in lanes)
        model.step()
    assert seen == expected


def test_ring_flush_follows_accepted_beats():
    keys = pm.group_keys(16, 5)
    beats = [[row(key, 1) for key in keys[index:index + 4]] for index in range(0, 16, 4)]
    model = pm.IngressModel(8, iter(beats))
    seen = [[] for _ in range(pm.SLICES)]
    for cycle in range(40):
        for slice_index, lanes in enumerate(model.lanes):
            seen[slice_index].extend("flush" if item.flush else item.key for item in lanes)
        if cycle == 1:
            model.request_flush()
        model.step()

    # Beats 0 and 1 were accepted by the end of cycle 1, beats 2 and 3 later.
    for slice_index, items in enumerate(seen):
        assert items.count("flush") == 1
        position = items.index("flush")
        early = {slot.key for beat in beats[:2] for slot in beat}
        assert set(items[:position]) <= early, slice_index
        assert not early & set(items[position + 1:]), slice_index
    assert sum(len(items) for items in seen) == 16 + pm.SLICES


def test_throughput_at_chosen_depth():
    rate = pm.measure_throughput(pm.IQ_DEPTH, seed=1, cycles=20_000)
    assert rate >= 3.5, rate
    assert pm.measure_throughput(4, seed=1, cycles=20_000) < 3.5


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

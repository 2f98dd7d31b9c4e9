#!/usr/bin/env python3
# =============================================================================
# pagg_model.py : reference and throughput model of the sender
# =============================================================================

import argparse
import collections
import dataclasses
import multiprocessing
import random
import sys
import zlib

# =============================================================================
# Constants
# =============================================================================

SLICES = 4
SETS = 128
WAYS = 4
LANES = 4
DESTINATIONS = 64
STAGING_DEPTH = 16
ENTRIES_PER_BEAT = 4

SUM_BITS = 40
COUNT_BITS = 17
VALUE_BITS = 32
SUM_LIMIT = 2**39 - 2**31
COUNT_LIMIT = 2**17 - 1
CREDIT_MAX = 255

IQ_DEPTH = 12
EVICT_CREDITS = 4
PIPELINE_DEPTH = 5
CLEAR_WALK_CYCLES = SETS

REG_CONTROL = 0x00
REG_SUM_THRESHOLD_LO = 0x01
REG_SUM_THRESHOLD_HI = 0x02
REG_COUNT_THRESHOLD = 0x03
REG_CREDIT_LIMIT = 0x04
REG_ROWS = 0x08
REG_HITS = 0x09
REG_MISSES = 0x0A
REG_EVICTIONS = 0x0B
REG_MESSAGES = 0x0C
REG_STALL_CYCLES = 0x0D
REG_STATUS = 0x0E

# Snapshot registers and the counter each one takes; STALL_CYCLES counts
# cycles, which this model does not have.
SNAPSHOT_COUNTERS = {
    REG_ROWS:         "rows",
    REG_HITS:         "hits",
    REG_MISSES:       "misses",
    REG_EVICTIONS:    "evictions",
    REG_MESSAGES:     "messages",
    REG_STALL_CYCLES: None,
}
SNAPSHOT_REGISTERS = list(SNAPSHOT_COUNTERS) + [REG_STATUS]
STATUS_CREDIT_OVERFLOW = 0x1

REGISTER_RESET = {
    REG_CONTROL:          0x00000000,
    REG_SUM_THRESHOLD_LO: 0x80000000,
    REG_SUM_THRESHOLD_HI: 0x0000007F,
    REG_COUNT_THRESHOLD:  0x0001FFFF,
    REG_CREDIT_LIMIT:     0x000000FF,
}

REGISTER_MASK = {
    REG_CONTROL:          0x00000003,
    REG_SUM_THRESHOLD_LO: 0xFFFFFFFF,
    REG_SUM_THRESHOLD_HI: 0x000000FF,
    REG_COUNT_THRESHOLD:  0x0001FFFF,
    REG_CREDIT_LIMIT:     0x000000FF,
}


# =============================================================================
# Hash
# =============================================================================

def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def key_crc(key):
    return zlib.crc32(key.to_bytes(8, "little"))


def slice_of(crc):
    return crc & 0x3


def set_of(crc):
    return (crc >> 2) & 0x7F


# =============================================================================
# Formats
# =============================================================================

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclasses.dataclass(frozen=True)
class Slot:
    key: int = 0
    value: int = 0
    dest: int = 0
    eoq: bool = False
    valid: bool = False


EMPTY_SLOT = Slot()


def encode_slot(slot):
    word = slot.key & (2**64 - 1)
    word |= to_unsigned(slot.value, VALUE_BITS) << 64
    word |= (slot.dest & 0x3F) << 96
    word |= int(slot.eoq) << 102
    word |= int(slot.valid) << 103
    return word


def decode_slot(word):
    return Slot(key=word & (2**64 - 1),
                value=to_signed(word >> 64, VALUE_BITS),
                dest=(word >> 96) & 0x3F,
                eoq=bool((word >> 102) & 1),
                valid=bool((word >> 103) & 1))


def encode_beat(slots):
    slots = list(slots) + [EMPTY_SLOT] * (4 - len(slots))
    data = 0
    for index, slot in enumerate(slots):
        data |= encode_slot(slot) << (128 * index)
    return data


def decode_beat(data):
    return [decode_slot((data >> (128 * index)) & (2**128 - 1)) for index in range(4)]


@dataclasses.dataclass(frozen=True)
class Entry:
    key: int
    dest: int
    sum: int
    count: int


@dataclasses.dataclass
class Message:
    dest: int
    entries: list
    eoq: bool
    query: int


def encode_header(dest, count, eoq):
    return (dest & 0x3F) | ((count & 0x1F) << 8) | (int(eoq) << 16)


def encode_entry_slot(entry):
    word = entry.key & (2**64 - 1)
    word |= to_unsigned(entry.sum, SUM_BITS) << 64
    word |= (entry.count & (2**COUNT_BITS - 1)) << 104
    word |= 1 << 127
    return word


def message_beats(message):
    """Beats of one message as (first, last, data) tuples."""
    count = len(message.entries)
    beats = [encode_header(message.dest, count, message.eoq)]
    for start in range(0, count, ENTRIES_PER_BEAT):
        data = 0
        for slot, entry in enumerate(message.entries[start:start + ENTRIES_PER_BEAT]):
            data |= encode_entry_slot(entry) << (128 * slot)
        beats.append(data)
    return [(index == 0, index == len(beats) - 1, data) for index, data in enumerate(beats)]


# =============================================================================
# Slice cache
# =============================================================================

class SliceCache:

    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.pointer = 0
        self.hits = 0
        self.misses = 0

    def update(self, key, set_index, value, dest, sum_threshold, count_threshold):
        """Apply one row. Returns the evicted entries, victim first."""
        ways = self.ways[set_index]
        evicted = []

        way = next((index for index, entry in enumerate(ways)
                    if entry is not None and entry.key == key), None)
        if way is not None:
            self.hits += 1
            old = ways[way]
            entry = Entry(key, old.dest, old.sum + value, old.count + 1)
        else:
            self.misses += 1
            way = next((index for index, entry in enumerate(ways) if entry is None), None)
            if way is None:
                way = self.pointer
                self.pointer = (self.pointer + 1) % WAYS
                evicted.append(ways[way])
            entry = Entry(key, dest, value, 1)

        assert -2**(SUM_BITS - 1) <= entry.sum < 2**(SUM_BITS - 1), "sum wrapped"
        assert entry.count < 2**COUNT_BITS, "count wrapped"

        if abs(entry.sum) >= sum_threshold or entry.count >= count_threshold:
            ways[way] = None
            evicted.append(entry)
        else:
            ways[way] = entry
        return evicted

    def walk(self):
        """Flush walk: every valid entry, set by set and way by way."""
        evicted = []
        for ways in self.ways:
            for way, entry in enumerate(ways):
                if entry is not None:
                    evicted.append(entry)
                    ways[way] = None
        return evicted

    def walk_cycles(self):
        return sum(max(1, sum(entry is not None for entry in ways)) for ways in self.ways)

    def valid_entries(self):
        return sum(entry is not None for ways in self.ways for entry in ways)


# =============================================================================
# Transaction-level model
# =============================================================================

@dataclasses.dataclass
class Query:
    index: int
    rows: int = 0
    entries: list = dataclasses.field(default_factory=list)
    messages: list = dataclasses.field(default_factory=list)
    closed: bool = False
    row_totals: dict = dataclasses.field(default_factory=dict)

    def aggregates(self):
        totals = collections.defaultdict(lambda: [0, 0])
        for entry in self.entries:
            totals[(entry.dest, entry.key)][0] += entry.sum
            totals[(entry.dest, entry.key)][1] += entry.count
        return {key: tuple(value) for key, value in totals.items()}


@dataclasses.dataclass(frozen=True)
class FlushDone:
    flush: bool
    query: int


@dataclasses.dataclass(frozen=True)
class RingFlush:
    pass


@dataclasses.dataclass(frozen=True)
class CreditGrant:
    count: int


@dataclasses.dataclass(frozen=True)
class RegisterWrite:
    index: int
    data: int


class PaggModel:
    """Whole block at transaction level.

    The packer takes the four eviction streams one entry at a time in slice
    order. Any other interleaving is legal, so compare with check_messages,
    which only relies on the parts that do not depend on it.

    Messages start as soon as a credit is usable, so a grant that meets a
    waiting message meets a count of 0, and no grant shares a cycle with a
    start.
    """

    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.snapshot_values = {index: 0 for index in SNAPSHOT_REGISTERS}
        self._core_state()

    def _core_state(self):
        self.caches = [SliceCache() for _ in range(SLICES)]
        self.slice_query = [0] * SLICES
        self.queries = [Query(0)]

        self.streams = [collections.deque() for _ in range(SLICES)]
        self.stopped = [None] * SLICES
        self.staged = [[] for _ in range(DESTINATIONS)]
        self.queued = set()
        self.pending = collections.deque()
        self.flush_waiting = None
        self.flush_requested = False
        self.held_credits = 0
        self.credit_overflow = False
        self.messages = []

        self.counters = collections.Counter()

    # -------------------------------------------------------------------------
    # Configuration
    # -------------------------------------------------------------------------

    @property
    def sum_threshold(self):
        raw = (self.registers[REG_SUM_THRESHOLD_HI] << 32) | self.registers[REG_SUM_THRESHOLD_LO]
        return min(raw, SUM_LIMIT)

    @property
    def count_threshold(self):
        return self.registers[REG_COUNT_THRESHOLD]

    @property
    def credit_limit(self):
        return self.registers[REG_CREDIT_LIMIT]

    def write(self, index, data):
        if index == REG_CONTROL:
            if data & 1:
                self.ring_flush()
            if data & 2:
                self.snapshot()
            return
        if index in REGISTER_MASK:
            self.registers[index] = data & REGISTER_MASK[index]
            self._pump()

    def read(self, index):
        """Value a read frame returns, or None where it passes unserved."""
        if index == REG_CONTROL:
            return 0
        if index in REGISTER_MASK:
            return self.registers[index]
        return self.snapshot_values.get(index)

    def snapshot(self):
        for index, name in SNAPSHOT_COUNTERS.items():
            self.snapshot_values[index] = None if name is None else self.counters[name] % 2**32
        self.snapshot_values[REG_STATUS] = STATUS_CREDIT_OVERFLOW if self.credit_overflow else 0

    # A credit return above 255 leaves the count at 255 and sets the flag,
    # which only a core reset clears.
    def grant(self, count):
        assert 0 <= count <= 15, "credit_count is four bits"
        self.held_credits += count
        if self.held_credits > CREDIT_MAX:
            self.held_credits = CREDIT_MAX
            self.credit_overflow = True
        self._pump()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        """Rows in flight and staged entries are lost; ring registers stay."""
        self._core_state()

    def ring_reset(self):
        self.registers = dict(REGISTER_RESET)
        self.snapshot_values = {index: 0 for index in SNAPSHOT_REGISTERS}
        self._pump()

    # -------------------------------------------------------------------------
    # Ingress
    # -------------------------------------------------------------------------

    def beat(self, slots):
        if isinstance(slots, int):
            slots = decode_beat(slots)
        for slot in slots:
            if slot.valid:
                self._row(slot)
            if slot.eoq:
                self._end(flush=False)
        self._pump()

    def ring_flush(self):
        if self.flush_requested:
            return
        self.flush_requested = True
        self._end(flush=True)
        self._pump()

    def run(self, events):
        for event in events:
            if isinstance(event, RingFlush):
                self.ring_flush()
            elif isinstance(event, CreditGrant):
                self.grant(event.count)
            elif isinstance(event, RegisterWrite):
                self.write(event.index, event.data)
            else:
                self.beat(event)
        return self

    def _row(self, slot):
        crc = key_crc(slot.key)
        slice_index = slice_of(crc)
        query = self.queries[-1]
        query.rows += 1
        totals = query.row_totals.setdefault(slot.key, [0, 0])
        totals[0] += slot.value
        totals[1] += 1
        self.counters["rows"] += 1

        cache = self.caches[slice_index]
        hits = cache.hits
        evicted = cache.update(slot.key, set_of(crc), slot.value, slot.dest,
                               self.sum_threshold, self.count_threshold)
        self.counters["hits" if cache.hits > hits else "misses"] += 1
        self._evict(slice_index, evicted)

    def _end(self, flush):
        for slice_index, cache in enumerate(self.caches):
            self._evict(slice_index, cache.walk())
            self.streams[slice_index].append(FlushDone(flush, self.slice_query[slice_index]))
            if not flush:
                self.slice_query[slice_index] += 1
        if not flush:
            self.queries[-1].closed = True
            self.queries.append(Query(len(self.queries)))

    def _evict(self, slice_index, entries):
        query = self.queries[self.slice_query[slice_index]]
        for entry in entries:
            query.entries.append(entry)
            self.streams[slice_index].append((query.index, entry))
            self.counters["evictions"] += 1

    # -------------------------------------------------------------------------
    # Packer and egress
    # -------------------------------------------------------------------------

    def _pump(self):
        progress = True
        while progress:
            progress = self._start_messages()
            for slice_index in range(SLICES):
                progress |= self._take(slice_index)

    def _take(self, slice_index):
        stream = self.streams[slice_index]
        if self.stopped[slice_index] is not None or not stream:
            return False

        item = stream[0]
        if isinstance(item, FlushDone):
            stream.popleft()
            self.stopped[slice_index] = item
            if all(done is not None for done in self.stopped):
                self._close(item)
            return True

        query, entry = item
        if entry.dest in self.queued:
            return False
        stream.popleft()
        self.staged[entry.dest].append((query, entry))
        if len(self.staged[entry.dest]) == STAGING_DEPTH:
            self._queue(entry.dest, eoq=False)
        return True

    def _queue(self, dest, eoq):
        self.queued.add(dest)
        self.pending.append([dest, eoq, self.staged[dest][0][0]])

    def _close(self, done):
        kinds = {(item.flush, item.query) for item in self.stopped}
        assert len(kinds) == 1, "flush-done markers of different kinds met at the packer"

        fresh = [dest for dest in range(DESTINATIONS)
                 if self.staged[dest] and dest not in self.queued]
        for dest in fresh:
            self._queue(dest, eoq=False)
        if not done.flush:
            if fresh:
                self.pending[-1][1] = True
            else:
                self.pending.append([None, True, done.query])
        self.flush_waiting = (done, len(self.pending))
        self._release()

    def _release(self):
        """Resume the streams once every message of the flush has started."""
        if self.flush_waiting is None:
            return
        done, remaining = self.flush_waiting
        if remaining > 0:
            return
        self.flush_waiting = None
        self.stopped = [None] * SLICES
        if done.flush:
            self.flush_requested = False

    def _start_messages(self):
        started = False
        while self.pending and min(self.held_credits, self.credit_limit) > 0:
            dest, eoq, query = self.pending.popleft()
            self.held_credits -= 1
            if dest is None:
                message = Message(0, [], True, query)
            else:
                staged = self.staged[dest]
                self.staged[dest] = []
                self.queued.discard(dest)
                assert all(tag == query for tag, _ in staged), "entries of two queries staged together"
                message = Message(dest, [entry for _, entry in staged], eoq, query)
            self.messages.append(message)
            self.queries[message.query].messages.append(message)
            self.counters["messages"] += 1
            if self.flush_waiting is not None:
                done, remaining = self.flush_waiting
                self.flush_waiting = (done, remaining - 1)
                self._release()
            started = True
        return started

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def beats(self):
        return [beat for message in self.messages for beat in message_beats(message)]

    def closed_queries(self):
        return [query for query in self.queries if query.closed]


# =============================================================================
# Message checker
# =============================================================================

def parse_messages(beats):
    """Split (first, last, data) beats into messages. Returns (messages, errors)."""
    messages = []
    errors = []
    position = 0
    while position < len(beats):
        first, last, data = beats[position]
        if not first:
            errors.append(f"beat {position}: expected a header")
            position += 1
            continue
        dest = data & 0x3F
        count = (data >> 8) & 0x1F
        eoq = bool((data >> 16) & 1)
        if data & ~0x11F3F:
            errors.append(f"beat {position}: header bits outside its fields are set")
        if count > STAGING_DEPTH:
            errors.append(f"beat {position}: entry count {count} above {STAGING_DEPTH}")
        entry_beats = (count + ENTRIES_PER_BEAT - 1) // ENTRIES_PER_BEAT
        if last != (entry_beats == 0):
            errors.append(f"beat {position}: msg_last wrong on header")

        entries = []
        for index in range(entry_beats):
            position += 1
            if position >= len(beats):
                errors.append("message cut short")
                break
            first, last, data = beats[position]
            if first:
                errors.append(f"beat {position}: header inside a message")
            if last != (index == entry_beats - 1):
                errors.append(f"beat {position}: msg_last wrong")
            for slot in range(ENTRIES_PER_BEAT):
                word = (data >> (128 * slot)) & (2**128 - 1)
                if index * ENTRIES_PER_BEAT + slot < count:
                    if not word >> 127 or (word >> 121) & 0x3F:
                        errors.append(f"beat {position}: slot {slot} malformed")
                    entries.append(Entry(word & (2**64 - 1), dest,
                                         to_signed(word >> 64, SUM_BITS),
                                         (word >> 104) & (2**COUNT_BITS - 1)))
                elif word:
                    errors.append(f"beat {position}: slot {slot} beyond the count is not zero")
        messages.append(Message(dest, entries, eoq, None))
        position += 1
    return messages, errors


def split_queries(messages):
    queries = [[]]
    for message in messages:
        queries[-1].append(message)
        if message.eoq:
            queries.append([])
    return queries


def check_messages(model, beats, exact=True):
    """Compare observed message beats with the model, order-free.

    Per-key totals of each query are always compared. With exact, the entry
    multiset, the destination of each key and the message sizes of each query
    are compared too; that holds when ring flushes and threshold writes were
    made with no row in flight.
    """
    messages, errors = parse_messages(beats)
    observed = split_queries(messages)
    expected = model.queries

    if len(observed) != len(expected):
        errors.append(f"{len(observed) - 1} end-of-query messages seen, "
                      f"{len(expected) - 1} expected")

    for index, (seen, query) in enumerate(zip(observed, expected)):
        totals = collections.defaultdict(lambda: [0, 0])
        for message in seen:
            for entry in message.entries:
                totals[entry.key][0] += entry.sum
                totals[entry.key][1] += entry.count
        if query.closed and dict(totals) != query.row_totals:
            errors.append(f"query {index}: per-key totals differ from the rows")

        header_only = [message for message in seen if not message.entries]
        if any(not message.eoq or message.dest != 0 for message in header_only):
            errors.append(f"query {index}: empty message that is not an end-of-query header")

        if not exact:
            continue
        seen_entries = collections.Counter(entry for message in seen for entry in message.entries)
        if seen_entries != collections.Counter(query.entries) and query.closed:
            errors.append(f"query {index}: entries differ from the model")
        seen_sizes = collections.Counter((message.dest, len(message.entries), message.eoq)
                                         for message in seen)
        model_sizes = collections.Counter((message.dest, len(message.entries), message.eoq)
                                          for message in query.messages)
        if seen_sizes != model_sizes and query.closed:
            errors.append(f"query {index}: message sizes differ from the model")

    return errors


# =============================================================================
# Workloads
# =============================================================================

def group_keys(count, seed):
    generator = random.Random(seed)
    keys = set()
    while len(keys) < count:
        keys.add(generator.getrandbits(64))
    return sorted(keys)


def sustained_beats(keys, generator, beats, query_rows=None, dest_of=None, values=(-1000, 1000)):
    """Full beats of uniformly chosen keys. An eoq flag closes every query_rows rows."""
    rows = 0
    for _ in range(beats):
        slots = []
        for _ in range(4):
            key = generator.choice(keys)
            rows += 1
            eoq = query_rows is not None and rows % query_rows == 0
            dest = dest_of(key) if dest_of else generator.randrange(DESTINATIONS)
            slots.append(Slot(key, generator.randint(*values), dest, eoq, True))
        yield slots


# =============================================================================
# Cycle model of ingress, dispatch and lane credits
# =============================================================================

class Item:
    __slots__ = ("slices", "marker", "flush", "key", "set")

    def __init__(self, slices, marker=False, flush=False, key=None, set_index=None):
        self.slices = slices
        self.marker = marker
        self.flush = flush
        self.key = key
        self.set = set_index


class WindowBeat:
    __slots__ = ("pending",)

    def __init__(self, items):
        self.pending = [collections.deque() for _ in range(SLICES)]
        for item in items:
            for slice_index in item.slices:
                self.pending[slice_index].append(item)

    def done(self):
        return not any(self.pending)


def beat_items(slots):
    items = []
    for slot in slots:
        if slot.valid:
            crc = key_crc(slot.key)
            items.append(Item((slice_of(crc),), key=slot.key, set_index=set_of(crc)))
        if slot.eoq:
            items.append(Item(tuple(range(SLICES)), marker=True))
    return items


class SliceTiming:
    """Issue side of one slice: pops one entry a cycle, stops at a marker."""

    def __init__(self, iq_depth, clear_walk):
        self.iq_depth = iq_depth
        self.queue = collections.deque()
        self.cache = SliceCache()
        self.busy_until = CLEAR_WALK_CYCLES if clear_walk else 0
        self.last_row_issue = -PIPELINE_DEPTH
        self.walks = 0
        self.walk_cycles = 0

    def pop(self, cycle):
        if cycle < self.busy_until or not self.queue:
            return None
        head = self.queue[0]
        if head.marker:
            # The marker waits until the row issued last has written back.
            if cycle < self.last_row_issue + PIPELINE_DEPTH:
                return None
            self.queue.popleft()
            cycles = self.cache.walk_cycles()
            self.cache.walk()
            self.busy_until = cycle + 1 + cycles + 1
            self.walks += 1
            self.walk_cycles += cycles
            return head
        self.queue.popleft()
        self.last_row_issue = cycle
        self.cache.update(head.key, head.set, 1, 0, SUM_LIMIT, COUNT_LIMIT)
        return head


class IngressModel:
    """Cycle model of the pins FIFO, hash register, dispatch window and lanes."""

    def __init__(self, iq_depth, source, clear_walk=False, in_order_departure=False):
        self.iq_depth = iq_depth
        self.source = source
        self.in_order_departure = in_order_departure
        self.cycle = 0

        self.fifo = collections.deque()
        self.ready = True
        self.hash_register = None
        self.window = []
        self.flush_requests = collections.deque()
        self.flush_ahead = None

        self.credits = [iq_depth] * SLICES
        self.lanes = [[] for _ in range(SLICES)]
        self.credit_pulse = [False] * SLICES
        self.slices = [SliceTiming(iq_depth, clear_walk) for _ in range(SLICES)]

        self.rows_dispatched = 0
        self.beats_accepted = 0
        self.next_beat = None

    def request_flush(self):
        self.flush_requests.append(self.cycle)

    def step(self):
        cycle = self.cycle

        # dispatch
        taken = [[] for _ in range(SLICES)]
        for slice_index in range(SLICES):
            room = min(LANES, self.credits[slice_index])
            for beat in self.window:
                pending = beat.pending[slice_index]
                while pending and len(taken[slice_index]) < room:
                    taken[slice_index].append(pending.popleft())
                if pending:
                    break
        for items in taken:
            self.rows_dispatched += sum(not item.marker for item in items)

        # slice issue
        popped = [timing.pop(cycle) for timing in self.slices]

        # credits and lanes
        for slice_index in range(SLICES):
            timing = self.slices[slice_index]
            self.credits[slice_index] += int(self.credit_pulse[slice_index]) - len(taken[slice_index])
            self.credit_pulse[slice_index] = popped[slice_index] is not None
            timing.queue.extend(self.lanes[slice_index])
            assert len(timing.queue) <= self.iq_depth, "input queue overflow"
            self.lanes[slice_index] = taken[slice_index]
            in_flight = (self.credits[slice_index] + len(self.lanes[slice_index])
                         + len(timing.queue) + int(self.credit_pulse[slice_index]))
            assert in_flight == self.iq_depth, "lane credit lost or duplicated"

        # window departures
        if self.in_order_departure:
            while self.window and self.window[0].done():
                self.window.pop(0)
        else:
            self.window = [beat for beat in self.window if not beat.done()]

        # hash register to window
        if self.hash_register is not None and len(self.window) < 2:
            self.window.append(self.hash_register)
            self.hash_register = None

        # pins FIFO or ring flush to hash register
        if self.hash_register is None:
            if self.flush_ahead == 0:
                self.hash_register = WindowBeat([Item(tuple(range(SLICES)), marker=True, flush=True)])
                self.flush_ahead = None
            elif self.fifo:
                self.hash_register = WindowBeat(beat_items(self.fifo.popleft()))
                if self.flush_ahead:
                    self.flush_ahead -= 1

        # pins
        if self.ready:
            if self.next_beat is None:
                self.next_beat = next(self.source, None)
            if self.next_beat is not None:
                self.fifo.append(self.next_beat)
                self.next_beat = None
                self.beats_accepted += 1
        if self.flush_requests and self.flush_ahead is None:
            self.flush_requests.popleft()
            self.flush_ahead = len(self.fifo)
        self.ready = len(self.fifo) < 2

        self.cycle += 1


def measure_throughput(iq_depth, seed=1, cycles=100_000, warmup=2_000, keys=1024,
                       query_rows=None, in_order_departure=False):
    generator = random.Random(seed)
    key_list = group_keys(keys, seed)
    source = sustained_beats(key_list, generator, 10**9, query_rows=query_rows,
                             dest_of=lambda key: 0, values=(1, 1))
    model = IngressModel(iq_depth, source, in_order_departure=in_order_departure)
    for _ in range(warmup):
        model.step()
    start = model.rows_dispatched
    for _ in range(cycles):
        model.step()
    return (model.rows_dispatched - start) / cycles


def _throughput_job(arguments):
    return arguments, measure_throughput(*arguments[:2], cycles=arguments[2],
                                         query_rows=arguments[3],
                                         in_order_departure=arguments[4])


def throughput_table(depths, seeds, cycles, jobs, query_rows, in_order_departure=False):
    work = [(depth, seed, cycles, query_rows, in_order_departure)
            for depth in depths for seed in seeds]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(_throughput_job, work)
    table = collections.defaultdict(list)
    for arguments, rate in results:
        table[arguments[0]].append(rate)
    return {depth: (sum(rates) / len(rates), min(rates), max(rates))
            for depth, rates in sorted(table.items())}


# =============================================================================
# Command line
# =============================================================================

def command_aggregates(arguments):
    generator = random.Random(arguments.seed)
    keys = group_keys(arguments.keys, arguments.seed)
    dest_of = None
    if arguments.dest_per_key:
        dests = {key: generator.randrange(DESTINATIONS) for key in keys}
        dest_of = dests.__getitem__
    beats = list(sustained_beats(keys, generator, arguments.rows // 4,
                                 query_rows=arguments.query_rows, dest_of=dest_of))

    model = PaggModel()
    if arguments.count_threshold is not None:
        model.write(REG_COUNT_THRESHOLD, arguments.count_threshold)
    model.grant(15)
    for slots in beats:
        model.beat(slots)
        while model.held_credits < CREDIT_MAX - 15:
            model.grant(15)

    if arguments.beats:
        with open(arguments.beats, "w") as handle:
            for slots in beats:
                handle.write(f"{encode_beat(slots):0128x}\n")

    print(f"{'query':>5}  {'dest':>4}  {'key':>18}  {'sum':>12}  {'count':>6}")
    for query in model.closed_queries():
        for (dest, key), (total, count) in sorted(query.aggregates().items()):
            print(f"{query.index:5d}  {dest:4d}  0x{key:016x}  {total:12d}  {count:6d}")
    counters = model.counters
    print(f"# rows {counters['rows']}  hits {counters['hits']}  misses {counters['misses']}  "
          f"evictions {counters['evictions']}  messages {counters['messages']}")


def command_throughput(arguments):
    depths = range(arguments.min_depth, arguments.max_depth + 1)
    seeds = range(1, arguments.seeds + 1)
    table = throughput_table(depths, seeds, arguments.cycles, arguments.jobs,
                             arguments.query_rows, arguments.in_order_departure)
    target = 3.5
    print(f"Rows per cycle, {arguments.seeds} seeds of {arguments.cycles} cycles, "
          f"1,024 keys, credits open"
          + (f", end of query every {arguments.query_rows} rows" if arguments.query_rows else ""))
    print(f"{'IQ_DEPTH':>8}  {'mean':>6}  {'min':>6}  {'max':>6}  3.5 met")
    for depth, (mean, low, high) in table.items():
        verdict = "yes" if low >= target else "no"
        print(f"{depth:8d}  {mean:6.3f}  {low:6.3f}  {high:6.3f}  {verdict}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pagg_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    aggregates = commands.add_parser("aggregates", help="expected aggregates of a workload")
    aggregates.add_argument("--rows", type=int, default=4096)
    aggregates.add_argument("--keys", type=int, default=1024)
    aggregates.add_argument("--query-rows", type=int, default=1024)
    aggregates.add_argument("--count-threshold", type=int)
    aggregates.add_argument("--dest-per-key", action="store_true")
    aggregates.add_argument("--seed", type=int, default=1)
    aggregates.add_argument("--beats", help="write the row beats here, one hex line each")
    aggregates.set_defaults(run=command_aggregates)

    throughput = commands.add_parser("throughput", help="rows per cycle against IQ_DEPTH")
    throughput.add_argument("--min-depth", type=int, default=4)
    throughput.add_argument("--max-depth", type=int, default=14)
    throughput.add_argument("--cycles", type=int, default=100_000)
    throughput.add_argument("--seeds", type=int, default=4)
    throughput.add_argument("--jobs", type=int, default=4)
    throughput.add_argument("--query-rows", type=int)
    throughput.add_argument("--in-order-departure", action="store_true")
    throughput.set_defaults(run=command_throughput)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Dragonera-SLU reference model

import heapq
import random
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
WINDOW_HITS = 512
FANINS = (8, 16, 32, 64)

KMER = 0x04
CAP = 0x05
VOTE = 0x06
MAP_BASE = 0x07
KEY_BASE = 0x08

DEFAULT_REGISTERS = {
    KMER: 15 | 10 << 8 | 20 << 16,
    CAP: 64,
    VOTE: 64 | 3 << 16,
    MAP_BASE: 0,
    KEY_BASE: 0,
}


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass(frozen=True)
class Config:
    k: int
    w: int
    bucket_bits: int
    cap: int
    distance: int
    threshold: int
    map_base: int
    key_base: int

    @classmethod
    def from_registers(cls, registers):
        kmer = registers[KMER]
        vote = registers[VOTE]
        return cls(
            k=clamp(kmer & 31, 11, 21),
            w=clamp(kmer >> 8 & 31, 5, 19),
            bucket_bits=clamp(kmer >> 16 & 31, 8, 22),
            cap=clamp(registers[CAP] & 0x1FF, 1, 504),
            distance=vote & 0xFFFF,
            threshold=clamp(vote >> 16 & 0x1FF, 1, 511),
            map_base=(registers[MAP_BASE] & 0x3FFFFF) << 12,
            key_base=(registers[KEY_BASE] & 0x3FFFFF) << 12,
        )


def registers(kmer=None, cap=None, vote=None, map_base=None, key_base=None):
    values = dict(DEFAULT_REGISTERS)
    for address, value in ((KMER, kmer), (CAP, cap), (VOTE, vote),
                           (MAP_BASE, map_base), (KEY_BASE, key_base)):
        if value is not None:
            values[address] = value & MASK32
    return values


def kmer_fields(k, w, bucket_bits):
    return k | w << 8 | bucket_bits << 16


def vote_fields(distance, threshold):
    return distance | threshold << 16


# Minimizers

def kmer_hash(value, k):
    mask = (1 << 2 * k) - 1
    x = (~value + (value << 21)) & mask
    x = x ^ (x >> 24)
    x = (x + (x << 3) + (x << 8)) & mask
    x = x ^ (x >> 14)
    x = (x + (x << 2) + (x << 4)) & mask
    x = x ^ (x >> 28)
    x = (x + (x << 31)) & mask
    return x


@dataclass(frozen=True)
class Minimizer:
    pos: int
    hash: int
    strand: int


def kmers(bases, k):
    result = []
    for pos in range(len(bases) - k + 1):
        forward = 0
        reverse = 0
        for i in range(k):
            forward = forward << 2 | bases[pos + i]
            reverse = reverse << 2 | (3 - bases[pos + k - 1 - i])
        if forward <= reverse:
            result.append(Minimizer(pos, kmer_hash(forward, k), 0))
        else:
            result.append(Minimizer(pos, kmer_hash(reverse, k), 1))
    return result


def minimizers(bases, k, w):
    if len(bases) < k + w - 1:
        return []
    values = kmers(bases, k)
    emitted = []
    last_pos = -1
    for start in range(len(values) - w + 1):
        best = values[start]
        for candidate in values[start + 1:start + w]:
            if candidate.hash < best.hash:
                best = candidate
        if best.pos != last_pos:
            emitted.append(best)
            last_pos = best.pos
    return emitted


def reverse_complement(bases):
    return [3 - base for base in reversed(bases)]


# Index memory

class IndexMemory:
    """Sparse image of 32-byte beats, keyed by byte address >> 5."""

    def __init__(self):
        self.beats = {}
        self.errors = set()
        self.owner = {}
        self.touched = set()

    def write_word(self, address, value, size):
        beat = address >> 5
        shift = (address & 31) * 8
        mask = ((1 << 8 * size) - 1) << shift
        data = self.beats.get(beat, 0)
        self.beats[beat] = (data & ~mask) | (value << shift & mask)

    def read_beat(self, address):
        assert address & 31 == 0
        beat = address >> 5
        self.touched.add(beat)
        return self.beats.get(beat, 0), beat in self.errors

    def bucket_head(self, config, bucket):
        address = config.map_base + 32 * (bucket // 4)
        data, error = self.read_beat(address)
        head = data >> 64 * (bucket % 4) & MASK64
        return head, error, address

    def set_head(self, config, bucket, pointer, forward, reverse):
        head = pointer | forward << 32 | reverse << 48
        self.write_word(config.map_base + 8 * bucket, head, 8)

    def set_entry(self, config, entry, position):
        self.write_word(config.key_base + 4 * entry, position, 4)


def key_beats(config, pointer, count):
    first = config.key_base + 32 * (pointer // 8)
    beats = (pointer % 8 + count + 7) // 8
    return first, beats


# Lookup and windows

@dataclass
class SeedList:
    minimizer: Minimizer
    pointer: int
    forward: list
    reverse: list
    rows: int
    error: bool

    def runs(self):
        # An error list keeps its place in the merge, whatever its data
        pos = self.minimizer.pos
        strand = self.minimizer.strand
        return [keys_of(self.forward, strand, pos), keys_of(self.reverse, 1 - strand, pos)]


def diagonal(position, strand, pos):
    if strand == 0:
        return position + 65536 - pos
    return position + pos


def keys_of(positions, strand, pos):
    return [(diagonal(position, strand, pos) & 0x7FFFFFFF) << 1 | strand for position in positions]


@dataclass
class Counters:
    reads: int = 0
    minimizers: int = 0
    dropped: int = 0
    capped: int = 0
    lists: int = 0
    key_beats: int = 0
    map_errors: int = 0
    key_errors: int = 0
    candidates: int = 0
    hits: int = 0

    def add(self, other):
        for name in self.__dataclass_fields__:
            setattr(self, name, getattr(self, name) + getattr(other, name))


def look_up(memory, config, minimizer, counters):
    bucket = minimizer.hash & ((1 << config.bucket_bits) - 1)
    head, error, _ = memory.bucket_head(config, bucket)
    if error:
        counters.map_errors += 1
        counters.dropped += 1
        return None
    pointer = head & MASK32
    forward = head >> 32 & 0xFFFF
    reverse = head >> 48 & 0xFFFF
    count = forward + reverse
    if count == 0 or count > config.cap:
        counters.dropped += 1
        if count:
            counters.capped += 1
        return None
    first, beats = key_beats(config, pointer, count)
    list_error = False
    entries = []
    for index in range(beats):
        data, beat_error = memory.read_beat(first + 32 * index)
        if beat_error:
            counters.key_errors += 1
            list_error = True
        entries.extend(data >> 32 * slot & MASK32 for slot in range(8))
    counters.key_beats += beats
    counters.lists += 1
    counters.hits += count
    start = pointer % 8
    forward_positions = entries[start:start + forward]
    reverse_positions = entries[start + forward:start + count]
    for run in (forward_positions, reverse_positions):
        if list_error:
            break
        assert all(a <= b for a, b in zip(run, run[1:])), "index run not sorted"
        assert all(65536 <= p < (1 << 31) - (1 << 16) for p in run), "position out of range"
    return SeedList(minimizer, pointer, forward_positions, reverse_positions, beats, list_error)


def group_windows(memory, config, found, counters):
    windows = []
    current = []
    hits = 0
    for minimizer in found:
        seed_list = look_up(memory, config, minimizer, counters)
        if seed_list is None:
            continue
        count = len(seed_list.forward) + len(seed_list.reverse)
        if current and hits + count > WINDOW_HITS:
            windows.append(current)
            current = []
            hits = 0
        current.append(seed_list)
        hits += count
    if current:
        windows.append(current)
    assert all(window for window in windows)
    return windows


# Passes at a fan-in

@dataclass
class PassRecord:
    inputs: int
    rows: int
    hits: int


def merge_window(window, fanin):
    passes = []
    carried = None
    index = 0
    while index < len(window) or carried is None:
        free_inputs = fanin - (1 if carried is not None else 0)
        taken = []
        rows = 0
        while (index < len(window) and 2 * (len(taken) + 1) <= free_inputs
               and rows + window[index].rows <= 64):
            taken.append(window[index])
            rows += window[index].rows
            index += 1
        assert taken, "pass without a new list"
        inputs = [] if carried is None else [carried]
        for seed_list in taken:
            inputs.extend(seed_list.runs())
        assert len(inputs) <= fanin
        carried = list(heapq.merge(*inputs))
        assert len(carried) <= WINDOW_HITS
        passes.append(PassRecord(len(inputs), rows, len(carried)))
    return carried, passes


# Voting

@dataclass
class Segment:
    first: int
    last: int
    votes: int


def vote(keys, distance, threshold):
    closed = []
    open_segments = [None, None]

    def close(strand):
        segment = open_segments[strand]
        if segment is not None and segment.votes >= threshold:
            closed.append((strand, segment))
        open_segments[strand] = None

    for key in keys:
        diag = key >> 1
        strand = key & 1
        segment = open_segments[strand]
        if segment is not None and diag <= segment.last + distance:
            segment.last = diag
            segment.votes += 1
        else:
            close(strand)
            open_segments[strand] = Segment(diag, diag, 1)
    close(0)
    close(1)
    return closed


def candidate_word(read_id, window, strand, segment, begin, end):
    assert segment.first < 1 << 31 and segment.last < 1 << 31
    return (read_id & 0xFFFF
            | (window & 0xFF) << 16
            | strand << 24
            | segment.first << 25
            | segment.last << 56
            | (begin & 0xFFFF) << 87
            | (end & 0xFFFF) << 103
            | min(segment.votes, 511) << 119)


def decode_candidate(word):
    return {
        "read": word & 0xFFFF,
        "window": word >> 16 & 0xFF,
        "strand": word >> 24 & 1,
        "first": word >> 25 & 0x7FFFFFFF,
        "last": word >> 56 & 0x7FFFFFFF,
        "begin": word >> 87 & 0xFFFF,
        "end": word >> 103 & 0xFFFF,
        "votes": word >> 119 & 0x1FF,
    }


# Whole read

@dataclass
class Read:
    read_id: int
    bases: list


@dataclass
class ReadResult:
    candidates: list
    counters: Counters
    merged: dict = field(default_factory=dict)
    passes: dict = field(default_factory=dict)
    windows: int = 0


def process_read(read, config, memory, fanin):
    counters = Counters(reads=1)
    found = minimizers(read.bases, config.k, config.w)
    counters.minimizers = len(found)
    windows = group_windows(memory, config, found, counters)
    candidates = []
    merged = 0
    pass_count = 0
    for number, window in enumerate(windows):
        keys, passes = merge_window(window, fanin)
        merged += sum(record.hits for record in passes)
        pass_count += len(passes)

        # Give no candidate from a window with a key error
        if any(seed_list.error for seed_list in window):
            continue
        assert keys == sorted(key for seed_list in window for run in seed_list.runs() for key in run)
        begin = window[0].minimizer.pos
        end = window[-1].minimizer.pos
        for strand, segment in vote(keys, config.distance, config.threshold):
            candidates.append(candidate_word(read.read_id, number, strand, segment, begin, end))
    counters.candidates = len(candidates)
    return ReadResult(candidates, counters, {fanin: merged}, {fanin: pass_count}, len(windows))


def run_read(read, config, memory):
    """Candidates of one read, checked equal at every fan-in."""
    results = [process_read(read, config, memory, fanin) for fanin in FANINS]
    for other in results[1:]:
        assert other.candidates == results[0].candidates, "candidates depend on MERGE_FANIN"
        assert other.counters == results[0].counters
    result = results[0]
    for other in results[1:]:
        result.merged.update(other.merged)
        result.passes.update(other.passes)
    return result


# Stream beats

def read_beats(read):
    length = len(read.bases)
    header = read.read_id & 0xFFFF | length << 16
    beats = [[header, length == 0]]
    for start in range(0, length, 64):
        data = 0
        for i, base in enumerate(read.bases[start:start + 64]):
            data |= base << 2 * i
        beats.append([data, start + 64 >= length])
    return beats


# Self-test

def self_test(seed=1):
    generator = random.Random(seed)
    config = Config.from_registers(registers(kmer=kmer_fields(15, 10, 10), map_base=1, key_base=4))
    reference = [generator.randrange(4) for _ in range(3000)]
    origin = 100000
    memory = IndexMemory()
    buckets = {}
    for found in minimizers(reference, config.k, config.w):
        bucket = found.hash & ((1 << config.bucket_bits) - 1)
        buckets.setdefault(bucket, []).append((origin + found.pos, found.strand))
    entry = 0
    for bucket, positions in sorted(buckets.items()):
        forward = sorted(p for p, s in positions if s == 0)
        reverse = sorted(p for p, s in positions if s == 1)
        memory.set_head(config, bucket, entry, len(forward), len(reverse))
        for position in forward + reverse:
            memory.set_entry(config, entry, position)
            entry += 1
    offset = 1200
    bases = reference[offset:offset + 200]
    forward_read = run_read(Read(1, bases), config, memory)
    reverse_read = run_read(Read(2, reverse_complement(bases)), config, memory)
    best_forward = max(forward_read.candidates, key=lambda word: decode_candidate(word)["votes"])
    best_reverse = max(reverse_read.candidates, key=lambda word: decode_candidate(word)["votes"])
    forward_fields = decode_candidate(best_forward)
    reverse_fields = decode_candidate(best_reverse)
    forward_diagonal = origin + offset + 65536
    reverse_diagonal = origin + offset + 200 - config.k
    assert forward_fields["strand"] == 0
    assert forward_fields["first"] <= forward_diagonal <= forward_fields["last"]
    assert reverse_fields["strand"] == 1
    assert reverse_fields["first"] <= reverse_diagonal <= reverse_fields["last"]
    print(f"self-test: forward votes {forward_fields['votes']}, reverse votes {reverse_fields['votes']}")
    print("self-test passed")


if __name__ == "__main__":
    self_test(int(sys.argv[1]) if len(sys.argv) > 1 else 1)

#!/usr/bin/env python3
# Test case generator

import argparse
import os
import sys
from collections import Counter
import random

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rce_model as rm

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
IMAGE_WORDS = 1 << 16
SLAVE_WORDS = 1 << 21
FULL = (1 << 128) - 1

# memory layout shared by the cases
INDEX_MAIN = 0x00000
REF_MAIN = 0x10000
INDEX_LARGE = 0x20000
INDEX_SMALL = 0x40000
REF_SECOND = 0x50000
REF_HIGH = 0x1000000


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = random.Random(seed)
        self.words = {}
        self.owner = {}
        self.errors = set()
        self.beats = []
        self.config = rm.Config()
        self.references = {}
        self.buckets = {}
        self.next_read_id = 1
        self.pinned_conflicts = 0
        self.reserved = set()

    # Memory: write one word, keeping regions apart
    def put_word(self, address, value, region):
        assert 0 <= address < SLAVE_WORDS, "word %x is outside the slave's memory" % address
        holder = self.owner.setdefault(address, region)
        assert holder == region, "word %x of %s written by %s" % (address, holder, region)
        self.words[address] = value

    # Memory: random reference of a given length at a byte address
    def add_reference(self, ref_base, length):
        bases = [self.rng.randrange(4) for _ in range(length)]
        for k in range(0, length, 64):
            self.put_word((ref_base >> 4) + k // 64, rm.pack_bases(bases[k:k + 64]), "ref%x" % ref_base)
        self.references[ref_base] = bases
        return bases

    # Memory: every bucket of an index starts empty
    def clear_index(self, index_base, index_log2):
        for bucket in range(1 << index_log2):
            self.put_word((index_base >> 4) + bucket, FULL, "index%x" % index_base)

    # Input stream: configuration packet from raw field values
    def configure(self, extra_beats=0, **fields):
        raw = dict(window=8, band_offset=16, threshold=30, index_log2=12,
                   ref_length=0, index_base=0, ref_base=0)
        raw.update(fields)
        beat0 = raw["window"] | (raw["band_offset"] << 8) | (raw["threshold"] << 16) \
            | (raw["index_log2"] << 24) | (raw["ref_length"] << 32)
        beat1 = raw["index_base"] | (raw["ref_base"] << 32)
        packet = [[beat0, self.rng.randrange(256), 1, 0], [beat1, self.rng.randrange(256), self.rng.randrange(2), 0]]
        for _ in range(extra_beats):
            packet.append([self.rng.getrandbits(64), self.rng.randrange(256), self.rng.randrange(2), 0])
        packet[-1][3] = 1
        packet = [tuple(item) for item in packet]
        self.beats += packet
        self.config = rm.decode_config(packet)

    # Input stream: one-beat configuration packet, dropped by the engine
    def dropped_config(self):
        self.beats.append((self.rng.getrandbits(64), 0xFF, 1, 1))

    # Input stream: read packet, returning the bases as the engine reads them
    def send_read(self, bases, keep_faults=0, early_beats=None, extra_beats=0, read_id=None):
        if read_id is None:
            read_id = self.next_read_id
            self.next_read_id += 1
        length = len(bases)
        packet = [[length | (read_id << 16), self.rng.randrange(256), 0, 0]]
        beats = (length + 31) // 32
        for m in range(beats):
            chunk = bases[32 * m:32 * m + 32]
            data = rm.pack_bases(chunk)
            if len(chunk) < 32:
                data |= self.rng.getrandbits(64) & ~((1 << (2 * len(chunk))) - 1)
            packet.append([data, 0xFF, self.rng.randrange(2), 0])
        if early_beats is not None:
            packet = packet[:1 + early_beats]
        for _ in range(extra_beats):
            packet.append([self.rng.getrandbits(64), self.rng.randrange(256), self.rng.randrange(2), 0])
        for _ in range(keep_faults):
            target = packet[self.rng.randrange(1, len(packet))] if len(packet) > 1 else None
            if target is not None:
                target[1] &= ~(1 << self.rng.randrange(8)) & 0xFF
        packet[-1][3] = 1
        packet = [tuple(item) for item in packet]
        self.beats += packet
        return rm.decode_read(packet)[1]

    # Reads: sample a read from a reference with substitutions and indels
    def sample(self, reference, start, length, substitutions=0, indels=()):
        bases = []
        positions = []
        g = start
        pending = sorted(indels)
        while len(bases) < length:
            if pending and len(bases) == pending[0][0]:
                _, size = pending.pop(0)
                if size > 0:
                    for _ in range(size):
                        bases.append(self.rng.randrange(4))
                        positions.append(None)
                else:
                    g -= size
                continue
            bases.append(reference[g] if g < len(reference) else self.rng.randrange(4))
            positions.append(g)
            g += 1
        bases = bases[:length]
        positions = positions[:length]
        for index in self.rng.sample(range(length), substitutions):
            bases[index] = (bases[index] + self.rng.randrange(1, 4)) & 3
        return bases, positions

    # Reads: random bases from no reference
    def junk(self, length):
        return [self.rng.randrange(4) for _ in range(length)]

    # Index: fill the buckets that each segment of a read touches
    def index_read(self, bases, positions=None, others=None, entries=4, spread=0):
        others = others or self.random_entry
        start = 0
        for length in rm.cut_lengths(len(bases)):
            segment = bases[start:start + length]
            hashes = rm.kmer_hashes(segment)
            for hash_value, p in rm.select_minimizers(segment, self.config.window):
                truth = None
                if positions is not None:
                    truth = true_position(positions, start + p)
                pick = others
                if spread and truth is not None:
                    pick = self.near_entry(truth, spread)
                self.fill_bucket(rm.bucket_word(self.config, hash_value), truth, p, pick, entries)
            start += length

    # Index: random read whose buckets stay empty, so it has no candidate
    def unindexed_junk(self, length):
        while True:
            bases = self.junk(length)
            words = set()
            start = 0
            for take in rm.cut_lengths(length):
                words.update(self.bucket_words(bases[start:start + take]))
                start += take
            if not words & set(self.buckets):
                self.reserved |= words
                return bases

    # Index: one bucket with the true entry among random others
    def fill_bucket(self, word, truth, p, others, entries):
        if word in self.reserved:
            return
        bucket = self.buckets.get(word)
        if bucket is None:
            slots = [rm.EMPTY_ENTRY] * 4
            for m in self.rng.sample(range(4), entries):
                slots[m] = others(p) & rm.MASK32
            bucket = self.buckets[word] = [slots, [False] * 4]
        slots, pinned = bucket
        if truth is None or truth in slots:
            return
        free = [m for m in range(4) if not pinned[m]]
        if not free:
            self.pinned_conflicts += 1
            return
        m = self.rng.choice(free)
        slots[m] = truth
        pinned[m] = True

    # Index: random reference position of the current configuration
    def random_entry(self, p):
        return self.rng.randrange(max(self.config.ref_length, 1))

    # Index: entries within spread bases of a true place, never on it
    def near_entry(self, truth, spread):
        def pick(p):
            offset = self.rng.choice([k for k in range(-spread, spread + 1) if k])
            return truth + offset
        return pick

    # Index: bucket words of a segment under the current configuration
    def bucket_words(self, segment):
        return [rm.bucket_word(self.config, h) for h, _ in rm.select_minimizers(segment, self.config.window)]

    # Index: one entry in slot c = 4j + m and every other slot empty, or None
    # when the segment has too few selections or meets a bucket in use
    def lone_candidate(self, bases, slot, cs):
        selections = rm.select_minimizers(bases, self.config.window)
        words = [rm.bucket_word(self.config, h) for h, _ in selections]
        if len(selections) <= slot // 4 or len(set(words)) != len(words):
            return None
        if any(word in self.buckets or word in self.reserved for word in words):
            return None
        for rank, ((_, p), word) in enumerate(zip(selections, words)):
            entries = [rm.EMPTY_ENTRY] * 4
            if rank == slot // 4:
                entries[slot % 4] = (cs + p + self.config.band_offset) & rm.MASK32
            self.buckets[word] = [entries, [True] * 4]
            self.reserved.add(word)
        return words

    # Index: empty the buckets of a read that is not sent, keeping them reserved
    def empty_buckets(self, words):
        for word in words:
            self.buckets[word][0] = [rm.EMPTY_ENTRY] * 4

    # Model: outcome of one segment under the current configuration, with the
    # buckets written so far
    def preview(self, bases):
        words = dict(self.words)
        for word, (entries, _) in self.buckets.items():
            words[word] = sum(entry << (32 * m) for m, entry in enumerate(entries))
        segment = rm.Segment(0, True, True, list(bases), self.config)
        return rm.process_segment(segment, rm.Memory(words, self.errors))

    # Reads: a read that follows diagonal first_diagonal of a window at cs,
    # then has inserted bases that move it to diagonal first_diagonal - inserted
    def diagonal_read(self, reference, cs, first_diagonal, length, split, inserted):
        start = cs + first_diagonal
        bases = reference[start:start + split]
        bases += [self.rng.randrange(4) for _ in range(inserted)]
        bases += reference[start + split:start + length - inserted]
        return bases

    # Reads: send copies of a lone-candidate read, one after the other
    def send_copies(self, bases, copies):
        for _ in range(copies):
            self.send_read(bases)

    # Output: write the buckets, run the model and write the case folder
    def finish(self, folder):
        for word, (slots, _) in self.buckets.items():
            value = 0
            for m, entry in enumerate(slots):
                value |= entry << (32 * m)
            region = self.owner.get(word, "index-sparse")
            self.put_word(word, value, region)
        outcomes = rm.run_model(self.beats, rm.Memory(self.words, self.errors))
        expected = [beat for outcome in outcomes for beat in outcome.beats]
        write_case(os.path.join(folder, self.name), self, outcomes, expected)
        return outcomes, expected


def true_position(positions, index):
    if positions[index] is not None:
        return positions[index]
    for distance in range(1, len(positions)):
        for other in (index + distance, index - distance):
            if 0 <= other < len(positions) and positions[other] is not None:
                return positions[other] - (other - index)
    raise ValueError("read has no reference position")


def stream_line(beat):
    tdata, tkeep, tuser, tlast = beat
    return "%019x" % (tdata | (tkeep << 64) | (tuser << 72) | (tlast << 73))


def expect_line(beat):
    tdata, tkeep, tlast = beat
    return "%019x" % (tdata | (tkeep << 64) | (tlast << 73))


def write_case(path, case, outcomes, expected):
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "stream.hex"), "w") as handle:
        handle.writelines(stream_line(beat) + "\n" for beat in case.beats)
    with open(os.path.join(path, "expect.hex"), "w") as handle:
        handle.writelines(expect_line(beat) + "\n" for beat in expected)
    with open(os.path.join(path, "dram.hex"), "w") as handle:
        previous = None
        for address in sorted(case.words):
            if previous is None or address != previous + 1:
                handle.write("@%04x\n" % address)
            handle.write("%032x\n" % case.words[address])
            previous = address
    errors = sorted(case.errors) or [0xFFFFFFFF]
    with open(os.path.join(path, "errors.hex"), "w") as handle:
        handle.writelines("%08x\n" % address for address in errors)
    with open(os.path.join(path, "sizes.hex"), "w") as handle:
        for value in (len(case.beats), len(expected), len(errors), len(outcomes)):
            handle.write("%08x\n" % value)
    stats = statistics(outcomes, case, expected)
    with open(os.path.join(path, "README"), "w") as handle:
        handle.write("Generated by model/gen_cases.py from seed %d (case %s). Do not edit;\n" % (case.seed, case.name))
        handle.write("run python3 model/gen_cases.py to write it again.\n\n")
        handle.write(case.summary.strip() + "\n\n")
        handle.write(format_statistics(stats) + "\n")


def statistics(outcomes, case, expected):
    kinds = Counter(outcome.kind for outcome in outcomes)
    reasons = Counter()
    operations = Counter()
    scored = 0
    full = 0
    split = 0
    negative = 0
    clipped = 0
    lane_cycles = 0
    for outcome in outcomes:
        count = 0
        for candidate in outcome.candidates:
            if candidate is None:
                continue
            if candidate.window is None:
                reasons[candidate.empty_reason] += 1
                continue
            count += 1
            split += len(candidate.bursts) > 1
            negative += candidate.cs < 0
            clipped += candidate.vhi < len(outcome.segment.bases) + rm.BAND_WIDTH - 1
        scored += count
        full += count == 16
        if count:
            lane_cycles += 2 * len(outcome.segment.bases) + rm.BAND_WIDTH
        for op, _, _ in outcome.edits:
            operations[rm.OP_NAMES[op]] += 1
    return {
        "records": len(outcomes),
        "kinds": [kinds[k] for k in range(4)],
        "candidates": scored,
        "full segments": full,
        "empty": dict(sorted(reasons.items())),
        "split windows": split,
        "negative cs": negative,
        "windows past ref_length": clipped,
        "edits": dict(sorted(operations.items())),
        "stream beats": len(case.beats),
        "expected beats": len(expected),
        "errors": len(case.errors),
        "lane cycles": lane_cycles,
        "bucket conflicts": case.pinned_conflicts,
    }


def format_statistics(stats):
    kinds = stats["kinds"]
    lines = [
        "records %d: kind 0 %d, kind 1 %d, kind 2 %d, kind 3 %d" % (stats["records"], *kinds),
        "candidates scored %d, segments with 16 %d, empty %s" % (
            stats["candidates"], stats["full segments"], stats["empty"] or "none"),
        "split windows %d, negative cs %d, windows past ref_length %d" % (
            stats["split windows"], stats["negative cs"], stats["windows past ref_length"]),
        "edits %s" % (stats["edits"] or "none"),
        "stream beats %d, expected beats %d, error words %d" % (
            stats["stream beats"], stats["expected beats"], stats["errors"]),
        "scoring cycles over both groups about %d" % (stats["lane cycles"] // 2),
    ]
    return "\n".join(lines)


# Case workload: the peak load of 160 aligned reads of 108 bases
def case_workload():
    case = Case("workload", 1001, """
Peak load: 160 reads of 108 bases sampled from a 64k-base reference with up
to three substitutions and at most one indel of one to three bases. Every
bucket that a read touches holds four entries, the read's own position among
random others, so every segment has 16 candidates and aligns.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    for _ in range(160):
        indels = ()
        if case.rng.random() < 0.5:
            size = case.rng.choice([-3, -2, -1, 1, 2, 3])
            indels = ((case.rng.randrange(20, 90), size),)
        start = case.rng.randrange(100, 65000)
        bases, positions = case.sample(reference, start, 108, case.rng.randrange(4), indels)
        received = case.send_read(bases)
        case.index_read(received, positions)
    return case


# Case peak: the peak load, with every window whole and in one burst
def case_peak():
    case = Case("peak", 1012, """
Peak load for power: 160 reads of 108 bases, each sampled at its own random
place in a 64k-base reference with up to three substitutions and at most one
indel of one to three bases, so no two reads share bases. Every bucket that a
read touches holds four entries, the read's own position among random others,
so every segment has 16 candidates, 15 of them unrelated to the read, and
every segment aligns and goes through traceback. Every window lies whole
inside the reference and inside one 4 KB page, so each candidate is one burst
of more than one beat.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    page = 4096 * 4
    reach = 108 + rm.BAND_WIDTH + case.config.band_offset + 8

    # Draw a start whose windows stay inside the reference and one page
    def whole_start():
        while True:
            start = case.rng.randrange(reach, 65536 - 2 * reach)
            if (start - reach) // page == (start + reach) // page:
                return start

    def whole_window(p):
        return whole_start() + p + case.config.band_offset

    for _ in range(160):
        indels = ()
        if case.rng.random() < 0.5:
            size = case.rng.choice([-3, -2, -1, 1, 2, 3])
            indels = ((case.rng.randrange(20, 90), size),)
        start = whole_start()
        bases, positions = case.sample(reference, start, 108, case.rng.randrange(4), indels)
        case.index_read(case.send_read(bases), positions, others=whole_window)
    return case


# Case short_segments: 150-base reads, cut into two segments of 75
def case_short_segments():
    case = Case("short_segments", 1014, """
Peak load of short segments: 64 reads of 150 bases, each cut into two
segments of 75, sampled from a 64k-base reference with up to three
substitutions and at most one indel of one to three bases. The index has
2^20 buckets, so reads seldom share one. Every bucket that a segment
touches holds four entries, the true place and others up to 8 bases from
it, so every segment has 16 candidates near its read and aligns.
""")
    reference = case.add_reference(REF_HIGH, 65536)
    case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_HIGH)
    for _ in range(64):
        indels = ()
        if case.rng.random() < 0.5:
            size = case.rng.choice([-3, -2, -1, 1, 2, 3])
            indels = ((case.rng.randrange(20, 130), size),)
        start = case.rng.randrange(100, 65000)
        bases, positions = case.sample(reference, start, 150, case.rng.randrange(4), indels)
        case.index_read(case.send_read(bases), positions, spread=8)
    return case


# Case short_segments_62: 124-base reads, cut into two segments of 62
def case_short_segments_62():
    case = Case("short_segments_62", 1016, """
Peak load of 62-base segments, whose windows take four words each: 64 reads
of 124 bases, each cut into two segments of 62, sampled from a 64k-base
reference with about 1% substitutions (one or two a read). The index has
2^20 buckets, so reads seldom share one. Every bucket that a segment
touches holds four entries, the true place and others up to 8 bases from
it, so every segment has 16 candidates near its read and aligns.
""")
    reference = case.add_reference(REF_HIGH, 65536)
    case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_HIGH)
    for _ in range(64):
        start = case.rng.randrange(100, 65000)
        bases, positions = case.sample(reference, start, 124, case.rng.randrange(1, 3))
        case.index_read(case.send_read(bases), positions, spread=8)
    return case


# Cases segments_62_1 to _8: draws of 50 reads cut into two segments of 62
def segments_62_draw(draw):
    def make():
        case = Case("segments_62_%d" % draw, 30000 + 7 * draw, """
One of eight draws of 62-base segments for the record interval: 50 reads of
124 bases, each cut into two segments of 62, from random places in a
64k-base reference with one or two substitutions. The index has 2^20
buckets. Every bucket that a segment touches holds four entries, the true
place and others up to 8 bases from it, so every segment has 16 candidates.
""")
        reference = case.add_reference(REF_HIGH, 65536)
        case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                       index_base=INDEX_MAIN, ref_base=REF_HIGH)
        for _ in range(50):
            start = case.rng.randrange(100, 65000 - 124)
            bases, positions = case.sample(reference, start, 124, case.rng.randrange(1, 3))
            case.index_read(case.send_read(bases), positions, spread=8)
        return case
    return make


# Case reads_230: reads cut into segments of 108, 61 and 61
def case_reads_230():
    case = Case("reads_230", 30008, """
Mixed segment lengths for the record interval: 40 reads of 230 bases, each
cut into segments of 108, 61 and 61, from random places in a 64k-base
reference with about 1% substitutions. The index has 2^20 buckets. Every
bucket that a segment touches holds four entries, the true place and others
up to 8 bases from it, so every segment has 16 candidates.
""")
    reference = case.add_reference(REF_HIGH, 65536)
    case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_HIGH)
    for _ in range(40):
        start = case.rng.randrange(100, 65000 - 230)
        bases, positions = case.sample(reference, start, 230, 2)
        case.index_read(case.send_read(bases), positions, spread=8)
    return case


# Case reads_232: reads cut into segments of 108, 62 and 62
def case_reads_232():
    case = Case("reads_232", 30009, """
Mixed segment lengths for the record interval: 120 reads of 232 bases, each
cut into segments of 108, 62 and 62, from random places in a 64k-base
reference with about 1% substitutions. The index has 2^20 buckets. Every
bucket that a segment touches holds four entries, the true place and others
up to 8 bases from it, so every segment has 16 candidates.
""")
    reference = case.add_reference(REF_HIGH, 65536)
    case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_HIGH)
    for _ in range(120):
        start = case.rng.randrange(100, 65000 - 232)
        bases, positions = case.sample(reference, start, 232, 2)
        case.index_read(case.send_read(bases), positions, spread=8)
    return case


# Case short_after_long: reads of 108 and 15 bases in turn
def case_short_after_long():
    case = Case("short_after_long", 40001, """
300 reads of one segment each, alternately 108 bases with one substitution
and 15 bases with none, from random places in a 64k-base reference, so that
each lane group scores a 15-base segment after a 108-base one. Every bucket
that a read touches holds four entries, the true place and others up to 8
bases from it.
""")
    reference = case.add_reference(REF_HIGH, 65536)
    case.configure(window=8, band_offset=16, threshold=30, index_log2=20, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_HIGH)
    for index in range(300):
        length = 108 if index % 2 == 0 else 15
        start = case.rng.randrange(100, 65000 - length)
        bases, positions = case.sample(reference, start, length, 1 if length > 30 else 0)
        case.index_read(case.send_read(bases), positions, spread=8)
    return case


# Case long_traceback: random reads realigned under the largest threshold
def case_long_traceback():
    case = Case("long_traceback", 1015, """
160 random reads of 108 bases with no place in the 64k-base reference. Every
bucket that a read touches holds four random entries, so every segment has
16 unrelated candidates. Threshold 255 sends every segment through traceback
with a path of about 54 edits.
""")
    case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(threshold=255, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    for _ in range(160):
        case.index_read(case.send_read(case.junk(108)))
    return case


# Case smoke: six short reads with records of every kind
def case_smoke():
    case = Case("smoke", 1002, """
Six reads of 20 to 250 bases over a 16k-base reference: exact and edited
reads that align, a read with no bucket entry, random reads whose buckets
hold only random positions, and a read with a 12-base deletion that passes
scoring and fails traceback.
""")
    reference = case.add_reference(REF_MAIN, 16384)
    case.clear_index(INDEX_MAIN, 10)
    case.configure(ref_length=16384, index_base=INDEX_MAIN, ref_base=REF_MAIN, index_log2=10, threshold=20)

    bases, positions = case.sample(reference, 4000, 250, 2, ((130, -2),))
    case.index_read(case.send_read(bases), positions)
    case.send_read(case.unindexed_junk(150))
    case.index_read(case.send_read(case.junk(60)))
    bases, positions = case.sample(reference, 9000, 108, 0, ((54, -12),))
    case.index_read(case.send_read(bases), positions)
    bases, positions = case.sample(reference, 12000, 20, 1)
    case.index_read(case.send_read(bases), positions)
    case.index_read(case.send_read(case.junk(40)))
    return case


# Case mixed_lengths: every segment length class and stream edge cases
def case_mixed_lengths():
    case = Case("mixed_lengths", 1003, """
Reads of 20 to 400 bases that give segments of every class of the cut rule
(108, half of 109 to 216, and the remainder), all buckets full. Some reads
have masked tkeep bytes, an early tlast, garbage above the last base or
extra data beats before tlast; one read has length 0 and one 7 bases.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN, window=6)
    lengths = [20, 35, 64, 100, 108, 109, 150, 216, 217, 250, 325, 400]
    for number, length in enumerate(lengths):
        start = case.rng.randrange(0, 65536 - 500)
        bases, positions = case.sample(reference, start, length, case.rng.randrange(3))
        options = {}
        if number % 4 == 1:
            options["keep_faults"] = 2
        if number % 4 == 2:
            options["extra_beats"] = 2
        received = case.send_read(bases, **options)
        case.index_read(received, positions)
    bases, positions = case.sample(reference, 30000, 90, 0)
    case.index_read(case.send_read(bases, early_beats=2), positions)
    case.send_read([])
    case.send_read([], extra_beats=1)
    case.send_read(case.junk(7))
    case.send_read(case.unindexed_junk(250))
    case.index_read(case.send_read(case.junk(130)))
    bases, positions = case.sample(reference, 41000, 33, 0)
    case.index_read(case.send_read(bases, keep_faults=1), positions)
    return case


# Case config_change: configuration packets between reads
def case_config_change():
    case = Case("config_change", 1004, """
Configuration changes between reads: window (0 and 40 clamp to 1 and 15),
band offset, threshold, index_log2 (10, 12, 13, and 31 and 25, which clamp
to 24), index and reference bases with ignored low bits, and ref_length. A
one-beat packet is dropped, one packet has extra beats, and six packets
follow each other with no read between them. The last two reads, at
index_log2 25, have a minimizer with hash bits 23 and 24 set, whose bucket,
at an index base of 0xF8000000, wraps round 2^32 to low memory.
""")
    main = case.add_reference(REF_MAIN, 65536)
    second = case.add_reference(REF_SECOND, 32768)
    case.clear_index(INDEX_MAIN, 12)
    case.clear_index(INDEX_LARGE, 13)
    case.clear_index(INDEX_SMALL, 10)

    def aligned_reads(reference, count, length=108):
        for _ in range(count):
            start = case.rng.randrange(0, len(reference) - 200)
            indels = ((case.rng.randrange(10, length - 10), case.rng.choice([-2, 1])),)
            bases, positions = case.sample(reference, start, length, case.rng.randrange(4), indels)
            case.index_read(case.send_read(bases), positions)

    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    aligned_reads(main, 3)
    case.dropped_config()
    aligned_reads(main, 2)

    case.configure(extra_beats=3, window=0, band_offset=8, threshold=10, index_log2=13,
                   ref_length=32768, index_base=INDEX_LARGE | 0x7, ref_base=REF_SECOND | 0xC)
    aligned_reads(second, 4)

    case.configure(window=40, band_offset=24, threshold=40, index_log2=10,
                   ref_length=65536, index_base=INDEX_SMALL, ref_base=REF_MAIN)
    aligned_reads(main, 3, length=140)

    # the clamped index needs a read with one selection whose bucket lies in free words
    case.configure(window=15, index_log2=31, ref_length=65536, index_base=0, ref_base=REF_MAIN)
    found = 0
    for start in range(0, 65000):
        bases = main[start:start + 25]
        selections = rm.select_minimizers(bases, 15)
        word = rm.bucket_word(case.config, selections[0][0])
        if len(selections) == 1 and 0x6000 <= word < IMAGE_WORDS and selections[0][0] >> 24 and word not in case.buckets:
            case.index_read(case.send_read(bases), list(range(start, start + 25)))
            found += 1
            if found == 2:
                break

    case.configure(window=5, band_offset=0, threshold=5, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_MAIN)
    aligned_reads(main, 3)

    # a long read, then four packets at once, so that the last of them must
    # wait for the slot that the long read's segments still hold
    case.configure(window=6, band_offset=14, threshold=35, ref_length=65536,
                   index_base=INDEX_MAIN, ref_base=REF_MAIN)
    aligned_reads(main, 1, length=400)
    for threshold in (3, 4, 50, 6):
        case.configure(window=9, band_offset=18, threshold=threshold, ref_length=65536,
                       index_base=INDEX_MAIN, ref_base=REF_MAIN)
    aligned_reads(main, 2)

    for window in (2, 3, 9, 11, 4):
        case.configure(window=window, band_offset=12, threshold=25, ref_length=65536,
                       index_base=INDEX_MAIN, ref_base=REF_MAIN)
    case.configure(window=7, band_offset=20, threshold=28, ref_length=60000,
                   index_base=INDEX_MAIN, ref_base=REF_MAIN)
    aligned_reads(main, 4)
    case.index_read(case.send_read(case.junk(108)))

    # Last, so that the reads above keep their draws: index_log2 25, just
    # over the clamp, takes bit 23 of the hash and not bit 24. With an index
    # base of 2^32 - 2^27 the bucket of a hash with both bits set wraps round
    # to low memory, and with bit 23 dropped or bit 24 kept it would lie past
    # the memory image.
    case.configure(window=15, index_log2=25, ref_length=65536, index_base=0xF8000000, ref_base=REF_MAIN)
    found = 0
    for start in range(0, 65000):
        bases = main[start:start + 25]
        selections = rm.select_minimizers(bases, 15)
        word = rm.bucket_word(case.config, selections[0][0])
        if len(selections) == 1 and 0x6000 <= word < IMAGE_WORDS and (selections[0][0] >> 23) & 3 == 3 \
                and word not in case.buckets:
            case.index_read(case.send_read(bases), list(range(start, start + 25)))
            found += 1
            if found == 2:
                break
    assert found == 2, "no read has a minimizer with bits 23 and 24 set whose bucket lies in free words"
    return case


# Case ref_ends_errors: both reference ends, empty windows and error responses
def case_ref_ends_errors():
    case = Case("ref_ends_errors", 1005, """
Reads at both ends of a reference whose ref_length (60000) is shorter than
the bases stored, so that windows start before base 0 and run past
ref_length. Some bucket entries lie entirely past ref_length (empty
candidates). Error responses are set on bucket words and on window words.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    ref_length = 60000
    case.configure(ref_length=ref_length, index_base=INDEX_MAIN, ref_base=REF_MAIN)

    # reads at the start and at the end of the reference
    for start, length in ((0, 108), (3, 108), (10, 60), (0, 20), (ref_length - 108, 108),
                          (ref_length - 70, 108), (ref_length - 40, 60), (ref_length - 20, 20),
                          (ref_length - 200, 108)):
        bases, positions = case.sample(reference, start, length, case.rng.randrange(2))
        case.index_read(case.send_read(bases), positions,
                        others=lambda p: case.rng.choice([case.rng.randrange(200), ref_length - case.rng.randrange(200)]))

    # entries entirely past the reference
    def outside(p):
        return case.rng.choice([ref_length + p + case.config.band_offset + case.rng.randrange(4000),
                                0xFFFFFFFE, 0x80000000])
    bases, positions = case.sample(reference, 20000, 108, 1)
    case.index_read(case.send_read(bases), None, others=outside)
    bases, positions = case.sample(reference, 21000, 108, 1)
    case.index_read(case.send_read(bases), positions, others=outside)

    # an error on one bucket, then on every bucket of a read
    bases, positions = case.sample(reference, 30000, 108, 1)
    case.index_read(case.send_read(bases), positions)
    case.errors.add(case.bucket_words(bases)[0])
    bases, positions = case.sample(reference, 31000, 108, 1)
    case.index_read(case.send_read(bases), positions)
    case.errors.update(case.bucket_words(bases))

    # errors on window words: the true window of one read, random windows of another
    bases, positions = case.sample(reference, 40000, 108, 1)
    case.index_read(case.send_read(bases), positions)
    case.errors.add(((REF_MAIN + (40000 - 16 + 60) // 4) >> 4))
    bases, positions = case.sample(reference, 50000, 60, 0)
    picks = []

    def chosen(p):
        e = case.rng.randrange(45000, 46000)
        picks.append(e - p - case.config.band_offset)
        return e
    case.index_read(case.send_read(bases), positions, others=chosen)
    for cs in picks[:3]:
        case.errors.add((REF_MAIN + (cs + 40) // 4) >> 4)

    # windows that start far before base 0, so that only their last bases are
    # valid, aligned under the largest threshold
    case.configure(band_offset=125, threshold=255, ref_length=ref_length, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    for start in (0, 2):
        bases, positions = case.sample(reference, start, 108, 0)
        case.index_read(case.send_read(bases), positions, others=lambda p: p + case.rng.randrange(1, 6))
    case.configure(ref_length=ref_length, index_base=INDEX_MAIN, ref_base=REF_MAIN)

    # the last read ends exactly at ref_length
    bases, positions = case.sample(reference, ref_length - 90, 90, 0)
    case.index_read(case.send_read(bases), positions)
    return case


# Case ahead_errors: error responses on the first beat of windows whose first
# word spans two beats
def case_ahead_errors():
    case = Case("ahead_errors", 1017, """
32 reads of 108 bases, back to back, each with 16 candidates: its own place
and 15 others, all of whose windows start 36 to 60 bases into a 64-base
beat, so that the realigner takes their first beat ahead of the window
before. The first beat of the own window of every other read, and of two
other windows of each read, returns an error response, so that those
candidates are empty and those reads are not aligned at their place.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    band_offset = case.config.band_offset
    for n in range(32):
        picks = []

        def chosen(p):
            cs = 64 * case.rng.randrange(100, 1000) + case.rng.randrange(36, 61)
            picks.append(cs)
            return cs + p + band_offset
        # the own window starts band_offset bases before the read
        own = 64 * case.rng.randrange(100, 1000) + case.rng.randrange(36, 61)
        bases, positions = case.sample(reference, own + band_offset, 108, case.rng.randrange(2))
        case.index_read(case.send_read(bases), positions, others=chosen)
        errors = case.rng.sample(picks, 2) + ([own] if n % 2 else [])
        for cs in errors:
            case.errors.add((REF_MAIN + cs // 4) >> 4)
    return case


# Case indel_edge: a deletion that fails traceback and indels at the band edges
def case_indel_edge():
    case = Case("indel_edge", 1006, """
Band offset 16 and threshold 16. A read with a 12-base deletion near base 60
passes scoring and fails traceback (kind 3). Other reads carry indels that
stay inside the 16 traceback diagonals: deletions of up to 8 and insertions
of up to 7 bases, indels near both read ends, and two indels in one read,
which give INS and DEL edits.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN, band_offset=16, threshold=16)
    shapes = [
        ((60, -12),), ((58, -12),),
        ((50, -8),), ((40, 7),), ((70, -1),), ((30, 1),), ((80, 3),), ((20, -5),),
        ((3, -2),), ((104, 2),), ((105, -3),), ((30, 2), (75, -4)), ((25, -3), (90, 3)),
        ((54, -9),), ((54, 8),),
    ]
    for indels in shapes:
        start = case.rng.randrange(100, 65000)
        bases, positions = case.sample(reference, start, 108, case.rng.randrange(3), indels)
        case.index_read(case.send_read(bases), positions)
    for length, indels in ((60, ((30, -4),)), (40, ((20, 2),))):
        start = case.rng.randrange(100, 65000)
        bases, positions = case.sample(reference, start, length, 0, indels)
        case.index_read(case.send_read(bases), positions)
    return case


# Case page_ends: windows that start in the last three beats of a 4 KB page
def case_page_ends():
    case = Case("page_ends", 1007, """
Every window, true or random, starts in one of the last three 16-byte beats
before a 4 KB page boundary of the reference, so most bursts are split in
two. Reads of 20 to 108 bases vary the window width.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    boundaries = [REF_MAIN + 0x1000 * k for k in (1, 2, 3)]

    def page_end_start():
        boundary = case.rng.choice(boundaries)
        return (boundary - REF_MAIN) * 4 - case.rng.randrange(1, 3 * 64 + 1)

    def others(p):
        return page_end_start() + p + case.config.band_offset
    for number in range(28):
        length = [108, 108, 90, 64, 40, 20, 75][number % 7]
        start = page_end_start() + case.config.band_offset
        bases, positions = case.sample(reference, start, length, case.rng.randrange(3))
        case.index_read(case.send_read(bases), positions, others=others)
    return case


# Cases reset_a and reset_b: two traffic sets on either side of a core reset
def add_mixed_reads(case, reference, count):
    for number in range(count):
        choice = number % 6
        length = case.rng.choice([40, 75, 100, 108])
        if choice == 4:
            case.index_read(case.send_read(case.junk(length)))
        elif choice == 5:
            case.send_read(case.unindexed_junk(length))
        else:
            start = case.rng.randrange(0, 65000)
            indels = ((case.rng.randrange(5, length - 5), case.rng.choice([-2, -1, 1])),) if choice == 2 else ()
            bases, positions = case.sample(reference, start, length, case.rng.randrange(4), indels)
            case.index_read(case.send_read(bases), positions)


def case_reset_a():
    case = Case("reset_a", 1008, """
First traffic set of a core reset test: its own configuration (window 6,
threshold 25), then about 30 segments of aligned, random and unindexed reads.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(window=6, threshold=25, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    add_mixed_reads(case, reference, 30)
    return case


def case_reset_b():
    case = Case("reset_b", 1009, """
Second traffic set of a core reset test. Its first read comes before any
configuration packet, so it runs with the reset values (ref_length 0, so
every window is empty and the record has kind 1) although its buckets hold
its true position. Then its own configuration (window 10, band offset 12,
threshold 30) and about 30 segments.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    bases, positions = case.sample(reference, 5000, 108, 0)
    case.index_read(case.send_read(bases), positions)
    case.configure(window=10, band_offset=12, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    add_mixed_reads(case, reference, 30)
    return case


# Case lane_slots: one candidate a segment, in each slot of both lane groups
def case_lane_slots():
    case = Case("lane_slots", 1010, """
Segments of 32 bases, each with exactly one candidate, which sits in slot c
= 4j + m (entry m of selection j's bucket, every other entry empty), so that
each of the 16 lanes of a group alone decides its segment. Each read goes in
as consecutive copies, which the engine spreads over both lane groups and
both reference chains. The first part (threshold 30) aligns reads that
follow diagonal 17 and then take six inserted bases to end on diagonal 11,
so the end diagonal centres the traceback band on an alignment that reaches
its upper edge. The second part (threshold 0) sends reads with one inserted
base that moves the alignment from diagonal 7 to diagonal 6, so every record
is raw and carries its lane's best score.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)

    def sweep(first_diagonal, inserted, copies, wanted):
        for slot in range(16):
            while True:
                cs = case.rng.randrange(1000, 64000)
                split = case.rng.randrange(8, 13) if inserted > 1 else case.rng.randrange(6, 24)
                bases = case.diagonal_read(reference, cs, first_diagonal, 32, split, inserted)
                words = case.lone_candidate(bases, slot, cs)
                if words is None:
                    continue
                outcome = case.preview(bases)
                if outcome.best == slot and wanted(outcome):
                    break
                case.empty_buckets(words)
            case.send_copies(bases, copies)

    case.configure(window=4, threshold=30, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    sweep(17, 6, 2, lambda outcome: outcome.end == 11 and outcome.kind == rm.KIND_ALIGNED)

    case.configure(window=4, threshold=0, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    sweep(7, 1, 4, lambda outcome: outcome.end == 6 and outcome.kind == rm.KIND_OVER_THRESHOLD)
    return case


# Case window_before: windows that start more than 119 bases before base 0
def case_window_before():
    case = Case("window_before", 1011, """
Reads of 108 bases whose single candidate starts 120 to 134 bases before
reference base 0 (band offset 150), so that only the last 9 to 23 bases of
each 143-base window are valid, scored under the largest threshold so that
every segment is realigned. Each of the two reads goes in as four
consecutive copies, which reach both traceback lanes.
""")
    case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_MAIN, 12)
    case.configure(band_offset=150, threshold=255, ref_length=65536, index_base=INDEX_MAIN, ref_base=REF_MAIN)
    for _ in range(2):
        while True:
            bases = case.junk(108)
            cs = -case.rng.randrange(120, 135)
            words = case.lone_candidate(bases, case.rng.randrange(16), cs)
            if words is None:
                continue
            outcome = case.preview(bases)
            if outcome.kind == rm.KIND_ALIGNED:
                break
            case.empty_buckets(words)
        case.send_copies(bases, 4)
    return case


# Case lane_diagonals: every diagonal of the band in every lane
def case_lane_diagonals():
    case = Case("lane_diagonals", 1013, """
Segments of 32 bases, each with one candidate whose window holds the read on
one diagonal, with one substituted base between bases 10 and 21. Each slot
gets a read on every diagonal 0 to B-1, and each read goes in as two
consecutive copies, which the engine spreads over both lane groups, so that
every lane ends a segment on every diagonal. Threshold 0 makes every record
raw, with the lane's best score of 1 in its header.
""")
    reference = case.add_reference(REF_MAIN, 65536)
    case.clear_index(INDEX_LARGE, 13)
    case.configure(window=4, threshold=0, index_log2=13, ref_length=65536,
                   index_base=INDEX_LARGE, ref_base=REF_MAIN)
    for slot in range(16):
        for diagonal in range(rm.BAND_WIDTH):
            while True:
                cs = case.rng.randrange(1000, 64000)
                bases = case.diagonal_read(reference, cs, diagonal, 32, 32, 0)
                changed = case.rng.randrange(10, 22)
                bases[changed] = (bases[changed] + case.rng.randrange(1, 4)) & 3
                words = case.lone_candidate(bases, slot, cs)
                if words is None:
                    continue
                outcome = case.preview(bases)
                if outcome.best == slot and outcome.end == diagonal and outcome.best_score == 1:
                    break
                case.empty_buckets(words)
            case.send_copies(bases, 2)
    return case


CASES = {
    "workload": case_workload,
    "peak": case_peak,
    "smoke": case_smoke,
    "mixed_lengths": case_mixed_lengths,
    "config_change": case_config_change,
    "ref_ends_errors": case_ref_ends_errors,
    "indel_edge": case_indel_edge,
    "page_ends": case_page_ends,
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "lane_slots": case_lane_slots,
    "window_before": case_window_before,
    "ahead_errors": case_ahead_errors,
    "lane_diagonals": case_lane_diagonals,
    "short_segments": case_short_segments,
    "short_segments_62": case_short_segments_62,
    "long_traceback": case_long_traceback,
    "reads_230": case_reads_230,
    "reads_232": case_reads_232,
    "short_after_long": case_short_after_long,
    "segments_62_1": segments_62_draw(1),
    "segments_62_2": segments_62_draw(2),
    "segments_62_3": segments_62_draw(3),
    "segments_62_4": segments_62_draw(4),
    "segments_62_5": segments_62_draw(5),
    "segments_62_6": segments_62_draw(6),
    "segments_62_7": segments_62_draw(7),
    "segments_62_8": segments_62_draw(8),
}


# Coverage that each case must reach
def check_coverage(name, stats):
    kinds = stats["kinds"]
    problems = []

    def need(condition, text):
        if not condition:
            problems.append(text)
    if name == "workload":
        need(stats["records"] == 160 and kinds[0] == 160, "every record aligned")
        need(stats["full segments"] == 160, "16 candidates in every segment")
        need(stats["lane cycles"] // 2 <= 21000, "at most 21k scoring cycles, to keep the bench short")
    if name == "peak":
        need(stats["records"] == 160 and kinds[0] == 160, "every record aligned")
        need(stats["full segments"] == 160, "16 candidates in every segment")
        need(stats["split windows"] == 0 and stats["windows past ref_length"] == 0, "whole windows in one burst")
    if name == "short_segments":
        need(stats["records"] == 128 and kinds[0] == 128, "every record aligned")
        need(stats["full segments"] == 128, "16 candidates in every segment")
    if name == "short_segments_62":
        need(stats["records"] == 128 and kinds[0] == 128, "every record aligned")
        need(stats["full segments"] == 128, "16 candidates in every segment")
    if name.startswith("segments_62_"):
        need(stats["records"] == 100 and kinds[0] == 100, "every record aligned")
        need(stats["full segments"] == 100, "16 candidates in every segment")
    if name == "short_after_long":
        need(stats["records"] == 300 and kinds[0] == 300, "every record aligned")
    if name == "reads_230":
        need(stats["records"] == 120 and kinds[0] == 120, "every record aligned")
        need(stats["full segments"] == 120, "16 candidates in every segment")
    if name == "reads_232":
        need(stats["records"] == 360 and kinds[0] == 360, "every record aligned")
        need(stats["full segments"] == 360, "16 candidates in every segment")
    if name == "long_traceback":
        need(stats["records"] == 160 and kinds[0] == 160, "every record aligned")
        need(stats["full segments"] == 160, "16 candidates in every segment")
        need(sum(stats["edits"].values()) >= 40 * 160, "long paths")
    if name == "smoke":
        need(all(count > 0 for count in kinds), "every kind")
    if name == "mixed_lengths":
        need(kinds[0] > 10 and kinds[1] > 0, "aligned and raw records")
    if name == "config_change":
        need(kinds[0] > 5 and kinds[2] > 0, "aligned and over-threshold records")
    if name == "ref_ends_errors":
        need(stats["negative cs"] > 0 and stats["windows past ref_length"] > 0, "both ends")
        for reason in ("outside", "bucket error", "window error"):
            need(stats["empty"].get(reason, 0) > 0, reason)
    if name == "indel_edge":
        need(kinds[3] > 0, "a traceback failure")
        need(stats["edits"].get("INS", 0) > 0 and stats["edits"].get("DEL", 0) > 0, "INS and DEL edits")
    if name == "page_ends":
        need(stats["split windows"] > 200, "many split windows")
    if name == "lane_slots":
        need(stats["candidates"] == stats["records"], "one candidate in every segment")
        need(kinds[0] == 32 and kinds[2] == 64, "32 aligned and 64 raw records")
    if name == "ahead_errors":
        need(stats["empty"].get("window error", 0) >= 48, "window errors")
        need(kinds[0] >= 8 and kinds[2] >= 16, "aligned and raw records")
    if name == "window_before":
        need(kinds[0] == stats["records"] == 8, "8 aligned records")
    if name == "lane_diagonals":
        need(stats["candidates"] == stats["records"] == 32 * rm.BAND_WIDTH, "one candidate in every segment")
        need(kinds[2] == stats["records"], "every record raw over threshold")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives the case folders")
    options = parser.parse_args()
    names = options.names or list(CASES)
    failed = False
    for name in names:
        print("case %s" % name, flush=True)
        case = CASES[name]()
        outcomes, expected = case.finish(options.out)
        stats = statistics(outcomes, case, expected)
        for line in format_statistics(stats).splitlines():
            print("  " + line)
        for problem in check_coverage(name, stats):
            print("  COVERAGE MISSING: %s" % problem)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

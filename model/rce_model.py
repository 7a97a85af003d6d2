#!/usr/bin/env python3
# Chapala-RCE reference model

import argparse
import os
import re
import sys
from dataclasses import dataclass, field


# Band width of the RTL's package, so that model and design never differ
def package_band_width():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "top", "rce_pkg.sv")
    with open(package) as text:
        found = re.search(r"localparam\s+int\s+BAND_WIDTH\s*=\s*(\d+)\s*;", text.read())
    if not found:
        sys.exit(f"rce_model: no BAND_WIDTH in {package}")
    return int(found.group(1))


BAND_WIDTH = package_band_width()
TRACE_BAND = 16
KMER = 15
HASH_MULTIPLIER = 0x1D3B5A97
SATURATION = 255
EMPTY_ENTRY = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
PAGE_WORDS = 256

KIND_ALIGNED = 0
KIND_NO_CANDIDATE = 1
KIND_OVER_THRESHOLD = 2
KIND_TRACE_OVER = 3

OP_SUB = 1
OP_INS = 2
OP_DEL = 3

DIR_MATCH = 0
DIR_SUB = 1
DIR_INS = 2
DIR_DEL = 3


@dataclass(frozen=True)
class Config:
    window: int = 8
    band_offset: int = 16
    threshold: int = 30
    index_log2: int = 12
    ref_length: int = 0
    index_base: int = 0
    ref_base: int = 0


@dataclass
class Segment:
    read_id: int
    first: bool
    last: bool
    bases: list
    config: Config


@dataclass
class Candidate:
    slot: int
    cs: int
    vlo: int = 0
    vhi: int = 0
    bursts: list = field(default_factory=list)
    empty_reason: str = ""
    window: list = None
    score: int = SATURATION
    end: int = 0


@dataclass
class Outcome:
    segment: Segment
    kind: int
    score: int
    selections: list
    candidates: list
    best: int = -1
    best_score: int = SATURATION
    end: int = 0
    trace_score: int = SATURATION
    trace_end: int = 0
    edits: list = field(default_factory=list)
    position: int = 0
    beats: list = field(default_factory=list)


class Memory:
    # DRAM image of 16-byte words, some of which answer SLVERR
    def __init__(self, words=None, errors=()):
        self.words = dict(words or {})
        self.errors = set(errors)
        self.reads = []

    def read(self, word_address):
        word_address &= MASK32 >> 4
        self.reads.append(word_address)
        return self.words.get(word_address, 0), word_address not in self.errors


# Bases and numbers: base k of a packed word
def base_at(word, k):
    return (word >> (2 * k)) & 3


# Bases and numbers: pack bases, base k in bits [2k+1:2k]
def pack_bases(bases):
    value = 0
    for k, base in enumerate(bases):
        value |= (base & 3) << (2 * k)
    return value


# Input stream: cut the beats into packets ended by tlast
def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[3]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


# Configuration packet: decode and clamp, None for a dropped one-beat packet
def decode_config(packet):
    if len(packet) < 2:
        return None
    beat0 = packet[0][0]
    beat1 = packet[1][0]
    window = beat0 & 0xFF
    index_log2 = (beat0 >> 24) & 0x1F
    return Config(
        window=min(max(window, 1), 15),
        band_offset=(beat0 >> 8) & 0xFF,
        threshold=(beat0 >> 16) & 0xFF,
        index_log2=min(index_log2, 24),
        ref_length=(beat0 >> 32) & MASK32,
        index_base=beat1 & 0xFFFFFFF0,
        ref_base=(beat1 >> 32) & 0xFFFFFFF0,
    )


# Read packet: read_id and n bases under the tkeep and tlast rules
def decode_read(packet):
    header = packet[0][0]
    length = header & 0xFFFF
    read_id = (header >> 16) & 0xFFFF
    bases = []
    for tdata, tkeep, _, _ in packet[1:]:
        if len(bases) >= length:
            break
        for byte in range(8):
            value = (tdata >> (8 * byte)) & 0xFF
            if not (tkeep >> byte) & 1:
                value = 0
            for k in range(4):
                bases.append((value >> (2 * k)) & 3)
    bases = bases[:length]
    bases += [0] * (length - len(bases))
    return read_id, bases


# Read packet: segment lengths of the cut rule
def cut_lengths(length):
    lengths = []
    remaining = length
    while remaining > 0:
        if remaining > 216:
            take = 108
        elif remaining > 108:
            take = (remaining + 1) // 2
        else:
            take = remaining
        lengths.append(take)
        remaining -= take
    return lengths


# Input stream: segments in order, each with the configuration current at its header
def stream_segments(beats):
    config = Config()
    segments = []
    for packet in split_packets(beats):
        if packet[0][2]:
            decoded = decode_config(packet)
            if decoded is not None:
                config = decoded
            continue
        read_id, bases = decode_read(packet)
        lengths = cut_lengths(len(bases))
        start = 0
        for number, take in enumerate(lengths):
            segments.append(Segment(read_id, number == 0, number == len(lengths) - 1,
                                    bases[start:start + take], config))
            start += take
    return segments


# Minimizers: hash of every k-mer, H(p) for p = 0 .. L-15
def kmer_hashes(bases):
    hashes = []
    for p in range(len(bases) - KMER + 1):
        value = 0
        for m in range(KMER):
            value = (value << 2) | bases[p + m]
        hashes.append((value * HASH_MULTIPLIER) & ((1 << 30) - 1))
    return hashes


# Minimizers: up to four selections (H, p) in rank order
def select_minimizers(bases, window):
    hashes = kmer_hashes(bases)
    count = len(hashes)
    if count == 0:
        return []
    positions = set()
    for u in range(max(count - window, 0) + 1):
        members = range(u, min(u + window, count))
        positions.add(min(members, key=lambda p: (hashes[p], p)))
    ranked = sorted((hashes[p], p) for p in positions)
    return ranked[:4]


# Index and candidates: word address of the bucket for hash H
def bucket_word(config, hash_value):
    bucket = hash_value & ((1 << config.index_log2) - 1)
    return ((config.index_base + 16 * bucket) & MASK32) >> 4


# Index and candidates: the 16 candidate slots of a segment
def find_candidates(bases, config, memory):
    selections = select_minimizers(bases, config.window)
    candidates = [None] * 16
    for rank, (hash_value, p) in enumerate(selections):
        word, ok = memory.read(bucket_word(config, hash_value))
        for m in range(4):
            entry = (word >> (32 * m)) & MASK32
            if entry == EMPTY_ENTRY:
                continue
            candidate = Candidate(4 * rank + m, entry - p - config.band_offset)
            if not ok:
                candidate.empty_reason = "bucket error"
            candidates[4 * rank + m] = candidate
    return selections, candidates


# Reference window: valid window bases [vlo, vhi)
def window_limits(cs, length, config, band=BAND_WIDTH):
    width = length + band - 1
    return max(0, -cs), min(width, config.ref_length - cs)


# Reference window: byte address of reference base g
def reference_byte(config, g):
    return (config.ref_base + (g >> 2)) & MASK32


# Reference window: bursts (first word, beats) split at 4 KB
def window_bursts(cs, vlo, vhi, config):
    first = reference_byte(config, cs + vlo) >> 4
    last = reference_byte(config, cs + vhi - 1) >> 4
    beats = ((last - first) & (MASK32 >> 4)) + 1
    room = PAGE_WORDS - (first % PAGE_WORDS)
    if beats <= room:
        return [(first, beats)]
    return [(first, room), ((first + room) & (MASK32 >> 4), beats - room)]


# Reference window: read the bursts and unpack the valid bases
def load_window(candidate, length, config, memory):
    width = length + BAND_WIDTH - 1
    candidate.vlo, candidate.vhi = window_limits(candidate.cs, length, config)
    if candidate.empty_reason:
        return
    if candidate.vlo >= candidate.vhi:
        candidate.empty_reason = "outside"
        return
    candidate.bursts = window_bursts(candidate.cs, candidate.vlo, candidate.vhi, config)
    words = {}
    error = False
    for first, beats in candidate.bursts:
        for k in range(beats):
            address = (first + k) & (MASK32 >> 4)
            words[address], ok = memory.read(address)
            error = error or not ok
    if error:
        candidate.empty_reason = "window error"
        return
    window = [0] * width
    for n in range(candidate.vlo, candidate.vhi):
        g = candidate.cs + n
        byte = reference_byte(config, g)
        word = words[byte >> 4]
        window[n] = (word >> (8 * (byte & 15) + 2 * (g & 3))) & 3
    candidate.window = window


# Scoring: banded edit distance, returns (score, end diagonal, directions)
def band_score(query, window, valid, band, keep_directions=False):
    previous = [0] * band
    directions = [None]
    for i in range(1, len(query) + 1):
        base = query[i - 1]
        current = [0] * band
        row = [0] * band
        left = SATURATION
        for d in range(band):
            n = i + d - 1
            mismatch = 0 if (valid[n] and window[n] == base) else 1
            diagonal = min(previous[d] + mismatch, SATURATION)
            up = min(previous[d + 1] + 1, SATURATION) if d + 1 < band else SATURATION
            value = diagonal
            step = DIR_SUB if mismatch else DIR_MATCH
            if up < value:
                value = up
                step = DIR_INS
            if left < value:
                value = left
                step = DIR_DEL
            current[d] = value
            row[d] = step
            left = min(value + 1, SATURATION)
        previous = current
        if keep_directions:
            directions.append(row)
    score = min(previous)
    return score, previous.index(score), directions


# Scoring: validity flags of a candidate window
def window_valid(candidate, width):
    return [candidate.vlo <= n < candidate.vhi for n in range(width)]


# Scoring: best candidate, smallest score then smallest c
def best_candidate(candidates):
    best = None
    for candidate in candidates:
        if candidate is None or candidate.window is None:
            continue
        if best is None or candidate.score < best.score:
            best = candidate
    return best


# Traceback: window shifted to the 16 diagonals around d*
def trace_window(candidate, t0, length):
    width = length + TRACE_BAND - 1
    window = [0] * width
    valid = [False] * width
    for n in range(width):
        position = t0 + n
        if candidate.vlo <= position < candidate.vhi:
            window[n] = candidate.window[position]
            valid[n] = True
    return window, valid


# Traceback: walk the directions from (L, e*) back to row 0
def walk(query, directions, e_star):
    edits = []
    i = len(query)
    e = e_star
    while i > 0:
        step = directions[i][e]
        if step == DIR_MATCH:
            i -= 1
        elif step == DIR_SUB:
            edits.append((OP_SUB, query[i - 1], i - 1))
            i -= 1
        elif step == DIR_INS:
            edits.append((OP_INS, query[i - 1], i - 1))
            i -= 1
            e += 1
        else:
            edits.append((OP_DEL, 0, i))
            e -= 1
    return edits, e


# Output records: header beat
def header_word(segment, kind, score):
    return (segment.read_id & 0xFFFF) \
        | (int(segment.first) << 16) \
        | (int(segment.last) << 17) \
        | (kind << 18) \
        | ((len(segment.bases) & 0x7F) << 20) \
        | ((score & 0xFF) << 27)


# Output records: edit beats and trailer of an aligned record
def aligned_beats(edits, position):
    beats = []
    for start in range(0, len(edits), 4):
        group = edits[start:start + 4]
        data = 0
        for k, (op, base, offset) in enumerate(group):
            data |= (op | (base << 2) | ((offset & 0x7F) << 4)) << (16 * k)
        beats.append((data, (1 << (2 * len(group))) - 1, 0))
    trailer = (position & MASK32) | ((len(edits) & 0xFFFF) << 32)
    beats.append((trailer, 0xFF, 1))
    return beats


# Output records: base beats of a raw record
def raw_beats(bases):
    beats = []
    for start in range(0, len(bases), 32):
        chunk = bases[start:start + 32]
        keep = (1 << ((len(chunk) + 3) // 4)) - 1
        beats.append((pack_bases(chunk), keep, 0))
    data, keep, _ = beats[-1]
    beats[-1] = (data, keep, 1)
    return beats


# Output records: every beat of a record
def record_beats(outcome):
    segment = outcome.segment
    beats = [(header_word(segment, outcome.kind, outcome.score), 0xFF, 0)]
    if outcome.kind == KIND_ALIGNED:
        beats += aligned_beats(outcome.edits, outcome.position)
    else:
        beats += raw_beats(segment.bases)
    return beats


# Candidate search to traceback for one segment
def process_segment(segment, memory):
    config = segment.config
    bases = segment.bases
    length = len(bases)
    selections, candidates = find_candidates(bases, config, memory)
    width = length + BAND_WIDTH - 1
    for candidate in candidates:
        if candidate is None:
            continue
        load_window(candidate, length, config, memory)
        if candidate.window is None:
            continue
        valid = window_valid(candidate, width)
        candidate.score, candidate.end, _ = band_score(bases, candidate.window, valid, BAND_WIDTH)
    outcome = Outcome(segment, KIND_NO_CANDIDATE, SATURATION, selections, candidates)
    best = best_candidate(candidates)
    if best is None:
        outcome.beats = record_beats(outcome)
        return outcome
    outcome.best = best.slot
    outcome.best_score = best.score
    outcome.end = best.end
    if best.score > config.threshold:
        outcome.kind = KIND_OVER_THRESHOLD
        outcome.score = best.score
        outcome.beats = record_beats(outcome)
        return outcome
    t0 = best.end - TRACE_BAND // 2
    window, valid = trace_window(best, t0, length)
    score, e_star, directions = band_score(bases, window, valid, TRACE_BAND, keep_directions=True)
    outcome.trace_score = score
    outcome.trace_end = e_star
    outcome.score = score
    if score > config.threshold:
        outcome.kind = KIND_TRACE_OVER
        outcome.beats = record_beats(outcome)
        return outcome
    outcome.kind = KIND_ALIGNED
    outcome.edits, e0 = walk(bases, directions, e_star)
    outcome.position = best.cs + t0 + e0
    outcome.beats = record_beats(outcome)
    return outcome


# Whole stream: one outcome per segment, in input order
def run_model(beats, memory):
    return [process_segment(segment, memory) for segment in stream_segments(beats)]


# Case folder: read the hex files
def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(text)
    return values


def load_stream(path):
    beats = []
    for text in read_hex_lines(path):
        value = int(text, 16)
        beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, (value >> 72) & 1, (value >> 73) & 1))
    return beats


def load_expect(path):
    beats = []
    for text in read_hex_lines(path):
        value = int(text, 16)
        beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, (value >> 73) & 1))
    return beats


def load_dram(path):
    words = {}
    address = 0
    for text in read_hex_lines(path):
        for token in text.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                words[address] = int(token, 16)
                address += 1
    return words


def load_errors(path):
    return {int(text, 16) for text in read_hex_lines(path)} - {0xFFFFFFFF}


def load_case(folder):
    beats = load_stream(os.path.join(folder, "stream.hex"))
    memory = Memory(load_dram(os.path.join(folder, "dram.hex")),
                    load_errors(os.path.join(folder, "errors.hex")))
    return beats, memory


KIND_NAMES = {0: "aligned", 1: "no candidate", 2: "over threshold", 3: "traceback over"}
OP_NAMES = {OP_SUB: "SUB", OP_INS: "INS", OP_DEL: "DEL"}


def describe(outcome):
    segment = outcome.segment
    filled = sum(1 for c in outcome.candidates if c is not None and c.window is not None)
    text = "read %04x L=%3d first=%d last=%d kind=%d (%s) score=%3d candidates=%2d" % (
        segment.read_id, len(segment.bases), segment.first, segment.last, outcome.kind,
        KIND_NAMES[outcome.kind], outcome.score, filled)
    if outcome.kind == KIND_ALIGNED:
        edits = " ".join("%s@%d" % (OP_NAMES[op], offset) for op, _, offset in outcome.edits)
        text += " position=%d edits=[%s]" % (outcome.position, edits)
    return text


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder.")
    parser.add_argument("folder")
    parser.add_argument("--beats", action="store_true", help="print every output beat")
    parser.add_argument("--check", action="store_true", help="compare with expect.hex")
    options = parser.parse_args()

    beats, memory = load_case(options.folder)
    outcomes = run_model(beats, memory)
    produced = []
    for outcome in outcomes:
        print(describe(outcome))
        for data, keep, last in outcome.beats:
            if options.beats:
                print("    %016x keep=%02x last=%d" % (data, keep, last))
        produced += outcome.beats
    print("%d records, %d beats" % (len(outcomes), len(produced)))

    if options.check:
        expected = load_expect(os.path.join(options.folder, "expect.hex"))
        if expected != produced:
            for index, (want, got) in enumerate(zip(expected, produced)):
                if want != got:
                    print("beat %d differs: expect.hex %r, model %r" % (index, want, got))
                    break
            print("CHECK FAIL: %d beats in expect.hex, %d from the model" % (len(expected), len(produced)))
            return 1
        print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

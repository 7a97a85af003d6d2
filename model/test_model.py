#!/usr/bin/env python3
# Reference model checks

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rce_model as rm

A, C, G, T = 0, 1, 2, 3


def beat(tdata, tkeep=0xFF, tuser=0, tlast=0):
    return (tdata, tkeep, tuser, tlast)


def config_packet(beat0, beat1, extra=0):
    beats = [beat(beat0, tuser=1), beat(beat1)]
    beats += [beat(0x5A5A5A5A5A5A5A5A, tuser=1) for _ in range(extra)]
    data, keep, user, _ = beats[-1]
    beats[-1] = (data, keep, user, 1)
    return beats


def test_segment_cut():
    assert rm.cut_lengths(150) == [75, 75]
    assert rm.cut_lengths(217) == [108, 55, 54]
    assert rm.cut_lengths(100) == [100]
    assert rm.cut_lengths(216) == [108, 108]
    assert rm.cut_lengths(109) == [55, 54]
    assert rm.cut_lengths(0) == []


def test_hash_of_one_kmer():
    # K = 1 (fourteen A then C), so H is the multiplier itself
    hashes = rm.kmer_hashes([A] * 14 + [C])
    assert hashes == [0x1D3B5A97]
    # K = 0x3FFFFFFF (all T): (2^30 - 1) * M mod 2^30 = 2^30 - M
    assert rm.kmer_hashes([T] * 15) == [(1 << 30) - 0x1D3B5A97]
    assert rm.kmer_hashes([A] * 14) == []


def test_minimizer_selection():
    # all-A k-mers share H = 0, so the smallest p of each window wins
    bases = [A] * 30
    assert rm.select_minimizers(bases, 8) == [(0, 0), (0, 1), (0, 2), (0, 3)]
    # sixteen k-mers and a window over the count give a single window
    assert rm.select_minimizers(bases, 15)[:1] == [(0, 0)]
    assert len(rm.select_minimizers(bases[:29], 15)) == 1


def test_minimizer_windows():
    # K(0) = 0 and K(1) = 1: window 1 keeps both k-mers, window 8 has one window
    bases = [A] * 15 + [C]
    assert rm.select_minimizers(bases, 1) == [(0, 0), (0x1D3B5A97, 1)]
    assert rm.select_minimizers(bases, 8) == [(0, 0)]


def test_bucket_address():
    # bucket 0x123 mod 16 = 3 of an index at 0x1000 (low bits dropped)
    config = rm.decode_config(config_packet(4 << 24, 0x1005))
    assert rm.bucket_word(config, 0x123) == (0x1000 + 3 * 16) >> 4
    # the address wraps modulo 2^32
    config = rm.decode_config(config_packet(4 << 24, 0xFFFFFFF0))
    assert rm.bucket_word(config, 2) == 1


def test_config_decode_and_clamps():
    packet = config_packet(0x0000_1000_1F_1E_10_00, 0x0001_2347_0000_0FFF)
    config = rm.decode_config(packet)
    assert config.window == 1
    assert config.band_offset == 0x10
    assert config.threshold == 0x1E
    assert config.index_log2 == 24
    assert config.ref_length == 0x1000
    assert config.index_base == 0x0FF0
    assert config.ref_base == 0x0001_2340
    config = rm.decode_config(config_packet(0x00_0C_1E_10_40, 0, extra=3))
    assert config.window == 15
    assert rm.decode_config([beat(0x0A, tuser=1, tlast=1)]) is None


def test_dropped_and_extra_config_beats():
    stream = config_packet(0x0000_0100_0A_05_03_04, 0x0000_1000_0000_2000, extra=2)
    stream += [beat(0x0F_FF_FF_0F, tuser=1, tlast=1)]
    stream += [beat((7 << 16) | 20), beat(0), beat(0, tlast=1)]
    segments = rm.stream_segments(stream)
    assert len(segments) == 1
    config = segments[0].config
    assert (config.window, config.band_offset, config.threshold, config.index_log2) == (4, 3, 5, 10)
    assert config.ref_length == 0x100
    assert segments[0].read_id == 7


def test_read_keep_and_early_last():
    data = rm.pack_bases([T] * 32)
    # byte 1 masked, tlast after 32 of 40 bases, then more beats dropped
    packet = [beat((9 << 16) | 40), beat(data, tkeep=0xFD, tlast=1)]
    read_id, bases = rm.decode_read(packet)
    assert read_id == 9
    assert bases == [T] * 4 + [A] * 4 + [T] * 24 + [A] * 8
    packet = [beat(3), beat(data), beat(data), beat(data, tlast=1)]
    assert rm.decode_read(packet)[1] == [T] * 3
    assert rm.stream_segments([beat(0, tlast=1), beat(0), beat(data, tlast=1)]) == []


def test_band_score_small_band():
    # query AC against window GACTT in a band of 4: AC sits on diagonal 1
    query = [A, C]
    window = [G, A, C, T, T]
    score, end, _ = rm.band_score(query, window, [True] * 5, 4)
    assert (score, end) == (0, 1)
    # with window base 2 invalid the rows become [1,0,1,1] and [1,1,2,2]
    score, end, _ = rm.band_score(query, window, [True, True, False, False, False], 4)
    assert (score, end) == (1, 0)


def test_traceback_insertion():
    # AGC against TACTTT: the G is an insertion, the walk ends on diagonal 1
    query = [A, G, C]
    score, end, directions = rm.band_score(query, [T, A, C, T, T, T], [True] * 6, 4, True)
    assert (score, end) == (1, 0)
    edits, e0 = rm.walk(query, directions, end)
    assert edits == [(rm.OP_INS, G, 1)]
    assert e0 == 1


def test_traceback_deletion_and_ties():
    # ACGT against ACTGTAA: the T of the window is deleted before query offset 2
    query = [A, C, G, T]
    score, end, directions = rm.band_score(query, [A, C, T, G, T, A, A], [True] * 7, 4, True)
    assert (score, end) == (1, 1)
    assert directions[3] == [rm.DIR_SUB, rm.DIR_MATCH, rm.DIR_DEL, rm.DIR_SUB]
    edits, e0 = rm.walk(query, directions, end)
    assert edits == [(rm.OP_DEL, 0, 2)]
    assert e0 == 0


def test_tie_order():
    # TGG against TGTATC: up wins over left in row 2, diagonal wins a three-way tie in row 3
    query = [T, G, G]
    score, end, directions = rm.band_score(query, [T, G, T, A, T, C], [True] * 6, 4, True)
    M, S, I = rm.DIR_MATCH, rm.DIR_SUB, rm.DIR_INS
    assert directions[1:] == [[M, S, M, S], [M, I, S, S], [S, S, S, S]]
    assert (score, end) == (1, 0)
    assert rm.walk(query, directions, end) == ([(rm.OP_SUB, G, 2)], 0)


def test_window_limits_and_bursts():
    # worked at a band width of 32, so W = 71 for L = 40
    config = rm.Config(ref_length=1000, ref_base=0x1000)
    assert rm.window_limits(-5, 40, config, band=32) == (5, 71)
    assert rm.window_limits(980, 40, config, band=32) == (0, 20)
    assert rm.window_limits(1000, 40, config, band=32) == (0, 0)
    assert rm.window_limits(-5, 40, config) == (5, 40 + rm.BAND_WIDTH - 1)
    # bases 0..70 of the reference: bytes 0x1000..0x1011, two words
    assert rm.window_bursts(-5, 5, 71, config) == [(0x100, 2)]
    # a window that starts in the last word of a page is split after one beat
    config = rm.Config(ref_length=100000, ref_base=0x0)
    cs = (0xFF0 * 4) + 60
    assert rm.window_bursts(cs, 0, 71, config) == [(0xFF, 1), (0x100, 2)]


def test_record_formats():
    segment = rm.Segment(0xBEEF, True, False, [G] * 33, rm.Config())
    outcome = rm.Outcome(segment, rm.KIND_OVER_THRESHOLD, 40, [], [])
    beats = rm.record_beats(outcome)
    assert beats[0] == (0xBEEF | (1 << 16) | (2 << 18) | (33 << 20) | (40 << 27), 0xFF, 0)
    assert beats[1] == ((1 << 64) // 3 * 2, 0xFF, 0)
    assert beats[2] == (G, 0x01, 1)
    edits = [(rm.OP_SUB, T, 100 - k) for k in range(5)]
    beats = rm.aligned_beats(edits, -3)
    assert len(beats) == 3
    assert beats[0][1] == 0xFF
    assert beats[1] == ((rm.OP_SUB | (T << 2) | (96 << 4)), 0x03, 0)
    assert beats[2] == (0xFFFFFFFD | (5 << 32), 0xFF, 1)


def test_whole_stream_exact_read():
    rng = random.Random(11)
    reference = [rng.randrange(4) for _ in range(400)]
    config = rm.Config(ref_length=400, index_base=0x0, ref_base=0x10000, index_log2=8)
    words = {}
    for k in range(0, 400, 64):
        words[(0x10000 >> 4) + k // 64] = rm.pack_bases(reference[k:k + 64])
    read = reference[150:190]
    for _, p in rm.select_minimizers(read, config.window):
        h = rm.kmer_hashes(read)[p]
        words[rm.bucket_word(config, h)] = (150 + p) | (0xFFFFFFFF << 32) | (0xFFFFFFFF << 64) | (0xFFFFFFFF << 96)
    stream = config_packet(8 | (16 << 8) | (30 << 16) | (8 << 24) | (400 << 32), 0x10000 << 32)
    stream += [beat((0x42 << 16) | 40), beat(rm.pack_bases(read[:32])), beat(rm.pack_bases(read[32:]), tlast=1)]
    outcomes = rm.run_model(stream, rm.Memory(words))
    assert len(outcomes) == 1
    outcome = outcomes[0]
    assert (outcome.kind, outcome.score, outcome.position, outcome.edits) == (0, 0, 150, [])
    assert outcome.beats == [(0x42 | (3 << 16) | (40 << 20), 0xFF, 0), (150, 0xFF, 1)]
    # the same read with its bucket words in error has no candidate
    errors = {rm.bucket_word(config, h) for h, _ in outcome.selections}
    outcome = rm.run_model(stream, rm.Memory(words, errors))[0]
    assert (outcome.kind, outcome.score) == (1, 255)


def full_matrix_score(query, window, valid, band):
    # plain two-dimensional recursion, cells off the band held at 255
    length = len(query)
    width = length + band - 1
    table = [[255] * (width + 1) for _ in range(length + 1)]
    for j in range(band):
        table[0][j] = 0
    for i in range(1, length + 1):
        for j in range(i, i + band):
            mismatch = 0 if valid[j - 1] and window[j - 1] == query[i - 1] else 1
            options = [min(table[i - 1][j - 1] + mismatch, 255)]
            if j - (i - 1) < band:
                options.append(min(table[i - 1][j] + 1, 255))
            if j - 1 - i >= 0:
                options.append(min(table[i][j - 1] + 1, 255))
            table[i][j] = min(options)
    last = [table[length][length + d] for d in range(band)]
    return min(last), last.index(min(last))


def test_band_score_against_full_matrix():
    rng = random.Random(5)
    for trial in range(150):
        band = rng.choice([4, 16, 32])
        length = rng.randrange(1, 40)
        query = [rng.randrange(4) for _ in range(length)]
        window = [rng.randrange(4) for _ in range(length + band - 1)]
        low = rng.randrange(0, band)
        high = rng.randrange(low, length + band)
        valid = [low <= n < high for n in range(length + band - 1)]
        if trial % 3 == 0:
            window[band // 2:band // 2 + length] = query
        got = rm.band_score(query, window, valid, band)[:2]
        assert got == full_matrix_score(query, window, valid, band), (trial, got)


def replay(outcome, reference):
    # rebuild the segment from the reference and the edits
    edits = sorted(outcome.edits, key=lambda edit: (edit[2], edit[0] != rm.OP_DEL))
    g = outcome.position
    bases = []
    pending = list(edits)
    for offset in range(len(outcome.segment.bases)):
        while pending and pending[0][2] == offset and pending[0][0] == rm.OP_DEL:
            pending.pop(0)
            g += 1
        if pending and pending[0][2] == offset and pending[0][0] == rm.OP_INS:
            bases.append(pending.pop(0)[1])
        elif pending and pending[0][2] == offset and pending[0][0] == rm.OP_SUB:
            bases.append(pending.pop(0)[1])
            g += 1
        else:
            assert 0 <= g < outcome.segment.config.ref_length
            bases.append(reference[g])
            g += 1
    assert not pending
    return bases


def test_aligned_records_replay():
    import gen_cases
    for build in (gen_cases.case_indel_edge, gen_cases.case_config_change):
        case = build()
        for word, (slots, _) in case.buckets.items():
            case.words[word] = sum(entry << (32 * m) for m, entry in enumerate(slots))
        outcomes = rm.run_model(case.beats, rm.Memory(case.words, case.errors))
        aligned = 0
        for outcome in outcomes:
            if outcome.kind != rm.KIND_ALIGNED:
                continue
            reference = case.references[outcome.segment.config.ref_base]
            assert replay(outcome, reference) == outcome.segment.bases
            assert len(outcome.edits) == outcome.score
            aligned += 1
        assert aligned > 10


def test_lone_candidate_cases():
    import gen_cases
    case = gen_cases.case_lane_slots()
    for word, (slots, _) in case.buckets.items():
        case.words[word] = sum(entry << (32 * m) for m, entry in enumerate(slots))
    outcomes = rm.run_model(case.beats, rm.Memory(case.words, case.errors))
    assert len(outcomes) == 96
    # each read is one segment whose only candidate sits in its own slot
    slots = []
    for outcome in outcomes:
        filled = [c.slot for c in outcome.candidates if c is not None and c.window is not None]
        assert filled == [outcome.best]
        slots.append(outcome.best)
    assert slots == [slot for slot in range(16) for _ in range(2)] + [slot for slot in range(16) for _ in range(4)]
    assert all(o.kind == rm.KIND_ALIGNED and o.end == 11 for o in outcomes[:32])
    assert all(o.kind == rm.KIND_OVER_THRESHOLD and o.end == 6 for o in outcomes[32:])

    case = gen_cases.case_window_before()
    for word, (slots, _) in case.buckets.items():
        case.words[word] = sum(entry << (32 * m) for m, entry in enumerate(slots))
    for outcome in rm.run_model(case.beats, rm.Memory(case.words, case.errors)):
        best = outcome.candidates[outcome.best]
        assert outcome.kind == rm.KIND_ALIGNED
        assert 120 <= best.vlo < best.vhi == len(outcome.segment.bases) + rm.BAND_WIDTH - 1


def test_lane_diagonal_sweep():
    import gen_cases
    case = gen_cases.case_lane_diagonals()
    for word, (slots, _) in case.buckets.items():
        case.words[word] = sum(entry << (32 * m) for m, entry in enumerate(slots))
    outcomes = rm.run_model(case.beats, rm.Memory(case.words, case.errors))
    # every slot ends once on every diagonal, twice over, with score 1
    ends = [(outcome.best, outcome.end) for outcome in outcomes]
    assert ends == [(slot, d) for slot in range(16) for d in range(rm.BAND_WIDTH) for _ in range(2)]
    assert all(o.kind == rm.KIND_OVER_THRESHOLD and o.score == 1 for o in outcomes)
    for outcome in outcomes:
        filled = [c.slot for c in outcome.candidates if c is not None and c.window is not None]
        assert filled == [outcome.best]


def test_short_segment_case():
    import gen_cases
    case = gen_cases.case_short_segments()
    for word, (slots, _) in case.buckets.items():
        case.words[word] = sum(entry << (32 * m) for m, entry in enumerate(slots))
    outcomes = rm.run_model(case.beats, rm.Memory(case.words, case.errors))
    # two 75-base segments a read, 16 candidates near each
    assert [len(o.segment.bases) for o in outcomes] == [75] * 128
    assert all(o.segment.config.index_log2 == 20 for o in outcomes)
    for outcome in outcomes:
        starts = [c.cs for c in outcome.candidates if c is not None and c.window is not None]
        assert len(starts) == 16
        assert max(starts) - min(starts) <= 2 * 8 + 3
        assert outcome.kind == rm.KIND_ALIGNED


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failed += 1
            print("FAIL %s %s: %s" % (name, type(error).__name__, error))
            continue
        passed += 1
        print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

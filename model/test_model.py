#!/usr/bin/env python3
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdcch_model as model

RNTIS = [0x003D, 0xFFFE, 0x1234, 0x1234, 0x8001, 0x0002, 0x7FFF, 0xFFFF]


def text_bits(text):
    return [int(b) for ch in text.encode() for b in format(ch, "08b")]


def test_crc():
    assert model.crc16([]) == 0
    assert model.crc16([1]) == 0x1021
    assert model.crc16(text_bits("123456789")) == 0x31C3
    payload = [1, 0, 1, 1, 0, 0, 1, 0]
    c = model.attach_crc(payload, 0xABCD)
    assert len(c) == 24
    assert model.bits_to_int(c[8:]) == model.crc16(payload) ^ 0xABCD
    assert model.check_crc(c, 8, [0] * 8, 0xFF) is None
    assert model.check_crc(c, 8, [0, 0, 0xABCD, 0xABCD] + [0] * 4, 0xFF) == 2
    assert model.check_crc(c, 8, [0, 0, 0xABCD, 0xABCD] + [0] * 4, 0xFB) == 3


def test_encoder():
    for size in (24, 40, 80):
        impulse = [1] + [0] * (size - 1)
        streams = model.encode(impulse)
        for taps, stream in zip(model.TAPS, streams):
            assert stream[:7] == list(taps)
            assert not any(stream[7:])
    assert model.TAPS[0] == (1, 0, 1, 1, 0, 1, 1)
    # tail-biting: a rotated input gives rotated outputs
    rng = random.Random(3)
    c = [rng.randint(0, 1) for _ in range(30)]
    rotated = c[5:] + c[:5]
    for a, b in zip(model.encode(c), model.encode(rotated)):
        assert b == a[5:] + a[:5]


def test_rate_matching():
    # K = 24: one row, dummies in columns 0 to 7, d_k in column k + 8
    assert model.interleaver(24) == (9, 1, 17, 13, 5, 21, 11, 3, 19, 15, 7, 23,
                                     8, 0, 16, 12, 4, 20, 10, 2, 18, 14, 6, 22)
    assert model.interleaver(32) == model.COLUMN_ORDER
    # K = 40: two rows and 24 dummies, column 1 holds d9 only, column 25 d1 and d33
    assert model.interleaver(40)[:6] == (9, 25, 17, 1, 33, 13)
    for size in range(24, 81):
        assert sorted(model.interleaver(size)) == list(range(size))
    streams = [[0] * 24, [1] * 24, [0] * 24]
    bits = model.rate_match(streams, 1)
    assert bits == [0] * 24 + [1] * 24 + [0] * 24
    c = [random.Random(size).randint(0, 1) for size in range(40)]
    streams = model.encode(c)
    e = model.rate_match(streams, 2)
    buffer = model.pruned_buffer(40)
    for j in range(144):
        stream, t = buffer[j % 120]
        assert e[j] == streams[stream][t]


def test_beat_map():
    assert model.cce_start(0) == (0, 0)
    assert model.cce_start(1) == (4, 8)
    assert model.cce_start(5) == (22, 8)
    assert model.carrier_beats(64) == 288
    assert model.carrier_beats(9) == 41
    assert model.carrier_beats(1) == 5
    assert model.last_beat_of(63, 1) == 287
    assert model.last_beat_of(8, 1) == 40
    lanes = [-128, -1, 0, 1, 127] + list(range(11))
    assert model.unpack_beat(model.pack_beat(lanes)) == lanes


def test_combining():
    # K = 24 and E = 216: every pruned entry takes three LLRs, limited in order
    llrs = [0] * 216
    llrs[0], llrs[72], llrs[144] = 127, 127, -127
    llrs[1], llrs[73], llrs[145] = -127, 127, 127
    llrs[2], llrs[74], llrs[146] = -20, -50, 10
    y = model.dematch(llrs, 24)
    buffer = model.pruned_buffer(24)
    values = {}
    for q in range(3):
        stream, t = buffer[q]
        values[q] = y[t][stream]
    assert values == {0: 0, 1: 63, 2: -53}
    words = model.buffer_words(y)
    assert len(words) == 32 and all(w < (1 << 63) for w in words)
    assert all(w >> 21 == 0 for w in words)
    assert model.words_to_soft(words, 24) == y
    y80 = [((t % 127) - 63, -t % 64, (3 * t) % 127 - 63) for t in range(80)]
    words = model.buffer_words(y80)
    assert model.words_to_soft(words, 80) == y80
    assert all(w >> 42 == 0 for w in words[16:])


def test_viterbi_rules():
    assert model.modulo_at_least(10, 4090)
    assert not model.modulo_at_least(4090, 10)
    assert model.modulo_at_least(7, 7)
    # all metrics tie: P0 always, state 0, all-zero output
    assert model.viterbi([(0, 0, 0)] * 30) == [0] * 30


def test_hashing():
    assert model.hash_y(1, 0) == 39827
    assert model.hash_y(1, 1) == 63455
    assert model.locations(16, 4, 2, 63455) == [12, 0]
    assert model.locations(3, 4, 4, 0) == []
    one = {"ncce": 1, "subframe": 0, "rnti": 1, "sizes": (8, 20, 8, 8)}
    assert model.decode_list(one) == [(0, 1, 8, 1)]
    eight = {"ncce": 8, "subframe": 0, "rnti": 1, "sizes": (20, 30, 40, 50)}
    common = [d for d in model.decode_list(eight) if d[3] == 0]
    assert common == [(0, 4, 20, 0), (0, 4, 30, 0), (4, 4, 20, 0), (4, 4, 30, 0),
                      (0, 8, 20, 0), (0, 8, 30, 0)]
    overlap = {"ncce": 16, "subframe": 2, "rnti": 77, "sizes": (40, 64, 64, 20)}
    l8 = [d for d in model.decode_list(overlap) if d[1] == 8]
    assert (0, 8, 64, 0) in l8 and (8, 8, 64, 0) in l8
    assert (0, 8, 20, 1) in l8 and (8, 8, 20, 1) in l8
    assert len(l8) == 6


def round_trip_ok(size, seed, corrupt=False, level=4):
    rng = random.Random(seed)
    payload = [rng.randint(0, 1) for _ in range(size - 16)]
    rnti = RNTIS[seed % 8]
    soft = [40 * (1 - 2 * b) + int(rng.gauss(0, 12)) for b in
            model.transmit_bits(payload, rnti, level)]
    if corrupt:
        soft = [-v for v in soft]
    bits = model.viterbi(model.dematch(soft, size))
    index = model.check_crc(bits, size - 16, RNTIS, 0xFF)
    return bits[:size - 16] == payload and index == RNTIS.index(rnti)


def test_round_trip(corrupt=False):
    for size in range(24, 81):
        assert round_trip_ok(size, size, corrupt), "round trip fails at K = %d" % size
    for size in (24, 40, 80):
        rng = random.Random(size)
        payload = [rng.randint(0, 1) for _ in range(size - 16)]
        soft = [127 * (1 - 2 * b) for b in model.transmit_bits(payload, 0x1234, 8)]
        bits, spread = model.viterbi(model.dematch(soft, size), exact=True)
        assert bits[:size - 16] == payload and spread < model.PM_HALF


def test_corrupted_input_fails():
    assert not round_trip_ok(40, 40, corrupt=True)
    assert not round_trip_ok(80, 80, corrupt=True)


def test_stream_errors():
    entry = {"ncce": 4, "subframe": 1, "rnti": 5, "sizes": (24, 40, 24, 40)}
    table = {3: entry}
    beats = [(0, int(b == 0), 3, 0) for b in range(18)]
    normal = beats[:17] + [(1, 0, 3, 0)]
    decodes = len(model.decode_list(entry))
    carriers = model.split_stream(normal, table)
    assert [(c[0], c[3], c[4]) for c in carriers] == [(3, 288, False)]
    early = beats[:9] + [(1, 0, 3, 0)]
    carriers = model.split_stream(early, table)
    assert [(c[0], c[3], c[4]) for c in carriers] == [(3, 160, True)]
    late = beats + [(0, 0, 3, 0), (1, 0, 3, 0)] + normal
    carriers = model.split_stream(late, table)
    assert [(c[0], c[3], c[4]) for c in carriers] == [(3, 288, True), (3, 288, False)]
    cut = beats[:5] + normal
    carriers = model.split_stream(cut, table)
    assert [(c[0], c[3], c[4]) for c in carriers] == [(3, 80, True), (3, 288, False)]
    unwritten = [(0, 1, 9, 0), (0, 0, 9, 0), (1, 0, 9, 0)] + normal
    carriers = model.split_stream(unwritten, table)
    assert [(c[0], c[4]) for c in carriers] == [(9, True), (3, False)]
    records, summary = model.expected_records(early, table, RNTIS, 0xFF)
    completion = records[-1]
    assert completion >> 126 == 2
    assert (completion >> 117) & 1 == 1
    assert (completion >> 111) & 63 == decodes
    records, summary = model.expected_records(unwritten[:3], table, RNTIS, 0xFF)
    assert records == [model.completion_record(9, True, 0, 0)]


def test_records():
    bits = [1, 0, 1] + [0] * 5 + [1] * 16
    record = model.hit_record(17, 5, 1, 8, 40, 8, bits)
    assert record >> 126 == 1
    assert (record >> 118) & 31 == 17
    assert (record >> 115) & 7 == 5
    assert (record >> 114) & 1 == 1
    assert (record >> 112) & 3 == 3
    assert (record >> 105) & 127 == 40
    assert (record >> 98) & 127 == 8
    assert record & ((1 << 64) - 1) == 0xA0 << 56
    assert (record >> 64) & ((1 << 34) - 1) == 0


TESTS = [test_crc, test_encoder, test_rate_matching, test_beat_map, test_combining,
         test_viterbi_rules, test_hashing, test_round_trip, test_corrupted_input_fails,
         test_stream_errors, test_records]


def main():
    # --corrupt feeds negated soft bits to the round trip, which must then fail
    if "--corrupt" in sys.argv[1:]:
        test_round_trip(corrupt=True)
        print("corrupted input passed the round trip")
        return 0
    for test in TESTS:
        test()
        print("pass", test.__name__)
    return 0


if __name__ == "__main__":
    sys.exit(main())

from functools import lru_cache

GENERATORS = (0o133, 0o171, 0o165)
COLUMN_ORDER = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)
CRC_POLY = 0x1021
LLRS_PER_CCE = 72
LANES = 16
SOFT_MAX = 63
PM_MOD = 4096
PM_HALF = 2048
SURVIVORS = 128

COMMON_LEVELS = ((4, 4), (8, 2))                   # (L, locations)
UE_LEVELS = ((1, 6), (2, 6), (4, 2), (8, 2))
LEVEL_CODE = {1: 0, 2: 1, 4: 2, 8: 3}

REC_HIT = 0b01
REC_COMPLETE = 0b10


# CRC AND RNTI MASK

def crc16(bits):
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLY
    return register


def int_to_bits(value, width):
    return [(value >> (width - 1 - j)) & 1 for j in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def attach_crc(payload, rnti):
    """Codeword input c of K = A + 16 bits: payload, then parity xor RNTI."""
    parity = crc16(payload) ^ rnti
    return list(payload) + int_to_bits(parity, 16)


# TAIL-BITING ENCODER

def generator_taps(generator):
    return [(generator >> (6 - j)) & 1 for j in range(7)]


TAPS = tuple(tuple(generator_taps(g)) for g in GENERATORS)


def encode(c):
    """Three streams d[i][k] of the tail-biting code."""
    size = len(c)
    streams = []
    for taps in TAPS:
        stream = []
        for k in range(size):
            bit = 0
            for j in range(7):
                if taps[j]:
                    bit ^= c[(k - j) % size]
            stream.append(bit)
        streams.append(stream)
    return streams


# RATE MATCHING

@lru_cache(maxsize=None)
def interleaver(size):
    """Time order of one sub-block interleaved stream (dummies removed)."""
    rows = (size + 31) // 32
    dummies = 32 * rows - size
    order = []
    for column in COLUMN_ORDER:
        for row in range(rows):
            element = 32 * row + column
            if element >= dummies:
                order.append(element - dummies)
    return tuple(order)


@lru_cache(maxsize=None)
def pruned_buffer(size):
    """Pruned circular buffer: entry q is (stream, time)."""
    order = interleaver(size)
    return tuple((stream, t) for stream in range(3) for t in order)


def rate_match(streams, level):
    size = len(streams[0])
    buffer = pruned_buffer(size)
    count = len(buffer)
    return [streams[s][t] for s, t in (buffer[j % count] for j in range(72 * level))]


def transmit_bits(payload, rnti, level):
    """E = 72L transmitted bits of one DCI."""
    return rate_match(encode(attach_crc(payload, rnti)), level)


# BEAT MAP

def cce_start(cce):
    """(beat, lane) of the first LLR of a CCE."""
    llr = LLRS_PER_CCE * cce
    return llr // LANES, llr % LANES


def carrier_beats(ncce):
    return (9 * ncce + 1) // 2


def last_beat_of(cce, level):
    return (LLRS_PER_CCE * (cce + level) - 1) // LANES


def pack_beat(lanes):
    data = 0
    for i, llr in enumerate(lanes):
        data |= (llr & 0xFF) << (8 * i)
    return data


def unpack_beat(data):
    lanes = []
    for i in range(LANES):
        value = (data >> (8 * i)) & 0xFF
        lanes.append(value - 256 if value & 0x80 else value)
    return lanes


# COMBINING AND BUFFER WORDS

def saturate(value, limit=SOFT_MAX):
    return max(-limit, min(limit, value))


def dematch(llrs, size):
    """Combined soft values y[t] = (y0, y1, y2) from the E LLRs of a candidate."""
    buffer = pruned_buffer(size)
    count = len(buffer)
    combined = [0] * count
    for j, llr in enumerate(llrs):
        q = j % count
        combined[q] = saturate(combined[q] + saturate(llr))
    y = [[0, 0, 0] for _ in range(size)]
    for q, (stream, t) in enumerate(buffer):
        y[t][stream] = combined[q]
    return [tuple(v) for v in y]


def buffer_words(y):
    """The 32 candidate buffer words (63 bits used) of one half."""
    size = len(y)
    words = []
    for w in range(32):
        word = 0
        for slot in range(3):
            t = w + 32 * slot
            if t >= size:
                continue
            value = 0
            for stream in range(3):
                value |= (y[t][stream] & 0x7F) << (7 * stream)
            word |= value << (21 * slot)
        words.append(word)
    return words


def words_to_soft(words, size):
    y = []
    for t in range(size):
        value = (words[t % 32] >> (21 * (t // 32))) & 0x1FFFFF
        triple = []
        for stream in range(3):
            v = (value >> (7 * stream)) & 0x7F
            triple.append(v - 128 if v & 0x40 else v)
        y.append(tuple(triple))
    return y


# TRELLIS

def _code_bits(state, bit):
    """Output pattern (b0 | b1 << 1 | b2 << 2) for input bit from state."""
    history = [bit] + [(state >> (6 - j)) & 1 for j in range(1, 7)]
    pattern = 0
    for i, taps in enumerate(TAPS):
        out = 0
        for j in range(7):
            out ^= taps[j] & history[j]
        pattern |= out << i
    return pattern


PRED0 = tuple(((s & 31) << 1) for s in range(64))
PRED1 = tuple(((s & 31) << 1) | 1 for s in range(64))
OUT0 = tuple(_code_bits(PRED0[s], s >> 5) for s in range(64))
OUT1 = tuple(_code_bits(PRED1[s], s >> 5) for s in range(64))


def branch_table(y):
    table = []
    for y0, y1, y2 in y:
        row = []
        for pattern in range(8):
            row.append((-y0 if pattern & 1 else y0)
                       + (-y1 if pattern & 2 else y1)
                       + (-y2 if pattern & 4 else y2))
        table.append(row)
    return table


def modulo_at_least(a, b):
    return ((a - b) % PM_MOD) < PM_HALF


def viterbi(y, exact=False, start=None):
    """Decoded bits c_hat[0..K-1].

    With exact=True the path metrics are also run without the modulo and the
    call returns (bits, largest spread), failing if the two runs differ.
    start, when given, maps step 0's 64 metrics to the ones the run goes on
    from, so that a case can show how much a decode depends on them.
    """
    size = len(y)
    table = branch_table(y)
    steps = size + SURVIVORS
    metrics = [0] * 64
    wide = [0] * 64
    spread = 0
    decisions = []
    states = range(64)
    for step in range(steps):
        bm = table[step % size]
        new = [0] * 64
        word = 0
        for s in states:
            a = (metrics[PRED0[s]] + bm[OUT0[s]]) & 0xFFF
            b = (metrics[PRED1[s]] + bm[OUT1[s]]) & 0xFFF
            if ((a - b) & 0xFFF) < PM_HALF:
                new[s] = a
            else:
                new[s] = b
                word |= 1 << s
        if step == 0 and start is not None:
            new = start(bm, new)
        metrics = new
        if exact:
            new_wide = [0] * 64
            for s in states:
                a = wide[PRED0[s]] + bm[OUT0[s]]
                b = wide[PRED1[s]] + bm[OUT1[s]]
                taken_one = b > a
                assert taken_one == bool((word >> s) & 1), "modulo compare differs"
                new_wide[s] = b if taken_one else a
            wide = new_wide
            spread = max(spread, max(wide) - min(wide))
        if step >= size:
            decisions.append(word)

    best = 0
    for s in range(1, 64):
        if ((metrics[s] - metrics[best]) & 0xFFF) < PM_HALF and metrics[s] != metrics[best]:
            best = s
    if exact:
        top = max(wide)
        assert wide.index(top) == best, "traceback start differs"

    bits = [0] * size
    state = best
    for address in range(SURVIVORS - 1, -1, -1):
        if address < size:
            bits[address] = state >> 5
        state = ((state & 31) << 1) | ((decisions[address] >> state) & 1)
    if exact:
        return bits, spread
    return bits


# CRC CHECK

def check_crc(bits, payload_size, rntis, enables):
    """Index of the lowest enabled matching RNTI, or None."""
    value = crc16(bits[:payload_size]) ^ bits_to_int(bits[payload_size:])
    for index in range(8):
        if (enables >> index) & 1 and rntis[index] == value:
            return index
    return None


# SEARCH SPACES

def hash_y(rnti, subframe):
    y = rnti
    for _ in range(subframe + 1):
        y = (39827 * y) % 65537
    return y


def locations(ncce, level, count, y):
    q = ncce // level
    if q == 0:
        return []
    return [level * ((y + m) % q) for m in range(count)]


def decode_list(entry):
    """Distinct monitored decodes (cce, L, A, space) of a carrier entry."""
    ncce = entry["ncce"]
    sizes = entry["sizes"]
    y = hash_y(entry["rnti"], entry["subframe"])
    found = {}
    order = []
    for space, levels, base, pair in ((0, COMMON_LEVELS, 0, sizes[0:2]),
                                      (1, UE_LEVELS, y, sizes[2:4])):
        for level, count in levels:
            for cce in locations(ncce, level, count, base):
                for size in pair:
                    key = (cce, level, size)
                    if key in found:
                        continue
                    found[key] = space
                    order.append(key)
    return [(cce, level, size, found[(cce, level, size)]) for cce, level, size in order]


def candidate_llrs(llrs, cce, level):
    start = LLRS_PER_CCE * cce
    return llrs[start:start + LLRS_PER_CCE * level]


def decode(llrs, cce, level, payload_size):
    size = payload_size + 16
    return viterbi(dematch(candidate_llrs(llrs, cce, level), size))


# RECORDS

def hit_record(carrier, rnti_index, space, level, cce, payload_size, bits):
    payload = bits_to_int(bits[:payload_size]) << (64 - payload_size)
    return ((REC_HIT << 126) | (carrier << 118) | (rnti_index << 115)
            | (space << 114) | (LEVEL_CODE[level] << 112) | (cce << 105)
            | (payload_size << 98) | payload)


def completion_record(carrier, error, decodes, hits):
    return ((REC_COMPLETE << 126) | (carrier << 118) | (int(error) << 117)
            | (decodes << 111) | (hits << 105))


def carrier_records(carrier, entry, llrs, received_llrs, error, rntis, enables,
                    decoder=decode):
    """DCI records and the completion record of one carrier.

    llrs holds the carrier's LLRs in CCE order, received_llrs how many of them
    arrived before the carrier ended. A decode whose last LLR did not arrive is
    cancelled. entry None is an unwritten entry.
    """
    if entry is None:
        return [completion_record(carrier, True, 0, 0)], []
    decodes = decode_list(entry)
    records = []
    hits = []
    for cce, level, size, space in decodes:
        if LLRS_PER_CCE * (cce + level) > received_llrs:
            continue
        bits = decoder(llrs, cce, level, size)
        index = check_crc(bits, size, rntis, enables)
        if index is None:
            continue
        records.append(hit_record(carrier, index, space, level, cce, size, bits))
        hits.append((cce, level, size, space, index, tuple(bits[:size])))
    records.append(completion_record(carrier, error, len(decodes), len(records)))
    return records, hits


# STREAM FRAMING

def split_stream(beats, table):
    """Carriers seen by the input framing.

    beats are (tlast, start, carrier, data) tuples and table maps a carrier
    index to its entry. Returns (carrier, entry, llrs, received, error) tuples
    in first-beat order.
    """
    carriers = []
    state = "discard"
    current = None

    def close(error):
        carrier, entry, collected = current
        llrs = []
        for data in collected:
            llrs.extend(unpack_beat(data))
        carriers.append((carrier, entry, llrs, len(llrs), error))

    for tlast, start, carrier, data in beats:
        if state == "carrier" and start:
            close(True)
            state = "discard"
        if state == "skip":
            assert not start, "start-of-carrier beat while discarding to tlast"
            if tlast:
                state = "discard"
            continue
        if state == "discard":
            if not start:
                continue
            entry = table.get(carrier)
            current = (carrier, entry, [])
            if entry is None:
                carriers.append((carrier, None, [], 0, True))
                state = "discard" if tlast else "skip"
                continue
            state = "carrier"
        current[2].append(data)
        expected = carrier_beats(current[1]["ncce"])
        received = len(current[2])
        if received < expected:
            if tlast:
                close(True)
                state = "discard"
        elif tlast:
            close(False)
            state = "discard"
        else:
            close(True)
            state = "skip"
    assert state == "discard", "stream ends inside a carrier"
    return carriers


def expected_records(beats, table, rntis, enables, decoder=decode):
    """Expected DCI port records, carrier by carrier, and the hits found."""
    records = []
    summary = []
    for carrier, entry, llrs, received, error in split_stream(beats, table):
        carrier_out, hits = carrier_records(carrier, entry, llrs, received, error,
                                            rntis, enables, decoder)
        records.extend(carrier_out)
        decodes = 0 if entry is None else len(decode_list(entry))
        summary.append({"carrier": carrier, "error": error, "decodes": decodes,
                        "hits": hits})
    return records, summary

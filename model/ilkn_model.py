import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

import numpy as np

LANES = 4
MASK64 = (1 << 64) - 1

# 67-bit word
DATA_FRAMING = 0b01
CONTROL_FRAMING = 0b10

# bursts and queue entries
ENTRY_BYTES = 96
BURST_MAX_WORDS = 24
BURST_SHORT_WORDS = 4
EOP_ERROR = 0b0001

# metaframe
METAFRAME_WORDS = 2048
METAFRAME_PAYLOAD_WORDS = METAFRAME_WORDS - 4
SYNC_PAYLOAD = 0x78F6_78F6_78F6_78F6
SKIP_PAYLOAD = 0x1E1E_1E1E_1E1E_1E1E
STATE_HEADER = 0b001010
DIAGNOSTIC_HEADER = 0b011001
SCRAMBLER_MASK = (1 << 58) - 1

# transcoder and markers
BLOCK_BITS = 257
BLOCK_MASK = (1 << BLOCK_BITS) - 1
MARKER_BASE = 0xC168_21F4_3E97_DE0B

# codewords and pma
SYMBOL_BITS = 10
FIELD_ORDER = 1023
PRIMITIVE_POLY = 0x409
RS_N = 544
RS_K = 514
RS_PARITY = RS_N - RS_K
RS_T = RS_PARITY // 2
BLOCKS_PER_CODEWORD = 20
CODEWORD_BITS = RS_N * SYMBOL_BITS
PMA_BITS = 50
CODEWORDS_PER_PERIOD = 5
DEFAULT_MARKER_PERIOD = 4096
LANE_RATE_GBPS = 53.125

HEADER_KINDS = {
    SYNC_PAYLOAD >> 58: "sync",
    STATE_HEADER: "state",
    SKIP_PAYLOAD >> 58: "skip",
    DIAGNOSTIC_HEADER: "diagnostic",
}

# low bit and plaintext of the four bits dropped from a block's first control word
# the scrambler state word has no entry because it always follows the sync word
DROPPED_FIELD = {"control": 24, "diagnostic": 34, "sync": 0, "skip": 0}
DROPPED_PLAINTEXT = {
    "control": 0x0,
    "diagnostic": 0x0,
    "sync": SYNC_PAYLOAD & 0xF,
    "skip": SKIP_PAYLOAD & 0xF,
}
UNSCRAMBLED_KINDS = ("sync", "state")


class Coverage(NamedTuple):
    stage: str
    covers: str
    excludes: str


COVERAGE = (
    Coverage(
        "CRC24",
        "payload bits 63:0 of the data words since the previous burst or idle control word, "
        "then bits 63:24 of the control word that carries the CRC",
        "framing bits, bit 66, metaframe words, markers",
    ),
    Coverage(
        "CRC32",
        "plaintext payload bits 63:0 of all 2048 words of a metaframe, with the scrambler state "
        "word's bits 57:0 and the diagnostic word's bits 31:0 taken as zero",
        "framing bits, bit 66, markers",
    ),
    Coverage(
        "scrambler",
        "payload bits 63:0 of every word except the sync and scrambler state words",
        "framing bits, bit 66, sync word, scrambler state word, markers",
    ),
    Coverage(
        "bit 66",
        "no stage, the bit is always 0 and is not sent",
        "CRC24, CRC32, scrambler, RS parity",
    ),
    Coverage(
        "transcoder",
        "header bit t0, the control mask and the scrambled payloads of four words",
        "framing bits, bit 66, four known-plaintext bits of the first control word of a block",
    ),
    Coverage(
        "marker",
        "one 257-bit block at the start of every marker-period-th codeword, not scrambled",
        "scrambler, CRC24, CRC32",
    ),
    Coverage(
        "RS parity",
        "all 514 message symbols of a codeword, markers included",
        "nothing",
    ),
)


def word_payload(word):
    return word & MASK64


def word_framing(word):
    return (word >> 64) & 0b11


def make_word(framing, payload):
    return (framing << 64) | (payload & MASK64)


def control_kind(payload):
    if payload >> 63:
        return "control"
    return HEADER_KINDS.get(payload >> 58)


def first_label(kind, payload):
    if kind == "control":
        return "burst" if (payload >> 62) & 1 else "idle"
    return kind


def word_kind(word):
    if word_framing(word) == DATA_FRAMING:
        return "data"
    return control_kind(word_payload(word))


# crc engine

@dataclass(frozen=True)
class CrcSpec:
    width: int
    poly: int
    init: int
    reflect_in: bool
    reflect_out: bool
    xor_out: int

    @property
    def mask(self):
        return (1 << self.width) - 1


CRC24 = CrcSpec(24, 0x328B63, 0xFFFFFF, False, False, 0xFFFFFF)
CRC32C = CrcSpec(32, 0x1EDC6F41, 0xFFFFFFFF, False, False, 0xFFFFFFFF)
CRC32C_REFLECTED = CrcSpec(32, 0x1EDC6F41, 0xFFFFFFFF, True, True, 0xFFFFFFFF)


def reflect(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc_shift_bits(spec, register, bits):
    top = 1 << (spec.width - 1)
    for bit in bits:
        feedback = bool(register & top) ^ bool(bit)
        register = (register << 1) & spec.mask
        if feedback:
            register ^= spec.poly
    return register


def crc_bytes(spec, data):
    register = spec.init
    for byte in data:
        order = range(8) if spec.reflect_in else range(7, -1, -1)
        register = crc_shift_bits(spec, register, [(byte >> i) & 1 for i in order])
    if spec.reflect_out:
        register = reflect(register, spec.width)
    return register ^ spec.xor_out


class WordCrc:
    def __init__(self, spec):
        if spec.reflect_in or spec.reflect_out:
            raise ValueError("word engine feeds bits most significant first")
        self.spec = spec
        shift = spec.width - 8
        self.table = [crc_shift_bits(spec, value << shift, [0] * 8) for value in range(256)]
        self.register = spec.init

    def restart(self):
        self.register = self.spec.init

    def feed(self, value, bits=64):
        shift = self.spec.width - 8
        mask = self.spec.mask
        register = self.register
        for position in range(bits - 8, -8, -8):
            byte = (value >> position) & 0xFF
            register = ((register << 8) & mask) ^ self.table[((register >> shift) ^ byte) & 0xFF]
        self.register = register

    def value(self):
        return self.register ^ self.spec.xor_out


# scrambler x^58 + x^39 + 1

def scrambler_reset_state(lane_id):
    return SCRAMBLER_MASK ^ (lane_id << 56)


def keystream(state, bits):
    # at most 39 bits can be taken from one state, since bit j needs S[38 - j]
    stream = 0
    remaining = bits
    while remaining:
        step = min(39, remaining)
        chunk = ((state >> (58 - step)) ^ (state >> (39 - step))) & ((1 << step) - 1)
        state = ((state << step) | chunk) & SCRAMBLER_MASK
        stream = (stream << step) | chunk
        remaining -= step
    return stream, state


# packets, queue entries, bursts

@dataclass
class Packet:
    channel: int
    data: bytes
    error: bool = False


@dataclass
class Entry:
    channel: int
    data: bytes
    sop: bool
    eop: bool
    error: bool


@dataclass
class Burst:
    channel: int
    data: bytes
    sop: bool
    eop: bool
    error: bool

    @property
    def eop_format(self):
        if not self.eop:
            return 0
        if self.error:
            return EOP_ERROR
        return 0b1000 | (len(self.data) % 8)

    def words(self):
        padded = self.data + bytes(-len(self.data) % 8)
        return [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]


def packet_entries(packet):
    if not packet.data:
        raise ValueError("a packet holds at least one byte")
    chunks = [packet.data[i:i + ENTRY_BYTES] for i in range(0, len(packet.data), ENTRY_BYTES)]
    last = len(chunks) - 1
    return [
        Entry(packet.channel, chunk, i == 0, i == last, packet.error and i == last)
        for i, chunk in enumerate(chunks)
    ]


def entry_bursts(entries):
    bursts = []
    pending = []
    for entry in entries:
        pending.append(entry)
        if entry.eop or len(pending) == 2:
            bursts.append(Burst(
                channel=entry.channel,
                data=b"".join(item.data for item in pending),
                sop=pending[0].sop,
                eop=entry.eop,
                error=entry.error,
            ))
            pending = []
    if pending:
        raise ValueError("entries end inside a packet")
    return bursts


def schedule_bursts(packets):
    queues = {}
    for packet in packets:
        queues.setdefault(packet.channel, []).extend(entry_bursts(packet_entries(packet)))
    order = []
    channels = sorted(queues)
    pointer = 0
    while any(queues[channel] for channel in channels):
        ready = [channel for channel in channels if queues[channel]]
        channel = next((c for c in ready if c >= pointer), ready[0])
        order.append(queues[channel].pop(0))
        pointer = channel + 1
    return order


def control_payload(burst_start, sop, eop_format, channel, flow_control):
    return (
        (1 << 63)
        | (int(burst_start) << 62)
        | (int(sop) << 61)
        | (eop_format << 57)
        | (1 << 56)
        | ((flow_control & 0xFFFF) << 40)
        | ((channel & 0xFF) << 32)
    )


class BurstFramer:
    def __init__(self, flow_control=0):
        self.flow_control = flow_control
        self.crc = WordCrc(CRC24)
        self.pending_eop = 0

    def data(self, payload):
        self.crc.feed(payload)
        return make_word(DATA_FRAMING, payload)

    def control(self, burst=None):
        payload = control_payload(
            burst is not None,
            burst.sop if burst else False,
            self.pending_eop,
            burst.channel if burst else 0,
            self.flow_control,
        )
        self.crc.feed(payload)
        payload |= self.crc.value()
        self.crc.restart()
        self.pending_eop = 0
        return make_word(CONTROL_FRAMING, payload)

    def burst_words(self, burst):
        words = [self.control(burst)]
        data = burst.words()
        if len(data) > BURST_MAX_WORDS:
            raise ValueError("burst longer than BurstMax")
        words += [self.data(payload) for payload in data]
        self.pending_eop = burst.eop_format
        words += [self.control() for _ in range(BURST_SHORT_WORDS - len(data))]
        return words


class WordStream:
    def __init__(self, bursts, flow_control=0, leading_idles=0):
        self.framer = BurstFramer(flow_control)
        self.words = [self.framer.control() for _ in range(leading_idles)]
        for burst in bursts:
            self.words += self.framer.burst_words(burst)
        self.words.append(self.framer.control())
        self.data_end = len(self.words)

    def __getitem__(self, index):
        while len(self.words) <= index:
            self.words.append(self.framer.control())
        return self.words[index]


def top_words(packets, flow_control=0, leading_idles=0):
    return WordStream(schedule_bursts(packets), flow_control, leading_idles)


def stripe_index(lane, position):
    return position * LANES + lane


def lane_words(stream, lane):
    position = 0
    while True:
        yield stream[stripe_index(lane, position)]
        position += 1


# decoding of the top word stream

@dataclass
class BurstDecode:
    packets: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    crc24_checked: int = 0
    bursts: int = 0


def decode_top_words(words):
    result = BurstDecode()
    crc = WordCrc(CRC24)
    open_packets = {}
    channel = None
    burst_words = 0
    since_burst = None

    for index, word in enumerate(words):
        framing = word_framing(word)
        payload = word_payload(word)
        if word >> 66:
            result.errors.append(f"word {index}: bit 66 set")
        if since_burst is not None:
            since_burst += 1

        if framing == DATA_FRAMING:
            crc.feed(payload)
            if channel is None:
                result.errors.append(f"word {index}: data word outside a burst")
                continue
            burst_words += 1
            if burst_words > BURST_MAX_WORDS:
                result.errors.append(f"word {index}: burst longer than BurstMax")
            open_packets.setdefault(channel, bytearray()).extend(payload.to_bytes(8, "big"))
            continue

        if framing != CONTROL_FRAMING or not payload >> 63:
            result.errors.append(f"word {index}: not a burst or idle control word")
            continue

        crc.feed(payload & ~0xFFFFFF)
        crc_good = crc.value() == payload & 0xFFFFFF
        crc.restart()
        result.crc24_checked += 1
        if not crc_good:
            result.errors.append(f"word {index}: CRC24 mismatch")

        eop_format = (payload >> 57) & 0xF
        if channel is not None:
            if eop_format == 0:
                if burst_words != BURST_MAX_WORDS:
                    result.errors.append(f"word {index}: burst of {burst_words} words without EOP")
            elif eop_format == EOP_ERROR or eop_format & 0b1000:
                data = open_packets.pop(channel, None)
                if data is None:
                    result.errors.append(f"word {index}: EOP on channel {channel} with no packet")
                else:
                    error = eop_format == EOP_ERROR or not crc_good
                    if not error:
                        valid = eop_format & 0b111 or 8
                        del data[len(data) - 8 + valid:]
                    result.packets.append(Packet(channel, bytes(data), error))
            else:
                result.errors.append(f"word {index}: reserved EOP_Format {eop_format:04b}")
        elif eop_format:
            result.errors.append(f"word {index}: EOP with no burst")
        channel = None

        if (payload >> 62) & 1:
            if since_burst is not None and since_burst < BURST_SHORT_WORDS + 1:
                result.errors.append(f"word {index}: burst control word {since_burst} words after the last")
            since_burst = 0
            channel = (payload >> 32) & 0xFF
            burst_words = 0
            result.bursts += 1
            sop = (payload >> 61) & 1
            if sop:
                if channel in open_packets:
                    result.errors.append(f"word {index}: SOP on channel {channel} inside an open packet")
                open_packets[channel] = bytearray()
            elif channel not in open_packets:
                result.errors.append(f"word {index}: burst on channel {channel} without SOP")
                open_packets[channel] = bytearray()

    return result


# transcoder and markers

def dropped_field(kind):
    if kind not in DROPPED_FIELD:
        raise ValueError(f"a {kind} word cannot be first in a block")
    return DROPPED_FIELD[kind]


def transcode(words, kinds):
    if all(word_framing(word) == DATA_FRAMING for word in words):
        block = 1
        for word in words:
            block = (block << 64) | word_payload(word)
        return block

    mask = [int(word_framing(word) != DATA_FRAMING) for word in words]
    block = 0
    for bit in mask:
        block = (block << 1) | bit
    first = mask.index(1)
    for index, word in enumerate(words):
        payload = word_payload(word)
        if index == first:
            low = dropped_field(kinds[index])
            payload = ((payload >> (low + 4)) << low) | (payload & ((1 << low) - 1))
            block = (block << 60) | payload
        else:
            block = (block << 64) | payload
    return block


def marker_word(lane_id, k):
    return MARKER_BASE ^ (((lane_id & 3) << 2 | (k & 3)) * 0x1111_1111_1111_1111)


def marker_block(lane_id):
    block = 0
    for k in range(4):
        block = (block << 64) | marker_word(lane_id, k)
    return block


# GF(2^10) and RS(544,514)

def _field_tables():
    exp = [0] * (2 * FIELD_ORDER)
    log = [0] * (FIELD_ORDER + 1)
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        exp[power + FIELD_ORDER] = value
        log[value] = power
        value <<= 1
        if value & (1 << SYMBOL_BITS):
            value ^= PRIMITIVE_POLY
    return exp, log


GF_EXP, GF_LOG = _field_tables()
GF_EXP_ARRAY = np.array(GF_EXP, dtype=np.int64)
GF_LOG_ARRAY = np.array(GF_LOG, dtype=np.int64)


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % FIELD_ORDER]


def gf_pow(power):
    return GF_EXP[power % FIELD_ORDER]


def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    poly = [1]
    for j in range(RS_PARITY):
        root = gf_pow(j)
        shifted = [0] + poly
        scaled = [gf_mul(root, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


RS_GENERATOR = _generator()


def _parity_rows():
    rows = []
    remainder = RS_GENERATOR[:RS_PARITY]
    for _ in range(RS_K):
        rows.append(remainder)
        carry = remainder[-1]
        remainder = [0] + remainder[:-1]
        if carry:
            remainder = [r ^ gf_mul(carry, g) for r, g in zip(remainder, RS_GENERATOR[:RS_PARITY])]
    # rows are reversed so that row i belongs to message symbol i in send order
    return np.array(rows[::-1], dtype=np.int64)


PARITY_ROWS = _parity_rows()
PARITY_ROWS_LOG = GF_LOG_ARRAY[PARITY_ROWS]
SYNDROME_EXPONENTS = (np.arange(RS_N)[:, None] * np.arange(RS_PARITY)[None, :]) % FIELD_ORDER


def _gf_dot(symbols, logs, nonzero):
    active = symbols != 0
    if not active.any():
        return np.zeros(logs.shape[1], dtype=np.int64)
    exponents = (GF_LOG_ARRAY[symbols[active]][:, None] + logs[active]) % FIELD_ORDER
    products = np.where(nonzero[active], GF_EXP_ARRAY[exponents], 0)
    return np.bitwise_xor.reduce(products, axis=0)


def rs_parity(message):
    message = np.asarray(message, dtype=np.int64)
    if message.shape != (RS_K,):
        raise ValueError("a message is 514 symbols")
    parity = _gf_dot(message, PARITY_ROWS_LOG, PARITY_ROWS != 0)
    return parity[::-1]


def rs_encode(message):
    message = np.asarray(message, dtype=np.int64)
    return np.concatenate([message, rs_parity(message)])


def rs_syndromes(codeword):
    by_power = np.asarray(codeword, dtype=np.int64)[::-1]
    return _gf_dot(by_power, SYNDROME_EXPONENTS, np.ones_like(SYNDROME_EXPONENTS, dtype=bool))


def rs_decode(codeword):
    # returns the corrected codeword in send order and the symbol count fixed, or -1
    received = np.asarray(codeword, dtype=np.int64)
    syndromes = [int(s) for s in rs_syndromes(received)]
    if not any(syndromes):
        return received.copy(), 0

    # berlekamp-massey
    locator = [1] + [0] * RS_PARITY
    previous = [1] + [0] * RS_PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(RS_PARITY):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous[:len(previous) - shift]]
        if 2 * length <= n:
            saved = locator[:]
            locator = [a ^ b for a, b in zip(locator, update)]
            length = n + 1 - length
            previous = saved
            last_discrepancy = discrepancy
            shift = 1
        else:
            locator = [a ^ b for a, b in zip(locator, update)]
            shift += 1
    locator = locator[:length + 1]
    if length > RS_T:
        return received.copy(), -1

    # chien search over the shortened positions
    powers = np.arange(RS_N)
    terms = np.zeros((RS_N, length + 1), dtype=np.int64)
    for k, coefficient in enumerate(locator):
        if coefficient:
            terms[:, k] = GF_EXP_ARRAY[(GF_LOG[coefficient] - powers * k) % FIELD_ORDER]
    positions = np.nonzero(np.bitwise_xor.reduce(terms, axis=1) == 0)[0]
    if len(positions) != length:
        return received.copy(), -1

    # forney, first root alpha^0
    evaluator = [0] * RS_PARITY
    for i, s in enumerate(syndromes):
        for k, coefficient in enumerate(locator):
            if i + k < RS_PARITY:
                evaluator[i + k] ^= gf_mul(s, coefficient)
    derivative = [locator[k] if k % 2 else 0 for k in range(1, len(locator))]
    corrected = received[::-1].copy()
    for position in positions:
        x = gf_pow(int(position))
        x_inverse = gf_pow(-int(position))
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return received.copy(), -1
        corrected[position] ^= gf_mul(x, gf_div(poly_eval(evaluator, x_inverse), denominator))
    corrected = corrected[::-1]
    if rs_syndromes(corrected).any():
        return received.copy(), -1
    return corrected, length


def rs_encoder_words(message):
    symbols = [0] * 6 + [int(s) for s in message]
    words = []
    for start in range(0, len(symbols), 10):
        word = 0
        for symbol in symbols[start:start + 10]:
            word = (word << SYMBOL_BITS) | symbol
        words.append(word)
    return words


def rs_parity_word(message):
    word = 0
    for symbol in rs_parity(message):
        word = (word << SYMBOL_BITS) | int(symbol)
    return word


# bit and symbol packing

SYMBOL_WEIGHTS = 1 << np.arange(SYMBOL_BITS, dtype=np.int64)
PMA_WEIGHTS = 1 << np.arange(PMA_BITS, dtype=np.uint64)


def int_to_bits(value, bits):
    padding = -bits % 8
    raw = np.frombuffer((value << padding).to_bytes((bits + padding) // 8, "big"), dtype=np.uint8)
    return np.unpackbits(raw)[:bits]


def bits_to_int(bits):
    padding = -len(bits) % 8
    packed = np.packbits(np.concatenate([bits, np.zeros(padding, dtype=np.uint8)]))
    return int.from_bytes(packed.tobytes(), "big") >> padding


def blocks_to_symbols(blocks):
    message = 0
    for block in blocks:
        message = (message << BLOCK_BITS) | block
    bits = int_to_bits(message, BLOCK_BITS * len(blocks))
    return bits.reshape(-1, SYMBOL_BITS).astype(np.int64) @ SYMBOL_WEIGHTS


def symbols_to_blocks(symbols):
    bits = ((np.asarray(symbols)[:, None] >> np.arange(SYMBOL_BITS)) & 1).astype(np.uint8).ravel()
    message = bits_to_int(bits)
    count = len(bits) // BLOCK_BITS
    return [(message >> (BLOCK_BITS * (count - 1 - i))) & BLOCK_MASK for i in range(count)]


def codewords_to_pma(codewords):
    symbols = np.concatenate(codewords) if codewords else np.zeros(0, dtype=np.int64)
    bits = ((symbols[:, None] >> np.arange(SYMBOL_BITS)) & 1).astype(np.uint64).ravel()
    if len(bits) % PMA_BITS:
        raise ValueError("codewords do not fill a whole number of PMA words")
    return [int(word) for word in bits.reshape(-1, PMA_BITS) @ PMA_WEIGHTS]


def pma_to_codewords(pma_words):
    words = np.array([int(word) for word in pma_words], dtype=np.uint64)
    bits = ((words[:, None] >> np.arange(PMA_BITS, dtype=np.uint64)) & 1).astype(np.int64).ravel()
    count = len(bits) // CODEWORD_BITS
    symbols = bits[:count * CODEWORD_BITS].reshape(count, RS_N, SYMBOL_BITS) @ SYMBOL_WEIGHTS
    return list(symbols)


# lane encoder

class LaneEncoder:
    def __init__(self, lane_id, words, marker_period=DEFAULT_MARKER_PERIOD, diagnostic_status=0b11):
        self.lane_id = lane_id
        self.source = iter(words)
        self.marker_period = marker_period
        self.diagnostic_status = diagnostic_status
        self.state = scrambler_reset_state(lane_id)
        self.crc = WordCrc(CRC32C)
        self.position = 0
        self.metaframes = 0
        self.codewords = 0
        self.markers = 0
        self.input_words = []
        self.framed_words = []
        self.scrambled_words = []
        self.first_control = Counter()
        self.dropped_keystream = []

    def next_word(self):
        position = self.position
        if position == 0:
            kind, plain = "sync", SYNC_PAYLOAD
        elif position == 1:
            kind, plain = "state", (STATE_HEADER << 58) | self.state
        elif position == 2:
            kind, plain = "skip", SKIP_PAYLOAD
        elif position == METAFRAME_WORDS - 1:
            kind = "diagnostic"
            plain = (DIAGNOSTIC_HEADER << 58) | ((self.diagnostic_status & 3) << 32)
        else:
            word = next(self.source)
            self.input_words.append(word)
            kind = word_kind(word)
            if kind not in ("data", "control"):
                raise ValueError(f"lane {self.lane_id}: word {word:#x} is not a data or control word")
            plain = word_payload(word)

        if kind == "state":
            self.crc.feed(plain & ~SCRAMBLER_MASK)
        elif kind == "diagnostic":
            self.crc.feed(plain)
            plain |= self.crc.value()
        else:
            self.crc.feed(plain)

        if kind in UNSCRAMBLED_KINDS:
            stream = 0
        else:
            stream, self.state = keystream(self.state, 64)

        framing = DATA_FRAMING if kind == "data" else CONTROL_FRAMING
        self.framed_words.append(make_word(framing, plain))
        self.scrambled_words.append(make_word(framing, plain ^ stream))
        self.position = (position + 1) % METAFRAME_WORDS
        if self.position == 0:
            self.metaframes += 1
            self.crc.restart()
        return kind, plain, stream

    def next_block(self):
        kinds, scrambled = [], []
        first_found = False
        for _ in range(4):
            kind, plain, stream = self.next_word()
            framing = DATA_FRAMING if kind == "data" else CONTROL_FRAMING
            kinds.append(kind)
            scrambled.append(make_word(framing, plain ^ stream))
            if kind != "data" and not first_found:
                first_found = True
                low = dropped_field(kind)
                if (plain >> low) & 0xF != DROPPED_PLAINTEXT[kind]:
                    raise ValueError(f"lane {self.lane_id}: dropped bits of a {kind} word are not known plaintext")
                self.first_control[first_label(kind, plain)] += 1
                self.dropped_keystream.append((kind, (stream >> low) & 0xF))
        return transcode(scrambled, kinds)

    def next_codeword(self):
        blocks = []
        if self.codewords % self.marker_period == 0:
            blocks.append(marker_block(self.lane_id))
            self.markers += 1
        while len(blocks) < BLOCKS_PER_CODEWORD:
            blocks.append(self.next_block())
        self.codewords += 1
        return rs_encode(blocks_to_symbols(blocks))


# lane decoder

@dataclass
class LaneDecode:
    lane_id: int
    words: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    codewords: int = 0
    corrected_symbols: int = 0
    uncorrectable: int = 0
    markers: int = 0
    metaframes: int = 0
    checked_words: int = 0
    diagnostic_status: list = field(default_factory=list)
    first_control: Counter = field(default_factory=Counter)


class LaneDecoder:
    def __init__(self, lane_id, marker_period=DEFAULT_MARKER_PERIOD):
        self.result = LaneDecode(lane_id)
        self.marker_period = marker_period
        self.state = None
        self.position = 0
        self.crc = WordCrc(CRC32C)
        self.pending_words = []

    def error(self, text):
        self.result.errors.append(f"lane {self.result.lane_id}: {text}")

    def expected_kind(self):
        return {0: "sync", 1: "state", 2: "skip", METAFRAME_WORDS - 1: "diagnostic"}.get(self.position)

    def stream(self, kind):
        if kind in UNSCRAMBLED_KINDS:
            return 0
        if self.state is None:
            self.error("scrambled word before the first scrambler state word")
            return 0
        stream, self.state = keystream(self.state, 64)
        return stream

    def word(self, kind, plain):
        expected = self.expected_kind()
        if expected and kind != expected:
            self.error(f"metaframe word {self.position} is {kind}, expected {expected}")
        if not expected and kind not in ("data", "control"):
            self.error(f"metaframe word {self.position} is {kind} in the payload")

        if expected == "state":
            loaded = plain & SCRAMBLER_MASK
            if self.state is not None and loaded != self.state:
                self.error("scrambler state word disagrees with the running state")
            self.state = loaded
            self.crc.feed(plain & ~SCRAMBLER_MASK)
        elif expected == "diagnostic":
            self.crc.feed(plain & ~0xFFFF_FFFF)
            if self.crc.value() != plain & 0xFFFF_FFFF:
                self.error(f"metaframe {self.result.metaframes}: CRC32 mismatch")
            else:
                self.result.checked_words += len(self.pending_words)
            self.result.diagnostic_status.append((plain >> 32) & 3)
        else:
            self.crc.feed(plain)
            if not expected:
                framing = DATA_FRAMING if kind == "data" else CONTROL_FRAMING
                word = make_word(framing, plain)
                self.result.words.append(word)
                self.pending_words.append(word)
        if expected == "sync" and plain != SYNC_PAYLOAD:
            self.error("sync word pattern")
        if expected == "skip" and plain != SKIP_PAYLOAD:
            self.error("skip word pattern")

        self.position = (self.position + 1) % METAFRAME_WORDS
        if self.position == 0:
            self.result.metaframes += 1
            self.crc.restart()
            self.pending_words = []

    def block(self, block):
        if block >> 256:
            for k in range(4):
                scrambled = (block >> (64 * (3 - k))) & MASK64
                self.word("data", scrambled ^ self.stream("data"))
            return

        mask = (block >> 252) & 0xF
        if mask == 0:
            self.error("control block without a control word")
            return
        flags = [(mask >> (3 - k)) & 1 for k in range(4)]
        first = flags.index(1)
        remaining = block & ((1 << 252) - 1)
        offset = 252
        for k in range(4):
            if k != first:
                offset -= 64
                scrambled = (remaining >> offset) & MASK64
                kind = self.kind_of(scrambled) if flags[k] else "data"
                self.word(kind, scrambled ^ self.stream(kind))
                continue

            offset -= 60
            reduced = (remaining >> offset) & ((1 << 60) - 1)
            header = reduced >> 54
            expected = self.expected_kind()
            if expected in UNSCRAMBLED_KINDS:
                stream, state_after = 0, self.state
            else:
                if self.state is None:
                    self.error("scrambled word before the first scrambler state word")
                    self.state = 0
                stream, state_after = keystream(self.state, 64)
            kind = control_kind((header ^ (stream >> 58)) << 58)
            if kind not in DROPPED_FIELD:
                self.error(f"first control word of type {kind} cannot be restored")
                kind = expected if expected in DROPPED_FIELD else "control"
            low = DROPPED_FIELD[kind]
            restored = DROPPED_PLAINTEXT[kind] ^ ((stream >> low) & 0xF)
            scrambled = ((reduced >> low) << (low + 4)) | (restored << low) | (reduced & ((1 << low) - 1))
            self.state = state_after
            self.result.first_control[first_label(kind, scrambled ^ stream)] += 1
            self.word(kind, scrambled ^ stream)

    def kind_of(self, scrambled):
        expected = self.expected_kind()
        if expected in UNSCRAMBLED_KINDS:
            header = scrambled
        else:
            stream, _ = keystream(self.state if self.state is not None else 0, 6)
            header = scrambled ^ (stream << 58)
        return control_kind(header) or "unknown"

    def codeword(self, symbols):
        index = self.result.codewords
        corrected, count = rs_decode(symbols)
        if count < 0:
            self.result.uncorrectable += 1
            self.error(f"codeword {index}: uncorrectable")
        else:
            self.result.corrected_symbols += count
        blocks = symbols_to_blocks(corrected[:RS_K])
        if index % self.marker_period == 0:
            self.result.markers += 1
            if blocks[0] != marker_block(self.result.lane_id):
                self.error(f"codeword {index}: marker pattern")
            blocks = blocks[1:]
        for block in blocks:
            self.block(block)
        self.result.codewords += 1


def decode_lane(pma_words, lane_id, marker_period=DEFAULT_MARKER_PERIOD):
    decoder = LaneDecoder(lane_id, marker_period)
    for symbols in pma_to_codewords(pma_words):
        decoder.codeword(symbols)
    return decoder.result


# whole link

@dataclass
class LinkStreams:
    top: WordStream
    lanes: list
    codewords: list
    pma: list


@dataclass
class LinkDecode:
    lanes: list
    words: list
    bursts: BurstDecode

    @property
    def packets(self):
        return self.bursts.packets

    @property
    def errors(self):
        errors = [e for lane in self.lanes for e in lane.errors]
        return errors + self.bursts.errors


def encode_link(packets, marker_period=DEFAULT_MARKER_PERIOD, diagnostic_status=0b11, flow_control=0,
                minimum_codewords=0, leading_idles=0):
    top = top_words(packets, flow_control, leading_idles)
    lanes = [LaneEncoder(lane, lane_words(top, lane), marker_period, diagnostic_status) for lane in range(LANES)]
    words_per_lane = -(-top.data_end // LANES)
    metaframes = max(1, -(-words_per_lane // METAFRAME_PAYLOAD_WORDS))
    streams = [[] for _ in range(LANES)]
    while (
        lanes[0].metaframes < metaframes
        or len(streams[0]) < minimum_codewords
        or len(streams[0]) % CODEWORDS_PER_PERIOD
    ):
        for lane, encoder in enumerate(lanes):
            streams[lane].append(encoder.next_codeword())
    return LinkStreams(top, lanes, streams, [codewords_to_pma(stream) for stream in streams])


def merge_lanes(lane_words):
    count = min(len(words) for words in lane_words)
    return [lane_words[j % LANES][j // LANES] for j in range(count * LANES)]


def decode_link(pma_streams, marker_period=DEFAULT_MARKER_PERIOD):
    lanes = [decode_lane(stream, lane, marker_period) for lane, stream in enumerate(pma_streams)]
    if len({len(lane.words) for lane in lanes}) > 1:
        lanes[0].errors.append("lanes delivered different word counts")
    words = merge_lanes([lane.words for lane in lanes])
    return LinkDecode(lanes, words, decode_top_words(words))


# payload ceiling

def word_rate_gbps():
    return LANES * LANE_RATE_GBPS * RS_K / RS_N * 256 / BLOCK_BITS


def packet_wire_words(length):
    data = -(-length // 8)
    bursts = -(-data // BURST_MAX_WORDS)
    tail = data - BURST_MAX_WORDS * (bursts - 1)
    return data + bursts + max(0, BURST_SHORT_WORDS - tail)


def payload_ceiling_gbps(lengths, marker_period=DEFAULT_MARKER_PERIOD, weights=None):
    lengths = list(lengths)
    weights = [1] * len(lengths) if weights is None else list(weights)
    payload_bits = sum(8 * length * weight for length, weight in zip(lengths, weights))
    wire_bits = sum(64 * packet_wire_words(length) * weight for length, weight in zip(lengths, weights))
    framing = METAFRAME_PAYLOAD_WORDS / METAFRAME_WORDS
    markers = 1 - 1 / (BLOCKS_PER_CODEWORD * marker_period)
    return word_rate_gbps() * framing * markers * payload_bits / wire_bits


# debug dump

def read_packet_list(path, rng):
    packets = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        channel, length = int(fields[0]), int(fields[1])
        error = len(fields) > 2 and fields[2] == "err"
        packets.append(Packet(channel, rng.randbytes(length), error))
    return packets


def random_packets(rng, count, channels=32, shortest=1, longest=1536, error_rate=0.0):
    return [
        Packet(rng.randrange(channels), rng.randbytes(rng.randint(shortest, longest)), rng.random() < error_rate)
        for _ in range(count)
    ]


def write_streams(streams, packets, output):
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "packets.txt", "w") as handle:
        for packet in packets:
            flag = " err" if packet.error else ""
            handle.write(f"{packet.channel} {len(packet.data)}{flag} {packet.data.hex()}\n")
    for lane, encoder in enumerate(streams.lanes):
        (output / f"lane{lane}_input.hex").write_text("".join(f"{w:017x}\n" for w in encoder.input_words))
        (output / f"lane{lane}_framed.hex").write_text("".join(f"{w:017x}\n" for w in encoder.framed_words))
        (output / f"lane{lane}_scrambled.hex").write_text("".join(f"{w:017x}\n" for w in encoder.scrambled_words))
        (output / f"lane{lane}_pma.hex").write_text("".join(f"{w:013x}\n" for w in streams.pma[lane]))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ilkn_model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", help="packet list: channel length [err] per line")
    parser.add_argument("--random", type=int, default=0, help="random packets added after the list")
    parser.add_argument("--marker-period", type=int, default=DEFAULT_MARKER_PERIOD)
    parser.add_argument("--diagnostic-status", type=int, default=0b11)
    parser.add_argument("--minimum-codewords", type=int, default=0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    packets = read_packet_list(args.packets, rng) if args.packets else []
    packets += random_packets(rng, args.random)
    streams = encode_link(
        packets,
        marker_period=args.marker_period,
        diagnostic_status=args.diagnostic_status,
        minimum_codewords=args.minimum_codewords,
    )
    write_streams(streams, packets, args.output)

    decoded = decode_link(streams.pma, args.marker_period)
    if decoded.errors or len(decoded.packets) != len(packets):
        print("\n".join(decoded.errors) or "packet count differs", file=sys.stderr)
        return 1
    print(f"{len(packets)} packets, {len(streams.codewords[0])} codewords a lane, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

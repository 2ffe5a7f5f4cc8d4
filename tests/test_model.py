import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ilkn_model as model  # noqa: E402


def polynomial(exponents):
    return sum(1 << e for e in exponents)


def reflect_bytes(data):
    return bytes(model.reflect(byte, 8) for byte in data)


def by_channel(packets):
    channels = {}
    for packet in packets:
        channels.setdefault(packet.channel, []).append(packet)
    return channels


def assert_same_packets(sent, received):
    sent = by_channel(sent)
    received = by_channel(received)
    assert sorted(sent) == sorted(received)
    for channel, packets in sent.items():
        assert len(packets) == len(received[channel])
        for original, decoded in zip(packets, received[channel]):
            assert decoded.error == original.error
            if original.error:
                assert decoded.data[:len(original.data)] == original.data
            else:
                assert decoded.data == original.data


def decode_codewords(codewords, lane, marker_period=model.DEFAULT_MARKER_PERIOD):
    decoder = model.LaneDecoder(lane, marker_period)
    for codeword in codewords:
        decoder.codeword(codeword)
    return decoder.result


def flip_message_bit(codeword, bit):
    message = codeword[:model.RS_K].copy()
    message[bit // model.SYMBOL_BITS] ^= 1 << (bit % model.SYMBOL_BITS)
    return model.rs_encode(message)


def workload_packets(seed, count, shortest=1024, longest=1536, error_rate=0.05):
    rng = random.Random(seed)
    return [
        model.Packet(rng.randrange(32), rng.randbytes(rng.randint(shortest, longest)), rng.random() < error_rate)
        for _ in range(count)
    ]


@pytest.fixture(scope="module")
def busy_link():
    packets = workload_packets(seed=2, count=100)
    streams = model.encode_link(packets)
    return packets, streams, model.decode_link(streams.pma)


# published values

# RFC 3720 "Internet Small Computer Systems Interface (iSCSI)", appendix B.4 CRC Examples
# the RFC lists the digest bytes as sent, least significant byte first
ISCSI_EXAMPLES = [
    (bytes(32), bytes.fromhex("aa36918a")),
    (bytes([0xFF] * 32), bytes.fromhex("43aba862")),
    (bytes(range(32)), bytes.fromhex("4e79dd46")),
    (bytes(range(31, -1, -1)), bytes.fromhex("5cdb3f11")),
]


@pytest.mark.parametrize("data, digest", ISCSI_EXAMPLES)
def test_crc32c_iscsi_examples(data, digest):
    assert model.crc_bytes(model.CRC32C_REFLECTED, data) == int.from_bytes(digest, "little")


@pytest.mark.parametrize("data, digest", ISCSI_EXAMPLES)
def test_crc32c_msb_first_engine_matches_iscsi(data, digest):
    # feeding the bits in the reflected order through the msb-first engine gives the reflected digest
    register = model.crc_bytes(model.CRC32C, reflect_bytes(data))
    assert model.reflect(register, 32) == int.from_bytes(digest, "little")


def test_crc_catalogue_check_values():
    # Catalogue of parametrised CRC algorithms (CRC RevEng), entries CRC-32/ISCSI and CRC-24/INTERLAKEN
    assert model.crc_bytes(model.CRC32C_REFLECTED, b"123456789") == 0xE3069283
    assert model.crc_bytes(model.CRC24, b"123456789") == 0xB4F3E6


def test_interlaken_polynomials():
    # Interlaken Protocol Definition, Revision 1.2, CRC24 of the burst and idle control words
    crc24 = polynomial([21, 20, 17, 15, 11, 9, 8, 6, 5, 1, 0])
    assert model.CRC24.poly == crc24 == 0x328B63

    # Interlaken Protocol Definition, Revision 1.2, CRC32 of the diagnostic word (CRC-32C, as in RFC 3720)
    crc32c = polynomial([28, 27, 26, 25, 23, 22, 20, 19, 18, 14, 13, 11, 10, 9, 8, 6, 0])
    assert model.CRC32C.poly == crc32c == 0x1EDC6F41


def test_scrambler_polynomial():
    # Interlaken Protocol Definition, Revision 1.2, scrambler x^58 + x^39 + 1
    # (the polynomial of IEEE Std 802.3, clause 49, 64B/66B scrambler)
    state = model.scrambler_reset_state(1)
    stream, _ = model.keystream(state, 400)
    bits = [(state >> (57 - i)) & 1 for i in range(58)] + [(stream >> (399 - i)) & 1 for i in range(400)]
    for n in range(58, len(bits)):
        assert bits[n] == bits[n - 58] ^ bits[n - 39]


def test_gf_field_is_primitive():
    # IEEE Std 802.3, clause 91, Reed-Solomon encoder: GF(2^10) with x^10 + x^3 + 1
    assert model.PRIMITIVE_POLY == polynomial([10, 3, 0])
    powers = model.GF_EXP[:model.FIELD_ORDER]
    assert len(set(powers)) == 1023
    assert 0 not in powers
    assert model.gf_pow(1023) == 1


def test_rs_generator_roots():
    # IEEE Std 802.3, clause 91, Reed-Solomon encoder: RS(544,514), g(x) = prod (x - alpha^j), j = 0..29
    assert (model.RS_N, model.RS_K, model.RS_T) == (544, 514, 15)
    generator = model.RS_GENERATOR
    assert len(generator) == 31
    assert generator[30] == 1
    for j in range(30):
        assert model.poly_eval(generator, model.gf_pow(j)) == 0
    assert model.poly_eval(generator, model.gf_pow(30)) != 0
    assert model.poly_eval(generator, model.gf_pow(-1)) != 0


# reed-solomon

def test_rs_codewords_have_zero_syndromes():
    rng = np.random.default_rng(11)
    messages = [np.zeros(514, dtype=np.int64), np.full(514, 1023, dtype=np.int64)]
    messages += [rng.integers(0, 1024, 514) for _ in range(20)]
    for message in messages:
        codeword = model.rs_encode(message)
        assert len(codeword) == 544
        assert list(codeword[:514]) == list(message)
        assert not model.rs_syndromes(codeword).any()


def test_rs_decoder_corrects_up_to_fifteen_symbols():
    rng = np.random.default_rng(12)
    for count in list(range(1, 16)) * 3:
        codeword = model.rs_encode(rng.integers(0, 1024, 514))
        received = codeword.copy()
        positions = rng.choice(544, count, replace=False)
        received[positions] ^= rng.integers(1, 1024, count)
        corrected, fixed = model.rs_decode(received)
        assert fixed == count
        assert np.array_equal(corrected, codeword)


def test_rs_decoder_corrects_at_both_ends():
    codeword = model.rs_encode(np.arange(514) % 1024)
    received = codeword.copy()
    received[[0, 1, 513, 514, 543]] ^= 0x3FF
    corrected, fixed = model.rs_decode(received)
    assert fixed == 5
    assert np.array_equal(corrected, codeword)


def test_rs_decoder_flags_sixteen_symbols():
    rng = np.random.default_rng(13)
    for _ in range(10):
        codeword = model.rs_encode(rng.integers(0, 1024, 514))
        received = codeword.copy()
        positions = rng.choice(544, 16, replace=False)
        received[positions] ^= rng.integers(1, 1024, 16)
        corrected, fixed = model.rs_decode(received)
        assert fixed == -1
        assert np.array_equal(corrected, received)


def test_rs_encoder_port_layout():
    message = np.arange(1, 515) % 1024
    words = model.rs_encoder_words(message)
    assert len(words) == 52
    assert words[0] >> 40 == 0
    assert [(words[0] >> (30 - 10 * i)) & 0x3FF for i in range(4)] == [1, 2, 3, 4]
    assert words[-1] & 0x3FF == message[-1]
    parity = model.rs_parity(message)
    word = model.rs_parity_word(message)
    assert word >> 290 == parity[0]
    assert word & 0x3FF == parity[-1]


# packets, entries and bursts

@pytest.mark.parametrize("length, entries, last", [
    (1, 1, 1), (96, 1, 96), (97, 2, 1), (192, 2, 96), (1536, 16, 96), (1057, 12, 1),
])
def test_packet_entries(length, entries, last):
    packet = model.Packet(5, bytes(length), error=True)
    result = model.packet_entries(packet)
    assert len(result) == entries
    assert len(result[-1].data) == last
    assert all(len(entry.data) == 96 for entry in result[:-1])
    assert [entry.sop for entry in result] == [True] + [False] * (entries - 1)
    assert [entry.eop for entry in result] == [False] * (entries - 1) + [True]
    assert [entry.error for entry in result] == [False] * (entries - 1) + [True]


@pytest.mark.parametrize("length", [1, 32, 191, 192, 193, 384, 1024, 1536])
def test_bursts_are_burst_max_but_the_last(length):
    bursts = model.entry_bursts(model.packet_entries(model.Packet(0, bytes(length))))
    assert all(len(burst.data) == 192 and not burst.eop for burst in bursts[:-1])
    assert 1 <= len(bursts[-1].data) <= 192
    assert bursts[-1].eop
    assert sum(len(burst.data) for burst in bursts) == length
    assert [burst.sop for burst in bursts] == [True] + [False] * (len(bursts) - 1)


@pytest.mark.parametrize("length, error, eop_format", [
    (192, False, 0b1000), (1, False, 0b1001), (7, False, 0b1111), (8, False, 0b1000),
    (100, False, 0b1100), (100, True, 0b0001),
])
def test_eop_format(length, error, eop_format):
    bursts = model.entry_bursts(model.packet_entries(model.Packet(0, bytes(length), error)))
    assert bursts[-1].eop_format == eop_format


def test_control_word_fields():
    stream = model.top_words([model.Packet(37, bytes(range(40)))], flow_control=0xA5C3)
    first = stream[0]
    payload = model.word_payload(first)
    assert first >> 64 == model.CONTROL_FRAMING
    assert payload >> 62 == 0b11
    assert (payload >> 61) & 1 == 1
    assert (payload >> 57) & 0xF == 0
    assert (payload >> 56) & 1 == 1
    assert (payload >> 40) & 0xFFFF == 0xA5C3
    assert (payload >> 32) & 0xFF == 37
    assert (payload >> 24) & 0xFF == 0
    assert stream[1] == (model.DATA_FRAMING << 64) | int.from_bytes(bytes(range(8)), "big")


def test_crc24_covers_burst_and_closing_word():
    stream = model.top_words([model.Packet(3, bytes(range(20)))])
    words = stream.words[:stream.data_end]
    closing = words[4]
    covered = b"".join(model.word_payload(w).to_bytes(8, "big") for w in words[1:4])
    covered += (model.word_payload(closing) & ~0xFFFFFF).to_bytes(8, "big")
    assert model.word_payload(closing) & 0xFFFFFF == model.crc_bytes(model.CRC24, covered)

    idle = words[5]
    alone = (model.word_payload(idle) & ~0xFFFFFF).to_bytes(8, "big")
    assert model.word_payload(idle) & 0xFFFFFF == model.crc_bytes(model.CRC24, alone)


def test_burst_short_padding():
    stream = model.top_words([model.Packet(1, bytes(8)), model.Packet(2, bytes(400))])
    words = stream.words[:stream.data_end]
    kinds = [model.first_label(model.word_kind(w), model.word_payload(w)) for w in words]
    assert kinds[:6] == ["burst", "data", "idle", "idle", "idle", "burst"]
    assert (model.word_payload(words[2]) >> 57) & 0xF == 0b1000
    assert (model.word_payload(words[3]) >> 57) & 0xF == 0
    assert not model.decode_top_words(words).errors


def test_bursts_interleave_round_robin():
    packets = [model.Packet(4, bytes(400)), model.Packet(9, bytes(400)), model.Packet(4, bytes(10))]
    bursts = model.schedule_bursts(packets)
    expected = [(4, 192), (9, 192), (4, 192), (9, 192), (4, 16), (9, 16), (4, 10)]
    assert [(b.channel, len(b.data)) for b in bursts] == expected
    stream = model.top_words(packets)
    decoded = model.decode_top_words(stream.words[:stream.data_end])
    assert not decoded.errors
    assert_same_packets(packets, decoded.packets)


def test_burst_decoder_flags_protocol_faults():
    stream = model.top_words([model.Packet(1, bytes(300))])
    words = stream.words[:stream.data_end]
    damaged = words[:5] + words[6:]
    assert any("CRC24" in e for e in model.decode_top_words(damaged).errors)
    early = words[:3] + [stream.framer.control(model.Burst(2, bytes(8), True, True, False))]
    assert any("words after the last" in e for e in model.decode_top_words(early).errors)


# metaframe and scrambler

def lane_encoder(lane=0, status=0b11, words=None):
    stream = model.top_words(workload_packets(seed=5, count=50, shortest=1, longest=1536))
    source = model.lane_words(stream, lane) if words is None else iter(words)
    return model.LaneEncoder(lane, source, diagnostic_status=status)


def run_metaframe(encoder):
    for _ in range(model.METAFRAME_WORDS // 4):
        encoder.next_block()
    return encoder


def metaframe_crc32(framed):
    crc = model.WordCrc(model.CRC32C)
    for position, word in enumerate(framed):
        payload = model.word_payload(word)
        if position == 1:
            payload &= ~model.SCRAMBLER_MASK
        if position == model.METAFRAME_WORDS - 1:
            payload &= ~0xFFFF_FFFF
        crc.feed(payload)
    return crc.value()


def test_metaframe_layout():
    encoder = run_metaframe(run_metaframe(lane_encoder(lane=2, status=0b10)))
    framed = encoder.framed_words
    for start in (0, model.METAFRAME_WORDS):
        frame = framed[start:start + model.METAFRAME_WORDS]
        assert frame[0] == (model.CONTROL_FRAMING << 64) | 0x78F6_78F6_78F6_78F6
        assert frame[2] == (model.CONTROL_FRAMING << 64) | 0x1E1E_1E1E_1E1E_1E1E
        assert model.word_payload(frame[1]) >> 58 == 0b001010
        diagnostic = model.word_payload(frame[-1])
        assert frame[-1] >> 64 == model.CONTROL_FRAMING
        assert diagnostic >> 58 == 0b011001
        assert (diagnostic >> 34) & ((1 << 24) - 1) == 0
        assert (diagnostic >> 32) & 3 == 0b10
        assert diagnostic & 0xFFFF_FFFF == metaframe_crc32(frame)
    assert framed[3:model.METAFRAME_WORDS - 1] == encoder.input_words[:model.METAFRAME_PAYLOAD_WORDS]


def test_scrambler_state_word_carries_state_of_skip_word():
    encoder = run_metaframe(run_metaframe(lane_encoder(lane=1)))
    assert model.word_payload(encoder.framed_words[1]) & model.SCRAMBLER_MASK == model.scrambler_reset_state(1)
    for start in (0, model.METAFRAME_WORDS):
        state = model.word_payload(encoder.framed_words[start + 1]) & model.SCRAMBLER_MASK
        stream, _ = model.keystream(state, 64)
        skip = encoder.scrambled_words[start + 2]
        assert model.word_payload(skip) == model.SKIP_PAYLOAD ^ stream


def test_scrambler_reset_states():
    states = [model.scrambler_reset_state(lane) for lane in range(4)]
    assert states[0] == (1 << 58) - 1
    assert len(set(states)) == 4
    assert all(state and state >> 58 == 0 for state in states)
    assert [state >> 56 for state in states] == [3, 2, 1, 0]


def test_keystream_matches_serial_scrambler():
    rng = random.Random(21)
    for _ in range(20):
        state = rng.getrandbits(58) or 1
        serial_state = state
        expected = 0
        for _ in range(64):
            k = ((serial_state >> 57) ^ (serial_state >> 38)) & 1
            expected = (expected << 1) | k
            serial_state = ((serial_state << 1) | k) & model.SCRAMBLER_MASK
        assert model.keystream(state, 64) == (expected, serial_state)


def test_word_crc_matches_byte_engine():
    rng = random.Random(22)
    for spec in (model.CRC24, model.CRC32C):
        values = [rng.getrandbits(64) for _ in range(9)]
        engine = model.WordCrc(spec)
        for value in values:
            engine.feed(value)
        assert engine.value() == model.crc_bytes(spec, b"".join(v.to_bytes(8, "big") for v in values))


# transcoder

def data_word(payload):
    return (model.DATA_FRAMING << 64) | payload


def control_word(payload):
    return (model.CONTROL_FRAMING << 64) | payload


def test_transcode_all_data_block():
    payloads = [0x0123_4567_89AB_CDEF, 0, model.MASK64, 0x8000_0000_0000_0001]
    block = model.transcode([data_word(p) for p in payloads], ["data"] * 4)
    assert block >> 256 == 1
    assert [(block >> (64 * (3 - k))) & model.MASK64 for k in range(4)] == payloads


@pytest.mark.parametrize("kind, payload, low", [
    ("control", 0xC123_4567_89AB_CDEF, 24),
    ("diagnostic", 0x6789_ABCD_EF01_2345, 34),
    ("sync", model.SYNC_PAYLOAD, 0),
    ("skip", model.SKIP_PAYLOAD, 0),
])
def test_transcode_drops_four_bits_of_first_control_word(kind, payload, low):
    following = [data_word(0x1111), control_word(0x8000_0000_0000_0000), data_word(0x3333)]
    block = model.transcode([control_word(payload)] + following, [kind, "data", "control", "data"])
    assert block >> 256 == 0
    assert (block >> 252) & 0xF == 0b1010
    first = (block >> 192) & ((1 << 60) - 1)
    assert first == ((payload >> (low + 4)) << low) | (payload & ((1 << low) - 1))
    assert (block >> 128) & model.MASK64 == 0x1111
    assert (block >> 64) & model.MASK64 == 0x8000_0000_0000_0000
    assert block & model.MASK64 == 0x3333


def test_transcode_mask_marks_first_control_word():
    words = [data_word(1), data_word(2), data_word(3), control_word(model.control_payload(False, False, 0, 0, 0))]
    block = model.transcode(words, ["data", "data", "data", "control"])
    assert (block >> 252) & 0xF == 0b0001
    assert (block >> 188) & model.MASK64 == 1
    assert block.bit_length() <= 257


def test_scrambler_state_word_never_first():
    with pytest.raises(ValueError):
        model.transcode([control_word(model.STATE_HEADER << 58)] + [data_word(0)] * 3, ["state"] + ["data"] * 3)


def test_marker_words():
    assert model.marker_word(0, 0) == 0xC168_21F4_3E97_DE0B
    assert model.marker_word(2, 1) == 0xC168_21F4_3E97_DE0B ^ 0x9999_9999_9999_9999
    assert model.marker_word(3, 3) == 0xC168_21F4_3E97_DE0B ^ 0xFFFF_FFFF_FFFF_FFFF
    block = model.marker_block(1)
    assert block >> 256 == 0
    assert [(block >> (64 * (3 - k))) & model.MASK64 for k in range(4)] == [model.marker_word(1, k) for k in range(4)]


def test_markers_at_codeword_starts():
    encoder = lane_encoder(lane=3)
    encoder.marker_period = 3
    codewords = [encoder.next_codeword() for _ in range(7)]
    for index, codeword in enumerate(codewords):
        first = model.symbols_to_blocks(codeword[:model.RS_K])[0]
        assert (first == model.marker_block(3)) == (index % 3 == 0)
    assert encoder.markers == 3


# coverage table

def check_crc24(busy_link):
    stream = model.top_words([model.Packet(6, bytes(range(100)))])
    words = stream.words[:stream.data_end]
    for index, bit in [(1, 0), (5, 63), (13, 17)]:
        damaged = list(words)
        damaged[index] ^= 1 << bit
        assert any("CRC24" in e for e in model.decode_top_words(damaged).errors)
    closing = next(i for i, w in enumerate(words) if i and model.word_kind(w) == "control")
    for bit in (24, 40, 57, 62):
        damaged = list(words)
        damaged[closing] ^= 1 << bit
        assert any(f"word {closing}: CRC24" in e for e in model.decode_top_words(damaged).errors)

    _, _, decoded = busy_link
    assert decoded.bursts.crc24_checked > 0
    assert not decoded.bursts.errors


def check_crc32(busy_link):
    first = run_metaframe(lane_encoder(lane=0))
    second = run_metaframe(lane_encoder(lane=2, words=first.input_words))
    assert first.framed_words[1] != second.framed_words[1]
    assert first.framed_words[-1] == second.framed_words[-1]

    other = run_metaframe(lane_encoder(lane=0, status=0b01))
    assert other.framed_words[-1] & 0xFFFF_FFFF != first.framed_words[-1] & 0xFFFF_FFFF

    _, streams, _ = busy_link
    codewords = list(streams.codewords[1][:27])
    codewords[4] = flip_message_bit(codewords[4], 257 * 7 + 100)
    result = decode_codewords(codewords, 1)
    assert any("CRC32" in e for e in result.errors)


def check_scrambler(busy_link):
    _, streams, _ = busy_link
    encoder = streams.lanes[0]
    # a 64-bit keystream word is never zero, because the scrambler state never is
    for position, (plain, sent) in enumerate(zip(encoder.framed_words, encoder.scrambled_words)):
        assert plain >> 64 == sent >> 64
        assert (plain == sent) == (position % model.METAFRAME_WORDS in (0, 1))
    first = model.symbols_to_blocks(streams.codewords[0][0][:model.RS_K])[0]
    assert first == model.marker_block(0)


def check_bit_66(busy_link):
    words = [data_word(5), control_word(model.control_payload(True, True, 0, 1, 0)), data_word(6), data_word(7)]
    kinds = ["data", "control", "data", "data"]
    marked = [word | (1 << 66) for word in words]
    assert model.transcode(marked, kinds) == model.transcode(words, kinds)
    _, _, decoded = busy_link
    assert all(word >> 66 == 0 for word in decoded.words)


def check_transcoder(busy_link):
    assert set(model.DROPPED_FIELD) == {"control", "diagnostic", "sync", "skip"}
    assert model.DROPPED_PLAINTEXT["sync"] == model.SYNC_PAYLOAD & 0xF
    assert model.DROPPED_PLAINTEXT["skip"] == model.SKIP_PAYLOAD & 0xF

    rng = random.Random(31)
    for _ in range(200):
        payload = model.control_payload(rng.random() < 0.5, rng.random() < 0.5, rng.randrange(16),
                                        rng.randrange(64), rng.getrandbits(16)) | rng.getrandbits(24)
        assert (payload >> 24) & 0xF == model.DROPPED_PLAINTEXT["control"]
        diagnostic = (model.DIAGNOSTIC_HEADER << 58) | (rng.randrange(4) << 32) | rng.getrandbits(32)
        assert (diagnostic >> 34) & 0xF == model.DROPPED_PLAINTEXT["diagnostic"]

    _, streams, decoded = busy_link
    keystream_bits = [bits for lane in streams.lanes for kind, bits in lane.dropped_keystream if kind != "sync"]
    assert sum(bits != 0 for bits in keystream_bits) > 0.8 * len(keystream_bits)
    assert not decoded.errors


def check_marker(busy_link):
    _, streams, _ = busy_link
    codewords = list(streams.codewords[2][:27])
    original = codewords[0]
    codewords[0] = flip_message_bit(original, 1 + 64 + 5)
    assert not np.array_equal(codewords[0][model.RS_K:], original[model.RS_K:])
    result = decode_codewords(codewords, 2)
    assert result.errors == ["lane 2: codeword 0: marker pattern"]
    assert result.metaframes == 1 and result.checked_words == model.METAFRAME_PAYLOAD_WORDS


def check_rs_parity(busy_link):
    _, streams, _ = busy_link
    codeword = streams.codewords[3][1]
    for bit in (0, 1, 2570, 5139, 5140, 5439):
        received = codeword.copy()
        received[bit // 10] ^= 1 << (bit % 10)
        assert model.rs_syndromes(received).any()
        corrected, fixed = model.rs_decode(received)
        assert fixed == 1 and np.array_equal(corrected, codeword)


COVERAGE_CHECKS = {
    "CRC24": check_crc24,
    "CRC32": check_crc32,
    "scrambler": check_scrambler,
    "bit 66": check_bit_66,
    "transcoder": check_transcoder,
    "marker": check_marker,
    "RS parity": check_rs_parity,
}


def test_every_coverage_row_has_a_check():
    assert [row.stage for row in model.COVERAGE] == list(COVERAGE_CHECKS)


@pytest.mark.parametrize("stage", [row.stage for row in model.COVERAGE])
def test_coverage_row(stage, busy_link):
    COVERAGE_CHECKS[stage](busy_link)


# round trips

def test_round_trip_workload(busy_link):
    packets, streams, decoded = busy_link
    assert not decoded.errors
    assert_same_packets(packets, decoded.packets)
    assert all(lane.metaframes >= 2 for lane in decoded.lanes)
    assert all(lane.checked_words >= 2 * model.METAFRAME_PAYLOAD_WORDS for lane in decoded.lanes)
    assert all(lane.diagnostic_status and set(lane.diagnostic_status) == {0b11} for lane in decoded.lanes)
    assert len(streams.pma[0]) == len(streams.codewords[0]) * 5440 // 50


def test_each_control_word_type_first_in_a_block(busy_link):
    _, streams, decoded = busy_link
    for encoder, lane in zip(streams.lanes, decoded.lanes):
        for label in ("burst", "idle", "sync", "diagnostic"):
            assert encoder.first_control[label] > 0, (encoder.lane_id, label)
        assert lane.first_control == encoder.first_control


def test_errored_packet():
    packets = [model.Packet(3, bytes(range(200)), error=True), model.Packet(4, bytes(50)), model.Packet(3, bytes(9))]
    streams = model.encode_link(packets)
    words = streams.top.words[:streams.top.data_end]
    formats = [(model.word_payload(w) >> 57) & 0xF for w in words if model.word_kind(w) == "control"]
    assert formats.count(model.EOP_ERROR) == 1
    decoded = model.decode_link(streams.pma)
    assert not decoded.errors
    assert [p.error for p in decoded.packets].count(True) == 1
    assert_same_packets(packets, decoded.packets)


@pytest.mark.parametrize("period", [1, 4])
def test_short_marker_period(period):
    packets = workload_packets(seed=period, count=30, shortest=1, longest=1536)
    streams = model.encode_link(packets, marker_period=period)
    count = len(streams.codewords[0])
    assert all(lane.markers == -(-count // period) for lane in streams.lanes)
    decoded = model.decode_link(streams.pma, marker_period=period)
    assert not decoded.errors
    assert all(lane.markers == -(-count // period) for lane in decoded.lanes)
    assert_same_packets(packets, decoded.packets)


def test_round_trip_with_symbol_errors(busy_link):
    packets, streams, _ = busy_link
    rng = np.random.default_rng(41)
    pma = [list(lane) for lane in streams.pma]
    for lane in range(4):
        for codeword in (0, 7, 30):
            start = codeword * 5440
            for position in rng.choice(544, 15, replace=False):
                bit = start + 10 * int(position) + int(rng.integers(10))
                pma[lane][bit // 50] ^= 1 << (bit % 50)
    decoded = model.decode_link(pma)
    assert not decoded.errors
    assert sum(lane.corrected_symbols for lane in decoded.lanes) == 4 * 3 * 15
    assert_same_packets(packets, decoded.packets)


def test_uncorrectable_codeword_is_reported(busy_link):
    _, streams, _ = busy_link
    pma = list(streams.pma[1])
    for symbol in range(0, 340, 20):
        pma[(5440 * 2 + 10 * symbol) // 50] ^= 1 << ((10 * symbol) % 50)
    result = model.decode_lane(pma, 1)
    assert result.uncorrectable == 1
    assert any("codeword 2: uncorrectable" in e for e in result.errors)


def test_lanes_carry_striped_words(busy_link):
    _, streams, decoded = busy_link
    for lane, encoder in enumerate(streams.lanes):
        assert encoder.input_words[:50] == [streams.top[4 * p + lane] for p in range(50)]
    assert decoded.words[:4000] == streams.top.words[:4000]


# rates

def test_word_rate():
    assert model.word_rate_gbps() == pytest.approx(200.0, abs=1e-9)


def test_payload_ceiling_full_length_packets():
    assert model.payload_ceiling_gbps([1536]) == pytest.approx(191.6, abs=0.05)
    assert model.payload_ceiling_gbps([1536]) == pytest.approx(200 * 24 / 25 * 2044 / 2048 * (1 - 1 / 81920))


def test_payload_ceiling_workload_mix():
    assert model.payload_ceiling_gbps(range(1024, 1537)) == pytest.approx(190.4, abs=0.05)


def test_payload_ceiling_marker_every_codeword():
    assert model.payload_ceiling_gbps([1536], marker_period=1) == pytest.approx(182.0, abs=0.1)


def test_wire_words_include_padding():
    assert model.packet_wire_words(8) == 1 + 1 + 3
    assert model.packet_wire_words(200) == 25 + 2 + 3
    assert model.packet_wire_words(1536) == 192 + 8


# debug dump

def test_command_line_dump(tmp_path):
    cases = ROOT / "tests" / "cases" / "packets_mixed.txt"
    assert model.main(["--seed", "3", "--packets", str(cases), "--marker-period", "8", "--output", str(tmp_path)]) == 0
    listed = [line for line in cases.read_text().splitlines() if line.strip()]
    assert len((tmp_path / "packets.txt").read_text().splitlines()) == len(listed)
    for lane in range(4):
        pma = (tmp_path / f"lane{lane}_pma.hex").read_text().split()
        assert len(pma) % 544 == 0
        assert all(len(word) == 13 for word in pma)
        framed = (tmp_path / f"lane{lane}_framed.hex").read_text().split()
        assert int(framed[0], 16) == (model.CONTROL_FRAMING << 64) | model.SYNC_PAYLOAD

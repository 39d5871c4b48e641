import cmath
import math
import random

import numpy as np
import pytest

from model import thp_model as m
from model.thp_retri import retriangulate


def random_complex(rng, bits=12):
    high = (1 << (bits - 1)) - 1
    return (rng.randint(-high - 1, high), rng.randint(-high - 1, high))


def quantize(value):
    return (int(round(value.real * 1024)), int(round(value.imag * 1024)))


def householder_vector(rng, rows):
    raw = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in rows]
    norm = math.sqrt(sum(abs(w) ** 2 for w in raw))
    vector = [(0, 0)] * 4
    for row, w in zip(rows, raw):
        vector[row] = quantize(w * math.sqrt(2) / norm)
    return vector


def random_set(rng, unitary=False):
    order = list(range(4))
    rng.shuffle(order)
    exponents = [rng.randint(0, 3) for _ in range(3)]
    lower = [random_complex(rng) for _ in range(6)]
    if unitary:
        ua = householder_vector(rng, (2, 3))
        ub = householder_vector(rng, (1, 2, 3))
        uc = householder_vector(rng, (0, 1, 2, 3))
    else:
        ua = [random_complex(rng) for _ in range(2)]
        ub = [random_complex(rng) for _ in range(3)]
        uc = [random_complex(rng) for _ in range(4)]
    return m.pack_set(order, exponents, lower, ua, ub, uc)


def random_bitload(rng):
    return rng.getrandbits(16)


# scalar arithmetic

def test_rnd10_rounds_half_up():
    assert m.rnd10(512) == 1
    assert m.rnd10(511) == 0
    assert m.rnd10(-512) == 0
    assert m.rnd10(-513) == -1
    assert m.rnd10(1536) == 2
    assert m.rnd10(-1536) == -1


def test_sat_limits():
    assert m.sat(40000, 16) == 32767
    assert m.sat(-40000, 16) == -32768
    assert m.sat(2047, 12) == 2047
    assert m.sat(2048, 12) == 2047
    assert m.sat(-2049, 12) == -2048
    assert m.sat(-5, 12) == -5


@pytest.mark.parametrize("s", range(16))
def test_mod_s_bounds(s):
    rng = random.Random(s)
    bound = 1 << min(s, 9)
    samples = list(range(-5000, 5000, 7)) + [rng.randint(-(1 << 20), 1 << 20) for _ in range(2000)]
    samples += [bound - 1, bound, -bound, -bound - 1, 32767, -32768]
    for a in samples:
        result = m.mod_s(a, s)
        if s == 0:
            assert result == 0
            continue
        assert -bound <= result < bound
        assert (a - result) % (2 * bound) == 0
        if -bound <= a < bound:
            assert result == a


def test_reserved_fields_act_as_nine():
    rng = random.Random(3)
    for _ in range(50):
        a = rng.randint(-100000, 100000)
        for s in range(10, 16):
            assert m.mod_s(a, s) == m.mod_s(a, 9)
    set_value = random_set(rng)
    x = [random_complex(rng) for _ in range(4)]
    assert m.precode(x, set_value, 0xFACB) == m.precode(x, set_value, 0x9999)


# precoding

def test_zero_input_gives_zero_output():
    rng = random.Random(1)
    for _ in range(300):
        set_value = random_set(rng)
        assert m.precode([(0, 0)] * 4, set_value, random_bitload(rng)) == [(0, 0)] * 4


def test_permute_and_feedback_by_hand():
    one = (1024, 0)
    half_j = (0, 512)
    lower = [[(0, 0)] * 4 for _ in range(4)]
    lower[1][0] = one
    lower[2][1] = half_j
    lower[3][0] = (256, 0)
    set_value = m.pack_set([3, 1, 0, 2], [0, 0, 2, 1], lower,
                           [(0, 0)] * 2, [(0, 0)] * 3, [(0, 0)] * 4)
    x = [(10, 20), (30, -40), (100, 0), (-7, 3)]
    bitload = 0x5 | (0x6 << 4) | (0x0 << 8) | (0x7 << 12)
    trace = m.precode_trace(x, set_value, bitload)

    assert trace["v"] == [(-7, 3), (30, -40), (10, 20), (100, 0)]
    assert trace["fields"] == [7, 6, 5, 0]
    assert trace["y"][0] == (-7, 3)
    assert trace["y"][1] == (37, -43)
    # row 2: f = rnd10((0.5j * (37 - 43j)) << 2) = (86, 74), v - f = (-76, -54), M = 32
    assert trace["y"][2] == (-12, 10)
    assert trace["y"][3] == (0, 0)
    assert trace["out"] == trace["y"]


def test_reflection_overflow_is_not_wrapped():
    u = [quantize(1.225), quantize(0.408), quantize(0.408), quantize(0.408)]
    for z in ([(1000, 0)] * 4, [(1000, 1000)] * 4):
        result = m.reflect(z, u)
        expected_re = -2000
        expected_im = -2000 if z[0][1] else 0
        assert abs(result[0][0] - expected_re) <= 3
        assert abs(result[0][1] - expected_im) <= 3
        for i in range(1, 4):
            assert abs(result[i][0]) <= 3 and abs(result[i][1]) <= 3


def test_state_saturates_at_16_bits():
    # p saturates: u^H z = 4 * 1.5 * 20000 = 120000
    u = [quantize(1.5)] * 4
    result = m.reflect([(20000, -20000)] * 4, u)
    for element in result:
        assert element == (m.sat(20000 - m.rnd10(1536 * 32767), 16),
                           m.sat(-20000 - m.rnd10(1536 * -32768), 16))
        assert element == (-29151, 29152)

    # z saturates in both directions while p stays in range
    u = [(-2048, 0), (0, 0), (0, 0), (0, 0)]
    assert m.reflect([(20000, -20000), (5, 5), (0, 0), (0, 0)], u)[0] == (-32768, 32767)
    u = [(2047, 0), (0, 0), (0, 0), (0, 0)]
    assert m.reflect([(-20000, 20000), (0, 0), (0, 0), (0, 0)], u)[0] == (32767, -32768)


def test_output_saturates_at_12_bits():
    lower = [(0, 0)] * 6
    uc = [(2047, 0), (2047, 0), (2047, 0), (2047, 0)]
    set_value = m.pack_set([0, 1, 2, 3], [0, 0, 0], lower, [(0, 0)] * 2, [(0, 0)] * 3, uc)
    x = [(-512, 511)] * 4
    trace = m.precode_trace(x, set_value, 0x9999)
    assert trace["z"][0][0] > 2047
    assert trace["out"][0] == (2047, -2048)


def test_largest_constellation_fits_without_saturation():
    rng = random.Random(7)
    largest = 0
    for _ in range(2000):
        set_value = random_set(rng, unitary=True)
        x = [random_complex(rng, 10) for _ in range(4)]
        trace = m.precode_trace(x, set_value, 0x9999)
        for re, im in trace["y"]:
            assert -512 <= re < 512 and -512 <= im < 512
        for re, im in trace["z"]:
            largest = max(largest, abs(re), abs(im))
        assert trace["out"] == trace["z"]
    assert largest < 1460


def test_inactive_row_is_zero():
    rng = random.Random(11)
    for _ in range(100):
        set_value = random_set(rng)
        order = m.unpack_set(set_value)["order"]
        bitload = random_bitload(rng)
        row = rng.randrange(4)
        bitload &= ~(0xF << (4 * order[row]))
        x = [random_complex(rng) for _ in range(4)]
        assert m.precode_trace(x, set_value, bitload)["y"][row] == (0, 0)


# layouts

def test_tone_round_trip_and_layout():
    rng = random.Random(5)
    for _ in range(200):
        x = [random_complex(rng) for _ in range(4)]
        assert m.unpack_tone(m.pack_tone(x)) == x
    word = m.pack_tone([(1, -1), (0, 0), (-2048, 2047), (0, 0)])
    assert word & 0xFFFFFF == 0xFFF001
    assert (word >> 48) & 0xFFFFFF == 0x7FF800
    with pytest.raises(ValueError):
        m.pack_tone([(2048, 0), (0, 0), (0, 0), (0, 0)])


def test_matrix_round_trip_and_layout():
    rng = random.Random(6)
    for _ in range(200):
        C = [[random_complex(rng) for _ in range(4)] for _ in range(4)]
        beats = m.pack_matrix(C)
        assert len(beats) == 6 and all(0 <= beat < (1 << 64) for beat in beats)
        assert m.unpack_matrix(beats) == C
    C = [[(0, 0)] * 4 for _ in range(4)]
    C[1][0] = (5, 0)
    C[0][1] = (0, 1)
    C[3][3] = (-1, 0)
    beats = m.pack_matrix(C)
    assert beats[0] == 5 << 24
    assert beats[1] == 1 << (4 * 24 + 12 - 64)
    assert beats[5] == 0xFFF << (15 * 24 - 320)


def test_set_round_trip():
    rng = random.Random(8)
    for _ in range(300):
        value = random_set(rng)
        fields = m.unpack_set(value)
        assert fields["reserved"] == 0
        assert m.pack_set(fields["order"], fields["exponents"], fields["L"],
                          fields["ua"], fields["ub"], fields["uc"]) == value
        assert m.words_to_set(m.set_words(value)) == value


def test_set_layout_and_word_order():
    lower = [(k * 16 + 1, -(k + 1)) for k in range(6)]
    reflection = [(100 + k, -100 - k) for k in range(9)]
    value = m.pack_set([1, 2, 3, 0], [1, 2, 3], lower,
                       reflection[0:2], reflection[2:5], reflection[5:9])
    words = m.set_words(value)

    assert words[0] & 0xFF == 0b00111001
    assert (words[0] >> 8) & 0x3F == 0b111001
    assert (words[0] >> 14) & 3 == 0
    assert (words[0] >> 16) & 0xFFFFFF == m.pack_complex(lower[0])
    assert (words[0] >> 40) & 0xFFFFFF == m.pack_complex(lower[1])
    assert ((words[1] << 64 | words[0]) >> 64) & 0xFFFFFF == m.pack_complex(lower[2])
    assert (value >> 136) & 0xFFFFFF == m.pack_complex(lower[5])
    assert (words[2] >> 32) & 0xFFFFFF == m.pack_complex(reflection[0])
    assert (words[5] >> 32) & 0xFFFFFF == m.pack_complex(reflection[8])
    assert words[5] >> 56 == 0

    assert m.sram_contents(value) == [(words[0], words[3]), (words[1], words[4]),
                                      (words[2], words[5])]
    assert m.sram_address(1, 799, 1) == (1 << 9) | (199 << 1) | 1


def test_pack_set_rejects_bad_fields():
    zero6 = [(0, 0)] * 6
    with pytest.raises(ValueError):
        m.pack_set([0, 0, 1, 2], [0, 0, 0], zero6, [(0, 0)] * 2, [(0, 0)] * 3, [(0, 0)] * 4)
    with pytest.raises(ValueError):
        m.pack_set([0, 1, 2, 3], [0, 4, 0], zero6, [(0, 0)] * 2, [(0, 0)] * 3, [(0, 0)] * 4)
    with pytest.raises(ValueError):
        m.pack_set([0, 1, 2, 3], [0, 0, 0], zero6, [(1, 0)] + [(0, 0)] * 3,
                   [(0, 0)] * 3, [(0, 0)] * 4)
    with pytest.raises(ValueError):
        m.pack_set([0, 1, 2, 3], [0, 0, 0], [(2048, 0)] + zero6[1:], [(0, 0)] * 2,
                   [(0, 0)] * 3, [(0, 0)] * 4)


# engine

def fake_retriangulate(C):
    lower = [C[1][0]] + [(0, 0)] * 5
    set_value = m.pack_set([0, 1, 2, 3], [0, 0, 0], lower, [(0, 0)] * 2,
                           [(0, 0)] * 3, [(0, 0)] * 4)
    flags = {"coef_saturated": False, "zero_diagonal": C[0][0] == (0, 0)}
    return set_value, flags


def channel(tag):
    C = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        C[i][i] = (1000, 0)
    C[1][0] = (tag, 0)
    return C


def loaded_engine(tag=1024, bitload16=0x9999):
    engine = m.ThpEngine(retriangulate=fake_retriangulate)
    for tone in range(m.TONES):
        assert engine.write_bitload(tone, bitload16)
    assert engine.update(0, m.TONES, [channel(tag)] * m.TONES)
    assert engine.full_update_done and not engine.update_busy
    assert engine.arm_swap(1)
    assert engine.start_of_symbol()
    assert engine.coef_valid and engine.copy_busy
    engine.copy_done()
    return engine


def test_constants():
    assert (m.LANE_MACS, m.LATENCY, m.LANE_INTERVAL, m.TONES, m.CYCLES_PER_SYMBOL) == (3, 36, 11, 800, 2208)


def test_ahead_rule():
    assert m.symbol_ahead(11, 10)
    assert not m.symbol_ahead(10, 10)
    assert not m.symbol_ahead(9, 10)
    assert m.symbol_ahead(10 + 32767, 10)
    assert not m.symbol_ahead(10 + 32768, 10)
    assert m.symbol_ahead(0, 65535)
    assert m.symbol_ahead(5, 65530)
    assert not m.symbol_ahead(65535, 10)
    assert not m.symbol_ahead(65530, 0)


def test_swap_flips_at_armed_symbol_across_wrap():
    engine = loaded_engine()
    engine.symbol_count = 65533
    engine.update(100, 4, [channel(2048 - 1)] * 4)
    assert engine.arm_swap(1)
    assert engine.status() & m.STATUS_SWAP_ARMED
    flips = [engine.start_of_symbol() for _ in range(4)]
    assert flips == [False, False, False, True]
    assert engine.symbol_count == 1 and engine.active_set == 0
    assert not engine.swap_armed and engine.copy_busy
    assert engine.read_register(m.REG_SWAP_SYMBOL) == 1


def test_swap_write_in_start_of_symbol_cycle():
    engine = loaded_engine()
    count = engine.symbol_count

    # a tone with sos in the cycle of the write counts first
    engine.tone_stream([(0, 0, True, [(0, 0)] * 4)])
    assert not engine.arm_swap(count + 1)
    assert engine.status() & m.STATUS_SWAP_REFUSED
    assert not engine.swap_armed
    assert engine.arm_swap(count + 2)
    outputs = engine.tone_stream([(100, 4, True, [(0, 0)] * 4)])
    assert engine.active_set == 0 and engine.symbol_count == count + 2
    assert len(outputs) == 1


def test_first_tone_of_swap_symbol_uses_new_set():
    engine = loaded_engine(tag=0)
    engine.update(0, 1, [channel(1024)])
    engine.update(1, 1, [channel(1024)])
    assert engine.arm_swap(engine.symbol_count + 1)
    x = [(10, 0), (20, 0), (0, 0), (0, 0)]
    outputs = engine.tone_stream([(0, 1, False, x), (9, 0, True, x), (18, 1, False, x)])
    assert outputs[0] == (36, 1, False, [(10, 0), (20, 0), (0, 0), (0, 0)])
    assert outputs[1] == (45, 0, True, [(10, 0), (10, 0), (0, 0), (0, 0)])
    assert outputs[2][3] == [(10, 0), (10, 0), (0, 0), (0, 0)]


def test_tone_in_flight_keeps_old_set_until_copy():
    engine = loaded_engine(tag=0)
    engine.update(5, 1, [channel(1024)])
    assert engine.arm_swap(engine.symbol_count + 1)
    old = engine.active_set
    engine.start_of_symbol()
    x = [(10, 0), (20, 0), (0, 0), (0, 0)]
    assert engine.tone(5, x, set_bit=old) == x
    assert engine.tone(5, x) == [(10, 0), (10, 0), (0, 0), (0, 0)]
    engine.copy_done()
    assert engine.tone(5, x, set_bit=old) == engine.tone(5, x)


def test_update_refusals():
    engine = loaded_engine()
    before = engine.sets[engine.shadow_set][:]
    cases = [dict(first=0, count=0), dict(first=0, count=801), dict(first=800, count=1),
             dict(first=0, count=1, update_busy=True), dict(first=0, count=1, copy_busy=True)]
    for case in cases:
        assert not engine.start_update(**case)
        assert not engine.update_busy
        assert engine.status() & m.STATUS_UPDATE_REFUSED
        engine.write_register(m.REG_STATUS, m.STATUS_UPDATE_REFUSED)
        assert not engine.status() & m.STATUS_UPDATE_REFUSED
        assert engine.tones_expected() == []

    assert engine.start_update(799, 2)
    assert engine.tones_expected() == [799, 0]
    assert not engine.start_update(0, 1)
    engine.update_tone(channel(5))
    engine.update_tone(m.pack_matrix(channel(6)))
    assert not engine.update_busy and engine.tones_expected() == []
    assert engine.sets[engine.shadow_set][799] == fake_retriangulate(channel(5))[0]
    assert engine.sets[engine.shadow_set][0] == fake_retriangulate(channel(6))[0]
    assert engine.sets[engine.shadow_set][1:799] == before[1:799]

    assert engine.arm_swap(engine.symbol_count + 3)
    assert not engine.start_update(0, 1)
    assert not engine.write_register(m.REG_CONTROL, 1)
    with pytest.raises(RuntimeError):
        engine.update_tone(channel(1))


def test_swap_refusals():
    engine = loaded_engine()
    count = engine.symbol_count
    refused = [dict(update_busy=True), dict(copy_busy=True), dict(write_buffer_busy=True)]
    for case in refused:
        assert not engine.arm_swap(count + 1, **case)
    for symbol in (count, count - 1, count + 32768):
        assert not engine.arm_swap(symbol)
    assert not engine.swap_armed and engine.status() & m.STATUS_SWAP_REFUSED

    assert engine.start_update(0, 2)
    assert not engine.arm_swap(count + 1)
    engine.update_tone(channel(1))
    engine.update_tone(channel(2))
    assert engine.write_register(m.REG_SWAP_SYMBOL, count + 1)
    assert not engine.arm_swap(count + 2)
    assert engine.read_register(m.REG_SWAP_SYMBOL) == count + 1

    engine.start_of_symbol()
    assert engine.copy_busy
    assert not engine.arm_swap(count + 5)
    assert engine.arm_swap(count + 5, copy_busy=False)
    assert not engine.copy_busy


def test_bitload_shadow_write_and_copy():
    engine = loaded_engine(bitload16=0x1111)
    active = engine.active_set
    assert engine.read_bitload(7) == 0x11111111
    assert engine.write_bitload(7, 0xABCD5678)
    word = engine.read_bitload(7)
    assert (word >> (16 * active)) & 0xFFFF == 0x1111
    assert (word >> (16 * (1 - active))) & 0xFFFF == 0x5678

    assert engine.update(0, 1, [channel(0)])
    assert engine.arm_swap(engine.symbol_count + 1)
    assert not engine.write_bitload(8, 0x2222)
    assert engine.status() & m.STATUS_BITLOAD_REFUSED
    engine.start_of_symbol()
    assert engine.read_register(m.REG_ACTIVE_SET) == 1 - active
    assert not engine.write_bitload(8, 0x2222)

    # mid-copy reads know only the bits that the copy leaves alone
    value, known = engine.read_bitload_masked(7)
    assert engine.read_bitload(7) is m.UNKNOWN
    assert (known >> (16 * (1 - active))) & 0xFFFF == 0xFFFF
    assert (known >> (16 * active)) & 0xFFFF == ~(0x5678 ^ 0x1111) & 0xFFFF
    assert engine.read_bitload(8) == 0x11111111

    engine.copy_done()
    assert engine.read_bitload(7) == 0x56785678
    assert engine.write_bitload(8, 0x2222)
    assert engine.write_register(m.REG_BITLOAD + 8, 0x3333)
    word = engine.read_register(m.REG_BITLOAD + 8)
    assert (word >> (16 * engine.shadow_set)) & 0xFFFF == 0x3333
    assert (word >> (16 * engine.active_set)) & 0xFFFF == 0x1111


def test_update_flags_and_full_update_done():
    engine = m.ThpEngine(retriangulate=fake_retriangulate)
    zero = channel(0)
    zero[0][0] = (0, 0)
    assert engine.update(10, 3, [channel(1), zero, channel(2)])
    assert engine.status() & m.STATUS_ZERO_DIAGONAL
    assert not engine.full_update_done
    assert not engine.arm_swap(5)
    assert engine.update(0, m.TONES, [channel(1)] * m.TONES)
    assert engine.status() & m.STATUS_FULL_UPDATE_DONE
    assert engine.read_register(m.REG_UPDATE_CYCLES) is m.UNKNOWN


def test_drop_rules():
    engine = loaded_engine(tag=0)
    x = [(1, 2), (3, 4), (5, 6), (7, 8)]
    stream = [(0, 0, True, x), (1, 1, False, x), (10, 4, False, x), (11, 8, False, x),
              (12, 800, False, x), (13, 1023, False, x), (14, 5, False, x),
              (21, 12, False, x), (22, 16, False, x)]
    outputs = engine.tone_stream(stream)
    assert [(cycle, index) for cycle, index, _, _ in outputs] == [
        (36, 0), (37, 1), (47, 8), (50, 5), (58, 16)]
    assert all(y == x for _, _, _, y in outputs)
    assert engine.read_register(m.REG_DROP_COUNT) == 4
    assert engine.status() & m.STATUS_TONE_DROPPED
    engine.write_register(m.REG_DROP_COUNT, 0)
    assert engine.drop_count == 0

    engine.drop_count = 0xFFFE
    engine.tone_stream([(24, 16, False, x), (25, 20, False, x)])
    assert engine.drop_count == 0xFFFF
    with pytest.raises(ValueError):
        engine.tone_stream([(25, 2, False, x)])


def test_dropped_start_of_symbol():
    x = [(0, 0)] * 4
    engine = loaded_engine()
    count = engine.symbol_count
    engine.tone_stream([(0, 0, False, x), (3, 4, True, x)])
    assert engine.drop_count == 1
    assert engine.symbol_count == (count + 1) & 0xFFFF


def test_core_reset():
    engine = loaded_engine()
    engine.tone_stream([(0, 0, True, [(5, 5)] * 4)])
    engine.write_register(m.REG_UPDATE_FIRST, 17)
    engine.write_register(m.REG_UPDATE_COUNT, 64)
    assert engine.arm_swap(engine.symbol_count + 10)
    engine.write_register(m.REG_SWAP_SYMBOL, 0)

    engine.core_reset()
    assert engine.status() == 0
    for address in (m.REG_UPDATE_FIRST, m.REG_UPDATE_COUNT, m.REG_SWAP_SYMBOL,
                    m.REG_SYMBOL_COUNT, m.REG_ACTIVE_SET, m.REG_DROP_COUNT,
                    m.REG_UPDATE_CYCLES, 0x00A, 0x3FF):
        assert engine.read_register(address) == 0
    assert engine.read_register(m.REG_ID) == 0x54485031
    assert engine.read_bitload(0) is m.UNKNOWN

    # zero output until a full update and its swap, whatever the SRAMs hold
    x = [(100, -100)] * 4
    outputs = engine.tone_stream([(0, 0, True, x), (1, 1, False, x)])
    assert [y for _, _, _, y in outputs] == [[(0, 0)] * 4] * 2
    with pytest.raises(m.UnknownContent):
        engine.tone(0, x, coef_valid=True)
    assert not engine.arm_swap(engine.symbol_count + 1)

    assert engine.update(0, 64, [channel(1)] * 64)
    assert not engine.arm_swap(engine.symbol_count + 1)
    assert engine.update(0, m.TONES, [channel(0)] * m.TONES)
    assert engine.arm_swap(engine.symbol_count + 1)
    engine.start_of_symbol()
    assert engine.coef_valid
    with pytest.raises(m.UnknownContent):
        engine.tone_stream([(11, 0, False, x)])
    outputs = engine.tone_stream([(22, 0, False, x)], unknown="marker")
    assert outputs == [(58, 0, False, m.UNKNOWN)]

    for tone in range(m.TONES):
        assert engine.write_bitload(tone, 0x9999, copy_busy=False)
    assert engine.arm_swap(engine.symbol_count + 1)
    engine.start_of_symbol()
    assert engine.tone(0, x) == x


def test_swap_after_partial_update_keeps_valid():
    engine = loaded_engine(tag=0)
    assert engine.update(3, 1, [channel(1024)])
    assert engine.arm_swap(engine.symbol_count + 1)
    engine.start_of_symbol()
    assert engine.coef_valid
    x = [(10, 0), (20, 0), (0, 0), (0, 0)]
    assert engine.tone(3, x) == [(10, 0), (10, 0), (0, 0), (0, 0)]
    assert engine.tone(7, x) == x


# floating-point comparison

def random_channel(rng, crosstalk):
    C = np.zeros((4, 4), dtype=complex)
    for i in range(4):
        for j in range(4):
            scale = rng.uniform(600, 1500) if i == j else rng.uniform(0, crosstalk * 1500)
            C[i, j] = scale * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
    return C


def to_integer_matrix(C):
    return [[(int(round(C[i, j].real)), int(round(C[i, j].imag))) for j in range(4)]
            for i in range(4)]


def from_integer_matrix(C):
    return np.array([[complex(*C[i][j]) for j in range(4)] for i in range(4)])


def householder_qr(B):
    A = B.astype(complex).copy()
    vectors = []
    Q = np.eye(4, dtype=complex)
    for k in range(3):
        column = A[k:, k]
        norm = np.linalg.norm(column)
        phase = column[0] / abs(column[0]) if abs(column[0]) else 1
        alpha = -phase * norm
        v = column.copy()
        v[0] -= alpha
        u = np.zeros(4, dtype=complex)
        u[k:] = math.sqrt(2) * v / np.linalg.norm(v)
        H = np.eye(4) - np.outer(u, u.conj())
        A = H @ A
        Q = Q @ H
        vectors.append(u)
    return Q, A, vectors


def quantized_set(order, R, vectors):
    lower = [[(0, 0)] * 4 for _ in range(4)]
    exponents = [0, 0, 0, 0]
    for k in range(1, 4):
        row = [np.conj(R[j, k] / R[k, k]) for j in range(k)]
        largest = max(max(abs(value.real), abs(value.imag)) for value in row)
        while largest * 1024 / (1 << exponents[k]) > 2047.4:
            exponents[k] += 1
        for j, value in enumerate(row):
            lower[k][j] = quantize(value / (1 << exponents[k]))
    ua = [quantize(value) for value in vectors[2]]
    ub = [quantize(value) for value in vectors[1]]
    uc = [quantize(value) for value in vectors[0]]
    return m.pack_set(order, exponents, lower, ua, ub, uc)


def float_thp(x, order, fields, L, Q, y_fixed):
    """Float THP whose modulo follows the fixed-point wrap near a boundary."""
    v = [complex(*x[order[k]]) for k in range(4)]
    y = np.zeros(4, dtype=complex)
    near_boundary = 0
    for k in range(4):
        s = fields[k]
        if s == 0:
            continue
        bound = 1 << min(s, 9)
        target = v[k] - sum(L[k, j] * y[j] for j in range(k))
        parts = []
        for value, fixed in ((target.real, y_fixed[k][0]), (target.imag, y_fixed[k][1])):
            wrapped = (value + bound) % (2 * bound) - bound
            aligned = wrapped + 2 * bound * round((fixed - wrapped) / (2 * bound))
            if aligned != wrapped:
                near_boundary += 1
                assert min(abs(wrapped - bound), abs(wrapped + bound)) < 8
            parts.append(aligned)
        y[k] = complex(*parts)
    return y, Q @ y, near_boundary


def compare_with_float(rng, C, set_value, Q, R, trials):
    fields_of_set = m.unpack_set(set_value)
    order = fields_of_set["order"]
    L = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        for j in range(k):
            L[k, j] = np.conj(R[j, k] / R[k, k])
    worst_y = 0
    worst_out = 0
    worst_received = 0
    for _ in range(trials):
        bitload = rng.choice([0x9999, 0x8888, 0x6789, 0x2468, 0x9090, 0x5555])
        lines = m.line_fields(bitload)
        x = []
        for line in range(4):
            bound = 1 << min(lines[line], 9)
            x.append((rng.randrange(-bound, bound) if lines[line] else 0,
                      rng.randrange(-bound, bound) if lines[line] else 0))
        trace = m.precode_trace(x, set_value, bitload)
        y_float, out_float, _ = float_thp(x, order, trace["fields"], L, Q, trace["y"])
        for k in range(4):
            worst_y = max(worst_y, abs(complex(*trace["y"][k]) - y_float[k]))
            worst_out = max(worst_out, abs(complex(*trace["out"][k]) - out_float[k]))

        # each receiver sees its own point plus a multiple of 2M
        out = np.array([complex(*value) for value in trace["out"]])
        received = C.conj().T @ out
        for k in range(4):
            s = trace["fields"][k]
            if s == 0:
                continue
            bound = 1 << min(s, 9)
            error = received[order[k]] / np.conj(R[k, k]) - complex(*x[order[k]])
            error = complex((error.real + bound) % (2 * bound) - bound,
                            (error.imag + bound) % (2 * bound) - bound)
            worst_received = max(worst_received, abs(error))
    return worst_y, worst_out, worst_received


def test_precode_matches_float_thp():
    rng = random.Random(21)
    worst = [0, 0, 0]
    for _ in range(60):
        C = from_integer_matrix(to_integer_matrix(random_channel(rng, 0.3)))
        norms = np.linalg.norm(C, axis=0)
        order = [int(k) for k in np.argsort(-norms, kind="stable")]
        Q, R, vectors = householder_qr(C[:, order])
        set_value = quantized_set(order, R, vectors)
        results = compare_with_float(rng, C, set_value, Q, R, 20)
        worst = [max(a, b) for a, b in zip(worst, results)]
    assert worst[0] < 3
    assert worst[1] < 5
    assert worst[2] < 5


def test_retriangulated_precode_matches_float_thp():
    rng = random.Random(22)
    worst = [0, 0, 0]
    for _ in range(60):
        C_int = to_integer_matrix(random_channel(rng, 0.3))
        C = from_integer_matrix(C_int)
        set_value, _ = retriangulate(C_int)
        order = m.unpack_set(set_value)["order"]
        norms = np.linalg.norm(C, axis=0)
        assert order == [int(k) for k in np.argsort(-norms, kind="stable")]

        # align the float QR to the phases that the fixed-point reflections chose
        fields_of_set = m.unpack_set(set_value)
        Q_set = np.eye(4, dtype=complex)
        for name in ("uc", "ub", "ua"):
            u = np.array([complex(*value) / 1024 for value in fields_of_set[name]])
            Q_set = Q_set @ (np.eye(4) - np.outer(u, u.conj()))
        Q, R, _ = householder_qr(C[:, order])
        phases = np.diag(Q.conj().T @ Q_set)
        D = np.diag(phases / abs(phases))
        Q = Q @ D
        R = D.conj() @ R
        results = compare_with_float(rng, C, set_value, Q, R, 20)
        worst = [max(a, b) for a, b in zip(worst, results)]
    assert worst[0] < 6
    assert worst[1] < 6
    assert worst[2] < 6


def test_full_symbol_through_engine():
    rng = random.Random(30)
    channels = [to_integer_matrix(random_channel(rng, 0.3)) for _ in range(m.TONES)]
    bitloads = [random_bitload(rng) for _ in range(m.TONES)]
    symbol = [rng.randint(-2048, 2047) for _ in range(2 * 4 * m.TONES)]
    inputs = [[(symbol[8 * t + 2 * line], symbol[8 * t + 2 * line + 1]) for line in range(4)]
              for t in range(m.TONES)]
    stream = [(m.LANE_INTERVAL * (t // 4) + 2 * (t % 4), t, t == 0, inputs[t]) for t in range(m.TONES)]

    engine = m.ThpEngine()
    for t in range(m.TONES):
        assert engine.write_register(m.REG_BITLOAD + t, bitloads[t])
    assert engine.update(500, m.TONES, channels[500:] + channels[:500])
    before = engine.tone_stream(stream)
    assert all(y == [(0, 0)] * 4 for _, _, _, y in before)
    assert engine.arm_swap(engine.symbol_count + 1)

    offset = m.CYCLES_PER_SYMBOL
    after = engine.tone_stream([(cycle + offset, t, sos, x) for cycle, t, sos, x in stream])
    assert engine.read_register(m.REG_STATUS) & m.STATUS_COEF_VALID
    assert engine.drop_count == 0 and len(after) == m.TONES
    for (cycle, t, sos, y), (entry, _, _, x) in zip(after, stream):
        assert cycle == entry + offset + m.LATENCY
        assert y == m.precode(x, retriangulate(channels[t])[0], bitloads[t])

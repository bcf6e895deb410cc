import random

import pytest

import mpt_model as m
from gen_coeff_pkg import coefficients
from mpt_model import Op, Port


# ROUNDING
@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (-3, 1, -1), (-1, 1, 0), (-6, 2, -1), (-2, 2, 0), (-10, 2, -2), (6, 2, 2),
])
def test_round_shift_ties_toward_plus_infinity(value, shift, expected):
    assert m.round_shift(value, shift) == expected


def test_product_rounding_on_negative_tie():
    # -1 * 2^13 is exactly -0.5 LSB after the 14-bit shift, so it rounds to 0.
    assert m.times_conj((-1, 0), (1 << 13, 0)) == (0, 0)
    assert m.times_conj((-3, 0), (1 << 13, 0)) == (-1, 0)


# SEC-DED
@pytest.mark.parametrize("bits", [32, 20])
def test_secded_single_and_double(bits):
    rng = random.Random(bits)
    length = m.code_length(bits)
    assert length == {32: 39, 20: 26}[bits]
    for data in (0, (1 << bits) - 1, rng.getrandbits(bits), rng.getrandbits(bits)):
        code = m.encode(data, bits)
        assert m.decode(code, bits) == (data, "clean")
        for first in range(length):
            assert m.decode(code ^ 1 << first, bits) == (data, "single")
            for second in range(first + 1, length):
                assert m.decode(code ^ 1 << first ^ 1 << second, bits)[1] == "double"


def double_error(word, bit_a, bit_b):
    return word << 16 | bit_a | bit_b << 8 | 3 << 20


@pytest.mark.parametrize("address, word, value, flips, expected", [
    (m.INTEG_EL, 1, -2000, (0, 38), 0x7FFFF830),
    (m.INTEG_AZ, 0, 1000, (1, 30), 0x010003E8),
    (m.SLOPE_EL, 3, -0x02345, (25, 0), 0x0007DCBB),
    (m.SLOPE_AZ, 2, 0x12345, (9, 25), 0xFFF92355),
])
def test_read_of_double_error_returns_stored_data_bits(address, word, value, flips, expected):
    block = m.Block()
    block._register_write(address, value)
    block._register_write(m.ECC_INJECT, double_error(word, *flips))

    # The first read finds the error, marks the word and counts it
    assert block._register_read(address) == expected
    assert block._register_read(m.ECC_UNCORRECTABLE) == 1
    assert block._register_read(m.ECC_CORRECTED) == 0
    assert block._register_read(m.STATUS) == 0x108 | 1 << (4 + word)

    # Read again once bad, and after the scrub has passed it
    assert block._register_read(address) == expected
    block._scrub()
    assert block._read_word(word) is None
    assert block._register_read(address) == expected
    assert block._register_read(m.ECC_UNCORRECTABLE) == 1

    # A rewrite clears the mark
    block._register_write(address, value)
    assert block._register_read(address) == m.to_unsigned(value, 32)
    assert block._register_read(m.STATUS) == 0x108


# INTERPOLATOR COEFFICIENTS
@pytest.mark.parametrize("taps", range(2, 7))
def test_lagrange_weights_sum_to_one(taps):
    middle = (taps - 1) >> 1
    for offset in range(4):
        table = coefficients(taps, offset)
        assert abs(sum(table) - (1 << 14)) <= taps // 2
        if offset == 0:
            assert table == [(1 << 14) if tap == middle else 0 for tap in range(taps)]


# DIVIDER
@pytest.mark.parametrize("term, power, expected", [
    (1 << 20, 1 << 21, 16384),
    (1, 1 << 16, 1),
    (-1, 1 << 16, 0),
    (-3, 1 << 16, -1),
    (1 << 30, 1 << 30, 32767),
    ((1 << 30) - (1 << 15), 1 << 30, 32767),
    ((1 << 30) - (1 << 15) - 1, 1 << 30, 32767),
    ((1 << 30) - 3 * (1 << 14) - 1, 1 << 30, 32766),
    (-(1 << 30), 1 << 30, -32768),
    (-(1 << 31), 1 << 30, -32768),
])
def test_angle_error_rounding_and_saturation(term, power, expected):
    assert m.angle_error(term, power) == expected


# FRAMING
def two_symbols(idle_cycles, quadrant):
    first = 400
    second = first + m.BINS + idle_cycles
    stim = [[m.IDLE_PORT] * 4 for _ in range(second + 3000)]
    for start in (first, second):
        for q in range(4):
            begin = start + 1 if (start == second and q != quadrant) else start
            for k in range(m.BINS):
                stim[begin + k][q] = Port(1, int(k == 0), int(k == m.BINS - 1), 0x100100)
    ops = [Op(len(stim), m.END)]
    return m.Block().run(stim, ops)


def test_first_after_127_idle_cycles_is_dropped():
    block = two_symbols(127, quadrant=2)
    assert len(block.drops) == 1
    assert len(block.symbols) == 1


def test_first_after_128_idle_cycles_is_accepted():
    block = two_symbols(128, quadrant=2)
    assert not block.drops
    assert len(block.symbols) == 2


# PILOT PHASE
@pytest.mark.parametrize("held, written, restarts", [
    (2, 2, False), (0, 4, False), (3, 0xFFFFFFFF, False), (2, 3, True), (3, 1, True), (0, 2, True),
])
def test_pilot_phase_write_restarts_warm_up_only_on_a_change(held, written, restarts):
    block = m.Block()
    block._register_write(m.PILOT_PHASE, held)
    block._open_group(400)
    block.warm_left = 0

    block._register_write(m.PILOT_PHASE, written)
    group = block._open_group(1552)
    assert block.warm_left == (m.WARM_UP_SYMBOLS if restarts else 0)
    assert group.phase == (1 + written) & 3
    assert block._register_read(m.PILOT_PHASE) == written & 3


def test_second_write_back_to_the_held_offset_still_restarts():
    block = m.Block()
    block.warm_left = 0
    block._register_write(m.PILOT_PHASE, 2)
    block._register_write(m.PILOT_PHASE, 0)
    block._open_group(400)
    assert block.warm_left == m.WARM_UP_SYMBOLS

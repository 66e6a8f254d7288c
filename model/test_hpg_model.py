# ==============================================================================
# test_hpg_model.py
# Self-tests of the Starogard-HPG reference model
# ==============================================================================

import copy
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hpg_model as hpg  # noqa: E402

SEED = 20480


def expect_raises(exception, function, *arguments):
    try:
        function(*arguments)
    except exception:
        return
    raise AssertionError(f"{function.__name__}{arguments} did not raise {exception.__name__}")


def flat_bank(base, slope, segments=hpg.SEGMENTS):
    return [(base, slope)] * segments


def check_known_phase(expected):
    assert hpg.phase(-32768, 0, 0, 0, 0, 8191) == expected


def random_record(generator):
    return generator.randrange(4096), generator.randrange(-4096, 4096)


def random_element(generator):
    x = generator.randrange(-4096, 4096)
    y = generator.randrange(-4096, 4096)
    return x, y, generator.randrange(8192)


def stored_curve(words, point):
    return [record for pair in range(16) for record in hpg.unpack_curve_word(words[16 * point + pair])]


def random_coefficients(generator):
    return tuple(generator.randrange(-32768, 32768) for _ in range(3))


# ------------------------------------------------------------------------------
# Two's complement and rounding
# ------------------------------------------------------------------------------

def test_twos_complement_helpers():
    assert hpg.to_signed(0x1000, 13) == -4096
    assert hpg.to_signed(0x0FFF, 13) == 4095
    assert hpg.to_signed(0x1FFF, 13) == -1
    assert hpg.to_unsigned(-1, 13) == 0x1FFF
    assert hpg.to_unsigned(-4096, 13) == 0x1000
    assert hpg.round_half_up(8, 4) == 1
    assert hpg.round_half_up(7, 4) == 0
    assert hpg.round_half_up(-8, 4) == 0
    assert hpg.round_half_up(-9, 4) == -1
    expect_raises(ValueError, hpg.check_signed, 4096, 13)
    expect_raises(ValueError, hpg.check_signed, -4097, 13)
    expect_raises(ValueError, hpg.check_unsigned, 8192, 13)
    expect_raises(ValueError, hpg.check_unsigned, -1, 13)


# ------------------------------------------------------------------------------
# Phase
# ------------------------------------------------------------------------------

def test_phase_rounding_and_wrap():
    assert hpg.phase_sum(1, 0, 0, 0, 0, 16) == 16
    assert hpg.phase(1, 0, 0, 0, 0, 16) == 1
    assert hpg.phase(1, 0, 0, 0, 0, 8) == 1
    assert hpg.phase(1, 0, 0, 0, 0, 7) == 0

    # Negative sums wrap modulo one turn
    assert hpg.phase_sum(0, 1, 0, 1, 0, 0) == (1 << 20) - 1
    assert hpg.phase(0, 1, 0, 1, 0, 0) == 0
    assert hpg.phase(0, 1, 0, 9, 0, 0) == 65535
    assert hpg.phase(0, 1, 0, 8, 0, 0) == 0
    assert hpg.round_phase((1 << 20) - 8) == 0
    assert hpg.round_phase((1 << 20) - 9) == 65535


def test_phase_extreme_products():
    assert hpg.phase_sum(-32768, 0, 0, 0, 0, 8191) == 32768
    assert hpg.phase(-32768, 0, 0, 0, 0, 8191) == 2048
    assert hpg.phase_sum(0, -32768, 0, -4096, 0, 0) == 0
    assert hpg.phase_sum(0, 0, 32767, 0, 4095, 0) == 36863
    assert hpg.phase(0, 0, 32767, 0, 4095, 0) == 2304
    expect_raises(ValueError, hpg.phase_sum, 32768, 0, 0, 0, 0, 0)
    expect_raises(ValueError, hpg.phase_sum, 0, 0, 0, 4096, 0, 0)
    expect_raises(ValueError, hpg.phase_sum, 0, 0, 0, 0, 0, 8192)


def test_phase_against_float():
    generator = random.Random(SEED)
    for _ in range(2000):
        beta, kx, ky = random_coefficients(generator)
        x, y, r = random_element(generator)
        turns = (beta * r - kx * x - ky * y) / 2.0 ** 20
        value = hpg.phase(beta, kx, ky, x, y, r) / 65536.0
        error = (value - turns) % 1.0
        assert min(error, 1.0 - error) <= 0.5 / 65536 + 1e-12


# ------------------------------------------------------------------------------
# Cosine and depth
# ------------------------------------------------------------------------------

def test_cosine_table():
    table = hpg.COSINE_TABLE
    assert len(table) == 65
    assert table[0] == 2048
    assert table[1] == 2047
    assert table[16] == 1892
    assert table[32] == 1448
    assert table[48] == 784
    assert table[63] == 50
    assert table[64] == 0
    assert all(table[index] >= table[index + 1] for index in range(64))
    for index in range(65):
        scaled = 2048 * math.cos(math.pi / 2 * index / 64)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-9


def test_fold_quadrants():
    cases = {
        0:     (0, False),
        1:     (1, False),
        16383: (16383, False),
        16384: (16384, True),
        16385: (16383, True),
        32767: (1, True),
        32768: (0, True),
        32769: (1, True),
        49151: (16383, True),
        49152: (16384, False),
        65535: (1, False),
    }
    for phase_value, expected in cases.items():
        assert hpg.fold(phase_value) == expected, phase_value


def test_cosine_interpolation():
    assert hpg.interpolate_cosine(0) == 2048
    assert hpg.interpolate_cosine(16384) == 0
    assert hpg.interpolate_cosine(16383) == 0
    assert hpg.interpolate_cosine(8192) == 1448
    assert hpg.interpolate_cosine(128) == 2048
    assert hpg.interpolate_cosine(129) == 2047
    expect_raises(ValueError, hpg.interpolate_cosine, 16385)


def test_depth_quadrant_boundaries():
    cases = {
        0:     4095,
        1:     4095,
        8192:  3496,
        16383: 2048,
        16384: 2048,
        16385: 2048,
        32767: 0,
        32768: 0,
        32769: 0,
        40960: 600,
        49151: 2048,
        49152: 2048,
        65535: 4095,
    }
    for phase_value, expected in cases.items():
        assert hpg.phase_to_depth(phase_value) == expected, phase_value


def test_depth_saturation_and_symmetry():
    saturated = 0
    for phase_value in range(65536):
        depth = hpg.phase_to_depth(phase_value)
        assert 0 <= depth <= 4095
        assert depth == hpg.phase_to_depth((65536 - phase_value) % 65536)
        angle, negative = hpg.fold(phase_value)
        cosine = hpg.interpolate_cosine(angle)
        if not negative and cosine == 2048:
            saturated += 1
            assert depth == 4095
        if phase_value < 32768:
            opposite = hpg.phase_to_depth(phase_value + 32768)
            assert depth + opposite == 4096 - (cosine == 2048)
        cosine = math.cos(2 * math.pi * phase_value / 65536)
        assert abs(depth - 2048 * (1 + cosine)) <= 2.0
    assert saturated > 0


# ------------------------------------------------------------------------------
# Response curve
# ------------------------------------------------------------------------------

def test_curve_select():
    assert hpg.fraction_bits(32) == 7
    assert hpg.fraction_bits(16) == 8
    assert hpg.curve_select(127, 32) == (0, 127)
    assert hpg.curve_select(128, 32) == (1, 0)
    assert hpg.curve_select(4095, 32) == (31, 127)
    assert hpg.curve_select(255, 16) == (0, 255)
    assert hpg.curve_select(256, 16) == (1, 0)
    assert hpg.curve_select(4095, 16) == (15, 255)
    expect_raises(ValueError, hpg.fraction_bits, 24)


def test_curve_rounding():
    assert hpg.curve_target(64, flat_bank(100, 1)) == 101
    assert hpg.curve_target(63, flat_bank(100, 1)) == 100
    assert hpg.curve_target(64, flat_bank(100, -1)) == 100
    assert hpg.curve_target(65, flat_bank(100, -1)) == 99
    assert hpg.curve_target(128, flat_bank(100, 1, 16), 16) == 101
    assert hpg.curve_target(127, flat_bank(100, 1, 16), 16) == 100


def test_curve_saturation():
    assert hpg.curve_target(4095, flat_bank(4000, 4095)) == 4095
    assert hpg.curve_target(4095, flat_bank(10, -4096)) == 0
    assert hpg.curve_target(4095, flat_bank(4000, 4095, 16), 16) == 4095
    assert hpg.curve_target(4095, flat_bank(10, -4096, 16), 16) == 0
    assert hpg.curve_target(0, flat_bank(4095, 4095)) == 4095
    assert hpg.curve_target(0, flat_bank(0, -4096)) == 0

    # Just inside the range on both sides
    assert hpg.curve_target(127, flat_bank(3968, 128)) == 4095
    assert hpg.curve_target(127, flat_bank(127, -128)) == 0


# ------------------------------------------------------------------------------
# Quantizer
# ------------------------------------------------------------------------------

def test_quantizer_steps():
    assert hpg.quantize(0, 0) == (0, 0)
    assert hpg.quantize(31, 0) == (0, 31)
    assert hpg.quantize(32, 0) == (1, -32)
    assert hpg.quantize(0, -32) == (0, -32)
    assert hpg.quantize(3999, 0) == (62, 31)
    assert hpg.quantize(4000, 0) == (63, -32)
    assert hpg.quantize(4095, 0) == (63, 63)
    assert hpg.quantize(4095, 63) == (63, 126)
    assert hpg.quantize(0, 4000) == (63, -32)


def test_quantizer_residual_bound():
    bound = 63 * 2047 + 31
    bank = flat_bank(4095, 0)
    elements = [(0, 0, 0)] * 2048
    trace = hpg.tile_trace((0, 0, 0), bank, elements)
    assert all(item.code == 63 for item in trace)
    assert trace[-1].residual_in == 63 * 2047
    assert max(item.residual_in for item in trace) <= bound
    assert trace[-1].residual_out == 63 * 2048
    assert trace[-1].residual_out < 1 << 17

    # Worst start: residual 31 after an unsaturated element, then 2047 saturated ones
    residual = 31
    for _ in range(2047):
        code, residual = hpg.quantize(4095, residual)
    assert residual == bound
    expect_raises(hpg.ModelError, hpg.quantize, 4095, (1 << 17) - 1)
    expect_raises(ValueError, hpg.quantize, 0, 1 << 17)
    expect_raises(ValueError, hpg.quantize, 4096, 0)


def test_residual_lower_bound():
    generator = random.Random(SEED + 1)
    residual = 0
    for _ in range(20000):
        code, residual = hpg.quantize(generator.randrange(4096), residual)
        assert residual >= -32
        assert 0 <= code <= 63


# ------------------------------------------------------------------------------
# Curve blend
# ------------------------------------------------------------------------------

def test_blend_fields():
    assert hpg.split_temperature(0x00) == (0, 1, 0)
    assert hpg.split_temperature(0x37) == (3, 4, 7)
    assert hpg.split_temperature(0xF9) == (15, 15, 9)
    assert hpg.blend_field(100, 4000, 0) == 100
    assert hpg.blend_field(0, 1, 8) == 1
    assert hpg.blend_field(1, 0, 8) == 1
    assert hpg.blend_field(0, 4095, 15) == 3839
    assert hpg.blend_field(-4096, 4095, 8) == 0
    assert hpg.blend_field(4095, -4096, 8) == 0

    for lower in range(-40, 41):
        for upper in range(-40, 41):
            for weight in range(16):
                value = hpg.blend_field(lower, upper, weight)
                assert min(lower, upper) <= value <= max(lower, upper)


def test_blend_endpoints():
    generator = random.Random(SEED + 2)
    words = [hpg.pack_curve_word(random_record(generator), random_record(generator))
             for _ in range(hpg.CURVE_WORDS)]

    for point in range(16):
        lower = stored_curve(words, point)
        assert hpg.blend_curve(words, point << 4) == lower
        assert hpg.blend_curve(words, point << 4, 16) == lower[:16]

    top = stored_curve(words, 15)
    for weight in range(16):
        assert hpg.blend_curve(words, 0xF0 | weight) == top

    lower = stored_curve(words, 5)
    upper = stored_curve(words, 6)
    blended = hpg.blend_curve(words, 0x5F)
    assert len(blended) == 32
    for record, low, high in zip(blended, lower, upper):
        for field in range(2):
            assert min(low[field], high[field]) <= record[field] <= max(low[field], high[field])
        assert record == hpg.blend_record(low, high, 15)

    expect_raises(hpg.ModelError, hpg.blend_curve, words, None)
    missing = list(words)
    missing[16 * 3 + 2] = None
    expect_raises(hpg.ModelError, hpg.blend_curve, missing, 0x21)
    hpg.blend_curve(missing, 0x10)


# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

def test_packing_fields():
    assert hpg.pack_coordinate(-1, 0, 0) == 0x1FFF
    assert hpg.pack_coordinate(0, -1, 0) == 0x1FFF << 13
    assert hpg.pack_coordinate(0, 0, 8191) == 0x1FFF << 26
    assert hpg.pack_record(0xFFF, 0) == 0xFFF
    assert hpg.pack_record(0, -1) == 0x1FFF << 12
    assert hpg.pack_curve_word((1, 0), (2, 0)) == (2 << 32) | 1
    assert hpg.pack_seg_payload(15, (0, 0), (0, 0)) == 15 << 25
    assert hpg.pack_seg_payload(0, (0, 0), (0, -1)) == 0x1FFF << 44
    assert hpg.pack_coef_payload(-1, 0, 0) == 0xFFFF << 32
    assert hpg.pack_message(hpg.KIND_SEG, 5, 0) == (2 << 68) | (5 << 64)
    assert hpg.SWAP_MESSAGE == 3 << 68
    assert hpg.FENCE_MESSAGE == 4 << 68
    assert hpg.unpack_record((0x7F << 25) | 5) == (5, 0)
    expect_raises(ValueError, hpg.pack_coordinate, 4096, 0, 0)
    expect_raises(ValueError, hpg.pack_record, 4096, 0)
    expect_raises(ValueError, hpg.pack_record, 0, 4096)
    expect_raises(ValueError, hpg.pack_message, 16, 0, 0)
    expect_raises(ValueError, hpg.pack_seg_payload, 16, (0, 0), (0, 0))


def test_packing_round_trips():
    generator = random.Random(SEED + 3)
    for _ in range(3000):
        element = random_element(generator)
        word = hpg.pack_coordinate(*element)
        assert 0 <= word < 1 << 39
        assert hpg.unpack_coordinate(word) == element

        even = random_record(generator)
        odd = random_record(generator)
        assert hpg.unpack_record(hpg.pack_record(*even)) == even
        word = hpg.pack_curve_word(even, odd)
        assert hpg.unpack_curve_word(word) == (even, odd)

        pair = generator.randrange(16)
        payload = hpg.pack_seg_payload(pair, even, odd)
        assert payload >> 57 == 0
        assert (payload >> 29) & 0x7 == 0
        assert hpg.unpack_seg_payload(payload) == (pair, even, odd)

        coefficients = random_coefficients(generator)
        payload = hpg.pack_coef_payload(*coefficients)
        assert payload >> 48 == 0
        assert hpg.unpack_coef_payload(payload) == coefficients

        kind = generator.randrange(16)
        hops = generator.randrange(16)
        payload = generator.randrange(1 << 64)
        assert hpg.unpack_message(hpg.pack_message(kind, hops, payload)) == (kind, hops, payload)


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

def test_tile_refresh_residual_cleared():
    generator = random.Random(SEED + 4)
    coefficients = random_coefficients(generator)
    bank = [random_record(generator) for _ in range(32)]
    elements = [random_element(generator) for _ in range(300)]
    codes = hpg.tile_refresh(coefficients, bank, elements)
    assert codes == hpg.tile_refresh(coefficients, bank, elements)
    trace = hpg.tile_trace(coefficients, bank, elements)
    assert trace[0].residual_in == 0
    for previous, item in zip(trace, trace[1:]):
        assert item.residual_in == previous.residual_out
        assert hpg.quantize(item.target, item.residual_in) == (item.code, item.residual_out)


def test_tile_cascade_hops():
    tile = hpg.HpgTile(16)
    message = hpg.seg_message(3, 1, (10, 20), (30, -40))
    forwarded = tile.receive(message)
    assert hpg.unpack_message(forwarded)[:2] == (hpg.KIND_SEG, 2)
    assert tile.shadow_bank == [None] * 16

    assert tile.receive(hpg.seg_message(0, 1, (10, 20), (30, -40))) is None
    assert tile.shadow_bank[2:4] == [(10, 20), (30, -40)]
    assert tile.receive(hpg.seg_message(0, 8, (1, 1), (1, 1))) is None
    assert tile.shadow_bank.count(None) == 14

    coef = hpg.coef_message(-5, 6, -7)
    assert tile.receive(coef) == coef
    assert tile.shadow_coefficients == (-5, 6, -7)
    reserved = hpg.pack_message(9, 3, 12345)
    assert tile.receive(reserved) == reserved
    assert tile.receive(hpg.SWAP_MESSAGE) == hpg.SWAP_MESSAGE
    assert tile.armed

    tile.start_refresh()
    assert not tile.armed
    assert tile.select == 1
    assert tile.active_bank[2:4] == [(10, 20), (30, -40)]
    assert tile.active_coefficients == (-5, 6, -7)


def test_stack_unicast_and_fence():
    system = hpg.HpgSystem()
    assert system.cascade(hpg.FENCE_MESSAGE) == hpg.FENCE_MESSAGE
    assert system.cascade(hpg.seg_message(11, 0, (1, 2), (3, 4))) is None
    assert system.tiles[11].shadow_bank[:2] == [(1, 2), (3, 4)]
    assert all(tile.shadow_bank[0] is None for tile in system.tiles[:11])
    passed = system.cascade(hpg.seg_message(13, 0, (1, 2), (3, 4)))
    assert hpg.unpack_message(passed)[:2] == (hpg.KIND_SEG, 1)


# ------------------------------------------------------------------------------
# System registers
# ------------------------------------------------------------------------------

def test_register_basics():
    system = hpg.HpgSystem()
    assert system.read(hpg.REG_ID) == 0x48504702
    assert system.read(hpg.REG_COMMAND) == 0
    assert system.read(0x014) == 0
    assert system.read(0x400) == 0
    system.write(0x014, 0xFFFFFFFF)
    system.write(hpg.REG_ID, 0)
    assert system.read(hpg.REG_ID) == 0x48504702

    assert system.read(hpg.REG_ELEMENTS) == 2048
    for value, expected in ((1, 1), (0, 1), (2049, 1), (4095, 1), (2048, 2048), (0x1000 | 7, 7)):
        system.write(hpg.REG_ELEMENTS, value)
        assert system.read(hpg.REG_ELEMENTS) == expected, value

    system.write(hpg.REG_BETA, 0xABCD1234)
    system.write(hpg.REG_KX, 0x8000)
    system.write(hpg.REG_KY, 0x7FFF)
    assert system.read(hpg.REG_BETA) == 0x1234
    assert system.read(hpg.REG_KX) == 0x8000
    assert system.read(hpg.REG_KY) == 0x7FFF
    assert system.read(hpg.REG_TEMP0 + 4) == 0
    system.write(hpg.REG_TEMP0 + 4, 0x1A5)
    assert system.read(hpg.REG_TEMP0 + 4) == 0xA5
    assert system.read(hpg.REG_STATUS) & hpg.STATUS_STABLE_MASK == 0


def test_sweep_count():
    system, elements, temperatures, coefficients = configured_system(count=4)
    assert system.read(hpg.REG_SWEEPS) == 0
    system.commit()
    for count in range(1, 4):
        if count < 3:
            system.update()
        system.refresh()
        assert system.read(hpg.REG_SWEEPS) == count

    # Overruns, CLEAR and writes leave the count
    system.note_overrun()
    system.note_overrun()
    system.write(hpg.REG_COMMAND, hpg.COMMAND_CLEAR)
    for value in (0, 0xFFFFFFFF):
        system.write(hpg.REG_SWEEPS, value)
    assert system.read(hpg.REG_SWEEPS) == 3

    # A read in the cycle of a sweep start comes before it
    before = system.read(hpg.REG_SWEEPS)
    system.refresh()
    assert (before, system.read(hpg.REG_SWEEPS)) == (3, 4)

    system.config_reset()
    assert system.read(hpg.REG_SWEEPS) == 4
    system.compute_reset()
    assert system.read(hpg.REG_SWEEPS) == 0
    system.write(hpg.REG_ELEMENTS, 4)
    system.refresh()
    assert system.read(hpg.REG_SWEEPS) == 1

    # Wrap from 0xFFFF, set directly to spare 65,534 refreshes
    system.sweep_count = 0xFFFE
    values = []
    for _ in range(3):
        system.refresh()
        values.append(system.read(hpg.REG_SWEEPS))
    assert values == [0xFFFF, 0, 1]


def test_coordinate_access():
    system = hpg.HpgSystem()
    elements = [(-4096, 4095, 8191), (1, -1, 0), (0, 0, 1)]
    for address, data in hpg.coordinate_writes(2, elements, 2046):
        system.write(address, data)
    assert system.coordinate_sram[2][2046] == hpg.pack_coordinate(*elements[0])
    assert system.coordinate_sram[2][2047] == hpg.pack_coordinate(*elements[1])
    assert system.coordinate_sram[2][0] == hpg.pack_coordinate(*elements[2])
    assert system.read(hpg.REG_COORD_PTR) == (2 << 12) | 1

    system.write(hpg.REG_COORD_PTR, (2 << 12) | 2047)
    low = system.read(hpg.REG_COORD_LO)
    high = system.read(hpg.REG_COORD_HI)
    assert hpg.unpack_coordinate((high << 26) | low) == elements[1]
    assert system.read(hpg.REG_COORD_PTR) == 2 << 12
    assert system.read(hpg.REG_COORD_HI) == high
    assert system.read(hpg.REG_COORD_PTR) == (2 << 12) | 1
    assert not system.error

    # Tile number above 11
    system.write(hpg.REG_COORD_PTR, (12 << 12) | 5)
    system.write(hpg.REG_COORD_HI, 1)
    assert system.error
    assert system.read(hpg.REG_STATUS) & hpg.STATUS_ERROR
    assert system.read(hpg.REG_COORD_PTR) == (12 << 12) | 5
    assert system.read(hpg.REG_COORD_LO) == 0
    system.write(hpg.REG_COMMAND, hpg.COMMAND_CLEAR)
    assert not system.error

    # Configuration reset invalidates pointer and staged half
    system.write(hpg.REG_COORD_PTR, 7 << 12)
    system.write(hpg.REG_COORD_LO, 0x123)
    system.config_reset()
    before = list(system.coordinate_sram[7])
    system.write(hpg.REG_COORD_HI, 5)
    assert system.error
    assert system.coordinate_sram[7] == before
    assert system.read(hpg.REG_COORD_PTR) == 7 << 12
    system.write(hpg.REG_COMMAND, hpg.COMMAND_CLEAR)
    system.write(hpg.REG_COORD_PTR, 7 << 12)
    system.write(hpg.REG_COORD_HI, 5)
    assert system.error
    system.write(hpg.REG_COORD_LO, 0x123)
    system.write(hpg.REG_COORD_HI, 5)
    assert system.coordinate_sram[7][0] == (5 << 26) | 0x123

    # Staged half stays valid for the next word
    system.write(hpg.REG_COORD_HI, 6)
    assert system.coordinate_sram[7][1] == (6 << 26) | 0x123

    # Compute reset
    system.compute_reset()
    assert system.read(hpg.REG_COORD_PTR) == 0
    assert system.read(hpg.REG_COORD_LO) == 0
    assert system.error
    assert system.coordinate_sram[7][0] == (5 << 26) | 0x123


def test_curve_window():
    system = hpg.HpgSystem()
    word = hpg.pack_curve_word((0xABC, -4096), (0x123, 4095))
    system.write(hpg.REG_CURVE + 2 * 77, word & 0xFFFFFFFF)
    system.write(hpg.REG_CURVE + 2 * 77 + 1, word >> 32)
    assert system.curve_sram[77] == word
    assert system.read(hpg.REG_CURVE + 2 * 77) == word & 0xFFFFFFFF
    assert system.read(hpg.REG_CURVE + 1) == word >> 32
    assert system.read(hpg.REG_CURVE + 2 * 78) is None

    system.write(hpg.REG_CURVE + 2 * 255 + 1, 0xFFFFFFFF)
    assert system.curve_sram[255] == (0xFFFFFFFF << 32) | (word & 0xFFFFFFFF)

    system.compute_reset()
    system.write(hpg.REG_CURVE + 3, 1)
    assert system.error
    assert system.curve_sram[1] is None
    assert system.read(hpg.REG_CURVE + 1) == 0
    system.write(hpg.REG_CURVE + 2, 9)
    system.config_reset()
    system.write(hpg.REG_CURVE + 3, 1)
    assert system.curve_sram[1] is None


# ------------------------------------------------------------------------------
# System sequences
# ------------------------------------------------------------------------------

def configured_system(segments=hpg.SEGMENTS, count=64, seed=SEED + 5):
    generator = random.Random(seed)
    system = hpg.HpgSystem(segments)
    elements = [[random_element(generator) for _ in range(count)] for _ in range(hpg.TILES)]
    for tile in range(hpg.TILES):
        for address, data in hpg.coordinate_writes(tile, elements[tile]):
            system.write(address, data)
    curves = [[random_record(generator) for _ in range(32)] for _ in range(hpg.TEMPERATURES)]
    for point in range(hpg.TEMPERATURES):
        for address, data in hpg.curve_writes(point, curves[point]):
            system.write(address, data)
    temperatures = [generator.randrange(256) for _ in range(hpg.TILES)]
    for tile, value in enumerate(temperatures):
        system.write(hpg.REG_TEMP0 + tile, value)
    coefficients = random_coefficients(generator)
    for address, value in zip((hpg.REG_BETA, hpg.REG_KX, hpg.REG_KY), coefficients):
        system.write(address, hpg.to_unsigned(value, 16))
    system.write(hpg.REG_ELEMENTS, count)
    return system, elements, temperatures, coefficients


def independent_refresh(system, elements, temperatures, coefficients):
    codes = []
    for tile in range(hpg.TILES):
        bank = hpg.blend_curve(system.curve_sram, temperatures[tile], system.segments)
        codes.append(hpg.tile_refresh(coefficients, bank, elements[tile], system.segments))
    return codes


def test_commit_update_refresh():
    for segments in (32, 16):
        system, elements, temperatures, coefficients = configured_system(segments)
        system.write(hpg.REG_COMMAND, hpg.COMMAND_COMMIT | hpg.COMMAND_UPDATE)
        status = system.read(hpg.REG_STATUS)
        assert status & hpg.STATUS_COMMIT_BUSY and status & hpg.STATUS_UPDATE_BUSY
        system.settle()
        assert system.read(hpg.REG_STATUS) == hpg.STATUS_ARMED
        codes = system.refresh()
        assert not system.armed
        assert all(len(tile_codes) == 64 for tile_codes in codes)
        hpg.check_refresh(independent_refresh(system, elements, temperatures, coefficients), codes)
        assert codes == system.refresh()


def test_commit_takes_effect_when_sent():
    system, elements, temperatures, coefficients = configured_system()
    system.commit()
    system.update()
    first = system.refresh()

    system.write(hpg.REG_BETA, hpg.to_unsigned(-coefficients[0] - 1, 16))
    system.write(hpg.REG_COMMAND, hpg.COMMAND_COMMIT)
    assert system.refresh() == first
    system.write(hpg.REG_BETA, 0)
    system.send_coef()
    second = system.refresh()
    changed = (-coefficients[0] - 1, coefficients[1], coefficients[2])
    hpg.check_refresh(independent_refresh(system, elements, temperatures, changed), second)

    # A second commit sends the first one before taking the registers
    system.write(hpg.REG_COMMAND, hpg.COMMAND_COMMIT)
    system.write(hpg.REG_BETA, 1)
    system.write(hpg.REG_COMMAND, hpg.COMMAND_COMMIT)
    assert all(tile.shadow_coefficients == (0,) + changed[1:] for tile in system.tiles)
    system.settle()
    assert all(tile.shadow_coefficients == (1,) + changed[1:] for tile in system.tiles)


def test_update_waits_for_armed_exchange():
    system, elements, temperatures, coefficients = configured_system()
    system.commit()
    system.update()
    assert system.armed
    system.write(hpg.REG_COMMAND, hpg.COMMAND_UPDATE)
    expect_raises(hpg.ModelError, system.send_update)
    expect_raises(hpg.ModelError, system.write, hpg.REG_TEMP0, 0x30)
    system.settle()
    assert system.update_pending
    system.refresh()
    system.write(hpg.REG_TEMP0, 0x30)
    assert not system.update_pending
    assert system.armed
    assert system.read(hpg.REG_TEMP0) == 0x30


def test_update_schedule():
    for segments in (32, 16):
        pairs = hpg.TILES * segments // 2

        # Undisturbed, one SEG every two cycles from the seventh cycle after the UPDATE
        sent, swap = hpg.update_schedule(pairs, 1)
        assert sent == [7 + 2 * index for index in range(pairs)]
        assert swap == 6 + 12 * segments

        # Held, four whole pairs leave back to back, then one every two cycles
        sent, swap = hpg.update_schedule(pairs, -100, 11)
        assert sent[:4] == [11, 12, 13, 14]
        assert sent[4:] == [10 + 2 * index for index in range(4, pairs)]
        assert swap == 9 + 12 * segments

    # Four pairs held from the 13th cycle after the UPDATE, none if it comes after the release
    assert hpg.held_update_race(32) == (392, 405, 435)
    assert hpg.held_update_race(32, performed=-2) == (392, 405, 435)
    assert hpg.held_update_race(32, performed=11) == (400, 413, 443)
    assert hpg.held_update_race(16) == (200, 213, 243)


def test_compute_reset_effects():
    system, elements, temperatures, coefficients = configured_system()
    system.commit()
    system.update()
    system.refresh()
    assert all(tile.select == 1 for tile in system.tiles)

    # New curves into bank 0, armed, then reset before the exchange
    for tile in range(hpg.TILES):
        system.write(hpg.REG_TEMP0 + tile, (temperatures[tile] + 0x40) & 0xFF)
    system.update()
    moved = [(value + 0x40) & 0xFF for value in temperatures]
    system.write(hpg.REG_COMMAND, hpg.COMMAND_COMMIT)
    system.write(hpg.REG_TEMP0 + 0, 0)
    system.error = True
    system.note_overrun()

    system.compute_reset()
    assert not system.armed
    assert not system.commit_pending
    assert all(tile.select == 0 for tile in system.tiles)
    assert system.read(hpg.REG_ELEMENTS) == 2048
    assert system.read(hpg.REG_BETA) == 0
    assert system.read(hpg.REG_STATUS) == 0

    # Bank 0 is active after reset and the shadow coefficients are kept
    system.write(hpg.REG_ELEMENTS, 64)
    codes = system.refresh()
    hpg.check_refresh(independent_refresh(system, elements, moved, coefficients), codes)


def test_overrun_count_saturates():
    system = hpg.HpgSystem()
    for _ in range(300):
        system.note_overrun()
    assert system.read(hpg.REG_STATUS) == 0xFF << 8
    system.write(hpg.REG_COMMAND, hpg.COMMAND_CLEAR)
    assert system.read(hpg.REG_STATUS) == 0


def test_undetermined_state_is_refused():
    system = hpg.HpgSystem()
    system.write(hpg.REG_ELEMENTS, 4)
    expect_raises(hpg.ModelError, system.refresh)
    system.load_coordinates(0, [(0, 0, 0)] * 4)
    expect_raises(hpg.ModelError, system.refresh)
    for tile in range(1, hpg.TILES):
        system.load_coordinates(tile, [(0, 0, 0)] * 4)
    expect_raises(hpg.ModelError, system.refresh)
    system.write(hpg.REG_COMMAND, hpg.COMMAND_UPDATE)
    expect_raises(hpg.ModelError, system.settle)


def test_full_refresh_both_sizes():
    for segments in (32, 16):
        system, elements, temperatures, coefficients = configured_system(segments, 2048, SEED + 6)
        system.settle()
        system.commit()
        system.update()
        codes = system.refresh()
        assert [len(tile_codes) for tile_codes in codes] == [2048] * 12
        assert len(set(code for tile_codes in codes for code in tile_codes)) > 32


# ------------------------------------------------------------------------------
# Rejection of wrong values
# ------------------------------------------------------------------------------

def test_wrong_value_is_rejected():
    system, elements, temperatures, coefficients = configured_system()
    system.commit()
    system.update()
    codes = system.refresh()
    hpg.check_refresh(codes, copy.deepcopy(codes))

    wrong = copy.deepcopy(codes)
    wrong[7][13] = (wrong[7][13] + 1) % 64
    expect_raises(hpg.Mismatch, hpg.check_refresh, codes, wrong)
    short = copy.deepcopy(codes)
    short[3].pop()
    expect_raises(hpg.Mismatch, hpg.check_refresh, codes, short)
    assert hpg.compare_codes(codes[7], wrong[7]) == [(13, codes[7][13], wrong[7][13])]

    # A known value with a deliberately wrong expectation must fail
    expect_raises(AssertionError, check_known_phase, 2049)
    check_known_phase(2048)


# ------------------------------------------------------------------------------
# Runner without pytest
# ------------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

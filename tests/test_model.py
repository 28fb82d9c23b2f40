# Reference model arithmetic tests

import cmath
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pce_model as model


def exact_rne(value, shift):
    return round(Fraction(value, 1 << shift))


def exact_sat(value, bits):
    limit = 2 ** (bits - 1) - 1
    return min(limit, max(-limit, value))


def r8_table():
    table = []
    for index in range(256):
        angle = (index + 0.5) * math.pi / 512
        sine = min(32767, math.floor(32768 * math.sin(angle) + 0.5))
        cosine = min(32767, math.floor(32768 * math.cos(angle) + 0.5))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def direct_interpolation(word, fraction):
    sine = word >> 16
    cosine = word & 0xFFFF
    sine -= (sine >> 15) << 16
    cosine -= (cosine >> 15) << 16
    offset = Fraction((fraction - 128) * 201, 1 << 23)
    c = exact_sat(cosine - round(sine * offset), 16)
    s = exact_sat(sine + round(cosine * offset), 16)
    return c, s


# RNE and saturation

def test_rne_ties_go_to_even():
    cases = [(1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2)]
    for value, shift, expected in cases:
        assert model.rne(value, shift) == expected, (value, shift)


def test_rne_matches_exact_rounding():
    generator = random.Random(1)
    for _ in range(20000):
        shift = generator.randrange(0, 40)
        value = generator.randrange(-(1 << 45), 1 << 45)
        if generator.random() < 0.3 and shift > 0:
            value = (value >> shift << shift) + (1 << (shift - 1))
        assert model.rne(value, shift) == exact_rne(value, shift), (value, shift)


def test_sat_is_symmetric():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32767
    assert model.sat(-32768, 16) == -32767
    assert model.sat(1 << 40, 32) == (1 << 31) - 1
    assert model.sat(-(1 << 40), 32) == -((1 << 31) - 1)
    assert model.sat(1234, 16) == 1234


# NCO table

def test_table_follows_formula():
    table = model.nominal_table()
    assert len(table) == 256
    for index, word in enumerate(table):
        angle = (index + Fraction(1, 2)) * math.pi / 2 / 256
        sine = (word >> 16) & 0xFFFF
        cosine = word & 0xFFFF
        assert sine == round(32767 * math.sin(angle))
        assert cosine == round(32767 * math.cos(angle))
        assert sine == table[255 - index] & 0xFFFF
    assert table[0] == (101 << 16) | 32767
    assert table[255] == (32767 << 16) | 101


# Interpolation

def test_interpolation_matches_direct_formula():
    table = model.nominal_table()
    generator = random.Random(2)
    for _ in range(5000):
        index = generator.randrange(256)
        fraction = generator.randrange(256)
        assert model.interpolate(table[index], fraction) == direct_interpolation(table[index], fraction)


def test_interpolation_tracks_cosine_and_sine():
    table = model.nominal_table()
    worst = 0.0
    for code in range(0, 1 << 16, 7):
        phase = code << 14
        cosine, sine = model.phase_to_lo(table, phase)
        angle = 2 * math.pi * phase / (1 << 32)
        worst = max(worst, abs(cosine - 32767 * math.cos(angle)), abs(sine - 32767 * math.sin(angle)))
    assert worst < 1.5


def test_nominal_table_never_passes_full_scale():
    table = model.nominal_table()
    for index in range(256):
        sine, cosine = model.split_word(table[index])
        for fraction in range(256):
            slope = (fraction - 128) * 201
            assert abs(cosine - model.rne(sine * slope, 23)) <= 32767
            assert abs(sine + model.rne(cosine * slope, 23)) <= 32767


def test_crest_phases_saturate_and_never_wrap():
    table = r8_table()
    assert table[1] == (302 << 16) | 32767
    assert model.interpolate(table[1], 0) == (32767, direct_interpolation(table[1], 0)[1])
    saturated = 0
    for quadrant in range(4):
        for code in range(1 << 16):
            phase = (quadrant << 30) | (code << 14)
            cosine, sine = model.phase_to_lo(table, phase)
            assert -32767 <= cosine <= 32767
            assert -32767 <= sine <= 32767
            index = code >> 8
            fraction = code & 0xFF
            sine_half, cosine_half = model.split_word(table[index])
            slope = (fraction - 128) * 201
            raw_c = cosine_half - exact_rne(sine_half * slope, 23)
            raw_s = sine_half + exact_rne(cosine_half * slope, 23)
            if abs(raw_c) > 32767 or abs(raw_s) > 32767:
                saturated += 1
                assert 32767 in (abs(cosine), abs(sine))
    assert saturated == 4 * 117


# Quadrant fold

def test_quadrant_fold_rotates_by_quarter_turns():
    table = model.nominal_table()
    generator = random.Random(3)
    for _ in range(2000):
        offset = generator.randrange(1 << 30)
        c, s = model.interpolate(table[(offset >> 22) & 0xFF], (offset >> 14) & 0xFF)
        for quadrant in range(4):
            cosine, sine = model.phase_to_lo(table, (quadrant << 30) | offset)
            rotated = complex(c, s) * (1j ** quadrant)
            assert (cosine, sine) == (round(rotated.real), round(rotated.imag))


# Mixer

def test_mixer_is_exact_and_fits_30_bits():
    generator = random.Random(4)
    extremes = [(-8192, 32767, -32767), (-8192, -32767, 32767), (8191, 32767, 32767)]
    for sample, cosine, sine in extremes + [(generator.randrange(-8192, 8192), generator.randrange(-32767, 32768), generator.randrange(-32767, 32768)) for _ in range(2000)]:
        in_phase, quadrature = model.mix(sample, cosine, sine)
        assert in_phase == sample * cosine
        assert quadrature == -sample * sine
        assert -(1 << 29) <= in_phase < 1 << 29
        assert -(1 << 29) <= quadrature < 1 << 29


def test_tracker_sample_rounds_to_nearest_even():
    for in_phase, quadrature in [(2048, -2048), (6144, -6144), (2049, -2049), (-268427264, 268427264)]:
        y = model.tracker_sample(in_phase, quadrature)
        assert y == (exact_rne(in_phase, 12), exact_rne(quadrature, 12))


# Image null and phase detector

def nominal_if_errors(amplitude, phase, frames=40):
    table = model.nominal_table()
    registers = model.Registers()
    loop = model.PortLoop(0x40000000, 0, False)
    errors = []
    for frame in range(frames):
        sample = math.floor(amplitude * math.cos(2 * math.pi * (phase + frame / 4)) + 0.5)
        cosine, sine = model.phase_to_lo(table, (frame << 30) & model.MASK32)
        y = model.tracker_sample(*model.mix(sample, cosine, sine))
        result = loop.reference(frame, y, registers)
        if result is not None:
            errors.append(result[0])
    return loop, errors


def test_image_is_nulled_at_the_nominal_if():
    for amplitude, phase in [(8000, 0.1), (3000, 0.37), (82, 0.8)]:
        loop, errors = nominal_if_errors(amplitude, phase)
        expected = amplitude * 32767 / 4096
        assert abs(abs(complex(*loop.w)) - expected) < 0.01 * expected + 4
        assert abs(cmath.phase(complex(*loop.w)) - cmath.phase(cmath.exp(2j * math.pi * phase))) < 0.02
        assert max(abs(error) for error in errors) < 1 << 22


def test_error_normalization_follows_leading_one():
    generator = random.Random(5)
    for _ in range(5000):
        power = generator.randrange(0, 1 << 38)
        error = generator.randrange(-(1 << 37), 1 << 37)
        leading = power.bit_length() - 1 if power else 0
        scaled = Fraction(error) * Fraction(2) ** (29 - leading)
        expected = exact_sat(round(scaled), 32)
        assert model.normalize_error(error, model.leading_one(power)) == expected


def test_error_normalization_keeps_gain_over_levels():
    z = (1000, 173)
    w = (1000, 0)
    reference = None
    for scale in range(0, 8):
        zs = (z[0] << scale, z[1] << scale)
        ws = (w[0] << scale, w[1] << scale)
        power = ws[0] ** 2 + ws[1] ** 2
        normalized = model.normalize_error(model.phase_error(zs, ws), model.leading_one(power))
        if reference is None:
            reference = normalized
            assert reference == 173000 << (29 - 19)
        assert normalized == reference


# Drift term and state word

def test_drift_term_is_signed():
    assert model.drift_term(0x1000, 0xFFFFFFFF) == 0xFFFFFFFF
    assert model.drift_term(0x2000, 100) == 200
    assert model.drift_term(0xF000, 100) == (-100) & model.MASK32
    assert model.drift_term(0x0800, 3) == 2
    assert model.drift_term(0x0800, 1) == 0
    assert model.drift_term(0x0800, 0xFFFFFFFE) == 0xFFFFFFFF


def test_state_word_packing():
    loop = model.PortLoop(0, 0x89ABCDEF, False)
    loop.power = (0x5A5A5A5A5 << 7) | 0x7F
    loop.final_lock_count = model.LOCK_FRAMES
    word = loop.state_word()
    assert word >> 32 == 0x89ABCDEF
    assert (word >> 1) & 0x7FFFFFFF == (loop.power >> 7) & 0x7FFFFFFF
    assert word & 1 == 1

import random
from fractions import Fraction
import math
from math import floor

import pytest

from xpic_arith import MODE_TABLE, RESET_SCALE, decision, quantize_axis, rescale, step_correction, step_shift

# Mode table of the specification: K, c and the reset half spacing h
MODES = {
    0: (2, 0, 768), 1: (4, 0, 384), 2: (6, 1, 256), 3: (8, 0, 192), 4: (12, 2, 128),
    5: (16, 0, 96), 6: (24, 4, 64), 7: (32, 0, 48), 8: (48, 8, 32), 9: (64, 0, 24),
}
POINT_COUNTS = (4, 16, 32, 64, 128, 256, 512, 1024, 2048, 4096)


def constellation(mode):
    k_levels, c, h = MODES[mode]
    axis = range(-(k_levels - 1), k_levels, 2)
    edge = k_levels - 1 - 2 * c
    return [(u_i * h, u_q * h) for u_i in axis for u_q in axis if not (abs(u_i) > edge and abs(u_q) > edge)]


def nearest(points, z):
    best = min((p[0] - z[0]) ** 2 + (p[1] - z[1]) ** 2 for p in points)
    return best, [p for p in points if (p[0] - z[0]) ** 2 + (p[1] - z[1]) ** 2 == best]


def test_mode_table():
    assert [len(constellation(mode)) for mode in range(10)] == list(POINT_COUNTS)
    for mode, (points, k_levels, c, exponent, fraction) in enumerate(MODE_TABLE):
        assert (points, k_levels, c) == (POINT_COUNTS[mode],) + MODES[mode][:2]
        assert (24 if fraction else 16) << exponent == MODES[mode][2]


@pytest.mark.parametrize("mode", range(10))
def test_slicer_is_nearest_point(mode):
    k_levels, c, h = MODES[mode]
    points = constellation(mode)
    generator = random.Random(mode)
    tests = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(300)]
    corner_start = (k_levels - 2 * c) * h
    if c:
        for _ in range(200):
            tests.append((generator.choice((-1, 1)) * generator.randrange(corner_start - 2 * h, k_levels * h + 3 * h),
                          generator.choice((-1, 1)) * generator.randrange(corner_start - 2 * h, k_levels * h + 3 * h)))
    tests += [(2 * h * j + offset, generator.randrange(-2048, 2048))
              for j in range(-k_levels // 2 - 1, k_levels // 2 + 2) for offset in (-1, 0, 1)]

    for z in tests:
        d = decision(z, mode, RESET_SCALE[mode])
        best, candidates = nearest(points, z)
        assert (d[0] - z[0]) ** 2 + (d[1] - z[1]) ** 2 == best, (z, d, candidates)
        if len(candidates) == 1:
            assert d == candidates[0]


@pytest.mark.parametrize("mode", range(10))
def test_slicer_ties(mode):
    k_levels, c, h = MODES[mode]

    # a value on a decision boundary goes to the level above it
    for j in range(-k_levels // 2 + 1, k_levels // 2):
        d = decision((2 * h * j, h), mode, RESET_SCALE[mode])
        assert d[0] == (2 * j + 1) * h
        d = decision((h, 2 * h * j), mode, RESET_SCALE[mode])
        assert d[1] == (2 * j + 1) * h

    # on the diagonal of a removed corner the I decision is kept
    if c:
        edge = k_levels - 1 - 2 * c
        for sign_i in (-1, 1):
            for sign_q in (-1, 1):
                for level in range(edge + 2, k_levels, 2):
                    z = (sign_i * (level * h + h // 2), sign_q * (level * h + h // 2))
                    d = decision(z, mode, RESET_SCALE[mode])
                    assert d == (sign_i * level * h, sign_q * edge * h), (z, d)


SAMPLES = sorted(set(list(range(-2048, 2048, 37)) + [-32768, -20000, -4097, -1, 0, 1, 2047, 4095, 20000, 32767]))


@pytest.mark.parametrize("mode_from", range(10))
def test_rescale_against_exact_ratio(mode_from):
    for mode_to in range(10):
        ratio = Fraction(MODES[mode_to][2], MODES[mode_from][2])
        f_from = MODES[mode_from][2] % 3 == 0
        f_to = MODES[mode_to][2] % 3 == 0
        form_error = Fraction(-1, 64) if f_from and not f_to else 0
        terms = 3 if form_error else 2 if f_to and not f_from else 1
        for x in SAMPLES:
            result = rescale(x, RESET_SCALE[mode_from], RESET_SCALE[mode_to])
            exact = x * ratio
            form = exact * (1 + form_error)
            if form >= 32767 + terms:
                assert result == 32767
            elif form < -32768:
                assert result == -32768
            elif -32768 + terms <= form <= 32767:
                assert form - terms < result <= form, (mode_from, mode_to, x, result, exact)
                assert abs(result - exact) <= abs(exact) / 64 + terms


@pytest.mark.parametrize("mode", range(10))
def test_quantizer_is_64_e_over_h(mode):
    h = MODES[mode][2]
    for e in range(-4096, 4096):
        exact = Fraction(64 * e, h)
        value = quantize_axis(e, RESET_SCALE[mode])
        if exact >= 128:
            assert value == 127
        elif exact < -128:
            assert value == -128
        elif h % 3:
            assert value == floor(exact)
        else:
            # 683/256 stands for 8/3
            assert exact - 1 - abs(exact) / 2000 < value <= exact + abs(exact) / 2000, (e, value, exact)


def test_power_shift_is_rounded_log2_of_level_power():
    for mode in range(10):
        h = MODES[mode][2]
        points = constellation(mode)
        power = sum((i / h) ** 2 + (q / h) ** 2 for i, q in points) / len(points)
        for partner in range(10):
            partner_points = constellation(partner)
            partner_h = MODES[partner][2]
            partner_power = sum((i / partner_h) ** 2 + (q / partner_h) ** 2 for i, q in partner_points) / len(partner_points)
            assert step_correction(partner, mode) == round(math.log2(partner_power)) - round(math.log2(power))


def test_step_shift_is_clamped():
    assert [step_shift(step, correction) for step, correction in ((10, -10), (3, -10), (15, 10), (25, 10), (0, 0))] \
        == [0, 0, 25, 31, 0]

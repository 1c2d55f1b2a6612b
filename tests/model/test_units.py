# ============================================================================
# test_units.py   CORDIC, bin set, Goertzel, combiner and stepper
# ============================================================================

import math
import random

import numpy as np
import pytest

from model import binset, combiner, goertzel, stepper, tile
from model.cordic import ATAN, rotation, vectoring
from model.corrector import snapshot_word
from model.tracker import Tracker


# CORDIC
def test_atan_table():
    assert ATAN[:4] == [131072, 77376, 40884, 20753]
    assert ATAN[-1] == 5


def test_rotation_accuracy():
    worst = 0.0
    for k in range(0, 1 << 32, (1 << 32) // 3001):
        c, s = rotation(k)
        angle = 2 * math.pi * k / 2 ** 32
        worst = max(worst, abs(c - 65536 * math.cos(angle)), abs(s - 65536 * math.sin(angle)))
    assert worst < 12


def test_rotation_quadrants():
    c, s = rotation(0)
    assert abs(c - 65536) < 12 and abs(s) < 12
    c, s = rotation(1 << 31)
    assert abs(c + 65536) < 12 and abs(s) < 12
    c, s = rotation(1 << 30)
    assert abs(c) < 12 and abs(s - 65536) < 12
    c, s = rotation(3 << 30)
    assert abs(c) < 12 and abs(s + 65536) < 12


def test_vectoring_accuracy():
    draw = random.Random(5)
    worst = 0.0
    for _ in range(3000):
        angle = draw.random() * 2 * math.pi
        radius = draw.uniform(4096, 2 ** 17 - 1)
        re, im = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        error = (vectoring(re, im) / 65536 - math.atan2(im, re) / (2 * math.pi) + 0.5) % 1 - 0.5
        worst = max(worst, abs(error) * 65536)
    assert worst < 10


# Bin set
def test_binset_dc_and_words():
    bins = binset.compute(0x13BCD35B)
    words = bins.words()
    assert len(words) == 32
    assert words[0:2] == [65536, 0]
    assert bins.kc[0] == 0 and bins.kd[0] == 0
    assert bins.kc[1] == bins.kb[1] and bins.kd[1] == -bins.ka[1]
    assert all(-(1 << 17) <= w < (1 << 17) for w in words)
    assert all(bins.twiddle[0][b] == (65536, 0) for b in range(6))


def test_window_term_matches_dirichlet():
    for frequency in (0.0771, 0.1289, 0.41):
        a1 = (int(frequency * 2 ** 32) * 8) & 0xFFFFFFFF
        for n in range(1, 7):
            half = ((n * a1) % (1 << 33)) >> 1
            h = 2 * math.pi * half / 2 ** 32
            if abs(math.sin(h)) < 1 / 64 + 1e-3:
                continue
            expected = np.exp(1j * 255 * h) * math.sin(256 * h) / (256 * math.sin(h))
            kr, ki = binset.window_term(half)
            assert abs(kr / 65536 - expected.real) < 4e-4
            assert abs(ki / 65536 - expected.imag) < 4e-4


# Goertzel and leakage removal
def lane_words(samples):
    return [snapshot_word(int(x), (0, 0, 0, 0)) for x in samples]


def test_goertzel_matches_dft():
    draw = np.random.default_rng(3)
    values = [int(v) for v in draw.integers(-30000, 30000, 256)]
    bins = binset.compute(0x13BCD35B)
    n = np.arange(256)
    for b in range(6):
        s1, s2 = goertzel.recursion(values, bins.g[b])
        re, im = goertzel.result(s1, s2, bins.g[b], bins.q[b])

        # Compare at the frequency that the rounded g defines
        w = math.copysign(math.acos(bins.g[b] / 65536), bins.q[b])
        expected = np.exp(1j * w * 255) * np.sum(np.array(values) * np.exp(-1j * w * n))
        assert abs(complex(re, im) - expected) < 5e-4 * abs(expected) + 100


def test_dc_recursion_is_the_sum():
    values = [32767] * 256
    s1, s2 = goertzel.recursion(values, 65536)
    assert goertzel.result(s1, s2, 65536, 0) == (32767 * 256, 0)


@pytest.mark.parametrize("frequency", [2600 / 20168, 0.0771, 0.3417])
def test_leakage_removal_clears_a_pure_carrier(frequency):
    carrier = int(round(frequency * 2 ** 32))
    bins = binset.compute(carrier)
    m = np.arange(256)
    x = np.round(1400 * np.cos(2 * np.pi * frequency * 8 * m + 0.4))
    y_results, _ = tile.results(lane_words(x), bins)
    plain = [goertzel.result(*goertzel.recursion([int(16 * v) for v in x], bins.g[b]), bins.g[b], bins.q[b])
             for b in range(6)]
    fundamental = abs(complex(*y_results[1]))
    cleaned = [abs(complex(*y_results[b])) for b in (0, 2, 3, 4, 5)]
    leaked = [abs(complex(*plain[b])) for b in (0, 2, 3, 4, 5)]
    assert max(cleaned) < 4e-4 * fundamental
    assert sum(leaked) > 10 * sum(cleaned)


# Combiner
def test_identical_lanes_give_no_error():
    bins = binset.compute(0x13BCD35B)
    y = [[(1000 * (b + 1), -300 * b) for b in range(6)] for _ in range(8)]
    untwisted = []
    for p in range(8):
        row = []
        for b in range(6):
            tr, ti = bins.twiddle[p][b]
            z = complex(*y[p][b]) * complex(tr, -ti) / 65536
            row.append((int(round(z.real)), int(round(z.imag))))
        untwisted.append(row)
    errors, means, deviations = combiner.combine(untwisted, bins)
    for p in range(8):
        for b in range(6):
            assert abs(errors[p][b][0]) <= 3 and abs(errors[p][b][1]) <= 3


def test_trim_polarity_negates_before_rounding():
    deviations = [[(0, 0)] * 6 for _ in range(8)]
    deviations[2][1] = (0, 3)
    plain = combiner.trim_steps(deviations, (1, 0), 1, False)
    negated = combiner.trim_steps(deviations, (1, 0), 1, True)
    assert plain[2] == 2 and negated[2] == -2
    deviations[2][1] = (0, 1 << 20)
    assert combiner.trim_steps(deviations, (1 << 12, 0), 0, False)[2] == 2047
    assert combiner.trim_steps(deviations, (1 << 12, 0), 0, True)[2] == -2048


# Stepper
def test_zero_sum_for_every_rotation():
    draw = random.Random(9)
    for _ in range(500):
        steps = [draw.randint(-16384, 16383) for _ in range(8)]
        for u in range(8):
            changes = stepper.distribute(steps, u)
            assert sum(changes) == 0
            assert max(changes) - min(changes) <= max(steps) - min(steps) + 1


def test_remainder_rotates():
    changes = stepper.distribute([1, 0, 0, 0, 0, 0, 0, 0], 0)
    assert changes == [0, 0, 0, 0, 0, 0, 0, 0]
    changes = stepper.distribute([3, 0, 0, 0, 0, 0, 0, 0], 6)
    assert changes == [2, 0, 0, 0, 0, 0, -1, -1]
    changes = stepper.distribute([-1, 0, 0, 0, 0, 0, 0, 0], 0)
    assert changes == [-1, 0, 0, 0, 0, 0, 0, 1]


def test_candidates_range():
    _, inside = stepper.candidates([131071, 0], [-1, 1], 18)
    assert not inside
    _, inside = stepper.candidates([131071, 0], [1, -1], 18)
    assert inside


# Tracker
def test_tracker_follows_phase_advance():
    tracker = Tracker()
    tracker.programmed = 1 << 30
    tracker.window = 50000
    tracker.shift = 15
    tracker.load()
    true_word = (1 << 30) + 3000
    phase = 0.1
    for _ in range(30):
        re, im = int(8000 * math.cos(2 * math.pi * phase)), int(8000 * math.sin(2 * math.pi * phase))
        tracker.update((re, im), 2521, True)
        phase += 8 * 2521 * true_word / 2 ** 32
    assert abs(tracker.estimate - true_word) < 40
    assert not tracker.clamped


def test_tracker_clamps_and_forgets_phase():
    tracker = Tracker()
    tracker.programmed = 1 << 30
    tracker.window = 1000
    tracker.shift = 10
    tracker.load()
    tracker.update((8000, 0), 2521, True)
    tracker.update((0, 8000), 2521, True)
    assert tracker.clamped and tracker.estimate in ((1 << 30) - 1000, (1 << 30) + 1000)
    tracker.update((8000, 0), 2521, False)
    assert not tracker.phase_kept

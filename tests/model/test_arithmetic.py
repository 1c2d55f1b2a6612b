# ============================================================================
# test_arithmetic.py   Operators, corrector and snapshot word
# ============================================================================

import pytest

from model.corrector import correct, regressors, snapshot_fields, snapshot_word
from model.fixed import asr, rne, sat, wrap


# Rounding ties to even
@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (3, 1, 2), (-3, 1, -2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (-9, 2, -2),
    (123, 0, 123), (-123, 0, -123), (1 << 16, 17, 0), (3 << 16, 17, 2),
])
def test_rne(value, shift, expected):
    assert rne(value, shift) == expected


def test_sat_wrap_asr():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert wrap(1 << 31, 32) == -(1 << 31)
    assert wrap(-(1 << 31) - 1, 32) == (1 << 31) - 1
    assert wrap(70000, 16) == 70000 - 65536
    assert asr(-1, 3) == -1
    assert asr(-9, 3) == -2
    assert asr(9, 3) == 1


def test_regressors_at_the_ends():
    assert regressors(-2048) == (-32768, 16384, -16384)
    assert regressors(2047) == (32752, 16368, 16360)
    assert regressors(0) == (0, 0, 0)
    assert regressors(1) == (16, 0, 0)
    assert regressors(8) == (128, 0, 0)
    assert regressors(-24) == (-384, 2, 0)


# y = sat(rne(x 2^21 + c0 2^11 + c1 x 2^4 + c2 x2 + c3 x3, 17), 16)
@pytest.mark.parametrize("x, coefs, expected", [
    (0, (0, 0, 0, 0), 0),
    (-2048, (0, 0, 0, 0), -32768),
    (2047, (0, 0, 0, 0), 32752),
    (0, (32, 0, 0, 0), 0),
    (0, (96, 0, 0, 0), 2),
    (0, (-32, 0, 0, 0), 0),
    (0, (-96, 0, 0, 0), -2),
    (1, (0, 4096, 0, 0), 16),
    (3, (0, 4096, 0, 0), 50),
    (-1, (0, 4096, 0, 0), -16),
    (2047, (131071, 0, 0, 0), 32767),
    (-2048, (-131072, 0, 0, 0), -32768),
    (2047, (0, 131071, 0, 0), 32767),
    (-2048, (0, 131071, 0, 0), -32768),
    (-2048, (0, -131072, 0, 0), 0),
    (-2048, (0, 0, 131071, 0), -32768 + 16384),
    (-2048, (0, 0, 0, 131071), -32768),
    (100, (0, 0, 0, -131072), 1598),
])
def test_correct(x, coefs, expected):
    acc = (x << 21) + (coefs[0] << 11) + coefs[1] * x * 16
    _, x2, x3 = regressors(x)
    acc += coefs[2] * x2 + coefs[3] * x3
    assert correct(x, coefs) == expected
    assert correct(x, coefs) == sat(rne(acc, 17), 16)


def test_snapshot_word_fields():
    word = snapshot_word(-2048, (-131072, 0, 0, 0))
    assert word == (0x8000 << 48) | (0xC000 << 32) | (0x4000 << 16) | 0x8000
    assert snapshot_fields(word) == (-32768, -32768, 16384, -16384)

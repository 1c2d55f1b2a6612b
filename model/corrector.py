# ============================================================================
# corrector.py   Cubic corrector and snapshot word
# ============================================================================

from .fixed import rne, sat


def regressors(x):
    x16 = x * 16
    x2 = rne(x * x, 8)
    x3 = rne(x2 * x, 11)
    return x16, x2, x3


def correct(x, coefs):
    c0, c1, c2, c3 = coefs
    _, x2, x3 = regressors(x)
    acc = (x << 21) + (c0 << 11) + ((c1 * x) << 4) + c2 * x2 + c3 * x3
    return sat(rne(acc, 17), 16)


def snapshot_word(x, coefs):
    x16, x2, x3 = regressors(x)
    y = correct(x, coefs)
    word = 0
    for position, field in enumerate((x16, x2, x3, y)):
        word |= (field & 0xFFFF) << (16 * position)
    return word


def snapshot_fields(word):
    fields = []
    for position in range(4):
        value = (word >> (16 * position)) & 0xFFFF
        fields.append(value - 0x10000 if value & 0x8000 else value)
    x16, x2, x3, y = fields
    return y, x16, x2, x3

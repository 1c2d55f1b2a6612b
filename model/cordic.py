# ============================================================================
# cordic.py   Iterative CORDIC, rotation and vectoring
# ============================================================================

import math

from .fixed import asr, sat, signed

ITERATIONS = 16
GAIN_START = 39797
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(ITERATIONS)]


def rotation(angle):
    """Cosine and sine in Q2.16 of an angle in units of 2^-32 turn."""
    z = (angle & 0xFFFFFFFF) >> 12
    negate = (1 << 18) <= z < 3 * (1 << 18)
    if negate:
        z -= 1 << 19
    else:
        z = signed(z, 20)
    x = GAIN_START
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - asr(y, i), y + asr(x, i), z - ATAN[i]
        else:
            x, y, z = x + asr(y, i), y - asr(x, i), z + ATAN[i]
    if negate:
        x, y = -x, -y
    return sat(x, 18), sat(y, 18)


def vectoring(real, imag):
    """Phase of (real, imag) as a 16-bit fraction of a turn."""
    if real < 0:
        x, y, z = -real, -imag, 1 << 19
    else:
        x, y, z = real, imag, 0
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + ATAN[i]
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - ATAN[i]
    return asr(z, 4) & 0xFFFF

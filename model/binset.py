# ============================================================================
# binset.py   Bin coefficients, window kernels and twiddles
# ============================================================================

from dataclasses import dataclass

from .cordic import rotation
from .fixed import rne, sat

BINS = 6
LANES = 8
WORDS = 32
MASK32 = 0xFFFFFFFF


def window_term(half_angle):
    """Leakage of a unit carrier through the 256-sample window, Q2.16."""
    c1, s1 = rotation(half_angle)
    c255, s255 = rotation((255 * half_angle) & MASK32)
    _, s256 = rotation((256 * half_angle) & MASK32)
    if abs(s1) < (1 << 10):
        return 0, 0
    numerator = s256 << 16
    denominator = 256 * s1
    dirichlet = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        dirichlet = -dirichlet
    return sat(rne(c255 * dirichlet, 16), 18), sat(rne(s255 * dirichlet, 16), 18)


@dataclass
class BinSet:
    carrier: int
    g: list
    q: list
    ka: list
    kb: list
    kc: list
    kd: list
    twiddle: list

    def words(self):
        words = [0] * WORDS
        for b in range(BINS):
            words[4 * b] = self.g[b]
            words[4 * b + 1] = self.q[b]
            words[4 * b + 2] = self.ka[b]
            words[4 * b + 3] = self.kb[b]
        for b in range(2, BINS):
            words[24 + 2 * (b - 2)] = self.kc[b]
            words[25 + 2 * (b - 2)] = self.kd[b]
        return words


def compute(carrier):
    carrier &= MASK32
    fundamental = (8 * carrier) & MASK32

    # Bin coefficients
    g = [65536] + [0] * (BINS - 1)
    q = [0] * BINS
    for b in range(1, BINS):
        g[b], q[b] = rotation((b * fundamental) & MASK32)

    # Window terms at half angles n a_1 / 2
    kappa = {}
    for n in range(1, 7):
        kappa[n] = window_term(((n * fundamental) % (1 << 33)) >> 1)

    # Carrier leakage into each bin
    ka, kb, kc, kd = ([0] * BINS for _ in range(4))
    for b in range(BINS):
        if b == 0:
            direct = (kappa[1][0], -kappa[1][1])
            conjugate = kappa[1]
        elif b == 1:
            direct = (0, 0)
            conjugate = kappa[2]
        else:
            direct = kappa[b - 1]
            conjugate = kappa[b + 1]
        ka[b] = direct[0] + conjugate[0]
        kb[b] = conjugate[1] - direct[1]
        kc[b] = direct[1] + conjugate[1]
        kd[b] = direct[0] - conjugate[0]

    # Twiddles
    twiddle = [[(65536, 0) for _ in range(BINS)] for _ in range(LANES)]
    for p in range(1, LANES):
        for b in range(1, BINS):
            twiddle[p][b] = rotation((-(b * p * carrier)) & MASK32)
    return BinSet(carrier, g, q, ka, kb, kc, kd, twiddle)

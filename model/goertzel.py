# ============================================================================
# goertzel.py   Goertzel recursions, results and leakage removal
# ============================================================================

from .fixed import rne, sat, wrap


def recursion(values, g):
    s1 = 0
    s2 = 0
    for v in values:
        s0 = wrap(v + rne(g * s1, 15) - s2, 32)
        s2 = s1
        s1 = s0
    return s1, s2


def result(s1, s2, g, q):
    re = sat(s1 - rne(g * s2, 16), 32)
    im = sat(rne(q * s2, 16), 32)
    return re, im


def remove_leakage(y_results, bins):
    """Subtract the carrier's window leakage from the six y results."""
    re_1, im_1 = y_results[1]
    cleaned = []
    for b, (re, im) in enumerate(y_results):
        ka, kb, kc, kd = bins.ka[b], bins.kb[b], bins.kc[b], bins.kd[b]
        re_out = sat(re - rne(ka * re_1 + kb * im_1, 16), 32)
        im_out = sat(im - rne(kc * re_1 + kd * im_1, 16), 32)
        cleaned.append((re_out, im_out))
    return cleaned

# ============================================================================
# tile.py   Tile results, correlation and coefficient steps
# ============================================================================

from .corrector import snapshot_fields
from .fixed import rne, sat
from .goertzel import recursion, remove_leakage, result

BINS = 6


def results(words, bins):
    """Cleaned y results and plain x16, x2, x3 results of one lane."""
    signals = [[], [], [], []]
    for word in words:
        for s, value in enumerate(snapshot_fields(word)):
            signals[s].append(value)
    per_signal = []
    for values in signals:
        row = []
        for b in range(BINS):
            s1, s2 = recursion(values, bins.g[b])
            row.append(result(s1, s2, bins.g[b], bins.q[b]))
        per_signal.append(row)
    y_results = remove_leakage(per_signal[0], bins)
    return y_results, per_signal[1:]


def steps(errors, regressors, shifts):
    """d_0 to d_3 of one lane from its error terms and regressor results."""
    gradient = [errors[0][0], 0, 0, 0]
    for j in range(1, 4):
        total = 0
        for b in range(BINS):
            rr = sat(rne(regressors[j - 1][b][0], 8), 18)
            ri = sat(rne(regressors[j - 1][b][1], 8), 18)
            total += errors[b][0] * rr + errors[b][1] * ri
        gradient[j] = total
    return [sat(rne(gradient[j], shifts[j]), 15) for j in range(4)]

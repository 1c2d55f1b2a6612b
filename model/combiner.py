# ============================================================================
# combiner.py   Cross-phase combiner, trim steps and magnitude
# ============================================================================

from .fixed import rne, sat

BINS = 6
LANES = 8


def combine(y_results, bins):
    """Error terms E[p][b], mean M[b] and deviations V[p][b]."""
    errors = [[None] * BINS for _ in range(LANES)]
    deviations = [[None] * BINS for _ in range(LANES)]
    means = []
    for b in range(BINS):
        twiddled = []
        for p in range(LANES):
            yr, yi = y_results[p][b]
            tr, ti = bins.twiddle[p][b]
            twiddled.append((sat(rne(yr * tr - yi * ti, 16), 32), sat(rne(yr * ti + yi * tr, 16), 32)))
        mean_r = rne(sum(u[0] for u in twiddled), 3)
        mean_i = rne(sum(u[1] for u in twiddled), 3)
        means.append((mean_r, mean_i))
        for p in range(LANES):
            vr = sat(twiddled[p][0] - mean_r, 32)
            vi = sat(twiddled[p][1] - mean_i, 32)
            tr, ti = bins.twiddle[p][b]
            deviations[p][b] = (vr, vi)
            errors[p][b] = (sat(rne(vr * tr + vi * ti, 16), 32), sat(rne(vi * tr - vr * ti, 16), 32))
    return errors, means, deviations


def fundamental(means):
    return sat(rne(means[1][0], 8), 18), sat(rne(means[1][1], 8), 18)


def magnitude(mean):
    return abs(mean[0]) + abs(mean[1])


def trim_steps(deviations, mean, shift, polarity):
    mr, mi = mean
    steps = []
    for p in range(LANES):
        vr, vi = deviations[p][1]
        difference = vi * mr - vr * mi
        if polarity:
            difference = -difference
        steps.append(sat(rne(difference, shift), 12))
    return steps

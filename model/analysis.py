# ============================================================================
# analysis.py   Interleave image levels from a full-rate spectrum
# ============================================================================

import numpy as np

from .corrector import correct

LANES = 8


def full_rate_output(converter, coefs, codes, start, length):
    """Corrected full-rate record in codes, length substream samples per lane."""
    cycles = np.arange(start, start + length)
    record = np.zeros(LANES * length)
    for p in range(LANES):
        x = converter.samples(p, cycles, np.full(length, codes[p]), noise_key=1_000_000 + start)
        record[p::LANES] = [correct(int(v), coefs[p]) / 16.0 for v in x]
    return record


def images(record, tones, harmonics=4, guard=4):
    """Largest interleave image of each harmonic order, in dB below full scale."""
    n = len(record)
    window = np.blackman(n)
    spectrum = np.abs(np.fft.rfft(record * window)) / (np.sum(window) / 2)

    def folded(frequency):
        frequency %= 1.0
        return 1.0 - frequency if frequency > 0.5 else frequency

    wanted = {int(round(folded(h * t.frequency) * n)) for t in tones for h in range(harmonics + 2)}
    levels = {}
    for h in range(harmonics):
        worst = -200.0
        for tone in tones[:1]:
            for k in range(1, LANES):
                for frequency in (k / LANES + h * tone.frequency, k / LANES - h * tone.frequency):
                    index = int(round(folded(frequency) * n))
                    if any(abs(index - w) <= 2 * guard for w in wanted):
                        continue
                    peak = spectrum[max(index - guard, 0):index + guard + 1].max()
                    worst = max(worst, 20 * np.log10(peak / 2048 + 1e-15))
        levels[h] = worst
    return levels

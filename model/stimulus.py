# ============================================================================
# stimulus.py   Analog tones and per-lane converter mismatch
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

LANES = 8
SAMPLE_PERIOD_PS = 1e6 / 8500.0
TRIM_STEP_PS = 0.25
TRIM_LATENCY = 16


@dataclass
class Mismatch:
    offset: list = field(default_factory=lambda: [0.0] * LANES)
    gain: list = field(default_factory=lambda: [0.0] * LANES)
    hd2: list = field(default_factory=lambda: [0.0] * LANES)
    hd3: list = field(default_factory=lambda: [0.0] * LANES)
    skew_ps: list = field(default_factory=lambda: [0.0] * LANES)

    @classmethod
    def random(cls, seed, offset=6.0, gain=0.01, hd2=2e-6, hd3=3e-9, skew_ps=2.5):
        draw = np.random.default_rng(seed)

        def spread(limit):
            return list(draw.uniform(-limit, limit, LANES))
        return cls(spread(offset), spread(gain), spread(hd2), spread(hd3), spread(skew_ps))


@dataclass
class Tone:
    amplitude: float
    frequency: float
    phase: float = 0.0


class Converter:
    """Eight sub-converters sampling one analog input, with trimmable delays."""

    def __init__(self, tones, mismatch=None, noise=0.3, seed=1):
        self.tones = list(tones)
        self.mismatch = mismatch or Mismatch()
        self.noise = noise
        self.seed = seed

    def analog(self, times):
        signal = np.zeros(len(times))
        for tone in self.tones:
            signal += tone.amplitude * np.cos(2 * math.pi * tone.frequency * times + tone.phase)
        return signal

    def samples(self, lane, cycles, codes, noise_key=0):
        """Codes of lane at the given cycles, with trim codes per cycle."""
        cycles = np.asarray(cycles, dtype=np.float64)
        codes = np.asarray(codes, dtype=np.float64)
        m = self.mismatch
        delay = (m.skew_ps[lane] + (codes - 32) * TRIM_STEP_PS) / SAMPLE_PERIOD_PS
        s = self.analog(8 * cycles + lane + delay)
        x = m.offset[lane] + (1 + m.gain[lane]) * s + m.hd2[lane] * s ** 2 + m.hd3[lane] * s ** 3
        if self.noise:
            draw = np.random.default_rng([self.seed, lane, noise_key])
            x = x + draw.normal(0.0, self.noise, len(x))
        return np.clip(np.round(x), -2048, 2047).astype(np.int64)


def carrier_word(frequency):
    """Frequency word F for a carrier in cycles per full-rate sample."""
    return int(round(frequency * 2 ** 32)) & 0xFFFFFFFF

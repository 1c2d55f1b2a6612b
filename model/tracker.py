# ============================================================================
# tracker.py   Carrier frequency estimate and lock
# ============================================================================

from .cordic import vectoring
from .fixed import asr, wrap

MASK32 = 0xFFFFFFFF


class Tracker:
    def __init__(self):
        self.programmed = 0
        self.window = 0
        self.shift = 0
        self.estimate = 0
        self.phase = 0
        self.phase_kept = False
        self.clamped = False

    def load(self):
        self.estimate = self.programmed
        self.phase_kept = False
        self.clamped = False

    def update(self, mean, capture_distance, measure):
        """One loop commit; mean is (mr, mi), capture_distance is Dc."""
        if not measure:
            self.phase_kept = False
            return
        phase = vectoring(mean[0], mean[1])
        if self.phase_kept:
            predicted = ((8 * capture_distance * self.estimate) & MASK32) >> 16
            error = wrap(phase - self.phase - predicted, 16)
            moved = self.estimate + asr(error << 16, self.shift)
            low = self.programmed - self.window
            high = self.programmed + self.window
            self.clamped = moved < low or moved > high
            self.estimate = min(max(moved, low), high)
        self.phase = phase
        self.phase_kept = True

# ============================================================================
# loop.py   Calibration state and the arithmetic of one update
# ============================================================================

from dataclasses import dataclass, field

from . import binset, combiner, stepper, tile
from .tracker import Tracker

LANES = 8


@dataclass
class Settings:
    enable: bool = False
    polarity: bool = False
    coefficient_hold: bool = False
    trim_hold: bool = False
    track_hold: bool = False
    step_shift: list = field(default_factory=lambda: [0, 0, 0, 0])
    trim_shift: int = 0
    threshold: int = 0


@dataclass
class UpdateReport:
    magnitude: int
    mean: tuple
    steps: list
    trim_steps: list
    applied: list
    trim_applied: bool
    host: bool


class Loop:
    def __init__(self, leakage_removal=True):
        self.leakage_removal = leakage_removal
        self.settings = Settings()
        self.tracker = Tracker()
        self.coefs = [[0] * 4 for _ in range(LANES)]
        self.staged = [[0] * 4 for _ in range(LANES)]
        self.trims = [0] * LANES
        self.staged_trims = [0] * LANES
        self.update_count = 0
        self.lock = False
        self.ready = False
        self.host_pending = False
        self.saturation = False
        self.active = self.bin_set(0)
        self.pending = self.active

    def bin_set(self, carrier):
        bins = binset.compute(carrier)
        if not self.leakage_removal:
            bins.ka = bins.kb = bins.kc = bins.kd = [0] * binset.BINS
        return bins

    # Start and host commits
    def start(self):
        self.tracker.load()
        self.active = self.bin_set(self.tracker.estimate)
        self.pending = self.active
        self.lock = False
        self.ready = True

    def host_commit(self):
        self.coefs = [list(row) for row in self.staged]
        self.trims = list(self.staged_trims)
        self.host_pending = False
        self.update_count = (self.update_count + 1) & 0xFFFF

    def trim_codes(self):
        return [(a >> 6) + 32 for a in self.trims]

    # One loop commit from the captured words of every lane
    def commit(self, words, capture_distance):
        bins = self.active
        settings = self.settings
        lane_results = [tile.results(words[p], bins) for p in range(LANES)]
        y_results = [r[0] for r in lane_results]
        errors, means, deviations = combiner.combine(y_results, bins)
        mean = combiner.fundamental(means)
        magnitude = combiner.magnitude(mean)
        strong = magnitude >= settings.threshold
        rotation = self.update_count % LANES

        # Coefficient steps
        steps = [tile.steps(errors[p], lane_results[p][1], settings.step_shift) for p in range(LANES)]
        applied = [False] * 4
        new_coefs = [list(row) for row in self.coefs]
        for j in range(4):
            changes = stepper.distribute([steps[p][j] for p in range(LANES)], rotation)
            proposed, inside = stepper.candidates([self.coefs[p][j] for p in range(LANES)], changes, 18)
            if strong and not settings.coefficient_hold:
                if inside:
                    applied[j] = True
                    for p in range(LANES):
                        new_coefs[p][j] = proposed[p]
                elif not self.host_pending:
                    self.saturation = True

        # Trim steps
        trim_steps = combiner.trim_steps(deviations, mean, settings.trim_shift, settings.polarity)
        changes = stepper.distribute(trim_steps, rotation)
        proposed, inside = stepper.candidates(self.trims, changes, 12)
        trim_applied = False
        new_trims = list(self.trims)
        if strong and not settings.trim_hold:
            if inside:
                trim_applied = True
                new_trims = proposed
            elif not self.host_pending:
                self.saturation = True

        # Commit
        host = self.host_pending
        if host:
            self.host_commit()
        else:
            self.coefs = new_coefs
            self.trims = new_trims
            self.update_count = (self.update_count + 1) & 0xFFFF

        # Tracker and bin sets
        self.active = self.pending
        self.tracker.update(mean, capture_distance, strong and not settings.track_hold)
        self.pending = self.bin_set(self.tracker.estimate)
        self.lock = strong and not self.tracker.clamped
        return UpdateReport(magnitude, mean, steps, trim_steps, applied, trim_applied, host)

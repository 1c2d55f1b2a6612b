# ============================================================================
# ical_model.py   Cycle-level model of the Lindi-ICAL block
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

from . import packets
from .corrector import correct, snapshot_word
from .fixed import signed
from .loop import LANES, Loop

SNAP_WORDS = 256
LATENCY = 12
TRIM_STROBE_DELAY = 3
ID_CODE = 0x1CA1

# Sequencer states in STATUS bits 15:8, modelled only where a case can end
STATE_CODES = {"stopped": 0, "capture": 3}

# Event kinds
SNAPSHOT_READ = 1
HOST_COMMIT = 2
COMPUTE_RESET = 3
FABRIC_RESET = 4


def package_engines(path=None):
    path = Path(path) if path else Path(__file__).resolve().parent.parent / "rtl" / "ical_pkg.sv"
    match = re.search(r"ENGINES\s*=\s*(\d+)", path.read_text())
    return int(match.group(1))


def schedule(engines):
    """Cycles from a capture start to the next commit, and the combine length."""
    recursions = 24 // engines
    finish = 2 * recursions + 4 * -(-6 // engines) + 8
    correlate = -(-36 // engines) + 10
    combine_length = finish + 120 + correlate + 24
    return 275 + 256 * recursions + combine_length, combine_length


@dataclass
class Event:
    cycle: int
    kind: int
    argument: int = 0
    beats: list = field(default_factory=list)


@dataclass
class Commit:
    strobe_cycle: int
    codes: list
    coefs: list
    capture_start: int
    report: object


class IcalBlock:
    def __init__(self, engines=3):
        self.engines = engines
        self.recursions = 24 // engines
        self.update_cycles, self.combine_length = schedule(engines)
        self.sram = [[None] * SNAP_WORDS for _ in range(LANES)]
        self.commits = []
        self.reset_compute()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset_compute(self):
        self.loop = Loop()
        self.step_shift_word = 0
        self.trim_shift = 0
        self.track_shift = 0
        self.state = "stopped"
        self.count = 0
        self.capture_start = None
        self.previous_start = None
        self.commit_at = None
        self.held_cor = [0] * LANES
        self.stalls = 0

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def control_word(self):
        s = self.loop.settings
        return (int(s.enable) | (int(s.polarity) << 1) | (int(s.coefficient_hold) << 3)
                | (int(s.trim_hold) << 4) | (int(s.track_hold) << 5))

    def write(self, address, value):
        loop = self.loop
        s = loop.settings
        value &= 0xFFFFFFFF
        if address == 0x0001:
            was_enabled = s.enable
            s.enable = bool(value & 1)
            s.polarity = bool(value & 2)
            s.coefficient_hold = bool(value & 8)
            s.trim_hold = bool(value & 16)
            s.track_hold = bool(value & 32)
            if value & 4:
                loop.host_pending = True
            if s.enable and not was_enabled and self.state == "stopped":
                loop.start()
                self.state = "armed"
                self.count = 0
            if not s.enable and self.state in ("armed", "capture"):
                self.stop()
            if loop.host_pending and self.state in ("stopped", "armed"):
                loop.host_commit()
        elif address == 0x0003:
            self.step_shift_word = value & 0x3F3F3F3F
            s.step_shift = [(value >> (8 * j)) & 0x3F for j in range(4)]
        elif address == 0x0004:
            self.trim_shift = value & 0x3F
            s.trim_shift = self.trim_shift
        elif address == 0x0005:
            self.track_shift = value & 0x1F
            loop.tracker.shift = self.track_shift
        elif address == 0x0006:
            s.threshold = value & 0x3FFFF
        elif address == 0x0008:
            loop.tracker.programmed = value
            loop.tracker.load()
        elif address == 0x0009:
            loop.tracker.window = value
        elif 0x0010 <= address < 0x0030:
            lane, j = divmod(address - 0x0010, 4)
            loop.staged[lane][j] = signed(value, 18)
        elif 0x0030 <= address < 0x0038:
            loop.staged_trims[address - 0x0030] = signed(value, 12)

    def read(self, address):
        loop = self.loop
        s = loop.settings
        if address == 0x0000:
            return (ID_CODE << 16) | self.engines
        if address == 0x0001:
            return self.control_word()
        if address == 0x0002:
            if self.state not in STATE_CODES:
                raise ValueError("STATUS read in sequencer state %s" % self.state)
            word = (int(loop.ready) | (int(loop.lock) << 1) | (int(loop.host_pending) << 2)
                    | (int(loop.saturation) << 3) | (STATE_CODES[self.state] << 8)
                    | (loop.update_count << 16))
            loop.saturation = False
            return word
        if address == 0x0003:
            return self.step_shift_word
        if address == 0x0004:
            return self.trim_shift
        if address == 0x0005:
            return self.track_shift
        if address == 0x0006:
            return s.threshold
        if address == 0x0008:
            return loop.tracker.programmed
        if address == 0x0009:
            return loop.tracker.window
        if address == 0x000A:
            return loop.tracker.estimate & 0xFFFFFFFF
        if address == 0x000B:
            return loop.tracker.phase | (int(loop.tracker.phase_kept) << 16)
        if 0x0010 <= address < 0x0030:
            lane, j = divmod(address - 0x0010, 4)
            return loop.coefs[lane][j] & 0xFFFFFFFF
        if 0x0030 <= address < 0x0038:
            return loop.trims[address - 0x0030] & 0xFFFFFFFF
        if 0x1000 <= address < 0x2000:
            lane = (address - 0x1000) >> 9
            index = (address >> 1) & 0xFF
            word = self.sram[lane][index]
            if word is None:
                raise ValueError("snapshot word %d of lane %d read before it was written" % (index, lane))
            return (word >> 32) if address & 1 else word & 0xFFFFFFFF
        return 0

    def execute(self, beats):
        return packets.execute(beats, self)

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def stop(self):
        self.state = "stopped"
        self.count = 0

    def replay_window(self):
        """First and last stimulus cycle of the replay now in progress."""
        first = self.capture_start + 1 + 266
        return first, first + 9 + 256 * self.recursions + self.stalls

    def apply_event(self, event):
        if event.kind == SNAPSHOT_READ:
            if self.state != "busy":
                raise ValueError("snapshot read at cycle %d outside a replay" % event.cycle)
            first, last = self.replay_window()
            if not first + 8 <= event.cycle <= last - 1500:
                raise ValueError("snapshot read at cycle %d too close to the replay's ends" % event.cycle)
            self.read(0x1000 + 512 * ((event.argument >> 8) & 7) + 2 * (event.argument & 0xFF))
            self.commit_at += 1
            self.stalls += 1
        elif event.kind == HOST_COMMIT:
            if self.state != "busy" or self.commit_at - event.cycle < 1500:
                raise ValueError("host commit at cycle %d not well ahead of a loop commit" % event.cycle)
            self.execute(event.beats)
            self.write(0x0001, self.control_word() | 4)
        elif event.kind == COMPUTE_RESET:
            self.reset_compute()
        elif event.kind != FABRIC_RESET:
            raise ValueError("unknown event kind %d" % event.kind)

    def step(self, cycle, valid, samples):
        """One stimulus cycle; returns the corrected lanes seen LATENCY cycles later."""
        if self.state == "busy" and cycle == self.commit_at:
            self.commit(cycle)

        coefs = self.loop.coefs
        if valid:
            self.held_cor = [correct(samples[p], coefs[p]) for p in range(LANES)]

        if self.state in ("armed", "capture"):
            if valid:
                if self.count == 0:
                    self.capture_start = cycle
                for p in range(LANES):
                    self.sram[p][self.count] = snapshot_word(samples[p], coefs[p])
                self.count += 1
                if self.count == SNAP_WORDS:
                    self.state = "busy"
                    self.stalls = 0
                    self.commit_at = self.capture_start + self.update_cycles
            else:
                self.count = 0
        return list(self.held_cor)

    def commit(self, cycle):
        distance = 0 if self.previous_start is None else self.capture_start - self.previous_start
        report = self.loop.commit(self.sram, distance)
        self.commits.append(Commit(cycle + TRIM_STROBE_DELAY, self.loop.trim_codes(),
                                   [list(row) for row in self.loop.coefs], self.capture_start, report))
        self.previous_start = self.capture_start
        self.count = 0
        if self.loop.settings.enable:
            self.state = "capture"
        else:
            self.stop()


def run(block, stimulus, events=()):
    """Run stimulus lines (valid, samples); returns the corrected lines."""
    pending = sorted(events, key=lambda e: e.cycle)
    position = 0
    output = []
    for cycle, (valid, samples) in enumerate(stimulus):
        while position < len(pending) and pending[position].cycle == cycle:
            block.apply_event(pending[position])
            position += 1
        output.append((valid, block.step(cycle, valid, samples)))
    return output

#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Test-case writer for the top-level testbench
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from . import packets
from .convergence import STEP_SHIFTS, THRESHOLD, TRACK_SHIFT, TRIM_SHIFT, WINDOW
from .ical_model import (COMPUTE_RESET, FABRIC_RESET, HOST_COMMIT, LATENCY, SNAPSHOT_READ, Event,
                         IcalBlock, package_engines)
from .loop import LANES
from .stimulus import TRIM_LATENCY, Converter, Mismatch, Tone, carrier_word

MAX_CYCLES = 16384
CHUNK = 16
ROOT = Path(__file__).resolve().parent.parent
GENERAL_CARRIER = 0.0771


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    cycles: int
    config: list
    converter: object = None
    valid: object = None
    samples: object = None
    events: list = field(default_factory=list)
    stage: list = field(default_factory=list)
    post: list = field(default_factory=list)
    check: object = None
    commit_spacing: int = 0


def settings_writes(carrier, control, shifts=None, trim_shift=TRIM_SHIFT, track_shift=TRACK_SHIFT,
                    threshold=THRESHOLD, window=WINDOW):
    shifts = shifts or STEP_SHIFTS
    step_word = sum((shift & 0x3F) << (8 * j) for j, shift in enumerate(shifts))
    beats = packets.write_packet(0x0003, [step_word, trim_shift, track_shift, threshold])
    beats += packets.write_packet(0x0008, [carrier, window])
    beats += packets.write_packet(0x0001, [control])
    return beats


def staged_writes(coefs, trims):
    words = [coefs[p][j] & 0x3FFFF for p in range(LANES) for j in range(4)]
    words += [t & 0xFFF for t in trims]
    return packets.write_packet(0x0010, words)


def standard_post(extra=()):
    beats = packets.read_packet(0x0000, 12)
    beats += packets.read_packet(0x0010, 40)
    beats += packets.read_packet(0x0038, 2)
    for item in extra:
        beats += item
    return beats


def always_valid_until(last_valid):
    return lambda cycle: cycle <= last_valid


# ----------------------------------------------------------------------------
# Closed-loop generation
# ----------------------------------------------------------------------------

@dataclass
class Result:
    stimulus: list
    corrected: list
    block: object
    config_responses: list
    post_responses: list


def simulate(case, engines):
    block = IcalBlock(engines)
    config_responses = block.execute(case.config)
    code_changes = [(0, block.loop.trim_codes())]
    seen_commits = 0
    events = sorted(case.events, key=lambda e: e.cycle)
    stimulus = []
    corrected = []
    position = 0
    for chunk_start in range(0, case.cycles, CHUNK):
        cycles = np.arange(chunk_start, min(chunk_start + CHUNK, case.cycles))

        # Trim codes seen by the converter, TRIM_LATENCY after each strobe
        while seen_commits < len(block.commits):
            commit = block.commits[seen_commits]
            code_changes.append((commit.strobe_cycle + TRIM_LATENCY, commit.codes))
            seen_commits += 1
        lanes = []
        for p in range(LANES):
            if case.samples is not None:
                lanes.append([case.samples(int(c), p) for c in cycles])
                continue
            codes = np.full(len(cycles), 32)
            for start, values in code_changes:
                codes = np.where(cycles >= start, values[p], codes)
            lanes.append(case.converter.samples(p, cycles, codes, noise_key=chunk_start).tolist())

        for index, cycle in enumerate(cycles):
            cycle = int(cycle)
            while position < len(events) and events[position].cycle == cycle:
                if events[position].kind == COMPUTE_RESET:
                    code_changes.append((cycle + TRIM_LATENCY, [32] * LANES))
                block.apply_event(events[position])
                position += 1
            valid = bool(case.valid(cycle))
            samples = [int(lanes[p][index]) for p in range(LANES)]
            stimulus.append((valid, samples))
            corrected.append((valid, block.step(cycle, valid, samples)))
    post_responses = block.execute(case.post)
    return Result(stimulus, corrected, block, config_responses, post_responses)


# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------

def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, result, folder, engines):
    folder.mkdir(parents=True, exist_ok=True)
    block = result.block
    commits = [c for c in block.commits if c.strobe_cycle >= 0]
    write_lines(folder / "config.hex", [packets.format_beat(b) for b in case.config])
    write_lines(folder / "stim.hex", ["%025x" % ((int(v) << 96) | pack(s, 12)) for v, s in result.stimulus])
    write_lines(folder / "expect_cor.hex", ["%033x" % ((int(v) << 128) | pack(y, 16)) for v, y in result.corrected])
    write_lines(folder / "expect_trim.hex", ["%020x" % ((c.strobe_cycle << 48) | pack(c.codes, 6)) for c in commits])
    write_lines(folder / "coefs.hex", ["%0144x" % pack([v for row in c.coefs for v in row], 18) for c in commits])
    write_lines(folder / "post.hex", [packets.format_beat(b) for b in case.post])
    write_lines(folder / "expect_post.hex", [packets.format_beat(b) for b in result.post_responses])
    write_lines(folder / "events.hex", ["%016x" % ((e.cycle << 32) | (e.kind << 24) | (e.argument & 0xFFFFFF))
                                        for e in sorted(case.events, key=lambda e: e.cycle)])
    write_lines(folder / "stage.hex", [packets.format_beat(b) for b in case.stage])
    meta = [len(result.stimulus), len(commits), len(case.post), len(result.post_responses),
            len(case.events), engines, case.commit_spacing]
    write_lines(folder / "meta.hex", [" ".join("%08x" % m for m in meta)])


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def general_converter(seed, carrier=GENERAL_CARRIER, amplitude=1400):
    tones = [Tone(amplitude, carrier, 0.3), Tone(220, 0.2333, 1.0), Tone(160, 0.3417, 2.0)]
    return Converter(tones, Mismatch.random(7), seed=seed)


def commit_cycle(engines, update):
    """First sample of commit update, captures starting at cycle 0 back to back."""
    return update * IcalBlock(engines).update_cycles


def case_workload(engines):
    end = commit_cycle(engines, 6) + 200
    case = Case("workload", end + 16, settings_writes(carrier_word(GENERAL_CARRIER), 1),
                general_converter(101), always_valid_until(end - 1), post=standard_post(),
                commit_spacing=IcalBlock(engines).update_cycles)

    def check(result):
        assert len(result.block.commits) == 6
        assert result.block.loop.lock
    case.check = check
    return case


def corner_coefficients():
    return [
        [0, 0, 0, 0],
        [32, 4096, 0, 0],
        [131071, 0, 0, 0],
        [-131072, 0, 0, 0],
        [0, 131071, 0, 0],
        [0, -131072, 131071, 131071],
        [-96, -4096, -131072, 65536],
        [96, 65535, -65536, -131072],
    ]


def case_corners(engines):
    config = staged_writes(corner_coefficients(), [0] * LANES) + packets.write_packet(0x0001, [4])
    sweep = 4096

    def samples(cycle, lane):
        if cycle < sweep:
            return ((cycle + 512 * lane) % 4096) - 2048
        return -2048 if (cycle + lane) % 2 else 2047

    post = standard_post([
        [(False, packets.header(packets.WRITE, 1, 0x0009)), (False, 0x00012345), (True, 0x00054321)],
        [(False, packets.header(packets.WRITE, 3, 0x0003)), (True, 0x01020304)],
        packets.read_packet(0x0003, 3),
        packets.read_packet(0x0009, 1),
        [(True, 0xC0000000)],
        [(False, packets.header(packets.READ, 1, 0x0006)), (True, 0x00000000)],
    ])

    def valid(cycle):
        return cycle < sweep + 64 and cycle % 97 != 50

    case = Case("corners", sweep + 80, config, None, valid, samples, post=post)

    def check(result):
        saturated = {32767: 0, -32768: 0}
        for v, y in result.corrected:
            for value in y:
                if value in saturated:
                    saturated[value] += 1
        assert all(saturated.values())
        assert not result.block.commits
    case.check = check
    return case


def case_saturate(engines):
    start = [[0] * 4 for _ in range(LANES)]
    start[0][0] = -125000
    start[1][0] = 125000
    trims = [(-1) ** p * 2000 for p in range(LANES)]
    config = staged_writes(start, trims) + packets.write_packet(0x0001, [4])
    config += settings_writes(carrier_word(GENERAL_CARRIER), 1, [2, 19, 15, 14], trim_shift=14)
    converter = general_converter(103)
    converter.mismatch.offset[0] = 200.0
    converter.mismatch.offset[1] = -200.0
    end = commit_cycle(engines, 6) + 200
    case = Case("saturate", end + 16, config, converter, always_valid_until(end - 1),
                post=standard_post(), commit_spacing=IcalBlock(engines).update_cycles)

    def check(result):
        commits = result.block.commits
        assert any(not c.report.applied[0] for c in commits), "c0 never reached its limit"
        assert any(not c.report.trim_applied for c in commits), "no trim reached its limit"
        for c in commits:
            for j in range(4):
                assert sum(c.coefs[p][j] for p in range(LANES)) == sum(start[p][j] for p in range(LANES))
    case.check = check
    return case


def case_valid_drop(engines):
    update = IcalBlock(engines).update_cycles
    starts = [105]
    drops = [(100, 5)]
    drops.append((starts[0] + update + 40, 1))
    starts.append(starts[0] + update + 41)
    drops.append((starts[1] + 1000, 30))
    drops.append((starts[1] + update + 255, 3))
    starts.append(starts[1] + update + 258)
    drops.append((starts[2] + update, 2))
    starts.append(starts[2] + update + 2)
    drops.append((starts[3] + update - 100, 12))
    starts.append(starts[3] + update)
    end = starts[4] + update + 150

    def valid(cycle):
        if cycle >= end:
            return False
        return not any(first <= cycle < first + length for first, length in drops)

    case = Case("valid_drop", end + 16, settings_writes(carrier_word(GENERAL_CARRIER), 1),
                general_converter(104), valid, post=standard_post())

    def check(result):
        assert [c.capture_start for c in result.block.commits] == starts
    case.check = check
    return case


def case_stall(engines):
    update = IcalBlock(engines).update_cycles
    reads = [(0, 5), (3, 17), (6, 200)]
    events = [Event(300, SNAPSHOT_READ, (reads[0][0] << 8) | reads[0][1]),
              Event(update + 1 + 320, SNAPSHOT_READ, (reads[1][0] << 8) | reads[1][1]),
              Event(update + 1 + 700, SNAPSHOT_READ, (reads[2][0] << 8) | reads[2][1]),
              Event(2 * update + 3 + 400, SNAPSHOT_READ, (7 << 8) | 255)]
    end = 4 * update + 3 + 150
    extra = [packets.read_packet(0x1000 + 512 * lane + 2 * word, 2) for lane, word in reads + [(7, 255)]]
    case = Case("stall", end + 16, settings_writes(carrier_word(GENERAL_CARRIER), 1), general_converter(105),
                always_valid_until(end - 1), events=events, post=standard_post(extra))

    def check(result):
        starts = [c.capture_start for c in result.block.commits]
        assert starts == [0, update + 1, 2 * update + 3, 3 * update + 4], starts
    case.check = check
    return case


def case_nocarrier(engines):
    update = IcalBlock(engines).update_cycles
    programmed = carrier_word(GENERAL_CARRIER)
    true_frequency = (programmed + 300000) / 2 ** 32
    quiet = Converter([Tone(0.0, GENERAL_CARRIER)], Mismatch.random(7), seed=106)
    loud = Converter([Tone(1400, true_frequency, 0.7)], Mismatch.random(7), seed=106)
    switch = 2 * update

    class Switched:
        tones = loud.tones

        def samples(self, lane, cycles, codes, noise_key=0):
            before = quiet.samples(lane, cycles, codes, noise_key)
            after = loud.samples(lane, cycles, codes, noise_key)
            return np.where(np.asarray(cycles) < switch, before, after)

    end = 6 * update + 200
    case = Case("nocarrier", end + 16, settings_writes(programmed, 1, track_shift=13), Switched(),
                always_valid_until(end - 1), post=standard_post(), commit_spacing=update)

    def check(result):
        commits = result.block.commits
        assert all(c.report.magnitude < THRESHOLD for c in commits[:2])
        assert all(c.coefs == [[0] * 4] * LANES and c.codes == [32] * LANES for c in commits[:2])
        assert all(c.report.magnitude >= THRESHOLD for c in commits[2:])
        tracker = result.block.loop.tracker
        assert tracker.clamped and tracker.estimate in (programmed - WINDOW, programmed + WINDOW)
        assert not result.block.loop.lock
    case.check = check
    return case


def case_nyquist(engines):
    update = IcalBlock(engines).update_cycles
    tones = [Tone(1400, 1 - 0.41, 0.3), Tone(220, 0.2333, 1.0)]
    converter = Converter(tones, Mismatch.random(7), seed=107)
    end = 6 * update + 200
    case = Case("nyquist", end + 16, settings_writes(carrier_word(0.41), 3, trim_shift=21), converter,
                always_valid_until(end - 1), post=standard_post(), commit_spacing=update)

    def check(result):
        codes = result.block.commits[-1].codes
        assert all(4 < c < 60 for c in codes), codes
    case.check = check
    return case


# Lane 3 samples 3.5 ps early against a trim accumulator staged at 1,024
# (code 48, 4 ps late), so that its rounded difference at the first commit,
# -7,315 at a trim shift of 16, lies outside the 13-bit window of the trim unit.
# With CONTROL.trim_pol set, its step saturates at +2047, the sign of the
# difference turned, while the other lanes' steps stay inside the range.
TRIM_POLARITY_SKEW_PS = [0.0, 0.0, 0.0, -3.5, 0.0, 0.0, 0.0, 0.0]
TRIM_POLARITY_STAGED = [0, 0, 0, 1024, 0, 0, 0, 0]
TRIM_POLARITY_SHIFT = 16


def case_trim_polarity(engines):
    update = IcalBlock(engines).update_cycles
    config = staged_writes([[0] * 4 for _ in range(LANES)], TRIM_POLARITY_STAGED)
    config += packets.write_packet(0x0001, [4])
    config += settings_writes(carrier_word(0.41), 3, trim_shift=TRIM_POLARITY_SHIFT)
    mismatch = Mismatch.random(7)
    mismatch.skew_ps = list(TRIM_POLARITY_SKEW_PS)
    converter = Converter([Tone(1400, 1 - 0.41, 0.3), Tone(220, 0.2333, 1.0)], mismatch, seed=113)
    end = 2 * update + 200
    case = Case("trim_polarity", end + 16, config, converter, always_valid_until(end - 1),
                post=standard_post(), commit_spacing=update)

    def check(result):
        commits = result.block.commits
        assert len(commits) == 2, len(commits)
        first = commits[0].report
        assert first.trim_applied, "the first trim step was not applied"
        assert first.trim_steps[3] == 2047, first.trim_steps
        assert all(-2048 < step < 2047 for p, step in enumerate(first.trim_steps) if p != 3), first.trim_steps
    case.check = check
    return case


# Held samples against staged coefficients, with the step shift of c3 at 8,
# give lane 1 a gradient G_3 of -4,194,378 at the first loop commit, or
# -16384.29 after the shift, which rounds to -16384 and so fits 15 bits. Every
# other lane's d_3 saturates at +16383, so lane 1's step alone keeps the eight
# steps from being equal and moves c3 (specification, section 2.6).
STEP_FLOOR_SHIFTS = [5, 21, 17, 8]
STEP_FLOOR_CARRIER = 0x13B92E1F
STEP_FLOOR_SAMPLES = [-1041, -170, 759, -806, 1664, -753, -609, -1167]
STEP_FLOOR_COEFS = [
    [-4806, -13133, -5949, 9007],
    [-11407, -23526, 15127, -18811],
    [-5461, -8610, -6186, 5669],
    [17845, -1521, 22374, 2001],
    [16090, 7994, -14, -19610],
    [23468, 27324, -7820, -10943],
    [-4172, 6679, -698, 21687],
    [14134, -4609, 17095, 22288],
]


def case_step_floor(engines):
    config = settings_writes(STEP_FLOOR_CARRIER, 0, STEP_FLOOR_SHIFTS, trim_shift=22, track_shift=15,
                             threshold=0, window=20000)
    config += staged_writes(STEP_FLOOR_COEFS, [0] * LANES)
    config += packets.write_packet(0x0001, [4]) + packets.write_packet(0x0001, [1])
    end = commit_cycle(engines, 1) + 200

    def samples(cycle, lane):
        return STEP_FLOOR_SAMPLES[lane]

    case = Case("step_floor", end + 16, config, None, always_valid_until(end - 1), samples,
                post=standard_post())

    def check(result):
        commits = result.block.commits
        assert len(commits) == 1, len(commits)
        report = commits[0].report
        assert not report.host and report.applied[3], report.applied
        steps = [report.steps[p][3] for p in range(LANES)]
        assert steps == [16383, -16384] + [16383] * 6, steps
        assert [commits[0].coefs[p][3] for p in range(3)] == [4911, 9861, 1573]
    case.check = check
    return case


def case_host_commit(engines):
    update = IcalBlock(engines).update_cycles
    staged = [[400 * (p - 4), 900 * (3 - p), 50 * p, -30 * p] for p in range(LANES)]
    trims = [64 * (p - 4) for p in range(LANES)]
    stage = staged_writes(staged, trims)
    events = [Event(update + 1 + 600, HOST_COMMIT, 0, stage)]
    end = 4 * update + 150
    case = Case("host_commit", end + 16, settings_writes(carrier_word(GENERAL_CARRIER), 1), general_converter(108),
                always_valid_until(end - 1), events=events, stage=stage, post=standard_post(),
                commit_spacing=update)

    def check(result):
        commits = result.block.commits
        assert commits[1].report.host and commits[1].coefs == staged
        assert not commits[0].report.host and not commits[2].report.host
    case.check = check
    return case


def case_reset_compute(engines):
    update = IcalBlock(engines).update_cycles
    host = [[0, 2000 * (p - 4), 300 * (p % 3), -200 * (p % 2)] for p in range(LANES)]
    config = staged_writes(host, [0] * LANES) + packets.write_packet(0x0001, [4])
    config += settings_writes(carrier_word(GENERAL_CARRIER), 1 | 8)
    converter = general_converter(109)
    reset_at = update + 900
    quiet_from = reset_at - 48
    valid_from = reset_at + 16 + 64
    end = valid_from + 1200

    def samples_zero(cycle):
        return quiet_from - 32 <= cycle < quiet_from

    class Gated:
        tones = converter.tones

        def samples(self, lane, cycles, codes, noise_key=0):
            values = converter.samples(lane, cycles, codes, noise_key)
            return np.where([samples_zero(int(c)) for c in cycles], 0, values)

    def valid(cycle):
        return cycle < end and not quiet_from <= cycle < valid_from

    events = [Event(reset_at, COMPUTE_RESET, 16)]
    case = Case("reset_compute", end + 16, config, Gated(), valid, events=events, post=standard_post())

    def check(result):
        assert len(result.block.commits) == 1
        assert result.block.loop.coefs == [[0] * 4] * LANES
        before = [y for v, y in result.corrected[quiet_from - 1:quiet_from]]
        assert before == [[0] * LANES]
        for (v, x), (w, y) in zip(result.stimulus[valid_from:end], result.corrected[valid_from:end]):
            assert y == [16 * value for value in x]
    case.check = check
    return case


def case_reset_fabric(engines):
    update = IcalBlock(engines).update_cycles
    events = [Event(update + 1 + 500, FABRIC_RESET, 8)]
    end = 3 * update + 150
    case = Case("reset_fabric", end + 16, settings_writes(carrier_word(GENERAL_CARRIER), 1),
                general_converter(110), always_valid_until(end - 1), events=events, post=standard_post(),
                commit_spacing=update)

    def check(result):
        assert len(result.block.commits) == 3
    case.check = check
    return case


BUILDERS = {
    "workload": case_workload,
    "corners": case_corners,
    "saturate": case_saturate,
    "valid_drop": case_valid_drop,
    "stall": case_stall,
    "nocarrier": case_nocarrier,
    "nyquist": case_nyquist,
    "trim_polarity": case_trim_polarity,
    "step_floor": case_step_floor,
    "host_commit": case_host_commit,
    "reset_compute": case_reset_compute,
    "reset_fabric": case_reset_fabric,
}


def generate(name, output, engines):
    case = BUILDERS[name](engines)
    assert case.cycles <= MAX_CYCLES, (name, case.cycles)
    result = simulate(case, engines)
    assert not result.config_responses
    if case.check:
        case.check(result)
    write_case(case, result, output / name, engines)
    return case, result


def workload_figures(result, engines):
    commits = result.block.commits
    spacing = [b.strobe_cycle - a.strobe_cycle for a, b in zip(commits, commits[1:])]
    print("workload: FIGURE update_cycles %s" % (spacing[0] if len(set(spacing)) == 1 else spacing))
    print("workload: FIGURE engines %d" % engines)
    print("workload: FIGURE latency_cycles %d" % LATENCY)
    print("workload: FIGURE latency_spread_cycles 0")
    for index, commit in enumerate(commits):
        print("workload: commit %d strobe cycle %d, first corrected sample %d in every lane"
              % (index + 1, commit.strobe_cycle, commit.strobe_cycle - 3))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--engines", type=int, default=None)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    engines = arguments.engines or package_engines()
    for name in arguments.cases:
        case, result = generate(name, arguments.output, engines)
        print("%s: %d cycles, %d commits, %d post beats, %d response beats" % (
            name, len(result.stimulus), len(result.block.commits), len(case.post), len(result.post_responses)))
        if name == "workload":
            workload_figures(result, engines)


if __name__ == "__main__":
    main()

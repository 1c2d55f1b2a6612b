#!/usr/bin/env python3
# ============================================================================
# convergence.py   Long closed-loop runs and image measurements
# ============================================================================

import argparse
import time

import numpy as np

from . import analysis
from .corrector import snapshot_word
from .ical_model import schedule
from .loop import LANES, Loop
from .stimulus import TRIM_LATENCY, Converter, Mismatch, Tone, carrier_word

# Default loop settings
STEP_SHIFTS = [5, 21, 17, 16]
TRIM_SHIFT = 22
TRACK_SHIFT = 15
THRESHOLD = 2048
WINDOW = 20000


def configure(loop, carrier, polarity=False, step_shifts=None, trim_shift=TRIM_SHIFT,
              track_shift=TRACK_SHIFT, threshold=THRESHOLD, window=WINDOW):
    s = loop.settings
    s.enable = True
    s.polarity = polarity
    s.step_shift = list(step_shifts or STEP_SHIFTS)
    s.trim_shift = trim_shift
    s.threshold = threshold
    loop.tracker.programmed = carrier
    loop.tracker.window = window
    loop.tracker.shift = track_shift
    loop.start()


def run(converter, loop, updates, engines=3, start=0, measure_every=0, measure_length=2048, log=None):
    """Closed loop over whole updates without stalls or invalid samples."""
    update_cycles = schedule(engines)[0]
    codes_before = loop.trim_codes()
    history = []
    for u in range(updates):
        capture_start = start + u * update_cycles
        cycles = np.arange(capture_start, capture_start + 256)
        codes_now = loop.trim_codes()
        switch = capture_start + 3 + TRIM_LATENCY if u else capture_start
        words = []
        for p in range(LANES):
            codes = np.where(cycles < switch, codes_before[p], codes_now[p])
            x = converter.samples(p, cycles, codes, noise_key=u)
            words.append([snapshot_word(int(v), loop.coefs[p]) for v in x])
        report = loop.commit(words, update_cycles if u else 0)
        codes_before = codes_now
        entry = {"update": u + 1, "magnitude": report.magnitude,
                 "estimate": loop.tracker.estimate, "codes": loop.trim_codes(), "lock": loop.lock}
        if measure_every and ((u + 1) % measure_every == 0 or u + 1 == updates):
            record = analysis.full_rate_output(converter, loop.coefs, loop.trim_codes(),
                                               capture_start + update_cycles, measure_length)
            entry["images"] = analysis.images(record, converter.tones)
        history.append(entry)
        if log and "images" in entry:
            log(entry)
    return history


def initial_images(converter, measure_length=2048):
    record = analysis.full_rate_output(converter, [[0] * 4] * LANES, [32] * LANES, 0, measure_length)
    return analysis.images(record, converter.tones)


# Scenarios of the datasheet
def scenarios():
    mismatch = Mismatch.random(7)
    general = 0.0771
    repeating = 2600 / 20168
    return {
        "general": (Converter([Tone(1400, general, 0.3), Tone(220, 0.2333, 1.0), Tone(160, 0.3417, 2.0)],
                              mismatch, seed=11), general, False),
        "repeating": (Converter([Tone(1400, repeating, 0.3), Tone(220, 0.2333, 1.0)], mismatch, seed=12),
                      repeating, False),
        "nyquist": (Converter([Tone(1400, 1 - 0.41, 0.3), Tone(220, 0.2333, 1.0)], mismatch, seed=13),
                    0.41, True),
    }


def main():
    parser = argparse.ArgumentParser(description="Closed-loop convergence runs")
    parser.add_argument("--scenario", default="general")
    parser.add_argument("--updates", type=int, default=300)
    parser.add_argument("--every", type=int, default=50)
    parser.add_argument("--shifts", type=int, nargs=4, default=STEP_SHIFTS)
    parser.add_argument("--trim-shift", type=int, default=TRIM_SHIFT)
    parser.add_argument("--track-shift", type=int, default=TRACK_SHIFT)
    parser.add_argument("--no-leakage-removal", action="store_true")
    parser.add_argument("--clear-polarity", action="store_true")
    arguments = parser.parse_args()

    converter, frequency, polarity = scenarios()[arguments.scenario]
    polarity = polarity and not arguments.clear_polarity
    loop = Loop(leakage_removal=not arguments.no_leakage_removal)
    configure(loop, carrier_word(frequency), polarity, arguments.shifts, arguments.trim_shift,
              arguments.track_shift)

    def show(entry):
        levels = " ".join("%7.1f" % entry["images"][h] for h in range(4))
        print("%5d %s  codes %s  lock %d" % (entry["update"], levels, entry["codes"], entry["lock"]), flush=True)

    began = time.time()
    print("scenario %s, carrier %.6f, polarity %d, shifts %s, trim %d, track %d, leakage removal %s" % (
        arguments.scenario, frequency, polarity, arguments.shifts, arguments.trim_shift, arguments.track_shift,
        "off" if arguments.no_leakage_removal else "on"))
    levels = initial_images(converter)
    print("    0 %s" % " ".join("%7.1f" % levels[h] for h in range(4)))
    run(converter, loop, arguments.updates, measure_every=arguments.every, log=show)
    print("elapsed %.0f s" % (time.time() - began))


if __name__ == "__main__":
    main()

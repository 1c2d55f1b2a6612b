#!/usr/bin/env python3
# ============================================================================
# latency_figures.py   Read-latency and bin-start figures from the bench logs
# ============================================================================
"""Reads the logs of the latency bench's runs (make latency-figures) and
writes the figures of the interface specification, section 6: the longest
read of every word count N from 1 to 256, of each kind, at each grade, and
the cycle of a loop commit in which the pending set's bin words begin.

It fails, and writes nothing, when a run did not pass, when a line that
names a read cannot be parsed, when a word count of a kind is missing or
timed twice, when a count was not timed at every phase of the two clocks,
when a bound printed by the bench is not the one given, when a read exceeds
it, or when a grade's bin-word start is missing or differs from the one
given."""

import argparse
import csv
import io
import math
import re
import sys
from pathlib import Path

FAB_PERIOD_PS = 4000
COUNTS = range(1, 257)

READ = re.compile(r"^READ (\w+) (\d+) word\(s\): (\d+) to (\d+) fab_clk cycles, header to last beat, "
                  r"(\d+) reads, (\d+) at the bound (\d+)$")
NOTE_CLK = re.compile(r"^NOTE clk (\d+) ps, fab_clk (\d+) ps, ")
BINS = re.compile(r"^BINS pending set's bin words begun in cycle K \+ (\d+) of a loop commit$")
COMMIT = re.compile(r"^NOTE loop commit \d+: BIN_FIRST in cycle K \+ \d+$")
START = re.compile(r"^NOTE start: BIN_FIRST (\d+) cycles and STATUS.ready (\d+) cycles after the tracker's init pulse$")

GRADES = {"eco1": ("ical_top_eco1", "8.5 GS/s"), "eco2": ("ical_top_eco2", "9.0 GS/s")}


class Failure(Exception):
    pass


def verdict_lines(log, text):
    status = re.findall(r"^simulator exit (\d+)$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not status or status[-1] != "0" or not verdicts or verdicts[-1] != "PASS":
        reason = f"BENCH {verdicts[-1]}" if verdicts else "no bench verdict"
        raise Failure(f"{log.name}: the run did not pass ({reason}, simulator exit "
                      f"{status[-1] if status else 'missing'})")


def phases_of(period_ps):
    return period_ps // math.gcd(period_ps, FAB_PERIOD_PS)


def bound_of(bound, count):
    num, den, offset = bound
    return (num * count) // den + offset


def spans(counts):
    """1, 2, 3, 5 as '1-3, 5'"""
    out = []
    for n in sorted(counts):
        if out and n == out[-1][1] + 1:
            out[-1][1] = n
        else:
            out.append([n, n])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in out) or "none"


def read_grade(logs, grade, period_ps, kinds, bound, bin_first):
    phases = phases_of(period_ps)
    reads = {kind: {} for kind in kinds}
    bins = None
    for log in sorted(logs.glob(f"{grade}_*.log")):
        text = log.read_text(errors="replace")
        verdict_lines(log, text)
        clk = None
        for line in text.splitlines():
            match = NOTE_CLK.match(line)
            if match:
                clk = match
        if not clk or int(clk.group(1)) != period_ps or int(clk.group(2)) != FAB_PERIOD_PS:
            raise Failure(f"{log.name}: no clock note for clk {period_ps} ps and fab_clk {FAB_PERIOD_PS} ps")
        for line in text.splitlines():
            if line.startswith("READ"):
                match = READ.match(line)
                if not match:
                    raise Failure(f"{log.name}: cannot parse '{line}'")
                kind, count, shortest, longest, timed, at_bound, printed = match.groups()
                count, shortest, longest, timed, at_bound, printed = map(
                    int, (count, shortest, longest, timed, at_bound, printed))
                if kind not in reads:
                    raise Failure(f"{log.name}: reads of kind {kind}, not one of {', '.join(kinds)}")
                if count in reads[kind]:
                    raise Failure(f"{log.name}: {kind} reads of {count} words timed twice")
                if timed != phases:
                    raise Failure(f"{log.name}: {kind} reads of {count} words at {timed} phases, not {phases}")
                if printed != bound_of(bound, count):
                    raise Failure(f"{log.name}: bound {printed} for {count} words, not {bound_of(bound, count)}")
                if longest > printed or shortest > longest:
                    raise Failure(f"{log.name}: {kind} read of {count} words took {longest} cycles, "
                                  f"over the bound {printed}")
                reads[kind][count] = (shortest, longest, at_bound)
            elif line.startswith("BINS"):
                match = BINS.match(line)
                if not match:
                    raise Failure(f"{log.name}: cannot parse '{line}'")
                if bins is not None:
                    raise Failure(f"{log.name}: a second bin-word start")
                commits = [c for c in text.splitlines() if COMMIT.match(c)]
                start = [START.match(c) for c in text.splitlines() if START.match(c)]
                if not commits or len(start) != 1:
                    raise Failure(f"{log.name}: the loop commits or the start are not noted")
                bins = (int(match.group(1)), len(commits), start[0].groups())
    for kind in kinds:
        missing = [n for n in COUNTS if n not in reads[kind]]
        extra = [n for n in reads[kind] if n not in COUNTS]
        if missing or extra:
            raise Failure(f"{grade}: {kind} reads not timed for N = {spans(missing)}"
                          + (f", timed for N = {spans(extra)} outside 1 to 256" if extra else ""))
    if bins is None:
        raise Failure(f"{grade}: no bin-word start")
    if bins[0] != bin_first:
        raise Failure(f"{grade}: bin words begin in cycle K + {bins[0]}, not K + {bin_first}")
    return phases, reads, bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--grades", nargs="+", required=True, help="name:clk period in ns")
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--bound", nargs=3, type=int, required=True, metavar=("NUM", "DEN", "OFFSET"))
    parser.add_argument("--bin-first", type=int, required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    num, den, offset = args.bound
    logs = Path(args.logs)

    figures = io.StringIO()
    table = io.StringIO()
    rows = csv.writer(table, lineterminator="\n")
    rows.writerow(["grade", "kind", "words", "phases", "shortest", "longest", "bound", "at_bound"])
    least = {}
    try:
        for entry in args.grades:
            grade, period = entry.split(":")
            period_ps = round(float(period) * 1000)
            if grade not in GRADES:
                raise Failure(f"no top is known for grade {grade}")
            phases, reads, bins = read_grade(logs, grade, period_ps, args.kinds, args.bound, args.bin_first)
            top, rate = GRADES[grade]
            rule = "-" * 76
            figures.write(f"\n# {rule}\n# {top}, {rate}, clk {period_ps} ps, fab_clk {FAB_PERIOD_PS} ps, "
                          f"{phases} phases\n# {rule}\n")
            figures.write(f"BINS the pending set's bin words begin in cycle K + {bins[0]} of each of "
                          f"{bins[1]} loop commits\n")
            figures.write(f"NOTE start: BIN_FIRST {bins[2][0]} cycles and STATUS.ready {bins[2][1]} cycles "
                          f"after the tracker's init pulse\n")
            for kind in args.kinds:
                figures.write(f"READ {kind:<8}  {'N':>3}  {'shortest':>8}  {'longest':>7}  {'bound':>5}  "
                              f"{'at bound':>8}\n")
                for count in COUNTS:
                    shortest, longest, at_bound = reads[kind][count]
                    rows.writerow([grade, kind, count, phases, shortest, longest, bound_of(args.bound, count),
                                   at_bound])
                    if count & (count - 1) == 0:
                        figures.write(f"READ {kind:<8}  {count:>3}  {shortest:>8}  {longest:>7}  "
                                      f"{bound_of(args.bound, count):>5}  {at_bound:>8}\n")
                fit = max(reads[kind][n][1] - (num * n) // den for n in COUNTS)
                reached = [n for n in COUNTS if reads[kind][n][2] > 0]
                least[(grade, kind)] = fit
                figures.write(f"FIT {kind}: N = 1 to 256, each at {phases} phases: longest read at most "
                              f"{num} N / {den} + {fit}, rounded down; the bound {num} N / {den} + {offset} "
                              f"is reached for N = {spans(reached)}\n")
    except Failure as failure:
        print(f"LATENCY FAIL {failure}")
        return 1

    worst = max(least.values())
    head = f"""# ============================================================================
# latency_figures.txt   Read latency and bin-word start, as measured
# ============================================================================
# Generated by scripts/latency_figures.py from the logs of make
# latency-figures; do not edit. bench/latency_reads.csv holds every count.
#
# Bench bench/ical_latency_tb.sv on the copies of both grades' tops, clk as
# below and fab_clk at 4.0 ns in both, each clock started as in the
# testbench of the top. Both resets are released long before, the loop is
# stopped, and m_axis_tready is high. A read is timed from the fab_clk edge
# that takes its header to the edge that takes its last response beat, with
# nothing else queued, once at each phase of the two clocks at the 1 ps
# step. Register reads begin at the first coefficient address (coefficient,
# trim and unmapped words); snapshot reads begin at 0x19EA. The lines below
# list N = 1, 2, 4 to 256 and the fit over every N from 1 to 256.
"""
    tail = f"""
# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Pending set's bin words: cycle K + {args.bin_first} of a loop commit K, at both grades.
# Longest read of N words, register or snapshot, N = 1 to 256, both grades:
# {num} N / {den} + {worst} fab_clk cycles, rounded down.
"""
    Path(args.figures).write_text(head + figures.getvalue() + tail)
    Path(args.table).write_text("# Generated by scripts/latency_figures.py from the logs of make latency-figures; "
                                "do not edit.\n" + table.getvalue())
    print(f"LATENCY PASS longest read {num} N / {den} + {worst}, bin words at K + {args.bin_first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

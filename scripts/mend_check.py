#!/usr/bin/env python3
# ============================================================================
# mend_check.py   Mended-fault cases on four tops, against their misses
# ============================================================================
"""Writes the file list of a design for the mended-fault bench (the command
files of adjacent_check.py), or reads the logs of its runs into a table. A
run passes when the simulator exits 0 and the bench's last verdict is BENCH
PASS. The table fails when a run fails that the list of misses does not
name, when a listed miss passes, when a listed miss fails without a verdict
of the bench, or when a run is missing."""

import argparse
import re
import sys
from pathlib import Path

import adjacent_check


def read_misses(path):
    misses = set()
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.partition("#")[0].split()
        if words and len(words) != 2:
            sys.exit(f"FAIL {path}:{number}: expected 'DESIGN RUN', found '{text.strip()}'")
        if words:
            misses.add(tuple(words))
    return misses


def last_match(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else None


def table(args):
    misses = read_misses(args.misses)
    expected = [(design, run) for design in args.designs for run in args.runs]
    bad = 0
    print(f"{'design':<16} {'run':<20} verdict  listed  seconds")
    for design, run in expected:
        log = Path(args.logs) / f"{design}.{run}.log"
        listed = (design, run) in misses
        if not log.exists():
            print(f"{design:<16} {run:<20} missing  {'miss' if listed else '-':<6}  -        UNEXPECTED")
            bad += 1
            continue
        text = log.read_text(errors="replace")
        result, reason = adjacent_check.verdict(log)
        bench = last_match(r"^BENCH (PASS|FAIL)", text)
        seconds = last_match(r"^run seconds (\d+)$", text) or "-"
        # A listed miss counts only when the bench itself judged it failed
        wrong = bench != "FAIL" if listed else result == "FAIL"
        bad += wrong
        print(f"{design:<16} {run:<20} {result:<7}  {'miss' if listed else '-':<6}  {seconds:<7}"
              + (f"  {reason}" if reason else "") + ("" if bench else "  no verdict")
              + ("  UNEXPECTED" if wrong else ""))
    for design, run in sorted(misses - set(expected)):
        print(f"{design:<16} {run:<20} no run of a listed miss  UNEXPECTED")
        bad += 1
    print(f"MEND {'PASS' if not bad else 'FAIL'}: {len(expected)} runs, "
          f"{sum(1 for key in expected if key in misses)} listed misses, {bad} unexpected")
    return 1 if bad else 0


def main():
    # The file list is that of the adjacent-commit bench, with its options
    if sys.argv[1:2] == ["files"]:
        return adjacent_check.main()
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("table", help="table of the runs")
    read.add_argument("--logs", required=True)
    read.add_argument("--misses", required=True)
    read.add_argument("--designs", nargs="+", required=True)
    read.add_argument("--runs", nargs="+", required=True)
    return table(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

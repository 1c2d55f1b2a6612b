#!/usr/bin/env python3
# ============================================================================
# adjacent_check.py   Adjacent-commit case on every top, against its misses
# ============================================================================
"""Writes the file list of a design for the adjacent-commit bench, or reads
the logs of its runs into a table. A run passes when the simulator exits 0
and the bench's last verdict is BENCH PASS. The table fails when a run fails
that the list of misses does not name, or when a listed miss passes. The file
list names the bench's folder as an include path, for the host tasks that the
benches share."""

import argparse
import json
import re
import sys
from pathlib import Path


def file_list(args):
    design = json.loads(Path(args.design).read_text())
    # Not every simulator looks for an include beside the file that names it
    include = f"+incdir+{Path(args.bench).parent}"
    files = [include] + args.models + design["files"] + [args.bench]
    Path(args.output).write_text("\n".join(files) + "\n")


def verdict(log):
    if not log.exists():
        return "FAIL", "no log"
    text = log.read_text(errors="replace")
    status = re.findall(r"^simulator exit (\d+)$", text, re.M)
    lines = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not status:
        return "FAIL", "the run did not finish"
    if status[-1] == "0" and lines and lines[-1] == "PASS":
        return "PASS", ""
    reason = lines[-1][5:] if lines and lines[-1] != "PASS" else f"simulator exit {status[-1]}"
    errors = re.findall(r"^%?Error.*$|^.*[Aa]ssertion.*failed.*$", text, re.M)
    return "FAIL", reason or (errors[0] if errors else "")


def table(args):
    misses = set()
    for number, line in enumerate(Path(args.misses).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"FAIL {args.misses}:{number}: expected 'DESIGN OFFSET', found '{line}'")
        misses.add((words[0], words[1]))
    bad = 0
    seen = set()
    print(f"{'design':<10} {'offset':>6}  verdict  listed")
    for log in sorted(Path(args.logs).glob("*_offset_*.log")):
        design, offset = re.match(r"(.+)_offset_(-?\d+)\.log$", log.name).groups()
        result, reason = verdict(log)
        listed = (design, offset) in misses
        seen.add((design, offset))
        wrong = (result == "FAIL") != listed
        bad += wrong
        print(f"{design:<10} {offset:>6}  {result:<7}  {'miss' if listed else '-':<6}"
              + (f"  {reason}" if reason else "") + ("  UNEXPECTED" if wrong else ""))
    for design, offset in sorted(misses - seen):
        print(f"{design:<10} {offset:>6}  no run of a listed miss  UNEXPECTED")
        bad += 1
    if not seen:
        print("FAIL no runs found")
        bad += 1
    print(f"ADJACENT {'PASS' if not bad else 'FAIL'}: {len(seen)} runs, "
          f"{sum(1 for key in seen if key in misses)} listed misses, {bad} unexpected")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="file list of one design")
    files.add_argument("--design", required=True)
    files.add_argument("--bench", required=True)
    files.add_argument("--models", nargs="*", default=[])
    files.add_argument("--output", required=True)
    read = commands.add_parser("table", help="table of the runs")
    read.add_argument("--logs", required=True)
    read.add_argument("--misses", required=True)
    args = parser.parse_args()
    if args.command == "files":
        file_list(args)
        return 0
    return table(args)


if __name__ == "__main__":
    sys.exit(main())

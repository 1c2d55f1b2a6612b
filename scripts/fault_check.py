#!/usr/bin/env python3
# ============================================================================
# fault_check.py   One-line RTL faults against the case that must show them
# ============================================================================
"""Prepares and judges the fault runs of make fault-check. Each line of the
fault list names a fault, the patch that puts it into a copy of the RTL, and
the case of the top-level bench that must show it at the top's ports.

'prepare' writes, for every design and fault, the simulator's file list of
the design as it stands and of a copy of its RTL with the fault applied,
and a list of the runs: the case on the clean design, which must pass, and
on the faulted copy, which must fail. A patch that does not apply exactly
stops it.

'table' reads the logs of those runs. A run passes when the simulator exits
0 and the bench's last verdict is BENCH PASS. The table fails when a clean
run does not pass, when a faulted run passes, when a faulted run fails
without a verdict of the bench (a crash, a build error or a cut-off run
shows nothing of the fault), or when a run has no log."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import adjacent_check


def read_faults(path):
    faults = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.partition("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit(f"FAIL {path}:{number}: expected 'NAME PATCH CASE', found '{text.strip()}'")
        if not Path(words[1]).is_file():
            sys.exit(f"FAIL {path}:{number}: no patch {words[1]}")
        faults.append(tuple(words))
    if not faults:
        sys.exit(f"FAIL {path}: no fault listed")
    return faults


def read_designs(entries):
    designs = []
    for entry in entries:
        name, design, period = entry.split(":")
        designs.append((name, Path(design), period))
    return designs


def rtl_root(files):
    """The folder that holds the design's rtl/ folder."""
    roots = {str(Path(f).parent.parent) for f in files if Path(f).parent.name == "rtl"}
    if len(roots) != 1:
        sys.exit(f"FAIL the design's files are not in one rtl folder: {sorted(roots)}")
    return Path(roots.pop())


def file_list(design, models, rtl_from=None, rtl_to=None):
    bench = design["bench"]
    lines = []
    for define in bench.get("defines", []):
        # A file list keeps a define's quotes only when they are escaped
        lines.append("+define+" + define.replace('"', '\\"'))
    lines += models
    for name in design["files"]:
        path = Path(name)
        if rtl_from is not None and path.parent == rtl_from / "rtl":
            path = rtl_to / "rtl" / path.name
        lines.append(str(path))
    lines += bench["files"]
    return "\n".join(lines) + "\n"


def prepare(args):
    faults = read_faults(args.faults)
    output = Path(args.output)
    runs = []
    for name, design_path, period in read_designs(args.designs):
        design = json.loads(design_path.read_text())
        root = rtl_root(design["files"])
        (output / f"{name}.f").write_text(file_list(design, args.models))
        top = design["bench"]["top"]
        for fault, patch, case in faults:
            runs.append(f"{name}.{case} {name}.f {top} +test={case} +period_ns={period}")
            copy = output / f"{name}.{fault}"
            shutil.copytree(root / "rtl", copy / "rtl")
            applied = subprocess.run(["patch", "-p1", "-s", "-F", "0", "--no-backup-if-mismatch", "-d", str(copy),
                                      "-i", str(Path(patch).resolve())], capture_output=True, text=True)
            if applied.returncode != 0:
                sys.exit(f"FAIL {patch} does not apply to {root / 'rtl'}: {applied.stdout}{applied.stderr}")
            (output / f"{name}.{fault}.f").write_text(file_list(design, args.models, root, copy))
            runs.append(f"{name}.{fault} {name}.{fault}.f {top} +test={case} +period_ns={period}")
    (output / "runs.txt").write_text("\n".join(runs) + "\n")
    print(f"fault-check: {len(runs)} runs of {len(faults)} fault(s) on {len(args.designs)} designs")
    return 0


def table(args):
    faults = read_faults(args.faults)
    logs = Path(args.logs)
    bad = 0
    count = 0
    print(f"{'design':<10} {'fault':<24} {'case':<16} {'clean':<7} {'faulted':<7}  note")
    for name, _, _ in read_designs(args.designs):
        for fault, _, case in faults:
            count += 1
            clean, clean_reason = adjacent_check.verdict(logs / f"{name}.{case}.log")
            faulted, faulted_reason = adjacent_check.verdict(logs / f"{name}.{fault}.log")
            notes = []
            if clean != "PASS":
                notes.append(f"clean run failed: {clean_reason}")
            log = logs / f"{name}.{fault}.log"
            if not log.exists():
                notes.append("no log of the faulted run")
            elif faulted == "PASS":
                notes.append("the fault passed")
            elif not re.findall(r"^BENCH FAIL", log.read_text(errors="replace"), re.M):
                notes.append(f"the faulted run ended without the bench's verdict: {faulted_reason}")
            wrong = bool(notes)
            bad += wrong
            shown = faulted_reason if faulted == "FAIL" and not wrong else "; ".join(notes)
            print(f"{name:<10} {fault:<24} {case:<16} {clean:<7} {faulted:<7}  {shown}"
                  + ("  UNEXPECTED" if wrong else ""))
    print(f"FAULTS {'PASS' if not bad else 'FAIL'}: {count} faults run, {bad} unexpected")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("prepare", "table"):
        sub = commands.add_parser(command)
        sub.add_argument("--designs", nargs="+", required=True, help="NAME:DESIGN_JSON:PERIOD_NS")
        sub.add_argument("--faults", required=True)
        if command == "prepare":
            sub.add_argument("--models", nargs="*", default=[])
            sub.add_argument("--output", required=True)
        else:
            sub.add_argument("--logs", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else table(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# capture_crossings.py   Count the capture endpoints across the clocks
# ============================================================================
"""Reads the report of capture_crossings.tcl and prints, for each direction,
the D pins whose fan-in starts at a register of the other clock, split into
FIFO pointer synchronizers, other synchronizers and other flip-flops. Exits 1
if a line cannot be read, a section or tile is missing, the crossing lines
disagree with their count, or a D pin reached within its own clock has no
setup or hold check in mode shift."""

import argparse
import re
import sys
from collections import Counter

CLOCKS = ("clk", "fab_clk")
DIRECTIONS = (("fab_clk", "clk"), ("clk", "fab_clk"))

NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?)"
LINES = {
    "header": re.compile(r"capture_crossings mode shift scan_en 0 test_mode 1$"),
    "netlist": re.compile(r"netlist (\S+) (\S+)$"),
    "blocks": re.compile(r"blocks (\S+) (\d+)$"),
    "period": re.compile(rf"period (\S+) {NUMBER}$"),
    "registers": re.compile(r"registers (\S+) flops (\d+) latches (\d+) memories (\d+) data (\d+)$"),
    "within": re.compile(r"within (\S+) reached (\d+) untimed setup (\d+) hold (\d+)$"),
    "untimed": re.compile(r"untimed (\S+) (setup|hold) (\S+)$"),
    "ends": re.compile(r"ends (\S+) (\S+) data (\d+) other (\d+)$"),
    "other": re.compile(r"other (\S+) (\S+) (\S+) (\d+)$"),
    "crossing": re.compile(r"crossing (\S+) (\S+) (\S+) (\S+) (\S+) (flop|latch|memory|other)$"),
    "end": re.compile(r"end$"),
}

# First stages of the two-flop synchronizers of the RTL (ical_sync, register
# meta), and among them the Gray pointers of the asynchronous FIFOs
POINTER = re.compile(r"(^|[./])g_sync\[\d+\]\.u_(wr|rd)_sync\.meta(\$|/)")
SYNCHRONIZER = re.compile(r"(^|[./])u_(\w+_)?sync\.meta(\$|/)")
KINDS = ("FIFO pointer synchronizers", "other synchronizers", "other flip-flops")


def kind_of(pin):
    if POINTER.search(pin):
        return KINDS[0]
    if SYNCHRONIZER.search(pin):
        return KINDS[1]
    return KINDS[2]


def register_of(pin):
    """The RTL register of a D pin, without bit index or cell suffix."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of capture_crossings.tcl")
    parser.add_argument("--blocks", type=int, required=True, help="tile instances in the top")
    args = parser.parse_args()

    failed = []
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  cannot read {args.report}: {error.strerror}")
        print("capture_crossings: FAIL (1 failed)")
        return 1

    found = {kind: [] for kind in LINES}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line.strip())
            if match:
                found[kind].append(match.groups())
                break
        else:
            failed.append(f"{args.report}:{number}: cannot read '{line.strip()}'")

    # Sections
    for kind in ("header", "end"):
        if len(found[kind]) != 1:
            failed.append(f"{len(found[kind])} {kind} lines, not 1; the run did not finish")
    blocks = sum(int(count) for _, count in found["blocks"])
    if len(found["blocks"]) != 1 or blocks != args.blocks:
        failed.append(f"{blocks} tile instances, not {args.blocks}")
    periods = {clock: float(value) for clock, value in found["period"]}
    registers = {row[0]: row for row in found["registers"]}
    within = {row[0]: row for row in found["within"]}
    for clock in CLOCKS:
        if clock not in periods:
            failed.append(f"no period of {clock}")
        if clock not in registers:
            failed.append(f"no register count of {clock}")
        if clock not in within:
            failed.append(f"no capture check within {clock}")
    ends = {(source, target): (int(data), int(other)) for source, target, data, other in found["ends"]}
    for direction in DIRECTIONS:
        if direction not in ends:
            failed.append(f"no endpoints from {direction[0]} to {direction[1]}")

    # Capture within one clock: every D pin that its own clock reaches must
    # have both checks in mode shift
    for clock in CLOCKS:
        if clock not in within:
            continue
        _, reached, setup, hold = within[clock]
        period = periods.get(clock, 0.0)
        print(f"within {clock}: {reached} D pins reached, timed at {period / 1000:g} ns, "
              f"{setup} without setup and {hold} without hold")
        if int(setup) or int(hold):
            failed.append(f"{clock}: {setup} D pins without setup and {hold} without hold in mode shift")
        for _, side, pin in (row for row in found["untimed"] if row[0] == clock):
            print(f"  no {side} check at {pin}")

    # Capture across the clocks
    counts = Counter()
    tiles = Counter()
    registers_by_name = Counter()
    listed = Counter()
    for source, target, pin, unit, start, start_kind in found["crossing"]:
        listed[source, target] += 1
        counts[source, target, kind_of(pin)] += 1
        if unit != "top":
            tiles[source, target] += 1
        if kind_of(pin) == KINDS[2]:
            registers_by_name[source, target, register_of(pin)] += 1
    others = Counter()
    for source, target, pin_kind, count in found["other"]:
        others[source, target] += int(count)
    for direction in DIRECTIONS:
        if direction not in ends:
            continue
        data, other = ends[direction]
        if listed[direction] != data:
            failed.append(f"{direction[0]} to {direction[1]}: {listed[direction]} crossing lines, count {data}")
        if others[direction] != other:
            failed.append(f"{direction[0]} to {direction[1]}: other pins add up to {others[direction]}, not {other}")

    print(f"{'From':<8} {'To':<8} {'Kind':<28} {'D pins':>7}")
    for source, target in DIRECTIONS:
        for kind in KINDS:
            print(f"{source:<8} {target:<8} {kind:<28} {counts[source, target, kind]:>7}")
        total = sum(counts[source, target, kind] for kind in KINDS)
        print(f"{source:<8} {target:<8} {'total':<28} {total:>7}")
    for source, target in DIRECTIONS:
        print(f"{source} to {target}: {tiles[source, target]} of the D pins inside the tiles, "
              f"{others[source, target]} other pins reached across the clocks (not counted)")
        for pin_kind in sorted(row[2] for row in found["other"] if row[:2] == (source, target)):
            count = next(row[3] for row in found["other"] if row[:3] == (source, target, pin_kind))
            print(f"  {pin_kind} pins {count}")
        for (first, second, name), count in sorted(registers_by_name.items()):
            if (first, second) == (source, target):
                print(f"  other flip-flops {name} {count}")

    for text in failed:
        print(f"FAIL  {text}")
    print(f"capture_crossings: {'PASS' if not failed else 'FAIL'} ({len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

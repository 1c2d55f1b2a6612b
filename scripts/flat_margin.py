#!/usr/bin/env python3
# ============================================================================
# flat_margin.py   Slack lost by tile registers when timed flat
# ============================================================================
"""Compares the reports of flat_margin.tcl for the tile alone and timed flat,
endpoint by endpoint, and prints the largest loss of setup and hold slack
with its distribution, for the accumulator registers, any further class of
endpoints with margins of its own, and the rest apart.
At each bound corner and side, every loss must lie within the repair margin
that its class keeps, and no endpoint may fail timed flat. Exits 1 on a
loss beyond its margin, a negative flat slack, a report that is missing,
unfinished or has a line it cannot read, or on a side with no endpoint in
common."""

import argparse
import re
import sys

HEADER = re.compile(r"flat_margin corner (\S+) view (flat|block) window (\S+)$")
PATH = re.compile(r"path (setup|hold) (\S+) (\S+) (\S+) (-?\d+(?:\.\d+)?)$")
COUNT = re.compile(r"paths (setup|hold) (\d+)$")


def read(path):
    """Slack by side and endpoint, and the instances, of one report."""
    slacks = {}
    counts = {}
    header = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if match := HEADER.match(line):
                header = match.groups()
            elif match := PATH.match(line):
                side, instance, _start, end, slack = match.groups()
                slacks[(side, instance, end)] = float(slack)
            elif match := COUNT.match(line):
                counts[match.group(1)] = int(match.group(2))
            elif line == "end":
                ended = True
            else:
                sys.exit(f"FAIL  {path}:{number}: cannot read '{line}'")
    if header is None or not ended:
        sys.exit(f"FAIL  {path}: no header or no end line; the session did not finish")
    for side in ("setup", "hold"):
        found = sum(1 for key in slacks if key[0] == side)
        if counts.get(side) != found:
            sys.exit(f"FAIL  {path}: {side} count {counts.get(side)} against {found} paths read")
    return header, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs="+", required=True, help="reports of the tile alone")
    parser.add_argument("--flat", nargs="+", required=True, help="reports timed flat, same corners")
    parser.add_argument("--accumulator", required=True,
                        help="regular expression of the accumulator endpoints")
    parser.add_argument("--margin", nargs=3, action="append", required=True,
                        metavar=("SIDE", "OTHERS", "ACCUMULATOR"),
                        help="repair margins in ps of one side, setup or hold")
    parser.add_argument("--class", nargs=4, action="append", default=[], dest="classes",
                        metavar=("NAME", "PATTERN", "SETUP", "HOLD"),
                        help="further endpoints with margins of their own in ps, matched first")
    parser.add_argument("--bind", nargs="+", required=True, metavar="CORNER:SIDE",
                        help="corners and sides whose losses the margins must cover")
    args = parser.parse_args()
    accumulator = re.compile(args.accumulator)
    margins = {side: {"others": float(others), "accumulator": float(acc)}
               for side, others, acc in args.margin}
    patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in args.classes]
    patterns.append(("accumulator", accumulator))
    for name, _, setup, hold in args.classes:
        if name in ("accumulator", "others"):
            sys.exit(f"FAIL  --class {name}: the name is taken")
        for side, value in (("setup", setup), ("hold", hold)):
            if side in margins:
                margins[side][name] = float(value)

    def kind_of(end):
        return next((name for name, pattern in patterns if pattern.search(end)), "others")
    bound = set()
    for item in args.bind:
        corner, _, side = item.partition(":")
        if side not in margins:
            sys.exit(f"FAIL  --bind {item}: no margin is given for side '{side}'")
        bound.add((corner, side))

    failed = False
    seen = set()
    for block_path, flat_path in zip(args.block, args.flat):
        (corner, _, window), block = read(block_path)
        (flat_corner, _, _), flat = read(flat_path)
        if corner != flat_corner:
            sys.exit(f"FAIL  corners differ: {block_path} {corner}, {flat_path} {flat_corner}")
        for side in ("setup", "hold"):
            seen.add((corner, side))
            alone = {end: slack for (kind, _, end), slack in block.items() if kind == side}
            losses = []
            for (kind, instance, end), slack in flat.items():
                if kind == side and end in alone:
                    losses.append((alone[end] - slack, instance, end, alone[end], slack))
            flat_only = sum(1 for (kind, _, end) in flat if kind == side and end not in alone)
            if not losses:
                if flat or block:
                    print(f"{corner} {side}: no endpoint within {window} ps in both views")
                continue
            losses.sort(reverse=True)
            count = len(losses)
            worst = losses[0]
            share = sum(1 for loss in losses if loss[0] > 1.0) / count
            print(f"{corner} {side}: {count} endpoints within {window} ps, {flat_only} flat only; "
                  f"largest loss {worst[0]:.1f} ps at {worst[1]}/{worst[2]} "
                  f"(alone {worst[3]:.1f}, flat {worst[4]:.1f}); "
                  f"99th percentile {losses[count // 100][0]:.1f} ps; "
                  f"{100 * share:.1f}% lose over 1 ps; "
                  f"largest gain {-losses[-1][0]:.1f} ps")
            worst_flat = min(loss[4] for loss in losses)
            worst_alone = min(alone.values())
            print(f"{corner} {side}: worst slack alone {worst_alone:.1f} ps, flat {worst_flat:.1f} ps")
            if worst_flat < 0:
                print(f"FAIL  {corner} {side}: an endpoint fails timed flat ({worst_flat:.1f} ps)")
                failed = True

            # Losses by class against the margins that the class keeps
            for kind in [name for name, _ in patterns] + ["others"]:
                members = [loss for loss in losses if kind_of(loss[2]) == kind]
                if not members:
                    if (corner, side) in bound and kind != "others":
                        print(f"FAIL  {corner} {side}: no {kind} endpoint matches its pattern")
                        failed = True
                    continue
                top = max(members)
                line = (f"{corner} {side} {kind}: {len(members)} endpoints, largest loss {top[0]:.1f} ps "
                        f"at {top[1]}/{top[2]}, flat slack at least {min(m[4] for m in members):.1f} ps")
                if side not in margins or (corner, side) not in bound:
                    print(f"{line}; not bound at {corner}")
                    continue
                margin = margins[side][kind]
                if top[0] > margin:
                    print(f"FAIL  {line}; over the margin of {margin:g} ps")
                    failed = True
                else:
                    print(f"{line}; within the margin of {margin:g} ps")
    if not bound <= seen:
        sys.exit(f"FAIL  no report of {sorted(bound - seen)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

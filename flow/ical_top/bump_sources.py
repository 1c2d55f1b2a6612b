#!/usr/bin/env python3
# ============================================================================
# bump_sources.py   Supply sources at the bump sites over the die
# ============================================================================
"""Writes the feed points of the static drop analysis as a TOML fragment
for the sign-off configuration ([power] sources).

Each rail has bumps on a square grid of the given pitch, the ground grid
offset by half a pitch in both directions, and the pattern is centred on
the die. A bump feeds the grid through its pad, so each is modelled as
points spread over the pad on the top straps of its net that lie under it.
"""

import argparse
import math
import re
import sys


def read_def(path):
    """Die box and the vertical top-layer straps of each supply net."""
    units, die = 1000.0, None
    straps = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if found:
        die = tuple(float(value) / units for value in found.groups())
    section = re.search(r"\nSPECIALNETS.*?\nEND SPECIALNETS", text, re.S)
    if die is None or section is None:
        sys.exit(f"bump_sources: {path} has no die area or no supply nets")
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", statement):
            if x2 == "*" or x1 == x2:
                straps.setdefault((name.group(1), layer), []).append(
                    (float(x1) / units, float(width) / units,
                     float(y1) / units, float(y2 if y2 != "*" else y1) / units))
    return die, straps


def sites(low, high, start, pitch, margin):
    """Grid positions start + k * pitch with the pad inside [low, high]."""
    first = math.ceil((low + margin - start) / pitch)
    last = math.floor((high - margin - start) / pitch)
    return [start + k * pitch for k in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--points", type=int, default=5, help="points along each strap under a pad")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    x1, y1, x2, y2 = die
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    half = args.pad / 2
    lines = []
    summary = []
    for net, offset in ((args.power, 0.0), (args.ground, args.pitch / 2)):
        net_straps = straps.get((net, args.layer), [])
        if not net_straps:
            sys.exit(f"bump_sources: {net} has no straps on {args.layer}")
        points = []
        bumps = 0
        for bump_y in sites(y1, y2, centre_y + offset, args.pitch, half):
            for bump_x in sites(x1, x2, centre_x + offset, args.pitch, half):
                under = [x for x, width, low, high in net_straps
                         if abs(x - bump_x) <= half and low <= bump_y - half and high >= bump_y + half]
                if not under:
                    sys.exit(f"bump_sources: no {net} strap under the bump at ({bump_x:.1f}, {bump_y:.1f})")
                bumps += 1
                for x in under:
                    for k in range(args.points):
                        y = bump_y - half + args.pad * (k + 0.5) / args.points
                        points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
        summary.append(f"{net} {bumps} bumps, {len(points)} points")

    with open(args.output, "w") as handle:
        handle.write(f"# Bumps at a {args.pitch:g} um pitch for each rail, {args.pad:g} um pads, "
                     f"die {x2 - x1:.3f} x {y2 - y1:.3f} um\n")
        handle.write("[power]\n")
        handle.write("\n".join(lines) + "\n")
    print(f"bump_sources: {'; '.join(summary)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# floorplan_size.py   Tile outline from the scan-inserted netlist area
# ============================================================================
"""Writes DIE_AREA and CORE_AREA of a square tile as a make fragment.

The area is that of the synthesized netlist with every flip-flop counted at
the area of its scan twin, since the swap comes after the floorplan.
"""

import argparse
import gzip
import math
import re
import sys

ROW_HEIGHT = 0.270  # asap7sc7p5t site height, um; a multiple of the site width


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None:
                    areas.setdefault(cell, float(found.group(1)))
                    cell = None
    return areas


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="pairs plain:scan, blank separated")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="core to die edge, um")
    parser.add_argument("--core-side", type=float,
                        help="kept core side, um; fails when the netlist needs more at the utilization")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist)
    twins = dict(pair.split(":") for pair in args.scan_map.split())

    missing = sorted(name for name in counts if name not in areas)
    if missing:
        sys.exit(f"floorplan_size: no Liberty area for {', '.join(missing[:5])}")

    logic = sum(areas[name] * count for name, count in counts.items())
    scan = 0.0
    flops = 0
    for name, count in counts.items():
        stem, _, suffix = name.partition("_")
        if stem in twins:
            scan += (areas[f"{twins[stem]}_{suffix}"] - areas[name]) * count
            flops += count
    total = logic + scan

    side = math.ceil(math.sqrt(total / args.utilization) / ROW_HEIGHT) * ROW_HEIGHT
    if args.core_side:
        room = args.utilization * args.core_side ** 2
        if total > room:
            print(f"floorplan_size: {total:.1f} um2 with scan exceeds {room:.1f} um2, "
                  f"{100 * args.utilization:.0f}% of the kept {args.core_side:.3f} um core")
            sys.exit(3)
        side = args.core_side
    die = side + 2 * args.margin
    with open(args.output, "w") as handle:
        handle.write(f"# {sum(counts.values())} cells, {flops} flip-flops, "
                     f"netlist {logic:.1f} um2, with scan {total:.1f} um2\n")
        handle.write(f"# core {side:.3f} um square at {100 * total / side ** 2:.1f}% utilization\n")
        handle.write(f"export DIE_AREA = 0 0 {die:.3f} {die:.3f}\n")
        handle.write(f"export CORE_AREA = {args.margin:.3f} {args.margin:.3f} "
                     f"{args.margin + side:.3f} {args.margin + side:.3f}\n")
    print(f"floorplan_size: {total:.1f} um2 with scan, core {side:.3f} um, die {die:.3f} um")


if __name__ == "__main__":
    main()

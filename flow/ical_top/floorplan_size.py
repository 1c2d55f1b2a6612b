#!/usr/bin/env python3
# ============================================================================
# floorplan_size.py   Top outline from the tile size and netlist area
# ============================================================================
"""Writes the outline of the top and the places of its rows, columns and
spine as a make fragment.

The die holds two rows of four tiles with the spine between them and a
port-register strip above and below. Its width follows from the tile and
the channels. The spine is as high as the logic of the top needs at the
given utilization, beside the SRAMs and their halos, and never lower than
an SRAM with its halos and a band of horizontal tracks beside it, since the
SRAMs block M2 to M4 over most of the spine's height in their columns.
"""

import argparse
import gzip
import math
import re
import sys

ROW = 0.270   # asap7sc7p5t row height, um
SITE = 0.054  # asap7sc7p5t site width, um
PIN_PITCH = 0.048  # M5 track pitch, on which the tile's pins lie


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


def lef_macro(path, name):
    """Size and signal input count of one macro of a LEF file."""
    size = None
    inputs = 0
    inside = False
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
            elif inside and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif inside and words[0] == "PIN":
                direction = use = None
            elif inside and words[0] == "DIRECTION":
                direction = words[1]
            elif inside and words[0] == "USE":
                use = words[1]
            elif inside and words[0] == "END" and len(words) > 1 and words[1] != name:
                if direction == "INPUT" and use in (None, "SIGNAL"):
                    inputs += 1
                direction = use = None
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if size is None:
        sys.exit(f"floorplan_size: no macro {name} in {path}")
    return size, inputs


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="pairs plain:scan, blank separated")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile", default="ical_tile")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeram_256x64")
    parser.add_argument("--channel", type=float, required=True, help="between tiles, um")
    parser.add_argument("--strip-rows", type=int, required=True, help="free rows of each port strip")
    parser.add_argument("--margin", type=float, required=True, help="core to die edge, um")
    parser.add_argument("--halo", type=float, required=True, help="rows kept off every macro, um")
    parser.add_argument("--utilization", type=float, required=True, help="of the spine's free area")
    parser.add_argument("--route-band", type=float, required=True,
                        help="spine height kept beside each SRAM and its halos for crossing wires, um")
    parser.add_argument("--hold-buffers", type=int, required=True, help="per SRAM input")
    parser.add_argument("--hold-cell", required=True)
    parser.add_argument("--growth", type=float, required=True,
                        help="area added by the clock tree and repair, as a share")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist)
    twins = dict(pair.split(":") for pair in args.scan_map.split())
    (tile_w, tile_h), _ = lef_macro(args.tile_lef, args.tile)
    (sram_w, sram_h), sram_inputs = lef_macro(args.sram_lef, args.sram)
    tiles = counts.pop(args.tile, 0)
    srams = counts.pop(args.sram, 0)
    if tiles != 8 or srams != 8:
        sys.exit(f"floorplan_size: {tiles} tiles and {srams} SRAMs in the netlist, not 8 and 8")
    if abs(tile_w - tile_h) > 1e-6:
        sys.exit(f"floorplan_size: the tile is {tile_w} x {tile_h} um, not square")

    missing = sorted(name for name in counts if name not in areas)
    if missing:
        sys.exit(f"floorplan_size: no Liberty area for {', '.join(missing[:5])}")

    # Cell area of the top's own logic, flip-flops at their scan twin's area
    logic = sum(areas[name] * count for name, count in counts.items())
    scan = 0.0
    flops = 0
    for name, count in counts.items():
        stem, _, suffix = name.partition("_")
        if stem in twins:
            scan += (areas[f"{twins[stem]}_{suffix}"] - areas[name]) * count
            flops += count
    hold = args.hold_buffers * (sram_inputs - 1) * srams * areas[args.hold_cell]
    placed = (logic + scan + hold) * (1 + args.growth)

    # Columns and width
    # Each tile sits on a whole number of sites and of M5 tracks from the
    # die's edge, so that its pins lie on the top's tracks. The core's west
    # edge moves out to that grid.
    grid_nm = math.lcm(round(SITE * 1000), round(PIN_PITCH * 1000))
    grid = grid_nm / 1000
    x_margin = up(args.margin, grid)
    pitch = up(tile_w + args.channel, grid)
    channel = pitch - tile_w
    core_w = 4 * tile_w + 3 * channel
    die_w = core_w + 2 * x_margin
    columns = [x_margin + c * pitch for c in range(4)]

    # Spine height from the area that the logic needs beside the SRAMs; the
    # rows along the tiles' edges are lost to the halo.
    halo = up(args.halo, ROW)
    strip = args.strip_rows * ROW + halo
    footprint = srams * (sram_w + 2 * args.halo) * (sram_h + 2 * args.halo)
    spine_area = placed / args.utilization + footprint
    spine = up(max(spine_area / core_w + 2 * halo, sram_h + 2 * args.halo + args.route_band), ROW)
    free = (spine - 2 * halo) * core_w - footprint

    core_h = 2 * strip + 2 * tile_h + spine
    die_h = core_h + 2 * args.margin
    south = args.margin + strip
    spine_low = south + tile_h
    north = spine_low + spine

    with open(args.output, "w") as handle:
        handle.write(f"# {sum(counts.values())} cells of the top's own, {flops} flip-flops, "
                     f"netlist {logic:.1f} um2, with scan {logic + scan:.1f} um2\n")
        handle.write(f"# {hold:.1f} um2 of SRAM hold buffers, {100 * args.growth:.0f}% growth: "
                     f"{placed:.1f} um2 to place\n")
        handle.write(f"# spine {spine:.3f} um high, {100 * placed / free:.1f}% of its free area, "
                     f"{spine - sram_h - 2 * args.halo:.3f} um beside the SRAMs\n")
        handle.write(f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n")
        handle.write(f"export CORE_AREA = {x_margin:.3f} {args.margin:.3f} "
                     f"{x_margin + core_w:.3f} {args.margin + core_h:.3f}\n")
        handle.write(f"export TOP_TILE_SIZE = {tile_w:.3f}\n")
        handle.write(f"export TOP_CHANNEL = {channel:.3f}\n")
        handle.write(f"export TOP_COLUMNS_X = {' '.join(f'{x:.3f}' for x in columns)}\n")
        handle.write(f"export TOP_SOUTH_ROW_Y = {south:.3f}\n")
        handle.write(f"export TOP_NORTH_ROW_Y = {north:.3f}\n")
        handle.write(f"export TOP_SPINE_Y = {spine_low:.3f} {north:.3f}\n")
        handle.write(f"export TOP_STRIP_HEIGHT = {strip:.3f}\n")
        handle.write(f"export TOP_MACRO_HALO = {args.halo:.3f}\n")
    print(f"floorplan_size: die {die_w:.3f} x {die_h:.3f} um, spine {spine:.3f} um, "
          f"{placed:.1f} um2 to place")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# view_tracks.py   Reserved tracks opened in a block abstract
# ============================================================================
"""Rewrites the obstructions of one vertical layer in a LEF abstract that
blocks the layer over the whole outline, so that every track that the
layout took out of its router's grid is open to the chip, with a channel of
half a wire and a spacing on either side. The layout keeps those channels
free, which m7_share.py checks, and the rest of the layer stays blocked."""

import argparse
import re
import sys
from pathlib import Path

from view_check import fail, read_text, reserved_tracks


def cut(rectangle, channels):
    """A rectangle less the vertical channels, as rectangles."""
    x1, y1, x2, y2 = rectangle
    pieces = []
    left = x1
    for low, high in channels:
        if high <= left or low >= x2:
            continue
        if low > left:
            pieces.append((left, y1, low, y2))
        left = max(left, high)
    if left < x2:
        pieces.append((left, y1, x2, y2))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, with its tracks")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tracks, reach = reserved_tracks(args.def_file, args.tech_lef, args.layer)
    channels = [(round(x - reach, 4), round(x + reach, 4)) for x in tracks]
    text = read_text(args.lef)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(args.design)}\s*$.*?^\s*END\s+{re.escape(args.design)}\s*$",
                      text, re.M | re.S)
    obstructions = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", macro.group(0), re.M | re.S) if macro else None
    if not obstructions:
        fail(f"{args.lef}: MACRO {args.design} has no OBS")

    # The layer's block within OBS: its LAYER line and the RECT lines after it
    lines = obstructions.group(2).splitlines(keepends=True)
    kept = []
    opened = 0
    rectangles = 0
    inside = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            inside = words[1] == args.layer
        elif inside and words[:1] == ["RECT"]:
            indent = line[:len(line) - len(line.lstrip())]
            for piece in cut(tuple(float(value) for value in words[1:5]), channels):
                kept.append(f"{indent}RECT  {' '.join(f'{value:g}' for value in piece)} ;\n")
                rectangles += 1
            opened += 1
            continue
        kept.append(line)
    if not opened:
        fail(f"{args.lef}: no {args.layer} obstruction to open")

    start = macro.start() + obstructions.start(2)
    end = macro.start() + obstructions.end(2)
    Path(args.output).write_text(text[:start] + "".join(kept) + text[end:])
    print(f"view_tracks: {len(tracks)} {args.layer} tracks opened, {rectangles} obstructions left on "
          f"{args.layer}, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

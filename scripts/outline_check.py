#!/usr/bin/env python3
# ============================================================================
# outline_check.py   Die outline, tile outline and tile utilization
# ============================================================================
"""Reads the top's and the tile's layout (DEF) with the cell and macro views
(LEF), prints the die size, the tile size and the tile's utilization, and
exits 1 if the die is not a rectangle, the tile is not square, the tile's
instances in the top are not the tile's own size, or a file cannot be read."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"outline_check: cannot read {path}: {error.strerror}")


def read_lef(paths):
    """{macro: (class, width, height)} in um."""
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = ["CORE", None, None]
            elif name and words[0] == "CLASS":
                macros[name][0] = words[1]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name][1:] = [float(words[1]), float(words[3])]
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return {name: tuple(values) for name, values in macros.items() if values[1] is not None}


def read_def(path):
    """Units, die polygon, rows and components of a DEF, up to its components."""
    text = read_text(path)
    end = text.find("END COMPONENTS")
    head = text if end < 0 else text[:end]
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    units = float(found.group(1)) if found else None
    found = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head)
    if units is None or found is None:
        raise SystemExit(f"outline_check: {path} has no units or no die area")
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                head, re.M)]
    components = {}
    start = head.find("\nCOMPONENTS")
    if start < 0:
        raise SystemExit(f"outline_check: {path} has no components")
    for statement in head[start:].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)
    return die, rows, components


def rectangle(points):
    """The box of an axis-aligned rectangle given by 2 or 4 corners, else None."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        return None
    if len(points) == 2:
        return xs[0], ys[0], xs[1], ys[1]
    corners = {(x, y) for x in xs for y in ys}
    if len(points) == 4 and set(points) == corners:
        return xs[0], ys[0], xs[1], ys[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile", default="ical_tile", help="the tile's macro name in the top")
    parser.add_argument("--copies", type=int, required=True, help="tile instances the top must hold")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="cell LEFs, the memory LEF and the tile abstract that the top was laid out with")
    args = parser.parse_args()

    failed = []

    def check(passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<16} {detail}")
        if not passed:
            failed.append(item)

    macros = read_lef(args.lef)
    top_die, _, top_components = read_def(args.top_def)
    tile_die, tile_rows, tile_components = read_def(args.tile_def)

    # Die of the top
    box = rectangle(top_die)
    if box:
        width, height = box[2] - box[0], box[3] - box[1]
        check(True, "die_outline", f"rectangle {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    else:
        check(False, "die_outline", f"not a rectangle: {len(top_die)} points {top_die[:6]}")

    # Tile outline and core
    box = rectangle(tile_die)
    tile_size = None
    if box:
        tile_size = (box[2] - box[0], box[3] - box[1])
        check(abs(tile_size[0] - tile_size[1]) < 0.0005, "tile_outline",
              f"{tile_size[0]:.3f} x {tile_size[1]:.3f} um")
    else:
        check(False, "tile_outline", f"not a rectangle: {len(tile_die)} points")
    if not tile_rows:
        check(False, "tile_core", "no rows")
        core_area = 0.0
    else:
        x1 = min(x for x, _, _, _ in tile_rows)
        x2 = max(x + count * step for x, _, count, step in tile_rows)
        heights = sorted({y for _, y, _, _ in tile_rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0.0
        y1, y2 = heights[0], heights[-1] + pitch
        core_area = (x2 - x1) * (y2 - y1)
        check(abs((x2 - x1) - (y2 - y1)) < pitch + 0.0005, "tile_core",
              f"{x2 - x1:.3f} x {y2 - y1:.3f} um, {len(heights)} rows")

    # Tile utilization: logic cells, and with the taps, over the core
    cells = taps = 0.0
    unknown = set()
    for master, _ in tile_components.values():
        if master not in macros:
            unknown.add(master)
            continue
        area = macros[master][1] * macros[master][2]
        if TAP.match(master):
            taps += area
        elif not PHYSICAL.match(master):
            cells += area
    check(not unknown and core_area > 0, "tile_cells",
          f"{cells:.1f} um2 of logic cells, {taps:.1f} um2 of taps"
          + (f"; {len(unknown)} masters without LEF ({', '.join(sorted(unknown)[:3])})" if unknown else ""))
    if core_area > 0:
        print(f"INFO  {'tile_utilization':<16} {100 * cells / core_area:.1f}% of the core, "
              f"{100 * (cells + taps) / core_area:.1f}% with taps")

    # The tile's instances in the top carry the tile's own outline
    instances = [name for name, (master, _) in top_components.items() if master == args.tile]
    abstract = macros.get(args.tile)
    check(len(instances) == args.copies, "tile_instances", f"{len(instances)} instances of {args.tile}")
    if abstract is None:
        check(False, "tile_abstract", f"no LEF of {args.tile}")
    elif tile_size:
        same = abs(abstract[1] - tile_size[0]) < 0.0005 and abs(abstract[2] - tile_size[1]) < 0.0005
        check(same, "tile_abstract",
              f"{args.tile} placed in the top at {abstract[1]:.3f} x {abstract[2]:.3f} um, "
              f"the tile's layout is {tile_size[0]:.3f} x {tile_size[1]:.3f} um")

    print(f"outline_check: {'PASS' if not failed else 'FAIL'} ({len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

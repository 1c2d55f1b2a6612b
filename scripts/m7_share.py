#!/usr/bin/env python3
# ============================================================================
# m7_share.py   M7 tracks left free for the neighbouring channel
# ============================================================================
"""Reads the top's layout (DEF) and the technology LEF, and finds every M7
track of the full pitch grid over the die that no wire, via landing, pin or
macro shape comes near over the whole height. Exits 1 if fewer than the
required share of tracks is free, if any track taken out of the router's
grid carries a shape, or if a file cannot be read."""

import argparse
import bisect
import re
import sys
from collections import Counter
from fractions import Fraction


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"m7_share: cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF: the layer's pitch, width and spacing, fixed vias and macro shapes
# ----------------------------------------------------------------------------
def read_lef(paths, layer_name):
    layer, vias, macros, cuts = {}, {}, {}, set()
    for path in paths:
        section = None
        via = macro = None
        current = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1 and via is None and macro is None:
                section = words[1]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section and words[0] == "TYPE" and words[1:2] == ["CUT"]:
                cuts.add(section)
            if section == layer_name and words[0] in ("PITCH", "WIDTH", "SPACING", "DIRECTION") and len(words) > 1:
                layer.setdefault(words[0].lower(), words[1])
                continue
            if words[0] == "VIA" and len(words) > 1:
                via, current = words[1], None
                vias[via] = []
            elif words[0] == "MACRO" and len(words) > 1:
                macro, current = words[1], None
                macros[macro] = {"size": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] in (via, macro):
                via = macro = None
            elif (via or macro) and words[0] == "LAYER" and len(words) > 1:
                current = words[1]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "RECT" and current and (via or macro):
                values = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)][-4:]
                if len(values) == 4:
                    (vias[via] if via else macros[macro]["shapes"]).append((current, tuple(values)))
    return layer, vias, macros, cuts


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, name):
    start = re.search(rf"^{name}\b[^;]*;", text, re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end if end >= 0 else len(text)]


def generated_via(text, units):
    """Metal shapes of a via made from a rule (CUTSIZE, LAYERS, ENCLOSURE, ROWCOL)."""
    def numbers(key, count):
        found = re.search(rf"\+\s*{key}((?:\s+-?\d+){{{count}}})", text)
        return [float(value) / units for value in found.group(1).split()] if found else None

    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
    cut = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
    rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    origin = numbers("ORIGIN", 2) or [0.0, 0.0]
    offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
    if not (layers and cut and spacing and enclosure):
        return None
    width = cols * cut[0] + (cols - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    shapes = []
    for index, metal in enumerate((layers.group(1), layers.group(2))):
        grow_x, grow_y = enclosure[2 * index], enclosure[2 * index + 1]
        shift_x = origin[0] + offset[2 * index]
        shift_y = origin[1] + offset[2 * index + 1]
        shapes.append((metal, (shift_x - width / 2 - grow_x, shift_y - height / 2 - grow_y,
                               shift_x + width / 2 + grow_x, shift_y + height / 2 + grow_y)))
    return shapes


def read_def_vias(text, units):
    vias = {}
    body = section(text, "VIAS") or ""
    for statement in body.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        if "VIARULE" in statement:
            shapes = generated_via(statement, units)
            if shapes is None:
                raise SystemExit(f"m7_share: cannot read the via {name.group(1)}")
        else:
            shapes = [(layer, tuple(float(value) / units for value in box))
                      for layer, *box in re.findall(
                          r"\+\s*RECT\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)]
        vias[name.group(1)] = shapes
    return vias


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wiring(statement, special, vias, cuts):
    """The wiring of a net as (layer, width or None, kind, data) items: kind
    'wire' with two points, 'via' with a point and a name, 'rect' with a box
    relative to the last point, or 'box' with an absolute box. A route that
    goes on past a via goes on in the via's other metal."""
    items = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\b", statement)[1:]:
        part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|NONDEFAULTRULE|SHIELDNET|"
                        r"VOLTAGE|FIXEDBUMP|FREQUENCY)\b", part)[0]
        for piece in re.split(r"\bNEW\b", part):
            tokens = TOKEN.findall(piece)
            if not tokens:
                continue
            layer = tokens[0]
            position = 1
            width = None
            if special and position < len(tokens) and re.match(r"^\d+$", tokens[position]):
                width = float(tokens[position])
                position += 1
            last = None
            previous = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    point = (x, y)
                    if previous is not None:
                        items.append((layer, width, "wire", (previous, point)))
                    previous = last = point
                    position = close + 1
                elif token in ("VIRTUAL",):
                    close = tokens.index(")", position)
                    values = tokens[position + 2:close]
                    last = (float(values[0]) if values[0] != "*" else last[0],
                            float(values[1]) if values[1] != "*" else last[1])
                    previous = last
                    position = close + 1
                elif token == "RECT":
                    close = tokens.index(")", position)
                    values = [float(value) for value in tokens[position + 1:close] if value != "("]
                    if len(values) != 4:
                        raise SystemExit(f"m7_share: cannot read a patch: {' '.join(tokens[position:close + 1])}")
                    items.append((layer, width, "rect", (last, tuple(values))))
                    position = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE") or (token == "+" and position + 1 < len(tokens)
                                                                 and tokens[position + 1] in ("SHAPE", "MASK", "STYLE")):
                    position += 2 if token != "+" else 3
                elif token in ("TAPER", "+"):
                    position += 1
                else:
                    # A via at the last point; a DEF 5.8 orientation may follow
                    items.append((layer, width, "via", (last, token)))
                    metals = {name for name, _ in vias.get(token, [])} - cuts - {layer}
                    if len(metals) == 1:
                        layer = metals.pop()
                    previous = None if special else last
                    position += 1
                    if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        position += 1
    for layer, *box in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  statement):
        items.append((layer, None, "box", tuple(float(value) for value in box)))
    return items


def placed_box(box, location, orient, size):
    """A macro shape's box in the die, for the eight orientations."""
    x1, y1, x2, y2 = box
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "FE":
            corners.append((y, x))
        else:
            corners.append((height - y, width - x))
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (location[0] + min(xs), location[1] + min(ys), location[0] + max(xs), location[1] + max(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--share", type=lambda text: float(Fraction(text)), required=True,
                        help="least share of free tracks, as a fraction (1/3)")
    args = parser.parse_args()

    layer, lef_vias, macros, cuts = read_lef(args.lef, args.layer)
    if not {"pitch", "width", "spacing"} <= layer.keys():
        raise SystemExit(f"m7_share: the LEF gives no pitch, width or spacing of {args.layer}")
    text = read_text(args.def_file)
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not found or not die:
        raise SystemExit(f"m7_share: {args.def_file} has no units or no rectangular die")
    units = float(found.group(1))
    x_low, _, x_high, _ = (float(value) / units for value in die.groups())
    pitch, width, spacing = (float(layer[key]) for key in ("pitch", "width", "spacing"))
    if layer.get("direction", "VERTICAL") != "VERTICAL":
        raise SystemExit(f"m7_share: {args.layer} is not vertical; its tracks are counted along x")

    # Full grid: the pitch of the layer, in the phase of the router's tracks
    kept = [(float(start) / units, int(count), float(step) / units)
            for start, count, step in re.findall(
                rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+{args.layer}\s*;",
                text, re.M)]
    if not kept:
        raise SystemExit(f"m7_share: {args.def_file} has no {args.layer} tracks")
    phase = min(start for start, _, _ in kept) % pitch
    first = int((x_low + width / 2 - phase) // pitch)
    while phase + first * pitch - width / 2 < x_low - 1e-9:
        first += 1
    tracks = []
    index = first
    while phase + index * pitch + width / 2 <= x_high + 1e-9:
        tracks.append(round(phase + index * pitch, 6))
        index += 1
    routed = {round(start + index * step, 6) for start, count, step in kept for index in range(count)}
    reserved = [track for track in tracks if track not in routed]
    off_grid = sorted(track for track in routed if track not in set(tracks))

    # Shapes on the layer, as x ranges over the die's height
    vias = dict(lef_vias)
    vias.update(read_def_vias(text, units))
    defaults = {}
    rules = section(text, "NONDEFAULTRULES") or ""
    for rule in rules.split(";"):
        name = re.match(r"\s*-\s+(\S+)", rule)
        wide = re.search(rf"\+\s*LAYER\s+{args.layer}\s+WIDTH\s+(\d+)", rule)
        if name and wide:
            defaults[name.group(1)] = float(wide.group(1)) / units

    spans = []
    kinds = Counter()
    unknown = set()

    def add(x1, x2, kind):
        spans.append((min(x1, x2), max(x1, x2), kind))
        kinds[kind] += 1

    # Only statements that name the layer or a via with a shape on it are read
    touching = [name for name, shapes in vias.items() if any(shape[0] == args.layer for shape in shapes)]
    mention = re.compile(r"\b(?:" + "|".join(re.escape(name) for name in [args.layer] + touching) + r")\b")
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, name) or ""
        for statement in body.split(";"):
            if not mention.search(statement):
                continue
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            default = defaults.get(rule.group(1), width) if rule else width
            for item_layer, item_width, kind, data in wiring(statement, special, vias, cuts):
                if kind == "via":
                    point, via = data
                    if via not in vias:
                        unknown.add(via)
                        continue
                    for shape_layer, box in vias[via]:
                        if shape_layer == args.layer and point is not None:
                            add(point[0] / units + box[0], point[0] / units + box[2], "via landings")
                    continue
                if item_layer != args.layer:
                    continue
                if kind == "wire":
                    (x1, _), (x2, _) = data
                    half = (item_width / units if item_width is not None else default) / 2
                    add(min(x1, x2) / units - half, max(x1, x2) / units + half,
                        "special wires" if special else "signal wires")
                elif kind == "rect":
                    point, box = data
                    add((point[0] + box[0]) / units, (point[0] + box[2]) / units, "patches")
                elif kind == "box":
                    add(data[0] / units, data[2] / units, "patches")

    pins = section(text, "PINS") or ""
    for statement in pins.split(";"):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        for pin_layer, *box in re.findall(
                r"\+\s*LAYER\s+(\S+)[^(+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if pin_layer == args.layer and place:
                # Pin shapes are given about the pin's place, in its orientation
                x1, y1, x2, y2 = (float(value) for value in box)
                turned = {"N": (x1, x2), "S": (-x1, -x2), "E": (y1, y2), "W": (-y1, -y2),
                          "FN": (-x1, -x2), "FS": (x1, x2), "FE": (y1, y2), "FW": (-y1, -y2)}
                low, high = sorted(turned.get(place.group(3), (x1, x2)))
                x = float(place.group(1))
                add((x + low) / units, (x + high) / units, "pins")

    components = section(text, "COMPONENTS") or ""
    for statement in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match or not place or match.group(2) not in macros:
            continue
        macro = macros[match.group(2)]
        for shape_layer, box in macro["shapes"]:
            if shape_layer == args.layer and macro["size"]:
                x1, _, x2, _ = placed_box(box, (float(place.group(1)) / units, float(place.group(2)) / units),
                                         place.group(3), macro["size"])
                add(x1, x2, "macro shapes")

    # A track is taken when a shape comes within the spacing of a wire on it
    spans.sort()
    starts = [span[0] for span in spans]
    reach = width / 2 + spacing - 1e-6
    running = []
    high = float("-inf")
    for span in spans:
        high = max(high, span[1])
        running.append(high)

    def taken(track):
        index = bisect.bisect_right(starts, track + reach) - 1
        return index >= 0 and running[index] > track - reach

    free = [track for track in tracks if not taken(track)]
    reserved_taken = [track for track in reserved if taken(track)]

    failed = []
    share = len(free) / len(tracks) if tracks else 0.0
    reserved_share = len(reserved) / len(tracks) if tracks else 0.0
    print(f"{args.layer}: die {x_high - x_low:.3f} um wide, pitch {pitch:g} um, {len(tracks)} tracks")
    print(f"shapes: " + (", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())) or "none"))
    print(f"router's grid: {len(tracks) - len(reserved)} tracks, {len(reserved)} taken out "
          f"({100 * reserved_share:.2f}%)")
    print(f"free over the whole height: {len(free)} tracks ({100 * share:.2f}%), least {100 * args.share:.2f}%")
    if unknown:
        failed.append(f"vias without a definition: {', '.join(sorted(unknown)[:4])}")
    if off_grid:
        failed.append(f"{len(off_grid)} router tracks off the pitch grid (first at {off_grid[0]:.3f} um)")
    if share + 1e-9 < args.share:
        failed.append(f"{len(free)} of {len(tracks)} tracks free, under {100 * args.share:.2f}%")
    if reserved_share + 1e-9 < args.share:
        failed.append(f"{len(reserved)} of {len(tracks)} tracks taken out of the router's grid, "
                      f"under {100 * args.share:.2f}%")
    if reserved_taken:
        failed.append(f"{len(reserved_taken)} tracks out of the router's grid carry a shape "
                      f"(first at x = {reserved_taken[0]:.3f} um)")
    for text_line in failed:
        print(f"FAIL  {text_line}")
    print(f"m7_share: {'PASS' if not failed else 'FAIL'} ({len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

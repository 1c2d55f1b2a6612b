#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py   Placed top against its floorplan targets
# ============================================================================
"""Holds a placed or routed top level (DEF) and the flow's settings to the
floorplan of the specification, section 10: the outline, the tiles and
SRAMs with their orientations, the channels, the pin edges, the M7 tracks
of the neighbouring channel, the routing and supply layers and the scan
chains. Prints one line per check and exits 1 if any check fails or cannot
be made."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import idle_spares

# ----------------------------------------------------------------------------
# Targets (the specification, section 10)
# ----------------------------------------------------------------------------
TARGETS = {
    "tile": "ical_tile",
    "sram": "fakeram_256x64",
    "tiles": 8,
    "srams": 8,
    "lane_bits": 12,
    "channel_max": 12.0,
    "south_orient": "N",        # R0
    "north_orient": "FS",       # MX
    "routing": ("M2", "M7"),
    "supply_layers": {"M8", "M9"},
    "supply_pin_layer": "M9",
    "reserved_layer": "M7",
    "reserved_every": 3,
    "chains": 32,
    "tile_chains": 4,
    "lockup": "DLL",
    "utilization_ceiling": 0.70,
    "west_share": 0.12,           # configuration in the west of the spine
    "middle_share": 0.11,         # sequencer in the middle of the spine
}

# Pin edges by port name
EDGES = [
    (r"cor_", "N"),
    (r"(adc_|trim_|clk$|rst_n$)", "S"),
    (r"(fab_|s_axis_|m_axis_|scan_|test_mode$)", "W"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_make_settings(paths):
    """Variables set by 'export NAME = value' in the flow's make files."""
    settings = {}
    pending = list(paths)
    while pending:
        path = pending.pop(0)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SystemExit(f"check_top_floorplan: cannot read {path}: {error}")
        for line in text.splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            found = re.match(r"\s*include\s+(\S+)\s*$", line)
            if found and "$" not in found.group(1):
                pending.append(found.group(1))
    return settings


def read_lef(paths):
    """Macros (class, size, pin directions and the box of each pin) and the
    technology's fixed vias (a box per layer)."""
    macros, vias = {}, {}
    for path in paths:
        macro = pin = via = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                elif key == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = {}
                    layer = None
                elif via and key == "LAYER":
                    layer = words[1]
                elif via and key == "RECT" and layer:
                    box = tuple(float(value) for value in words[1:5])
                    vias[via].setdefault(layer, box)
                elif via and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif macro and key == "CLASS" and pin is None:
                    macros[macro]["class"] = words[1]
                elif macro and key == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and key == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "INPUT", "box": None}
                elif macro and pin and key == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and key == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    old = macros[macro]["pins"][pin]["box"]
                    if old is None or box[0] < old[0]:
                        macros[macro]["pins"][pin]["box"] = box
                elif macro and key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros, vias


def def_statements(path):
    """Yields (section, statement) for each ';' statement of the DEF."""
    sections = ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None and words[0] in sections:
                section = words[0]
                buffer = []
                continue
            if section is None and words[0] == "END":
                buffer = []
                continue
            if section and stripped.startswith("END " + section):
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, tech_vias):
        self.units = 1000.0
        self.die = None
        self.die_points = 0
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.via_defs = {name: dict(boxes) for name, boxes in tech_vias.items()}
        self.special = defaultdict(list)
        for section, text in def_statements(path):
            if section is None:
                self.header(text)
            elif section == "VIAS":
                self.via(text)
            elif section == "COMPONENTS":
                self.component(text)
            elif section == "PINS":
                self.pin(text)
            elif section == "NETS":
                self.net(text)
            elif section == "SPECIALNETS":
                self.special_net(text)

    def header(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) / self.units for value in words[1:-1]]
            self.die_points = len(values) // 2
            xs, ys = values[0::2], values[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "TRACKS":
            origin, count, step = float(words[2]), int(words[4]), float(words[6])
            self.tracks[(words[8], words[1])].append((origin / self.units, count, step / self.units))

    def via(self, text):
        name = text.split()[1]
        boxes = {}
        for layer, x1, y1, x2, y2 in re.findall(
                r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            box = tuple(float(value) / self.units for value in (x1, y1, x2, y2))
            old = boxes.get(layer)
            boxes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                    max(old[2], box[2]), max(old[3], box[3]))
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if rule:
            bottom, cut, top = rule.groups()
            size = [float(v) / self.units for v in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", text).groups()]
            space = [float(v) / self.units for v in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", text).groups()]
            enclosure = [float(v) / self.units for v in
                         re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text).groups()]
            rows, columns = 1, 1
            found = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", text)
            if found:
                rows, columns = int(found.group(1)), int(found.group(2))
            width = columns * size[0] + (columns - 1) * space[0]
            height = rows * size[1] + (rows - 1) * space[1]
            dx, dy = 0.0, 0.0
            found = re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
            offsets = [float(v) / self.units for v in found.groups()] if found else [0.0] * 4
            found = re.search(r"ORIGIN\s+(-?\d+)\s+(-?\d+)", text)
            if found:
                dx, dy = float(found.group(1)) / self.units, float(found.group(2)) / self.units
            for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                          (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
                boxes[layer] = (dx + ox - width / 2 - ex, dy + oy - height / 2 - ey,
                                dx + ox + width / 2 + ex, dy + oy + height / 2 + ey)
        self.via_defs[name] = boxes

    def component(self, text):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units,
                        place.group(4))
        self.components[unescape(name)] = (master, location)

    def pin(self, text):
        name = unescape(text.split()[1])
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        shapes = []
        if place:
            ox, oy = float(place.group(1)), float(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, (ox + float(x1)) / self.units, (oy + float(y1)) / self.units,
                               (ox + float(x2)) / self.units, (oy + float(y2)) / self.units))
        self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                           "net": unescape(net.group(1)) if net else None}

    def net(self, text):
        name = unescape(text.split()[1])
        head = text.split("+")[0]
        terms = [(unescape(instance), unescape(pin)) for instance, pin in
                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        segments = []
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\s+(.*?)(?=\s+NEW\s|\s*;\s*$)", text):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
            last = None
            for x, y in points:
                x = last[0] if x == "*" and last else float(x) / self.units
                y = last[1] if y == "*" and last else float(y) / self.units
                if last is not None:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
        self.nets[name] = {"terms": terms, "layers": {segment[0] for segment in segments},
                           "segments": segments}

    def special_net(self, text):
        name = unescape(text.split()[1])
        for layer, width, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(.*?)(?=\s+NEW\s|\s*;\s*$)", text):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", rest)
            tail = rest.split(")")[-1].strip().split()
            width = float(width) / self.units
            if len(points) == 1 and tail:
                x, y = float(points[0][0]) / self.units, float(points[0][1]) / self.units
                for via_layer, box in self.via_defs.get(tail[0], {}).items():
                    self.special[name].append((via_layer, "via", x + box[0], y + box[1],
                                               x + box[2], y + box[3]))
            elif len(points) >= 2:
                x1, y1 = (float(value) / self.units for value in points[0])
                x2 = x1 if points[1][0] == "*" else float(points[1][0]) / self.units
                y2 = y1 if points[1][1] == "*" else float(points[1][1]) / self.units
                if x1 == x2:
                    box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                kind = re.search(r"SHAPE\s+(\S+)", rest)
                self.special[name].append((layer, kind.group(1) if kind else "wire", *box))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
        if not passed:
            self.failed += 1


def placed_box(layout, macros, name):
    master, location = layout.components[name]
    width, height = macros[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def driver_inputs(layout, macros, net):
    """Nets into the cells that drive a net, and the ports on it."""
    ports, inputs = [], []
    for instance, pin in layout.nets.get(net, {"terms": []})["terms"]:
        if instance == "PIN":
            ports.append(pin)
            continue
        master = layout.components.get(instance, ("", None))[0]
        pins = macros.get(master, {"pins": {}})["pins"]
        if pins.get(pin, {}).get("direction") != "OUTPUT":
            continue
        for other, data in pins.items():
            if data["direction"] == "INPUT":
                inputs.append((instance, other))
    return ports, inputs


def lane_of_tile(layout, macros, net_of, tile):
    """Sample bit behind the tile's smp_x[0], back through the south port
    register, its reset gate and any buffers."""
    front = [net_of.get((tile, "smp_x[0]"))]
    seen = set()
    for _ in range(64):
        following = []
        for net in front:
            if net is None or net in seen:
                continue
            seen.add(net)
            ports, inputs = driver_inputs(layout, macros, net)
            for port in ports:
                found = re.match(r"adc_data\[(\d+)\]$", port)
                if found:
                    return int(found.group(1)) // TARGETS["lane_bits"]
            following += [net_of.get(term) for term in inputs]
        front = following
    return None


def driving_block(layout, macros, net_of, net, blocks):
    """The instance among blocks that drives a net, through buffers."""
    for _ in range(64):
        ports, inputs = driver_inputs(layout, macros, net)
        drivers = {instance for instance, _ in inputs}
        found = drivers & blocks
        if found:
            return found.pop()
        buffers = [term for term in inputs
                   if layout.components.get(term[0], ("", None))[0].startswith(("BUF", "HB")) and term[1] == "A"]
        if len(buffers) != 1:
            return None
        net = net_of.get(buffers[0])
    return None


def check_outline(report, layout, floorplan):
    expected = [float(value) for value in floorplan.get("DIE_AREA", "").split()]
    report.check(layout.die_points == 2 and len(expected) == 4
                 and all(abs(a - b) < 0.001 for a, b in zip(expected, layout.die)),
                 "outline", f"rectangle {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um, "
                 f"sized {floorplan.get('DIE_AREA', 'missing')}")


def check_tiles(report, layout, macros, net_of, floorplan):
    tiles = [name for name, (master, _) in layout.components.items() if master == TARGETS["tile"]]
    report.check(len(tiles) == TARGETS["tiles"], "tiles", f"{len(tiles)} instances of {TARGETS['tile']}")
    columns = [float(value) for value in floorplan.get("TOP_COLUMNS_X", "").split()]
    south = float(floorplan.get("TOP_SOUTH_ROW_Y", "nan"))
    north = float(floorplan.get("TOP_NORTH_ROW_Y", "nan"))
    wrong, lanes = [], {}
    for tile in tiles:
        lane = lane_of_tile(layout, macros, net_of, tile)
        location = layout.components[tile][1]
        if lane is None or location is None or len(columns) != 4:
            wrong.append(f"{tile} (lane {lane})")
            continue
        lanes[lane] = tile
        row_y, orient = (south, TARGETS["south_orient"]) if lane % 2 == 0 else (north, TARGETS["north_orient"])
        if (abs(location[0] - columns[lane // 2]) > 0.001 or abs(location[1] - row_y) > 0.001
                or location[2] != orient):
            wrong.append(f"{tile} lane {lane} at {location}")
    report.check(not wrong and len(lanes) == TARGETS["tiles"], "tile_placement",
                 f"lane p in column p/2, even lanes south in R0, odd north in MX; {len(wrong)} wrong"
                 + (f" ({wrong[0]})" if wrong else ""))

    # The pin edge of every tile faces the spine
    spine = [float(value) for value in floorplan.get("TOP_SPINE_Y", "").split()]
    facing = 0
    for tile in tiles:
        x1, y1, x2, y2 = placed_box(layout, macros, tile)
        orient = layout.components[tile][1][2]
        pin_edge = y2 if orient == "N" else y1
        if len(spine) == 2 and (abs(pin_edge - spine[0]) < 0.001 or abs(pin_edge - spine[1]) < 0.001):
            facing += 1
    report.check(facing == len(tiles) and tiles, "tile_pin_edges", f"{facing} of {len(tiles)} pin edges on the spine")

    # Channels between neighbours of a row
    widths = []
    for row_y in (south, north):
        boxes = sorted(placed_box(layout, macros, tile) for tile in tiles
                       if abs(layout.components[tile][1][1] - row_y) < 0.001)
        widths += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    report.check(widths and max(widths) <= TARGETS["channel_max"] and min(widths) > 0, "channels",
                 f"{len(widths)} channels of {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um "
                 f"(at most {TARGETS['channel_max']})")
    return lanes


def check_srams(report, layout, macros, net_of, lanes, floorplan):
    srams = [name for name, (master, _) in layout.components.items() if master == TARGETS["sram"]]
    report.check(len(srams) == TARGETS["srams"], "srams", f"{len(srams)} instances of {TARGETS['sram']}")
    tile_lane = {tile: lane for lane, tile in lanes.items()}
    spine = [float(value) for value in floorplan.get("TOP_SPINE_Y", "").split()]
    columns = [float(value) for value in floorplan.get("TOP_COLUMNS_X", "").split()]
    by_column = defaultdict(list)
    faults = []
    for sram in srams:
        # Some bits of the word are written as constants: the first bit
        # that a tile drives names the lane.
        writer = None
        for bit in range(64):
            writer = driving_block(layout, macros, net_of, net_of.get((sram, f"wd_in[{bit}]")), set(tile_lane))
            if writer is not None:
                break
        if writer is None:
            faults.append(f"{sram} written by no tile")
            continue
        lane = tile_lane[writer]
        box = placed_box(layout, macros, sram)
        if len(spine) != 2 or box[1] < spine[0] or box[3] > spine[1]:
            faults.append(f"{sram} outside the spine")
        # Pins on the west edge in R0 (N), on the east edge mirrored (FN)
        orient = layout.components[sram][1][2]
        if orient not in ("N", "FN"):
            faults.append(f"{sram} in {orient}")
            continue
        pin_x = box[0] if orient == "N" else box[2]
        by_column[lane // 2].append((lane, box, orient, pin_x))
    for column, members in sorted(by_column.items()):
        members.sort(key=lambda member: member[1][0])
        if len(members) != 2:
            faults.append(f"column {column} holds {len(members)} SRAMs")
            continue
        (_, west, west_orient, west_pins), (_, east, east_orient, east_pins) = members
        if west_orient != "FN" or east_orient != "N" or not west_pins < east_pins:
            faults.append(f"column {column}: pin edges do not face each other")
        if len(columns) == 4 and not (columns[column] <= west[0] and east[2] <= columns[column] + 2 *
                                      float(floorplan.get("TOP_TILE_SIZE", "0"))):
            faults.append(f"column {column}: SRAMs away from their tiles")
    report.check(not faults and len(srams) == TARGETS["srams"], "sram_placement",
                 "two per column in the spine, written by that column's tiles, MY west and R0 east, "
                 f"pins facing the feeder gap; {len(faults)} faults" + (f" ({faults[0]})" if faults else ""))


def check_pins(report, layout, floorplan):
    dx1, dy1, dx2, dy2 = layout.die
    columns = [float(value) for value in floorplan.get("TOP_COLUMNS_X", "").split()]
    tile = float(floorplan.get("TOP_TILE_SIZE", "0"))
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_edge, unmatched, wrong_column, middle = [], [], [], []
    for name, pin in signal.items():
        wanted = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if wanted is None:
            unmatched.append(name)
            continue
        if not pin["shapes"]:
            wrong_edge.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edge = ("N" if abs(y2 - dy2) < 0.001 else "S" if abs(y1 - dy1) < 0.001
                else "W" if abs(x1 - dx1) < 0.001 else "E" if abs(x2 - dx2) < 0.001 else "-")
        if edge != wanted:
            wrong_edge.append(name)
        centre = (x1 + x2) / 2
        found = re.match(r"(cor_data|adc_data|trim_code)\[(\d+)\]$", name)
        if found and len(columns) == 4:
            width = {"cor_data": 16, "adc_data": 12, "trim_code": 6}[found.group(1)]
            column = int(found.group(2)) // width // 2
            if not columns[column] <= centre <= columns[column] + tile:
                wrong_column.append(name)
        if name in ("clk", "rst_n") and len(columns) == 4:
            if not columns[1] + tile <= centre <= columns[2]:
                middle.append(name)
    report.check(signal and not wrong_edge and not unmatched, "pin_edges",
                 f"{len(signal) - len(wrong_edge) - len(unmatched)} of {len(signal)} signal pins on their edge"
                 + (f" ({', '.join((wrong_edge + unmatched)[:3])})" if wrong_edge or unmatched else ""))
    report.check(not wrong_column, "pin_lanes", f"{len(wrong_column)} lane pins outside their column"
                 + (f" ({', '.join(wrong_column[:3])})" if wrong_column else ""))
    report.check(not middle, "pin_clock_middle", f"{2 - len(middle)} of clk and rst_n in the middle channel")


def reserved_tracks(layout, settings):
    """Centres of the reserved tracks: every third of the layer's original
    pattern, which the kept patterns leave out."""
    layer = settings.get("RESERVED_LAYER", TARGETS["reserved_layer"])
    patterns = layout.tracks.get((layer, "X"), [])
    share = int(settings.get("RESERVED_EVERY", TARGETS["reserved_every"]))
    if len(patterns) != share - 1:
        return None, patterns
    steps = {round(step, 4) for _, _, step in patterns}
    if len(steps) != 1:
        return None, patterns
    step = steps.pop()
    pitch = step / share
    origins = sorted(origin for origin, _, _ in patterns)
    first = origins[0] - pitch
    if any(abs(origin - (first + (index + 1) * pitch)) > 1e-6 for index, origin in enumerate(origins)):
        return None, patterns
    count = int((layout.die[2] - first) / step) + 1
    return [first + index * step for index in range(count)], patterns


def check_reservation(report, layout, settings, macros):
    layer = settings.get("RESERVED_LAYER", TARGETS["reserved_layer"])
    reserved, patterns = reserved_tracks(layout, settings)
    report.check(reserved is not None, "m7_tracks",
                 f"{len(patterns)} patterns of {layer} tracks"
                 + (f", every {TARGETS['reserved_every']}rd of {len(reserved)} reserved positions left out"
                    if reserved else ", not the kept two of every three"))
    if reserved is None:
        return
    half = 0.016 + 0.032  # a wire's half width and the spacing to it
    first, step = reserved[0], reserved[1] - reserved[0]

    def hits(x1, x2):
        low = int((x1 - half - first) // step)
        high = int((x2 + half - first) // step) + 1
        return any(x1 < first + k * step + half - 1e-6 and x2 > first + k * step - half + 1e-6
                   for k in range(low, high + 1))

    shapes = [shape for shapes in layout.special.values() for shape in shapes if shape[0] == layer]
    straps = [shape for shape in shapes if shape[1] != "via" and shape[5] - shape[3] > 1.0]
    wide = [shape for shape in shapes if shape[4] - shape[2] > 0.0325]
    crossing = [shape for shape in shapes if hits(shape[2], shape[4])]
    report.check(not straps and not wide and not crossing and shapes, "m7_supply",
                 f"{len(shapes)} via landings on {layer}, {len(straps)} straps, {len(wide)} wider than a wire, "
                 f"{len(crossing)} on or beside a reserved track")
    signal = [(name, segment) for name, net in layout.nets.items() for segment in net["segments"]
              if segment[0] == layer and hits(min(segment[1], segment[3]), max(segment[1], segment[3]))]
    report.check(not signal, "m7_signals", f"{len(signal)} signal wires on reserved {layer} tracks"
                 + (f" ({signal[0][0]})" if signal else ""))


def check_layers(report, layout, settings):
    low, high = settings.get("MIN_ROUTING_LAYER", "missing"), settings.get("MAX_ROUTING_LAYER", "missing")
    report.check((low, high) == TARGETS["routing"], "routing_layers",
                 f"flow routes {low} to {high}, target {TARGETS['routing'][0]} to {TARGETS['routing'][1]}")
    limit = LAYER_ORDER.index(TARGETS["routing"][1])
    used = {layer for net in layout.nets.values() for layer in net["layers"]}
    used |= {shape[0] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND")
             for shape in pin["shapes"]}
    above = sorted(layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.check(not above, "signal_layers", f"signal wires and pins on {', '.join(sorted(used)) or 'no layer'}")
    supply = {shape[0] for shapes in layout.special.values() for shape in shapes if shape[1] == "STRIPE"}
    report.check(TARGETS["supply_layers"] <= supply, "supply_layers",
                 f"supply straps on {', '.join(sorted(supply, key=LAYER_ORDER.index))}")
    supply_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = {shape[0] for pin in supply_pins.values() for shape in pin["shapes"]}
    report.check(len(supply_pins) == 2 and layers == {TARGETS["supply_pin_layer"]}, "supply_pins",
                 f"{', '.join(sorted(supply_pins)) or 'none'} on {', '.join(sorted(layers)) or 'no layer'}")


def check_utilization(report, layout, macros, floorplan):
    spine = [float(value) for value in floorplan.get("TOP_SPINE_Y", "").split()]
    cells = 0.0
    unknown = set()
    for name, (master, location) in layout.components.items():
        if master not in macros:
            unknown.add(master)
            continue
        if macros[master]["class"].startswith("BLOCK") or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        width, height = macros[master]["size"]
        cells += width * height
    report.check(not unknown, "masters", f"{len(unknown)} masters without LEF"
                 + (f" ({', '.join(sorted(unknown)[:3])})" if unknown else ""))
    x1, y1, x2, y2 = layout.die
    margin = float(floorplan.get("CORE_AREA", "0").split()[0]) if floorplan.get("CORE_AREA") else 0.0
    core = (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in
                  (placed_box(layout, macros, name) for name, (master, _) in layout.components.items()
                   if master in macros and macros[master]["class"].startswith("BLOCK")))
    share = cells / (core - blocked) if core > blocked else 1.0
    report.check(share <= TARGETS["utilization_ceiling"], "utilization",
                 f"{100 * share:.1f}% of the core beside the macros (at most "
                 f"{100 * TARGETS['utilization_ceiling']:.0f}%)")


def check_units(report, layout, floorplan):
    """Registers of the units in their parts of the die, by name."""
    x1, _, x2, _ = layout.die
    width = x2 - x1
    spine = [float(value) for value in floorplan.get("TOP_SPINE_Y", "").split()]
    south = float(floorplan.get("TOP_SOUTH_ROW_Y", "nan"))
    north = float(floorplan.get("TOP_NORTH_ROW_Y", "nan")) + float(floorplan.get("TOP_TILE_SIZE", "nan"))
    places = {
        "u_cfg": lambda x, y: x - x1 <= TARGETS["west_share"] * width and spine[0] <= y <= spine[1],
        "u_sequencer": lambda x, y: abs(x - (x1 + x2) / 2) <= TARGETS["middle_share"] * width / 2
        and spine[0] <= y <= spine[1],
        "u_south": lambda x, y: y < south,
        "u_north": lambda x, y: y >= north,
    }
    counts = defaultdict(lambda: [0, 0])
    for name, (master, location) in layout.components.items():
        unit = re.split(r"[./]", name)[0]
        if unit in places and master.startswith("SDF") and location and len(spine) == 2:
            counts[unit][0] += 1
            if not places[unit](location[0], location[1]):
                counts[unit][1] += 1
    report.check(len(counts) == len(places) and not any(away for _, away in counts.values()), "unit_places",
                 "registers away from their place: " + ", ".join(
                     f"{unit} {counts[unit][1]} of {counts[unit][0]}" for unit in places))


def check_scan(report, layout, macros, net_of, lanes):
    tile_of = {tile: lane for lane, tile in lanes.items()}
    chains = TARGETS["chains"]
    lengths, faults = [], []
    def next_links(net):
        """Scan inputs behind a net, through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, {"terms": []})["terms"]:
                master = layout.components.get(instance, ("", None))[0]
                if master.startswith("SDF") and pin == "SI":
                    found.append((instance, "QN"))
                elif master.startswith(TARGETS["lockup"]) and pin == "D":
                    found.append((instance, "Q"))
                elif master == TARGETS["tile"] and pin.startswith("scan_in["):
                    found.append((instance, pin))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return found

    for chain in range(chains):
        port = layout.pins.get(f"scan_in[{chain}]")
        net = port["net"] if port else None
        flops = latches = 0
        arrived = None
        visited = set()
        while net is not None:
            links = next_links(net)
            if len(links) != 1 or links[0] in visited:
                break
            visited.add(links[0])
            instance, pin = links[0]
            if layout.components[instance][0] == TARGETS["tile"]:
                arrived = links[0]
                break
            if pin == "Q":
                latches += 1
            else:
                flops += 1
            net = net_of.get(links[0])
        wanted = (lanes.get(chain // TARGETS["tile_chains"]), f"scan_in[{chain % TARGETS['tile_chains']}]")
        if arrived != wanted or latches < 1:
            faults.append(f"chain {chain} ends at {arrived} after {flops} flops and {latches} latches")
        lengths.append(flops)
        tile = wanted[0]
        out = net_of.get((tile, f"scan_out[{chain % TARGETS['tile_chains']}]")) if tile else None
        ports = set()
        pending, seen = [out], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, {"terms": []})["terms"]:
                if instance == "PIN":
                    ports.add(pin)
                elif layout.components.get(instance, ("", None))[0].startswith(("BUF", "HB", "INV")) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        if ports != {f"scan_out[{chain}]"}:
            faults.append(f"chain {chain}: scan_out[{chain}] is not the tile's chain output")
    scan_flops = [name for name, (master, _) in layout.components.items() if master.startswith("SDF")]
    plain = [name for name, (master, _) in layout.components.items() if re.match(r"(DFF|DHL)", master)]
    idle = idle_spares(layout, net_of, scan_flops)
    report.check(not faults, "scan_chains",
                 f"{chains} chains through {sum(lengths)} of {len(scan_flops)} top flops into the tiles"
                 + (f"; {faults[0]}" if faults else ""))
    report.check(not plain and sum(lengths) + len(idle) == len(scan_flops), "scan_flops",
                 f"{len(plain)} flip-flops or latches without scan, "
                 f"{len(scan_flops) - sum(lengths) - len(idle)} scan flops in no chain, "
                 f"{len(idle)} idle spare flops (D and SI tied, Q open)")
    report.check(lengths and max(lengths) - min(lengths) <= 2, "scan_balance",
                 f"top segments of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed top")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--floorplan", required=True, help="make fragment of the top's outline")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for its vias")
    args = parser.parse_args()

    settings = read_make_settings([args.config])
    floorplan = read_make_settings([args.floorplan])
    macros, _ = read_lef(args.lef)
    _, tech_vias = read_lef([args.tech_lef])
    layout = Layout(args.def_file, tech_vias)
    if layout.die is None or not layout.components:
        raise SystemExit(f"check_top_floorplan: {args.def_file} has no die area or components")
    net_of = {}
    for net, data in layout.nets.items():
        for term in data["terms"]:
            net_of[term] = net

    report = Report()
    check_outline(report, layout, floorplan)
    lanes = check_tiles(report, layout, macros, net_of, floorplan)
    check_srams(report, layout, macros, net_of, lanes, floorplan)
    check_pins(report, layout, floorplan)
    check_reservation(report, layout, settings, macros)
    check_layers(report, layout, settings)
    check_utilization(report, layout, macros, floorplan)
    check_units(report, layout, floorplan)
    check_scan(report, layout, macros, net_of, lanes)
    print(f"check_top_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# view_check.py   Abstract and timing views against the routed level
# ============================================================================
"""Checks the hand-off views of a hardened level against its routed layout.

pins    compares the LEF abstract with the placed pins of the DEF (name,
        direction, use, layer, side and place), checks that it leaves open
        the tracks that the layout keeps for the chip, compares each Liberty
        view with the ports of the routed netlist (name, direction, buses),
        and writes the wrapper netlist of the model sessions.
sdc     turns the constraints as the measuring session read them into
        numeric ones for the layout and model sessions.
wrapper writes the wrapper netlist alone.
timing  compares the setup and hold slack of every port in the layout and
        model sessions of each corner. Sessions in the sign-off run's timer
        compare the layout with the sign-off run's slacks, and the model
        with that layout, where it may not read better.

Each exits 1 on a mismatch, and on a file that is missing or unfinished."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"FAIL  {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def bit_order(name):
    """Sort key that puts bus bits in numeric order."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
def netlist_ports(path, design):
    """Direction of every port bit of the design's module, and the order of
    its port names."""
    text = read_text(path)
    start = re.search(rf"^\s*module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    ports = {}
    names = []
    for direction, width, declared in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in (part.strip() for part in declared.split(",")):
            names.append(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path}: module {design} has no ports")
    return ports, names


# ----------------------------------------------------------------------------
# LEF abstract and DEF pins
# ----------------------------------------------------------------------------
def lef_pins(path, design):
    """Size of the macro, and for each pin its direction, use and shapes
    (layer, x1, y1, x2, y2 in um)."""
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def def_pins(path):
    """Die area and, for each pin of the DEF, its direction, use and shapes
    in um relative to the die's lower left corner."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                fail(f"{path}: pin {name} is placed {orient}; only N is read")
            for layer, *corners in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                shapes.append((layer, (x + x1 - left) / scale, (y + y1 - bottom) / scale,
                               (x + x2 - left) / scale, (y + y2 - bottom) / scale))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS {section.group(1)} but {len(pins)} pins read")
    return ((right - left) / scale, (top - bottom) / scale), pins


def side(box, width, height, reach):
    """The edge that a pin's box touches, or 'inside'."""
    x1, y1, x2, y2 = box
    edges = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    name, gap = min(edges.items(), key=lambda item: item[1])
    return name if gap <= reach else "inside"


def footprint(shapes):
    """Layers and the bounding box of a pin's shapes, rounded to 1 nm."""
    layers = sorted({shape[0] for shape in shapes})
    box = (min(s[1] for s in shapes), min(s[2] for s in shapes),
           max(s[3] for s in shapes), max(s[4] for s in shapes))
    return layers, tuple(round(value, 3) for value in box)


def check_lef(lef_path, def_path, design, reach):
    (lef_width, lef_height), abstract = lef_pins(lef_path, design)
    (width, height), placed = def_pins(def_path)
    problems = []
    if (round(lef_width, 3), round(lef_height, 3)) != (round(width, 3), round(height, 3)):
        problems.append(f"size {lef_width} x {lef_height} um against the die's {width} x {height}")
    for name in sorted(set(placed) - set(abstract), key=bit_order):
        problems.append(f"{name}: placed in the DEF, missing in the LEF")
    for name in sorted(set(abstract) - set(placed), key=bit_order):
        problems.append(f"{name}: in the LEF, not placed in the DEF")

    counts = {}
    for name in sorted(set(abstract) & set(placed), key=bit_order):
        mine, theirs = abstract[name], placed[name]
        if not mine["shapes"] or not theirs["shapes"]:
            problems.append(f"{name}: no shape in the {'LEF' if not mine['shapes'] else 'DEF'}")
            continue
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                problems.append(f"{name}: {key} {mine[key]} in the LEF, {theirs[key]} in the DEF")
        lef_layers, lef_box = footprint(mine["shapes"])
        def_layers, def_box = footprint(theirs["shapes"])
        if lef_layers != def_layers:
            problems.append(f"{name}: layers {' '.join(lef_layers)} in the LEF, {' '.join(def_layers)} in the DEF")
        if mine["use"] in ("power", "ground"):
            counts[mine["use"]] = counts.get(mine["use"], 0) + 1
            continue
        lef_side = side(lef_box, width, height, reach)
        def_side = side(def_box, width, height, reach)
        if lef_side != def_side:
            problems.append(f"{name}: {lef_side} edge in the LEF, {def_side} in the DEF")
        elif max(abs(a - b) for a, b in zip(lef_box, def_box)) > 0.001:
            problems.append(f"{name}: LEF shape {lef_box} against the DEF's {def_box} um")
        key = (def_side, " ".join(def_layers))
        counts[key] = counts.get(key, 0) + 1

    print(f"LEF {lef_path} against DEF {def_path}")
    print(f"  size {lef_width} x {lef_height} um, {len(abstract)} pins in the LEF, {len(placed)} in the DEF")
    for key, count in sorted(counts.items(), key=lambda item: str(item[0])):
        label = f"{key[0]} {key[1]}" if isinstance(key, tuple) else f"{key} pins"
        print(f"  {label:<24} {count:5d}")
    return problems


# ----------------------------------------------------------------------------
# Tracks left to the chip
# ----------------------------------------------------------------------------
def reserved_tracks(def_path, tech_lef, layer):
    """x of every track of a vertical layer's full pitch grid that the layout
    took out of its router's grid, and the half width of the channel around
    each that a wire on it needs free (half its width and a spacing)."""
    rules = re.search(rf"^LAYER\s+{re.escape(layer)}\s*$(.*?)^END\s+{re.escape(layer)}\s*$",
                      read_text(tech_lef), re.M | re.S)
    if not rules:
        fail(f"{tech_lef}: no layer {layer}")
    values = {key: float(value) for key, value in re.findall(r"^\s*(PITCH|WIDTH|SPACING)\s+([\d.]+)\s*;",
                                                             rules.group(1), re.M)}
    if len(values) != 3:
        fail(f"{tech_lef}: {layer} lacks a pitch, width or spacing")
    text = read_text(def_path)
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    kept = re.findall(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+).*LAYER\s+{re.escape(layer)}\s*;",
                      text, re.M)
    if not kept:
        fail(f"{def_path}: no vertical {layer} tracks")
    routed = {round((int(start) + index * int(step)) / units, 4)
              for start, count, step in kept for index in range(int(count))}
    pitch, width = values["PITCH"], values["WIDTH"]
    phase = min(int(start) for start, _, _ in kept) / units % pitch
    tracks = []
    x = phase + pitch * int((die[0] - phase) // pitch)
    while x + width / 2 <= die[2] + 1e-9:
        if x - width / 2 >= die[0] - 1e-9 and round(x, 4) not in routed:
            tracks.append(round(x, 4))
        x += pitch
    return tracks, width / 2 + values["SPACING"]


def lef_layer_shapes(path, design, layer):
    """Obstruction and pin rectangles of a macro on one layer."""
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    shapes = []
    current = None
    for line in macro.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            shapes.append(tuple(float(value) for value in words[1:5]))
    return shapes


def check_tracks(lef_path, def_path, tech_lef, design, layer):
    tracks, reach = reserved_tracks(def_path, tech_lef, layer)
    shapes = lef_layer_shapes(lef_path, design, layer)
    closed = [x for x in tracks
              if any(shape[0] < x + reach - 1e-6 and shape[2] > x - reach + 1e-6 for shape in shapes)]
    print(f"  {layer}: {len(tracks)} tracks left to the chip, {len(shapes)} shapes in the LEF, "
          f"{len(closed)} tracks closed")
    if not closed:
        return []
    return [f"{layer}: {len(closed)} of the {len(tracks)} tracks left to the chip are closed in the LEF, "
            f"the first at x = {closed[0]:.3f} um"]


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
def liberty_pins(path, cell):
    """Direction of every pin bit of the cell, and its buses with the bit
    range of their types."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*([{;]?)|(\w+)\s*:\s*([^;{}]*);|(\})")
    stack = []
    types = {}
    pins = {}
    buses = {}
    found = False
    for match in token.finditer(text):
        kind, name, opening, attribute, value, closing = match.groups()
        if opening == "{":
            stack.append({"kind": kind, "name": name.strip().strip('"'), "attributes": {}})
        elif attribute and stack:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
        elif closing:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            attributes = group["attributes"]
            if group["kind"] == "type":
                types[group["name"]] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
            owners = [entry for entry in stack if entry["kind"] == "cell"]
            if group["kind"] == "cell" and group["name"] == cell:
                found = True
            if not owners or owners[-1]["name"] != cell:
                continue
            bus = stack[-1] if stack[-1]["kind"] == "bus" else None
            if group["kind"] == "pin":
                direction = attributes.get("direction") or (bus["attributes"].get("direction", "") if bus else "")
                pins[group["name"]] = direction
            elif group["kind"] == "bus":
                if attributes.get("bus_type") not in types:
                    fail(f"{path}: bus {group['name']} has no known type")
                buses[group["name"]] = types[attributes["bus_type"]]
    if stack:
        fail(f"{path}: unbalanced braces")
    if not found:
        fail(f"{path}: no cell {cell}")
    return pins, buses


def check_liberty(path, cell, ports):
    signal, buses = liberty_pins(path, cell)
    problems = []
    for name in sorted(set(ports) - set(signal), key=bit_order):
        problems.append(f"{Path(path).name}: {name} is a port of the netlist, missing in the view")
    for name in sorted(set(signal) - set(ports), key=bit_order):
        problems.append(f"{Path(path).name}: {name} is in the view, not a port of the netlist")
    for name in sorted(set(signal) & set(ports), key=bit_order):
        if signal[name] != ports[name]:
            problems.append(f"{Path(path).name}: {name} is {signal[name]} in the view, {ports[name]} in the netlist")

    widths = {}
    for name in ports:
        if name != bus_of(name):
            widths[bus_of(name)] = widths.get(bus_of(name), 0) + 1
    for name, width in sorted(widths.items()):
        if name not in buses:
            problems.append(f"{Path(path).name}: bus {name} of {width} bits is no bus in the view")
            continue
        first, last = buses[name]
        if abs(first - last) + 1 != width:
            problems.append(f"{Path(path).name}: bus {name} is [{first}:{last}] in the view, {width} bits in the netlist")
    for name in sorted(set(buses) - set(widths)):
        problems.append(f"{Path(path).name}: bus {name} is in the view, not in the netlist")
    print(f"Liberty {path}: {len(signal)} pins in {len(buses)} buses and "
          f"{len(signal) - sum(widths.get(name, 0) for name in buses)} single pins")
    return problems


def write_wrapper(path, design, names, ports):
    """A module with the design's ports and one instance of it."""
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    for name in names:
        bits = sorted((bit for bit in ports if bus_of(bit) == name and bit != name), key=bit_order)
        direction = ports[bits[0]] if bits else ports[name]
        width = f" [{bit_order(bits[-1])[1]}:{bit_order(bits[0])[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {design} u_{design} (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def command_pins(args):
    ports, names = netlist_ports(args.netlist, args.design)
    print(f"Netlist {args.netlist}: {len(ports)} port bits in {len(names)} ports")
    problems = check_lef(args.lef, args.def_file, args.design, args.reach)
    if args.tracks:
        problems += check_tracks(args.lef, args.def_file, args.tech_lef, args.design, args.tracks)
    for path in args.liberty:
        problems += check_liberty(path, args.design, ports)
    if args.wrapper:
        write_wrapper(args.wrapper, args.design, names, ports)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  pins: {len(problems)} mismatches")
        return 1
    print("PASS  pins: LEF, DEF, Liberty and netlist agree")
    return 0


def command_wrapper(args):
    ports, names = netlist_ports(args.netlist, args.design)
    write_wrapper(args.output, args.design, names, ports)
    print(f"wrapper {args.output}: {len(ports)} port bits of {args.design}")
    return 0


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------
HEADER = re.compile(r"view_check session (measure|layout|model) corner (\S+) design (\S+)$")
CLOCK = re.compile(r"clock (\S+) (?:none|reference (\S+) early (\S+) late (\S+) mean (\S+))$")
PORT = re.compile(r"port (\S+) (input|output|inout|clock) (\S+) (\S+)$")


def read_report(path, session):
    """Reference registers of a measuring session, or the setup and hold
    slack of each port."""
    clocks = {}
    slacks = {}
    header = None
    count = None
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := HEADER.match(line):
            header = match.groups()
        elif match := CLOCK.match(line):
            name, reference, early, late, mean = match.groups()
            clocks[name] = {"reference": reference, "early": float(early) if early else None,
                            "late": float(late) if late else None, "mean": float(mean) if mean else None}
        elif match := PORT.match(line):
            name, _, setup, hold = match.groups()
            slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
        elif line.startswith("ports "):
            count = int(line.split()[1])
        elif line == "end":
            ended = True
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if header is None or not ended:
        fail(f"{path}: no header or no end line; the session did not finish")
    if header[0] != session:
        fail(f"{path}: a {header[0]} session, not {session}")
    if session != "measure" and count != len(slacks):
        fail(f"{path}: {count} ports announced, {len(slacks)} read")
    return {"corner": header[1], "design": header[2], "clocks": clocks, "slacks": slacks}


# ----------------------------------------------------------------------------
# Numeric constraints
# ----------------------------------------------------------------------------
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*?)"
                   r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]\s*(.*)$")
INSIDE = re.compile(r"\[get_(pins|cells|nets)\b")


def command_reference(args):
    """The reference register of each clock in a sign-off run, as a
    replacement of at_mean_arrival for the measuring session. The timer of
    the sign-off command and the layout tool rank the registers by their
    arrival over different sets of sinks and corners, and the two may pick
    registers whose arrivals differ by a few ps, which the port slacks then
    take along."""
    found = {}
    for line in read_text(args.signoff).splitlines():
        words = line.split("\t")
        if words[0] != "sdc" or "-reference_pin" not in words or "-clock" not in words:
            continue
        clock = words[words.index("-clock") + 1].removeprefix("clocks:")
        pin = words[words.index("-reference_pin") + 1].removeprefix("pins:")
        found.setdefault(clock, set()).add(pin)
    if not found:
        fail(f"{args.signoff}: no port delay names a reference register")
    for clock, pins in found.items():
        if len(pins) != 1:
            fail(f"{args.signoff}: clock {clock} refers to {len(pins)} registers")
    lines = [f"# Reference registers of {args.signoff}", "proc at_mean_arrival {clock} {",
             "  set pins {"]
    for clock, pins in sorted(found.items()):
        lines.append(f"    {clock} {{{next(iter(pins))}}}")
    lines += ["  }", "  if {![dict exists $pins $clock]} {", "    return [list -clock $clock]", "  }",
              "  return [list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]]", "}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"reference: {', '.join(f'{c} {next(iter(p))}' for c, p in sorted(found.items()))}")


def command_sdc(args):
    """Numeric port delays for the layout and model sessions. The level's
    constraints count each port budget from the clock arrival at a reference
    register (at_mean_arrival), and a model has no register to refer to.
    The measuring session records each clock's reference register with its
    early and late arrival, and every delay that names it is moved onto the
    ideal clock edge by that arrival, as the sign-off timer counts a
    reference pin: the late arrival for a setup (-max) budget and the early
    one for a hold (-min) budget, added to an input delay and taken off an
    output delay. Both sessions then read the same constraints, and neither
    has a clock path on the port side to credit. Lines on objects inside the
    level are left out, since the wrapper has none, and kept as comments."""
    report = read_report(args.report, "measure")
    lines = [f"# Numeric constraints of {report['design']} at {report['corner']}, from",
             f"# {args.sdc} and {args.report}"]
    for name, clock in sorted(report["clocks"].items()):
        if clock["reference"]:
            lines.append(f"# {name}: reference {clock['reference']}, early {clock['early']:.3f}, "
                         f"late {clock['late']:.3f}, mean of the registers {clock['mean']:.3f}")
    moved = 0
    dropped = 0
    for line in read_text(args.sdc).replace("\\\n", " ").splitlines():
        if match := DELAY.match(line):
            command, value, middle, pin, rest = match.groups()
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]", middle)
            side = re.search(r"-(max|min)\b", middle)
            if not clock or not side:
                fail(f"{args.sdc}: no clock or side in '{line}'")
            timing = report["clocks"].get(clock.group(1))
            if not timing or timing["reference"] != pin:
                fail(f"{args.sdc}: {pin} is not the reference register of {clock.group(1)} in {args.report}")
            arrival = timing["late"] if side.group(1) == "max" else timing["early"]
            shifted = float(value) + (arrival if command == "set_input_delay" else -arrival)
            lines.append(f"{command} {shifted:.4f} {middle}{rest}".rstrip())
            moved += 1
        elif INSIDE.search(line) and not line.lstrip().startswith("#"):
            lines.append(f"# left out: {line}")
            dropped += 1
        elif "-reference_pin" in line:
            fail(f"{args.sdc}: cannot read '{line}'")
        else:
            lines.append(line)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"sdc {args.output}: {moved} port delays moved to their reference arrival, "
          f"{dropped} lines on inner objects left out")
    return 0


# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
def show(value, sign=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def command_timing(args):
    if not (len(args.layout) == len(args.model) == len(args.corners)):
        fail("one layout and one model report a corner")
    layout = [read_report(path, "layout") for path in args.layout]
    model = [read_report(path, "model") for path in args.model]
    for corner, report in zip(args.corners * 2, layout + model):
        if report["corner"] != corner:
            fail(f"a report of {corner} is at {report['corner']}")

    problems = []
    extremes = {}
    for corner, theirs, mine in zip(args.corners, layout, model):
        problems += compare_corner(args, corner, theirs["slacks"], mine["slacks"], extremes)
    print(f"allowed: model at most {args.pessimism:.1f} ps below and {args.optimism:.1f} ps above the layout "
          f"at every port" + "".join(f", {name} {bound:.1f} ps below" for name, bound in args.allowance.items()))

    if args.signoff:
        if not (args.timer_layout and args.timer_model):
            fail("--signoff needs the layout and model sessions in the sign-off run's timer")
        if not (len(args.timer_layout) == len(args.timer_model) == len(args.corners)):
            fail("one layout and one model report a corner in the sign-off run's timer")
        timer_layout = [read_report(path, "layout") for path in args.timer_layout]
        timer_model = [read_report(path, "model") for path in args.timer_model]
        for corner, report in zip(args.corners * 2, timer_layout + timer_model):
            if report["corner"] != corner:
                fail(f"a report of {corner} is at {report['corner']}")
        print("In the sign-off run's timer, the model less the layout, and the layout less the layout "
              "tool's, in ps")
        header = f"{'Corner':<6} {'Check':<6} {'Model from':>10} {'to':>8}  {'worst':<18} {'Timers from':>11} {'to':>8}"
        print(header)
        print("-" * len(header))
        for corner, mine, theirs, tool in zip(args.corners, timer_model, timer_layout, layout):
            problems += compare_timer(args, corner, theirs["slacks"], mine["slacks"], tool["slacks"])
        print(f"allowed: model at most {args.optimism:.1f} ps above the layout in the sign-off run's timer")
        problems += compare_signoff(args, dict(zip(args.corners, timer_layout)))

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  timing: {len(problems)} problems")
        return 1
    ports = len(layout[0]["slacks"])
    print(f"PASS  timing: {ports} ports compared at {' '.join(args.corners)}")
    return 0


def compare_corner(args, corner, layout, model, extremes):
    """Setup and hold slack of every port at one corner, judged against the
    limits, with a line a bus or single port."""
    problems = []
    unjudged = set()
    rows = {}
    for name in sorted(set(layout) | set(model), key=bit_order):
        rows[name] = {}
        theirs = layout.get(name)
        mine = model.get(name)
        if theirs is None or mine is None:
            problems.append(f"{name}: missing in the {'layout' if theirs is None else 'model'} session at {corner}")
            continue
        for index, side in enumerate(("setup", "hold")):
            reference, value = theirs[index], mine[index]
            if (reference is None) != (value is None):
                where = "model" if value is None else "layout"
                problems.append(f"{name}: {side} untimed in the {where} session at {corner}")
                continue
            gap = None if value is None else value - reference
            if gap is not None and name in args.asynchronous:
                unjudged.add(name)
            elif gap is not None and not -args.allowance.get(name, args.pessimism) <= gap <= args.optimism:
                problems.append(f"{name}: {side} at {corner} {value:.2f} ps from the model, {reference:.2f} ps "
                                f"in the layout ({gap:+.2f} ps)")
            rows[name][side] = (reference, value, gap)

    # A line a bus or single port: the worst bit of each session, and the
    # difference of largest size over its bits
    groups = {}
    for name, row in rows.items():
        groups.setdefault(bus_of(name), []).append((name, row))
    print(f"Port slacks in ps at {corner}: the layout, the model, and the largest difference of a bit "
          f"(model less layout)")
    header = f"{'Port':<14} {'Bits':>4}  {'Setup':>7} {'model':>7} {'diff':>6}  {'Hold':>7} {'model':>7} {'diff':>6}"
    print(header)
    print("-" * len(header))
    for group, members in sorted(groups.items(), key=lambda item: min(bit_order(name) for name, _ in item[1])):
        cells = []
        for side in ("setup", "hold"):
            values = [(name, row[side]) for name, row in members if side in row]
            layout_worst = [value[0] for _, value in values if value[0] is not None]
            model_worst = [value[1] for _, value in values if value[1] is not None]
            gaps = [(value[2], name) for name, value in values if value[2] is not None and name not in unjudged]
            gap = max(gaps, key=lambda entry: abs(entry[0]))[0] if gaps else None
            for entry in gaps:
                extremes.setdefault((corner, side), []).append(entry)
            cells.append(f"{show(min(layout_worst) if layout_worst else None):>7} "
                         f"{show(min(model_worst) if model_worst else None):>7} {show(gap, True):>6}")
        mark = "  not judged" if all(name in unjudged for name, _ in members) else ""
        print(f"{group:<14} {len(members):>4}  {cells[0]}  {cells[1]}{mark}")
    for side in ("setup", "hold"):
        entries = extremes.get((corner, side), [])
        if entries:
            low, high = min(entries), max(entries)
            print(f"{side} at {corner}: {len(entries)} ports timed in both, difference from {low[0]:+.2f} ps "
                  f"({low[1]}) to {high[0]:+.2f} ps ({high[1]})")
    for name in sorted(unjudged, key=bit_order):
        for side, (reference, value, gap) in rows[name].items():
            if gap is not None:
                print(f"not judged: {name} {side} at {corner}, a bound from the pin: {reference:.1f} ps in the "
                      f"layout, {value:.1f} ps from the model ({gap:+.1f} ps)")
    return problems


def compare_timer(args, corner, layout, model, tool):
    """The model against the layout in the sign-off run's timer, where it
    may lie below but not above, and the layout's slacks in that timer
    against the layout tool's, shown alone."""
    problems = []
    for index, side in enumerate(("setup", "hold")):
        gaps = []
        timers = []
        for name in sorted(set(layout) | set(model), key=bit_order):
            theirs = layout.get(name, (None, None))[index]
            mine = model.get(name, (None, None))[index]
            if name not in layout or name not in model:
                problems.append(f"{name}: missing in a session of the sign-off run's timer at {corner}")
                continue
            if (theirs is None) != (mine is None):
                problems.append(f"{name}: {side} untimed in one session of the sign-off run's timer at {corner}")
                continue
            if theirs is None:
                continue
            if tool.get(name, (None, None))[index] is not None:
                timers.append((theirs - tool[name][index], name))
            if name in args.asynchronous:
                continue
            gaps.append((mine - theirs, name))
            if mine - theirs > args.optimism:
                problems.append(f"{name}: {side} at {corner} {mine:.2f} ps from the model, {theirs:.2f} ps in "
                                f"the layout in the sign-off run's timer ({mine - theirs:+.2f} ps)")
        if not gaps:
            fail(f"no port timed at {corner} {side} in the sign-off run's timer")
        low, high = min(gaps), max(gaps)
        timer_low, timer_high = (min(timers)[0], max(timers)[0]) if timers else (0.0, 0.0)
        print(f"{corner:<6} {side:<6} {low[0]:>+10.2f} {high[0]:>+8.2f}  {low[1]:<18} "
              f"{timer_low:>+11.2f} {timer_high:>+8.2f}")
    return problems


def signoff_slacks(path, side):
    """Worst sign-off slack in ps at each output port, and of the endpoints
    whose worst path starts at each input port, from sta.tsv."""
    wanted = "max" if side == "setup" else "min"
    slacks = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[1] != wanted:
            continue
        kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        if kind.startswith("output"):
            key = ("output", endpoint)
        elif "/" not in startpoint:
            key = ("input", startpoint)
        else:
            continue
        slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        fail(f"{path}: no {wanted} slack at a port")
    return slacks


def compare_signoff(args, layout):
    """The layout session in the sign-off run's timer against the sign-off
    run. At an output both give
    the port's worst path. At an input sign-off lists only the endpoints
    whose worst path starts there, so its figure may lie above the
    session's, never below."""
    problems = []
    print(f"Sign-off against the layout session in its timer in ps, the {args.signoff_ports} ports of each "
          f"kind with the least sign-off slack")
    header = f"{'Check':<6} {'Port':<18} {'Kind':<7} {'Sign-off':>9} {'Session':>9} {'Diff':>7}"
    print(header)
    print("-" * len(header))
    for index, (side, path, corner) in enumerate(zip(("setup", "hold"), args.signoff, args.signoff_corners)):
        if corner not in layout:
            fail(f"sign-off's {side} is at {corner}, which the check does not time")
        session = layout[corner]["slacks"]
        compared = []
        for (kind, name), value in signoff_slacks(path, side).items():
            mine = session.get(name, (None, None))[index]
            if mine is None:
                problems.append(f"{name}: {side} at sign-off, untimed in the layout session")
                continue
            gap = mine - value
            compared.append((kind, name, value, mine, gap))
            if (abs(gap) if kind == "output" else gap) > args.signoff_tolerance:
                problems.append(f"{name}: {side} {mine:.2f} ps in the layout session, {value:.2f} ps at sign-off")
        for kind in ("output", "input"):
            chosen = sorted((entry for entry in compared if entry[0] == kind), key=lambda entry: entry[2])
            for _, name, value, mine, gap in chosen[:args.signoff_ports]:
                print(f"{side:<6} {name:<18} {kind:<7} {value:>9.1f} {mine:>9.1f} {gap:>+7.1f}")
        outputs = [entry[4] for entry in compared if entry[0] == "output"]
        inputs = [entry[4] for entry in compared if entry[0] == "input"]
        if outputs:
            print(f"{side}: {len(outputs)} output ports, session less sign-off from {min(outputs):+.2f} "
                  f"to {max(outputs):+.2f} ps")
        if inputs:
            print(f"{side}: {len(inputs)} input ports, session at most {max(inputs):+.2f} ps above sign-off's "
                  f"slack of an endpoint that their paths reach")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--design", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--wrapper")
    pins.add_argument("--reach", type=float, default=0.5, help="um from an edge that count as on it")
    pins.add_argument("--tracks", help="vertical layer whose tracks out of the router's grid stay open")
    pins.add_argument("--tech-lef", help="technology LEF, with --tracks")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--report", required=True, help="report of the measuring session")
    sdc.add_argument("--sdc", required=True, help="constraints written by the measuring session")
    sdc.add_argument("--output", required=True)

    reference = commands.add_parser("reference")
    reference.add_argument("--signoff", required=True, help="sign-off sta.tsv of the corner")
    reference.add_argument("--output", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--output", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--layout", nargs="+", required=True, help="layout reports, a corner each")
    timing.add_argument("--model", nargs="+", required=True, help="model reports, a corner each")
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--pessimism", type=float, required=True, help="ps the model may lie below")
    timing.add_argument("--optimism", type=float, required=True, help="ps the model may lie above")
    timing.add_argument("--pessimistic", nargs="*", default=[], metavar="PORT=PS",
                        help="ports that the model may read worse than the layout by more, with their bound")
    timing.add_argument("--asynchronous", nargs="*", default=[],
                        help="ports bounded by a maximum delay that ignores clock latency, shown and not judged")
    timing.add_argument("--signoff", nargs=2, help="sign-off sta.tsv, setup corner then hold")
    timing.add_argument("--timer-layout", nargs="+", help="layout reports in the sign-off run's timer, a corner each")
    timing.add_argument("--timer-model", nargs="+", help="model reports in the sign-off run's timer, a corner each")
    timing.add_argument("--signoff-corners", nargs=2, default=["SS", "FF"])
    timing.add_argument("--signoff-tolerance", type=float, default=5.0, help="ps")
    timing.add_argument("--signoff-ports", type=int, default=3)

    args = parser.parse_args()
    if args.command == "timing":
        args.allowance = {}
        for item in args.pessimistic:
            name, _, bound = item.partition("=")
            try:
                args.allowance[name] = float(bound)
            except ValueError:
                fail(f"--pessimistic {item}: not PORT=PS")
    commands = {"pins": command_pins, "sdc": command_sdc, "reference": command_reference,
                "wrapper": command_wrapper, "timing": command_timing}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())

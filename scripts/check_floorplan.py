#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed tile against its floorplan and scan targets
# ============================================================================
"""Holds a placed or routed tile (DEF) and the flow's settings to the tile's
floorplan and scan targets. Prints one line per check and exits 1 if any
check fails or cannot be made."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets (the specification, section 8)
# ----------------------------------------------------------------------------
TARGETS = {
    "utilization": 0.58,          # at the floorplan, scan flops counted
    "utilization_ceiling": 0.72,  # placed, with repair buffers
    "pin_edge": "N",
    "pin_layers": {"M3", "M5"},
    "supply_layer": "M6",
    "top_layer": "M6",
    "chains": 4,
    "middle_groups": ("smp_", "clk", "cor_"),
    "macro_orients": {"N", "FS"},  # R0 and MX
    "scan_enable_fanout": 100,   # pins on any one net of the scan enable tree
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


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
            raise SystemExit(f"check_floorplan: cannot read {path}: {error}")
        for line in text.splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            found = re.match(r"\s*include\s+(\S+)\s*$", line)
            if found and "$" not in found.group(1):
                pending.append(found.group(1))
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "CORE", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(path):
    """Yields (section, statement) for each ';' statement of the DEF."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = defaultdict(list)
        self.blockages = []
        for section, text in def_statements(path):
            if section is None:
                self.header(text)
            elif section == "COMPONENTS":
                self.component(text)
            elif section == "PINS":
                self.pin(text)
            elif section == "NETS":
                self.net(text)
            elif section == "SPECIALNETS":
                self.special_net(text)
            elif section == "BLOCKAGES":
                self.blockage(text)

    def header(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) / self.units for value in words[1:5]]
            self.die = tuple(values)
        elif words[0] == "ROW":
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count, step = int(words[7]), float(words[11]) / self.units
            self.rows.append((words[2], x, y, count * step))

    def component(self, text):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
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
        terms = [(unescape(instance), pin) for instance, pin in
                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", text))
        self.nets[name] = {"terms": terms, "layers": layers}

    def special_net(self, text):
        name = text.split()[1]
        for layer, width, kind, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.special[name].append((layer, float(width) / self.units, kind,
                                       float(x1) / self.units, float(y1) / self.units,
                                       float(x2) / self.units, float(y2) / self.units))

    def blockage(self, text):
        if text.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                self.blockages.append(tuple(float(value) / self.units for value in box))


def unescape(name):
    return name.replace("\\", "")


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


def core_box(layout):
    x1 = min(row[1] for row in layout.rows)
    y1 = min(row[2] for row in layout.rows)
    x2 = max(row[1] + row[3] for row in layout.rows)
    height = sorted({row[2] for row in layout.rows})
    pitch = height[1] - height[0] if len(height) > 1 else 0.27
    y2 = max(row[2] for row in layout.rows) + pitch
    return x1, y1, x2, y2


def check_outline(report, layout, floorplan):
    dx1, dy1, dx2, dy2 = layout.die
    cx1, cy1, cx2, cy2 = core_box(layout)
    width, height = dx2 - dx1, dy2 - dy1
    report.check(abs(width - height) < 0.001 and abs((cx2 - cx1) - (cy2 - cy1)) < 0.3,
                 "outline", f"die {width:.3f} x {height:.3f} um, core {cx2 - cx1:.3f} x {cy2 - cy1:.3f} um")
    expected = [float(value) for value in floorplan.get("DIE_AREA", "").split()]
    report.check(len(expected) == 4 and all(abs(a - b) < 0.001 for a, b in zip(expected, layout.die)),
                 "outline_sized", f"die as sized from the netlist: {floorplan.get('DIE_AREA', 'missing')}")
    margins = (cx1 - dx1, cy1 - dy1, dx2 - cx2, dy2 - cy2)
    report.check(max(margins) - min(margins) < 0.3,
                 "core_margin", "core to die " + ", ".join(f"{margin:.3f}" for margin in margins) + " um")
    return (cx1, cy1, cx2, cy2)


def check_cells(report, layout, macros, core, settings):
    cx1, cy1, cx2, cy2 = core
    area = 0.0
    outside = []
    blocked = []
    placed_macros = []
    unknown = set()
    for name, (master, location) in layout.components.items():
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"].startswith("BLOCK"):
            placed_macros.append((name, location))
            continue
        if location is None:
            outside.append(name)
            continue
        x, y, _ = location
        if x < cx1 - 1e-6 or y < cy1 - 1e-6 or x + width > cx2 + 1e-6 or y + height > cy2 + 1e-6:
            outside.append(name)
        for bx1, by1, bx2, by2 in layout.blockages:
            if x < bx2 and x + width > bx1 and y < by2 and y + height > by1:
                blocked.append(name)
        if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            area += width * height
    report.check(not unknown, "masters", f"{len(unknown)} masters without LEF"
                 + (f" ({', '.join(sorted(unknown)[:3])})" if unknown else ""))
    barred_patterns = settings.get("LAYOUT_BARRED", "").split()
    barred = sorted({master for master, _ in layout.components.values()
                     if not re.match(r"(TAPCELL|FILLER|DECAP)", master)
                     and any(fnmatch.fnmatchcase(master, pattern) for pattern in barred_patterns)})
    report.check(barred_patterns and not barred, "barred_cells",
                 f"{len(barred)} barred masters in use" + (f" ({', '.join(barred[:3])})" if barred else ""))
    utilization = area / ((cx2 - cx1) * (cy2 - cy1))
    report.check(TARGETS["utilization"] - 0.005 <= utilization <= TARGETS["utilization_ceiling"],
                 "utilization", f"{100 * utilization:.1f}% of the core (sized at "
                 f"{100 * TARGETS['utilization']:.0f}%, at most {100 * TARGETS['utilization_ceiling']:.0f}%)")
    report.check(not outside, "keepout_core", f"{len(outside)} cells unplaced or outside the core")
    report.check(not blocked, "keepout_blockages",
                 f"{len(blocked)} cells in {len(layout.blockages)} placement blockages")
    bad_orient = [name for name, location in placed_macros
                  if location is None or location[2] not in TARGETS["macro_orients"]]
    report.check(not bad_orient, "macro_orientation",
                 f"{len(placed_macros)} macros, {len(bad_orient)} unplaced or in another orientation")


def check_pins(report, layout, settings):
    dx1, dy1, dx2, dy2 = layout.die
    keepout = float(settings.get("PIN_CORNER_KEEPOUT", "0"))
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_edge, wrong_layer, in_corner, centres = [], [], [], {}
    for name, pin in signal.items():
        if not pin["shapes"]:
            wrong_edge.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        centres[name] = (x1 + x2) / 2
        if abs(y2 - dy2) > 0.001 or y1 < dy2 - 1.0:
            wrong_edge.append(name)
        if layer not in TARGETS["pin_layers"]:
            wrong_layer.append(name)
        if x1 < dx1 + keepout or x2 > dx2 - keepout:
            in_corner.append(name)
    report.check(signal and not wrong_edge, "pin_edge",
                 f"{len(signal) - len(wrong_edge)} of {len(signal)} signal pins on the north edge")
    report.check(not wrong_layer, "pin_layers",
                 f"{len(wrong_layer)} pins off {'/'.join(sorted(TARGETS['pin_layers']))}"
                 + (f" ({', '.join(wrong_layer[:3])})" if wrong_layer else ""))
    report.check(not in_corner, "keepout_pin_corners", f"{len(in_corner)} pins within {keepout} um of a corner")

    # Bus order and the middle of the edge
    buses = defaultdict(list)
    for name, x in centres.items():
        found = re.match(r"(.+)\[(\d+)\]$", name)
        if found:
            buses[found.group(1)].append((int(found.group(2)), x))
    unordered = [bus for bus, bits in buses.items()
                 if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    report.check(not unordered, "pin_bus_order",
                 f"{len(buses)} buses, {len(unordered)} not in ascending order west to east"
                 + (f" ({', '.join(unordered[:3])})" if unordered else ""))
    width = dx2 - dx1
    middle = [name for name in centres if name.startswith(TARGETS["middle_groups"])]
    off_middle = [name for name in middle if not width / 3 <= centres[name] - dx1 <= 2 * width / 3]
    report.check(middle and not off_middle, "pin_sample_middle",
                 f"{len(middle) - len(off_middle)} of {len(middle)} sample, clock and corrected pins "
                 "in the middle third")


def check_supplies(report, layout, settings):
    dx1, dy1, dx2, dy2 = layout.die
    supply_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = {shape[0] for pin in supply_pins.values() for shape in pin["shapes"]}
    report.check(len(supply_pins) == 2 and layers == {TARGETS["supply_layer"]}, "supply_pins",
                 f"{', '.join(sorted(supply_pins)) or 'none'} on {', '.join(sorted(layers)) or 'no layer'}")

    # Straps of the supply layer mirror about the tile's x axis, net by net
    straps = {}
    for net, shapes in layout.special.items():
        straps[net] = sorted(round((y1 + y2) / 2, 3) for layer, _, kind, x1, y1, x2, y2 in shapes
                             if layer == TARGETS["supply_layer"] and kind == "STRIPE")
    mirrored = all(straps[net] and sorted(round(dy1 + dy2 - y, 3) for y in straps[net]) == straps[net]
                   for net in straps)
    report.check(bool(straps) and mirrored, "supply_mirror",
                 ", ".join(f"{net} {len(ys)} straps" for net, ys in sorted(straps.items()))
                 + (" symmetric under MX" if mirrored else ", not symmetric under MX"))


def check_layers(report, layout, settings):
    top = TARGETS["top_layer"]
    limit = LAYER_ORDER.index(top)
    high = settings.get("MAX_ROUTING_LAYER", "missing")
    low = settings.get("MIN_ROUTING_LAYER", "missing")
    report.check(high == top and low in LAYER_ORDER and LAYER_ORDER.index(low) <= limit,
                 "routing_layers", f"flow routes {low} to {high}, target M1 to {top}")
    used = {layer for net in layout.nets.values() for layer in net["layers"]}
    used |= {shape[0] for shapes in layout.special.values() for shape in shapes}
    used |= {shape[0] for pin in layout.pins.values() for shape in pin["shapes"]}
    above = sorted(layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.check(not above, "layers_used", f"wires and pins on {', '.join(sorted(used)) or 'no layer'}")


def idle_spares(layout, net_of, flops):
    """Spare flops of the base, off the chains until an ECO takes one: D and
    SI on a tie cell, Q and QN open."""
    def tied(net):
        terms = layout.nets.get(net, {"terms": []})["terms"]
        return any(layout.components.get(instance, ("", None))[0].startswith("TIE") for instance, _ in terms)

    def open_output(instance, pin):
        net = net_of.get((instance, pin))
        return net is None or layout.nets.get(net, {"terms": []})["terms"] == [(instance, pin)]

    return {name for name in flops if name.startswith("spare_")
            and tied(net_of.get((name, "D"))) and tied(net_of.get((name, "SI")))
            and open_output(name, "QN") and open_output(name, "Q")}


def check_scan(report, layout, settings):
    twins = dict(pair.split(":") for pair in settings.get("SCAN_FLOP_MAP", "").split())
    if not twins:
        report.check(False, "scan_settings", "SCAN_FLOP_MAP is not set")
        return
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report.check(chains == TARGETS["chains"], "scan_chain_setting",
                 f"SCAN_CHAINS = {chains}, target {TARGETS['chains']}")

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in layout.components.items()
             if master.split("_")[0] in twins or re.match(r"(DFF|DHL|DLL)", master)]
    report.check(scan_flops and not plain, "scan_flops",
                 f"{len(scan_flops)} scan flops, {len(plain)} flip-flops or latches without scan")

    net_of = {}
    for net, data in layout.nets.items():
        for instance, pin in data["terms"]:
            net_of[(instance, pin)] = net

    def sinks(net, wanted):
        """Pins named wanted behind net, through buffers and inverter pairs;
        also the nets on the way and the largest fanout among them."""
        found, nets, widest, pending = [], set(), 0, [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            terms = [term for term in layout.nets.get(net, {"terms": []})["terms"] if term[0] != "PIN"]
            widest = max(widest, len(terms))
            for instance, pin in terms:
                master = layout.components.get(instance, ("", None))[0]
                if pin == wanted:
                    found.append((instance, inversions))
                elif pin == "A" and master.startswith(("BUF", "HB", "CKBUF")):
                    pending.append((net_of.get((instance, "Y")), inversions))
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    pending.append((net_of.get((instance, "Y")), inversions + 1))
        return found, nets, widest

    in_port = settings.get("SCAN_IN_PORT", "scan_in")
    out_port = settings.get("SCAN_OUT_PORT", "scan_out")
    lengths = []
    seen = set()
    broken = []
    for chain in range(chains):
        port_in = layout.pins.get(f"{in_port}[{chain}]")
        port_out = layout.pins.get(f"{out_port}[{chain}]")
        if not port_in or not port_out:
            broken.append(f"chain {chain}: no ports")
            continue
        net = port_in["net"]
        length = 0
        while True:
            found, nets, _ = sinks(net, "SI")
            nexts = [instance for instance, _ in found if instance in scan_flops]
            if not nexts:
                if port_out["net"] not in nets:
                    broken.append(f"chain {chain}: ends after {length} flops, not at {out_port}[{chain}]")
                break
            if len(nexts) > 1 or nexts[0] in seen:
                broken.append(f"chain {chain}: branches or loops at {nexts[0]}")
                break
            seen.add(nexts[0])
            length += 1
            net = net_of.get((nexts[0], "QN"))
        lengths.append(length)
    spares = idle_spares(layout, net_of, scan_flops - seen)
    missing = len(scan_flops) - len(seen) - len(spares)
    report.check(not broken and missing == 0 and len(lengths) == chains, "scan_chains",
                 f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, {missing} flops in no chain, "
                 f"{len(spares)} idle spare flops (D and SI tied, Q open)"
                 + (f"; {broken[0]}" if broken else ""))
    report.check(lengths and max(lengths) - min(lengths) <= 1, "scan_balance",
                 f"lengths differ by {max(lengths) - min(lengths) if lengths else 'n/a'}")

    # Scan enable: a buffer tree from the port to every SE pin, none inverted
    enable = layout.pins.get(settings.get("SCAN_ENABLE_PORT", "scan_en"))
    found, nets, widest = sinks(enable["net"] if enable else None, "SE")
    reached = {instance for instance, inversions in found if inversions % 2 == 0}
    gates = {name for name, (master, _) in layout.components.items() if master.startswith("ICG")}
    unreached = (scan_flops | gates) - reached
    report.check(enable is not None and not unreached, "scan_enable",
                 f"{len(reached)} SE pins on the scan enable, {len(unreached)} elsewhere")
    report.check(widest <= TARGETS["scan_enable_fanout"], "scan_enable_tree",
                 f"{len(nets)} nets, largest fanout {widest} (at most {TARGETS['scan_enable_fanout']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed tile")
    parser.add_argument("--config", required=True, help="the tile's flow settings")
    parser.add_argument("--floorplan", required=True, help="make fragment with DIE_AREA and CORE_AREA")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--kept-die", type=float, help="die side in um that the level must keep")
    parser.add_argument("--start-area", type=float,
                        help="most synthesized area in um2, scan twins counted, that the level may start from")
    args = parser.parse_args()

    settings = read_make_settings([args.config])
    floorplan = read_make_settings([args.floorplan])
    macros = read_lef_macros(args.lef)
    layout = Layout(args.def_file)
    if layout.die is None or not layout.rows:
        raise SystemExit(f"check_floorplan: {args.def_file} has no die area or rows")

    report = Report()
    core = check_outline(report, layout, floorplan)
    if args.kept_die is not None:
        width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
        report.check(abs(width - args.kept_die) < 0.001 and abs(height - args.kept_die) < 0.001, "outline_kept",
                     f"die {width:.3f} x {height:.3f} um, kept at {args.kept_die:.3f} um")
    if args.start_area is not None:
        with open(args.floorplan) as handle:
            found = re.search(r"with scan ([\d.]+) um2", handle.read())
        area = float(found.group(1)) if found else None
        report.check(area is not None and area <= args.start_area, "start_area",
                     f"synthesized {area if area is not None else 'unknown'} um2 with scan, "
                     f"at most {args.start_area:.1f} um2")
    check_cells(report, layout, macros, core, settings)
    check_pins(report, layout, settings)
    check_supplies(report, layout, settings)
    check_layers(report, layout, settings)
    check_scan(report, layout, settings)
    print(f"check_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

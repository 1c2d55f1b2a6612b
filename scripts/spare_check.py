#!/usr/bin/env python3
# ============================================================================
# spare_check.py   Spare clusters of a placed or routed level
# ============================================================================
"""Counts the spare cells of a placed or routed level (DEF), their area and
reach, and checks that their inputs are tied, their outputs open and their
flops clocked and scan-enabled. Writes the spare list as CSV. Prints one
line per check and exits 1 if any check fails or cannot be made."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE_NAME = re.compile(r"spare_c(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, name, detail):
        passed = bool(passed)
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Class, size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = pin = None
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Rows, components and net connections of a DEF. A statement of a
    read section that does not parse is kept in self.unparsed."""

    def __init__(self, path):
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = defaultdict(list)
        self.unparsed = []
        section = None
        buffer = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES",
                                    "NONDEFAULTRULES", "FILLS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                        section = words[0]
                    else:
                        self.header(stripped)
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    buffer = []
                    continue
                if section not in ("COMPONENTS", "NETS"):
                    continue
                buffer.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(buffer)
                    buffer = []
                    if section == "COMPONENTS":
                        self.component(text)
                    else:
                        self.net(text)

    def header(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if words[0] == "UNITS" and len(words) >= 4:
            self.units = float(words[3])
        elif words[0] == "ROW":
            if self.units is None or len(words) < 12:
                self.unparsed.append(text)
                return
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count, step = int(words[7]), float(words[11]) / self.units
            self.rows.append((x, y, x + count * step, y))

    def component(self, text):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
        if not found or self.units is None:
            self.unparsed.append(text)
            return
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3))
        self.components[unescape(name)] = (master, location)

    def net(self, text):
        found = re.match(r"-\s+(\S+)(.*);$", text)
        if not found:
            self.unparsed.append(text)
            return
        name = unescape(found.group(1))
        connections = found.group(2).split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            self.nets[name].append((unescape(instance), pin))
        if name not in self.nets:
            self.nets[name] = []


# ----------------------------------------------------------------------------
# Nets of the clock and the scan enable
# ----------------------------------------------------------------------------
def busiest_net(layout, pin, skip):
    counts = Counter(net for net, terms in layout.nets.items()
                     for instance, name in terms if name == pin and instance not in skip)
    return counts.most_common(1)[0][0] if counts else None


def buffer_tree(layout, macros, net_of, start):
    """Nets of the tree that holds start: up to its root through buffers,
    inverters and clock gates, then down through buffers and inverters."""
    def passes(instance):
        master = layout.components.get(instance, ("", None))[0]
        return master.startswith(PASS_THROUGH) and master in macros

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            master = layout.components.get(instance, ("", None))[0]
            if master in macros and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                if passes(instance):
                    return instance, "A"
                if master.startswith("ICG"):
                    return instance, "CLK"
        return None, None

    # A clock gate is passed on the way up only, so a gated branch is no
    # part of the tree and a spare flop behind a gate fails.
    root, seen = start, {start}
    while True:
        instance, input_pin = driver(root)
        if instance is None:
            break
        above = net_of.get((instance, input_pin))
        if above is None or above in seen:
            break
        seen.add(above)
        root = above

    tree, pending = set(), [root]
    while pending:
        net = pending.pop()
        if net is None or net in tree:
            continue
        tree.add(net)
        for instance, pin in layout.nets.get(net, []):
            if pin == "A" and instance != "PIN" and passes(instance):
                pending.append(net_of.get((instance, "Y")))
    return root, tree


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def spare_cells(report, layout, macros):
    spares = {}
    odd = []
    for name, (master, location) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or location is None or master not in macros:
            odd.append(name)
            continue
        kind = found.group(2) or found.group(3)
        if kind != "tie" and master.split("_")[0].lower() != kind:
            odd.append(name)
            continue
        spares[name] = {"cluster": int(found.group(1)), "kind": kind, "master": master,
                        "location": location}
    report.check(spares and not odd, "spare_names",
                 f"{len(spares)} spare cells, {len(odd)} unplaced, unnamed by kind or without LEF"
                 + (f" ({', '.join(sorted(odd)[:3])})" if odd else ""))
    return spares


def check_counts(report, layout, macros, spares, minimum_share):
    kinds = Counter(spare["kind"] for spare in spares.values())
    clusters = {spare["cluster"] for spare in spares.values()}
    report.check(spares, "spare_count", f"{len(spares)} cells in {len(clusters)} clusters: "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    no_tie = sorted(cluster for cluster in clusters
                    if not any(s["cluster"] == cluster and s["kind"] == "tie" for s in spares.values()))
    report.check(clusters and not no_tie, "spare_clusters",
                 f"{len(clusters) - len(no_tie)} of {len(clusters)} clusters with a tie cell")

    def area(master):
        width, height = macros[master]["size"]
        return width * height

    spare_area = sum(area(spare["master"]) for spare in spares.values())
    unknown = set()
    cell_area = 0.0
    for name, (master, _) in layout.components.items():
        if name in spares:
            continue
        if master not in macros:
            unknown.add(master)
            continue
        kind = macros[master]["class"]
        if kind.startswith(("BLOCK", "PAD", "COVER")) or kind.startswith(FILL_CLASSES) \
                or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_area += area(master)
    report.check(not unknown, "spare_masters", f"{len(unknown)} masters without LEF"
                 + (f" ({', '.join(sorted(unknown)[:3])})" if unknown else ""))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report.check(share >= minimum_share, "spare_share",
                 f"{spare_area:.1f} um2 of spares, {share:.2f}% of {cell_area:.1f} um2 of other cells "
                 f"(fill, taps and decaps left out; at least {minimum_share:.2f}%)")


def check_reach(report, layout, macros, spares, limit, step):
    if not layout.rows:
        report.check(False, "spare_reach", "no rows in the DEF, so no core")
        return
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y1 = max(row[3] for row in layout.rows)
    row_height = min((b[1] - a[1] for a, b in zip(sorted(layout.rows, key=lambda r: r[1]),
                                                  sorted(layout.rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1]), default=0.0)
    y1 += row_height

    # Cluster centres from the centres of their cells
    sums = defaultdict(lambda: [0.0, 0.0, 0])
    for spare in spares.values():
        width, height = macros[spare["master"]]["size"]
        x, y, _ = spare["location"]
        total = sums[spare["cluster"]]
        total[0] += x + width / 2
        total[1] += y + height / 2
        total[2] += 1
    centres = numpy.array([(sx / count, sy / count) for sx, sy, count in sums.values()])

    # Core grid without the macros
    xs = numpy.arange(x0 + step / 2, x1, step)
    ys = numpy.arange(y0 + step / 2, y1, step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    free = numpy.ones(grid_x.shape, dtype=bool)
    macro_count = 0
    for master, location in layout.components.values():
        if master in macros and macros[master]["class"].startswith("BLOCK") and location:
            width, height = macros[master]["size"]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            mx, my, _ = location
            free &= ~((grid_x >= mx) & (grid_x <= mx + width) & (grid_y >= my) & (grid_y <= my + height))
            macro_count += 1
    points = numpy.column_stack((grid_x[free], grid_y[free]))
    if not len(points) or not len(centres):
        report.check(False, "spare_reach", f"{len(points)} free core points, {len(centres)} clusters")
        return

    nearest = numpy.full(len(points), numpy.inf)
    for centre in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    worst = int(numpy.argmax(nearest))
    report.check(nearest[worst] <= limit, "spare_reach",
                 f"largest distance to a cluster {nearest[worst]:.1f} um at ({points[worst][0]:.1f}, "
                 f"{points[worst][1]:.1f}), at most {limit:.1f} um ({len(points)} points on a {step} um grid, "
                 f"{macro_count} macros left out)")


def check_connections(report, layout, macros, spares, clock_name, enable_name, taken):
    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net
    ties = {net for net, terms in layout.nets.items()
            if any(layout.components.get(instance, ("", None))[0].startswith("TIE") for instance, _ in terms)}

    flops = {name for name, spare in spares.items() if spare["kind"].startswith("sdf")}
    clock_start = clock_name or busiest_net(layout, "CLK", spares)
    enable_start = enable_name or busiest_net(layout, "SE", spares)
    clock_root, clock_nets = buffer_tree(layout, macros, net_of, clock_start) if clock_start else (None, set())
    enable_root, enable_nets = buffer_tree(layout, macros, net_of, enable_start) if enable_start else (None, set())

    floating, untied, driven = [], [], []
    unclocked, unenabled = [], []
    unused_taken = []
    for name in taken:
        spare = spares.get(name)
        outputs = [net_of.get((name, pin)) for pin, data in macros[spare["master"]]["pins"].items()
                   if data["direction"] == "OUTPUT"] if spare else []
        if not any(net is not None and len(layout.nets[net]) > 1 for net in outputs):
            unused_taken.append(name)
    for name, spare in spares.items():
        pins = macros[spare["master"]]["pins"]
        for pin, data in pins.items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if name in taken and pin not in ("CLK", "SE"):
                continue
            if data["direction"] == "OUTPUT":
                if spare["kind"] != "tie" and net is not None and layout.nets[net] != [(name, pin)]:
                    driven.append(f"{name}/{pin}")
                continue
            if net is None:
                floating.append(f"{name}/{pin}")
            elif name in flops and pin == "CLK":
                if net not in clock_nets:
                    unclocked.append(f"{name}/{pin}")
            elif name in flops and pin == "SE":
                if net not in enable_nets:
                    unenabled.append(f"{name}/{pin}")
            elif net not in ties:
                untied.append(f"{name}/{pin}")

    def listed(items):
        return f" ({', '.join(sorted(items)[:3])})" if items else ""

    report.check(not floating and not untied, "spare_inputs",
                 f"{len(floating)} spare inputs unconnected, {len(untied)} on a net without a tie cell"
                 + listed(floating + untied))
    report.check(not driven, "spare_outputs", f"{len(driven)} spare outputs with another pin on the net"
                 + listed(driven))
    if taken:
        report.check(not unused_taken, "spare_taken",
                     f"{len(taken) - len(unused_taken)} of {len(taken)} spares that a change took drive a net"
                     + listed(unused_taken))
    report.check(flops and clock_root and not unclocked, "spare_clock",
                 f"{len(flops) - len(unclocked)} of {len(flops)} spare flops on the buffer tree of "
                 f"{clock_root} ({len(clock_nets)} nets)" + listed(unclocked))
    report.check(flops and enable_root and not unenabled, "spare_scan_enable",
                 f"{len(flops) - len(unenabled)} of {len(flops)} spare flops on the buffer tree of "
                 f"{enable_root} ({len(enable_nets)} nets)" + listed(unenabled))


def write_list(path, spares, taken):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "kind", "x_um", "y_um", "state"])
        for name in sorted(spares, key=lambda n: (spares[n]["cluster"], n)):
            x, y, _ = spares[name]["location"]
            writer.writerow([name, spares[name]["kind"], f"{x:.3f}", f"{y:.3f}",
                             "taken" if name in taken else "idle"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a core point to a cluster")
    parser.add_argument("--min-share", type=float, default=1.0, help="least spare area in % of cell area")
    parser.add_argument("--grid", type=float, default=0.5, help="grid step in um for the distance")
    parser.add_argument("--clock-net", help="a net of the clock tree (default: most CLK pins)")
    parser.add_argument("--scan-enable-net", help="a net of the scan enable tree (default: most SE pins)")
    parser.add_argument("--csv", required=True, help="spare list to write")
    parser.add_argument("--taken", help="file with the names of the spares that a change took, one a line")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        layout = Layout(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        report.check(False, "spare_inputs_read", str(error))
        print(f"spare_check: {report.failed} failed")
        sys.exit(1)
    report.check(layout.units and not layout.unparsed, "spare_parse",
                 f"{len(layout.components)} components, {len(layout.nets)} nets, "
                 f"{len(layout.unparsed)} statements not parsed"
                 + (f" ({layout.unparsed[0][:60]})" if layout.unparsed else ""))

    spares = spare_cells(report, layout, macros)
    taken = set()
    if args.taken:
        try:
            taken = {line.split()[0] for line in open(args.taken) if line.strip()}
        except OSError as error:
            report.check(False, "spare_taken", str(error))
        unknown = sorted(taken - set(spares))
        if unknown:
            report.check(False, "spare_taken", f"{len(unknown)} taken spares are no spares ({', '.join(unknown[:3])})")
    if spares:
        check_counts(report, layout, macros, spares, args.min_share)
        check_reach(report, layout, macros, spares, args.max_distance, args.grid)
        check_connections(report, layout, macros, spares, args.clock_net, args.scan_enable_net, taken)
        write_list(args.csv, spares, taken)
    print(f"spare_check: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# flat_timing.py   Judge the flat timing reports of both corners
# ============================================================================
"""Reads the reports of flat_timing.tcl, one per corner, prints the slack of
each group and of the whole design, and exits 1 on negative slack, a group,
tile or memory that is missing or unreached, or a line it cannot read."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Groups and what each must reach in every tile
# ----------------------------------------------------------------------------
GROUPS = {
    "step_enable": {"targets": True, "memories": True, "single_start": True},
    "bin_broadcast": {"targets": True, "memories": False, "single_start": False},
    "commit": {"targets": False, "memories": False, "single_start": False},
}
SIDES = ("setup", "hold")

NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?)"
LINES = {
    "header": re.compile(r"flat_timing corner (\S+) mode (\S+) clocks (propagated|ideal)$"),
    "period": re.compile(rf"period (\S+) {NUMBER}$"),
    "netlist": re.compile(r"netlist (\S+) (\S+)$"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)$"),
    "blocks": re.compile(r"blocks (\S+) (\d+)$"),
    "memories": re.compile(r"memories (\S+) (\d+)$"),
    "start": re.compile(r"start (\S+) (\S+) (\S+) (register|port|block)$"),
    "slack": re.compile(rf"slack (\S+) (setup|hold) (\S+) endpoints (\d+) worst {NUMBER}$"),
    "worst": re.compile(rf"worst (\S+) (setup|hold) {NUMBER}$"),
    "targets": re.compile(r"targets (\S+) (setup|hold) (\S+) cells (\d+) reached (\d+)$"),
    "memory": re.compile(rf"memory (\S+) (setup|hold) (\S+) (?:slack {NUMBER}|(unreached))$"),
    "unclocked": re.compile(r"unclocked design (\d+)$"),
    "design": re.compile(rf"worst design (setup|hold) {NUMBER} tns {NUMBER}$"),
    "end": re.compile(r"end$"),
}
# A slack this large means that nothing was timed.
UNTIMED = 1e20


class Report:
    def __init__(self):
        self.failed = 0

    def fail(self, text):
        print(f"FAIL  {text}")
        self.failed += 1


def read_report(path, report):
    """The report's lines by kind, or None if the file cannot be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        report.fail(f"cannot read {path}: {error.strerror}")
        return None
    found = {kind: [] for kind in LINES}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        # "worst design" must be tried before the groups' "worst"
        for kind in ("design",) + tuple(kind for kind in LINES if kind != "design"):
            match = LINES[kind].match(line.strip())
            if match:
                found[kind].append(match.groups())
                break
        else:
            report.fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return found


def judge(path, found, args, report):
    """Checks one corner's report; returns its corner and a summary row per group."""
    if len(found["header"]) != 1 or len(found["end"]) != 1:
        report.fail(f"{path}: no header or no end line; the run did not finish")
        return None, []
    corner, mode, clocks = found["header"][0]
    where = f"{corner}"
    if mode != "func":
        report.fail(f"{where}: mode {mode}, not func")
    if clocks != "propagated" and not args.estimate:
        report.fail(f"{where}: clocks {clocks}; sign-off data needs the built tree")
    periods = {name: float(value) for name, value in found["period"]}
    if abs(periods.get(args.clock, -1.0) - args.period) > 0.05:
        report.fail(f"{where}: {args.clock} has period {periods.get(args.clock, 'none')}, "
                    f"not {args.period} (time unit or constraints wrong)")
    parasitics = dict(found["parasitics"])
    if "none" in parasitics.values() and not args.estimate:
        report.fail(f"{where}: no parasitics for {', '.join(n for n, f in parasitics.items() if f == 'none')}")

    blocks = {name: int(count) for name, count in found["blocks"]}
    memories = {name: int(count) for name, count in found["memories"]}
    if sum(blocks.values()) != args.blocks:
        report.fail(f"{where}: {sum(blocks.values())} tile instances, not {args.blocks}")
    if sum(memories.values()) != args.memories:
        report.fail(f"{where}: {sum(memories.values())} memories, not {args.memories}")
    units = sorted({unit for _, _, unit, _, _ in found["slack"] if unit != "top"})
    tiles = sorted({unit for _, _, unit, _, _ in found["targets"]} | set(units))

    rows = []
    for group, needs in GROUPS.items():
        starts = [(bit, start, kind) for name, bit, start, kind in found["start"] if name == group]
        if not starts:
            report.fail(f"{where} {group}: no startpoint; the group is missing")
        for bit, start, kind in starts:
            if kind != "register":
                report.fail(f"{where} {group}: {bit} starts at {start}, a {kind}, not a register of the top")
        if needs["single_start"] and len({start for _, start, _ in starts}) > 1:
            report.fail(f"{where} {group}: {len({s for _, s, _ in starts})} startpoints, not one register")

        row = {"group": group, "corner": corner}
        for side in SIDES:
            worst = [float(value) for name, s, value in found["worst"] if name == group and s == side]
            slack = [(unit, int(count), float(value)) for name, s, unit, count, value in found["slack"]
                     if name == group and s == side]
            if len(worst) != 1 or not slack:
                report.fail(f"{where} {group} {side}: no slack reported; the group is missing")
                continue
            row[side] = worst[0]
            row["endpoints"] = sum(count for _, count, _ in slack)
            if worst[0] >= UNTIMED:
                report.fail(f"{where} {group} {side}: untimed")
            elif worst[0] < 0:
                report.fail(f"{where} {group} {side}: worst slack {worst[0]:.1f} ps")
            reached = {unit for unit, count, _ in slack if count > 0}
            missing = [tile for tile in tiles if tile not in reached]
            if missing or len(reached - {"top"}) != args.blocks:
                report.fail(f"{where} {group} {side}: reaches {len(reached - {'top'})} of {args.blocks} tiles"
                            + (f" ({', '.join(missing)} unreached)" if missing else ""))

            if needs["targets"]:
                targets = [(unit, int(cells), int(hit)) for name, s, unit, cells, hit in found["targets"]
                           if name == group and s == side]
                if len(targets) != args.blocks:
                    report.fail(f"{where} {group} {side}: targets of {len(targets)} of {args.blocks} tiles")
                for unit, cells, hit in targets:
                    if cells == 0 or hit != cells:
                        report.fail(f"{where} {group} {side}: {unit} reaches {hit} of {cells} target cells")
                row["targets"] = sum(cells for _, cells, _ in targets)
            if needs["memories"]:
                enables = [(pin, value, unreached) for name, s, pin, value, unreached in found["memory"]
                           if name == group and s == side]
                if len(enables) != args.memories:
                    report.fail(f"{where} {group} {side}: {len(enables)} of {args.memories} memory enables")
                for pin, value, unreached in enables:
                    if unreached:
                        report.fail(f"{where} {group} {side}: {pin} unreached")
                    elif float(value) < 0:
                        report.fail(f"{where} {group} {side}: {pin} slack {float(value):.1f} ps")
                row["memories"] = len([1 for _, _, unreached in enables if not unreached])
        rows.append(row)

    design = {side: (float(value), float(tns)) for side, value, tns in found["design"]}
    row = {"group": "design", "corner": corner}
    for side in SIDES:
        if side not in design:
            report.fail(f"{where} design {side}: no slack reported")
            continue
        row[side] = design[side][0]
        if design[side][0] >= UNTIMED:
            report.fail(f"{where} design {side}: untimed")
        elif design[side][0] < 0:
            report.fail(f"{where} design {side}: worst slack {design[side][0]:.1f} ps, "
                        f"total {design[side][1]:.1f} ps")
    if len(found["unclocked"]) != 1:
        report.fail(f"{where}: no count of unclocked registers")
    elif int(found["unclocked"][0][0]):
        report.fail(f"{where}: {found['unclocked'][0][0]} registers reached by no clock")
    rows.append(row)
    if clocks != "propagated" or "none" in parasitics.values():
        print(f"note  {where}: clocks {clocks}, top parasitics {parasitics.get(args.top, 'missing')}; "
              "figures are estimates")
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of flat_timing.tcl per corner")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must be reported")
    parser.add_argument("--blocks", type=int, required=True, help="tile instances in the top")
    parser.add_argument("--memories", type=int, required=True, help="memory macros in the top")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="period of the clock, ps")
    parser.add_argument("--top", default="ical_top")
    parser.add_argument("--estimate", action="store_true",
                        help="accept ideal clocks and a top without parasitics (placed data)")
    args = parser.parse_args()

    report = Report()
    seen = {}
    table = []
    for path in args.reports:
        found = read_report(path, report)
        if found is None:
            continue
        corner, rows = judge(path, found, args, report)
        if corner is None:
            continue
        if corner in seen:
            report.fail(f"corner {corner} reported twice ({seen[corner]}, {path})")
        seen[corner] = path
        table += rows
    for corner in args.corners:
        if corner not in seen:
            report.fail(f"corner {corner}: no report")
    for corner in seen:
        if corner not in args.corners:
            report.fail(f"corner {corner}: not one of {', '.join(args.corners)}")

    print(f"{'Corner':<7} {'Group':<14} {'Setup ps':>9} {'Hold ps':>9} {'Endpoints':>10} {'Targets':>8} {'Memories':>9}")
    for row in table:
        def cell(key, form):
            return format(row[key], form) if key in row else "-"
        print(f"{row['corner']:<7} {row['group']:<14} {cell('setup', '9.1f'):>9} {cell('hold', '9.1f'):>9} "
              f"{cell('endpoints', 'd'):>10} {cell('targets', 'd'):>8} {cell('memories', 'd'):>9}")
    print(f"flat_timing: {'PASS' if not report.failed else 'FAIL'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

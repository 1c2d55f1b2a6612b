#!/usr/bin/env python3
# ============================================================================
# view_margin.py   Timing view padded where it reads ports optimistically
# ============================================================================
"""Writes the final Liberty view of a level at one corner from its raw view
and the port slacks that view_check.tcl measured on the routed level and on
the raw view at that corner.

Where the raw view gives a port more setup or hold slack than the routed
level, the port's arcs of that check are padded by the difference, divided
by the derate that the constraints apply to them and rounded up to 1 ps:

input   setup and recovery constraints up for setup, hold and removal
        constraints up for hold
output  late delays (groups without sdf_cond) up for setup, early delays
        (groups with sdf_cond) down for hold; a delay group that stands
        for both is padded for the check named by --binds alone

The padded arcs are listed in a comment at the head of the view. Exits 1
on a report or view that cannot be read."""

import argparse
import math
import re
import sys
from pathlib import Path

from view_check import bit_order, fail, read_report, read_text

OPENING = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSING = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
DELAYS = ("cell_rise", "cell_fall")
CONSTRAINTS = ("rise_constraint", "fall_constraint")
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


def cell_derates(path):
    """Early and late cell delay derates of the constraints, 1 where none."""
    derates = {"early": 1.0, "late": 1.0}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or any(word.startswith("[") for word in words):
            continue
        if any(word in words for word in ("-net_delay", "-cell_check")) and "-cell_delay" not in words:
            continue
        for side in derates:
            if f"-{side}" in words:
                numbers = [word for word in words if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 1:
                    fail(f"{path}: cannot read '{line}'")
                derates[side] = float(numbers[0])
    return derates


def optimism(layout, model, skipped):
    """Model less layout slack in ps of every port and check where the model
    reads the port better."""
    gaps = {}
    for name in sorted(set(layout["slacks"]) | set(model["slacks"]), key=bit_order):
        if name in skipped:
            continue
        theirs = layout["slacks"].get(name)
        mine = model["slacks"].get(name)
        if theirs is None or mine is None:
            fail(f"{name}: missing in the {'layout' if theirs is None else 'model'} session")
        for index, side in enumerate(("setup", "hold")):
            if (theirs[index] is None) != (mine[index] is None):
                fail(f"{name}: {side} untimed in the {'model' if mine[index] is None else 'layout'} session")
            if mine[index] is not None and mine[index] - theirs[index] > 0:
                gaps[(name, side)] = mine[index] - theirs[index]
    return gaps


def pad_amount(gap, derate):
    return math.ceil(gap / derate - 1e-9)


def shift_values(lines, amount):
    """The table lines with every value moved by amount ps."""
    def moved(match):
        values = []
        for word in match.group(1).split(","):
            text = f"{float(word) + amount:.2f}".rstrip("0").rstrip(".")
            values.append("0" if text == "-0" else text)
        return '"' + ",".join(values) + '"'

    shifted = []
    inside = False
    for line in lines:
        inside = inside or "values" in line
        shifted.append(re.sub(r'"([^"]*)"', moved, line) if inside else line)
        inside = inside and ");" not in line
    return shifted


def timing_groups(lines):
    """Start and end line of each timing group of a pin, with its
    attributes."""
    groups = []
    depth = 0
    current = None
    for number, line in enumerate(lines):
        if match := OPENING.match(line):
            depth += 1
            if depth == 2 and match.group(1) == "timing":
                current = (number, {})
        elif CLOSING.match(line):
            if depth == 2 and current is not None:
                groups.append((current[0], number, current[1]))
                current = None
            depth -= 1
        elif (match := ATTRIBUTE.match(line)) and depth == 2 and current is not None:
            current[1][match.group(1)] = match.group(2)
    return groups


def pad_pin(lines, name, direction, pads, binds):
    """The pin's lines with its arcs padded, and the arcs padded as
    (check, amount, kind) entries."""
    groups = timing_groups(lines)
    twins = {}
    for _, _, attributes in groups:
        key = tuple(attributes.get(item) for item in ("timing_type", "related_pin", "timing_sense"))
        twins.setdefault(key, set()).add("sdf_cond" in attributes)
    edits = {}
    done = []
    for start, end, attributes in groups:
        kind = attributes.get("timing_type", "combinational")
        amount = 0
        tables = ()
        if direction == "input" and kind in SETUP_TYPES and (name, "setup") in pads:
            amount, tables, check = pads[(name, "setup")]["constraint"], CONSTRAINTS, "setup"
        elif direction == "input" and kind in HOLD_TYPES and (name, "hold") in pads:
            amount, tables, check = pads[(name, "hold")]["constraint"], CONSTRAINTS, "hold"
        elif direction == "output" and kind in DELAY_TYPES:
            key = tuple(attributes.get(item) for item in ("timing_type", "related_pin", "timing_sense"))
            early = "sdf_cond" in attributes
            shared = len(twins[key]) == 1
            check = binds if shared else ("hold" if early else "setup")
            if (name, check) in pads:
                amount = pads[(name, check)]["late" if check == "setup" else "early"]
                amount = amount if check == "setup" else -amount
                tables = DELAYS
                kind = f"{kind}, {'early and late' if shared else 'early' if early else 'late'}"
        if not amount:
            continue
        inner = None
        for number in range(start + 1, end):
            if match := OPENING.match(lines[number]):
                inner = number if match.group(1) in tables else None
            elif CLOSING.match(lines[number]) and inner is not None:
                edits[(inner, number)] = amount
                inner = None
        done.append((check, amount, kind))
    padded = list(lines)
    for (first, last), amount in edits.items():
        padded[first:last + 1] = shift_values(lines[first:last + 1], amount)
    return padded, done


def pad_view(text, pads, binds):
    """The view with the arcs of every padded port moved, and the list of
    arcs padded."""
    lines = text.splitlines()
    result = []
    stack = []
    pin = None
    arcs = []
    for line in lines:
        if pin is not None:
            pin["lines"].append(line)
            if OPENING.match(line):
                pin["depth"] += 1
            elif CLOSING.match(line):
                pin["depth"] -= 1
                if pin["depth"] == 0:
                    attributes = {}
                    for entry in pin["lines"][1:]:
                        if OPENING.match(entry):
                            break
                        if match := ATTRIBUTE.match(entry):
                            attributes[match.group(1)] = match.group(2)
                    direction = attributes.get("direction") or stack[-1]["attributes"].get("direction", "")
                    padded, done = pad_pin(pin["lines"], pin["name"], direction, pads, binds)
                    result += padded
                    arcs += [(pin["name"], *entry) for entry in done]
                    pin = None
            continue
        if match := OPENING.match(line):
            if match.group(1) == "pin" and any(frame["kind"] == "cell" for frame in stack):
                pin = {"name": match.group(2), "lines": [line], "depth": 1}
                continue
            stack.append({"kind": match.group(1), "attributes": {}})
        elif CLOSING.match(line):
            if not stack:
                fail("unbalanced braces in the view")
            stack.pop()
        elif (match := ATTRIBUTE.match(line)) and stack:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
        result.append(line)
    if stack or pin is not None:
        fail("unbalanced braces in the view")
    return result, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True, help="raw view of the corner")
    parser.add_argument("--layout", required=True, help="layout session report of the corner")
    parser.add_argument("--model", required=True, help="model session report of the raw view")
    parser.add_argument("--sdc", required=True, help="numeric constraints that both sessions read")
    parser.add_argument("--binds", choices=("setup", "hold"), required=True,
                        help="check that a delay group standing for both is padded for")
    parser.add_argument("--unpadded", nargs="*", default=[],
                        help="ports that the view check shows and does not judge")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_report(args.layout, "layout")
    model = read_report(args.model, "model")
    if layout["corner"] != model["corner"]:
        fail(f"layout at {layout['corner']}, model at {model['corner']}")
    derates = cell_derates(args.sdc)
    gaps = optimism(layout, model, set(args.unpadded))
    pads = {key: {"constraint": pad_amount(gap, 1.0), "late": pad_amount(gap, derates["late"]),
                  "early": pad_amount(gap, derates["early"])} for key, gap in gaps.items()}

    text = read_text(args.liberty)
    if not text.startswith("/*") or "library" not in text:
        fail(f"{args.liberty}: not a Liberty view with a head comment")
    lines, arcs = pad_view(text, pads, args.binds)
    padded_ports = {(name, check) for name, check, _, _ in arcs}
    for key in sorted(set(gaps) - padded_ports, key=lambda item: bit_order(item[0])):
        fail(f"{key[0]}: {key[1]} {gaps[key]:+.2f} ps optimistic and no arc of that check to pad")

    corner = layout["corner"]
    head = [f"/* Port margins at {corner}, from the routed level's port slacks on sign-off's",
            f"   parasitics against this view unpadded. Each arc below is moved by the",
            f"   slack that the view gave its port above the level's, divided by the cell",
            f"   derate (early {derates['early']:g}, late {derates['late']:g}) on delays and rounded up to 1 ps.",
            f"   {len(arcs)} arcs padded."]
    if arcs:
        head.append(f"   {'Port':<22} {'Check':<6} {'Optimism':>9} {'Pad':>5}  Arc")
    for name, check, amount, kind in sorted(arcs, key=lambda arc: (bit_order(arc[0]), arc[1], arc[3])):
        head.append(f"   {name:<22} {check:<6} {gaps[(name, check)]:>+9.2f} {amount:>+5d}  {kind}")
    head.append("*/")
    Path(args.output).write_text("\n".join([lines[0]] + head + lines[1:]) + "\n")

    for check in ("setup", "hold"):
        mine = [(gaps[key], key[0]) for key in gaps if key[1] == check]
        if mine:
            largest = max(mine)
            print(f"view_margin {corner} {check}: {len(mine)} ports padded, largest {largest[0]:+.2f} ps "
                  f"({largest[1]})")
        else:
            print(f"view_margin {corner} {check}: no port optimistic")
    print(f"view_margin {args.output}: {len(arcs)} arcs padded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
